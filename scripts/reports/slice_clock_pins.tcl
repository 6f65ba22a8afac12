# usage: openroad -no_init -exit slice_clock_pins.tcl, with TOP_ODB, TOP_SPEF, SLICE_LIB, SLICE_LEF,
# CORNER (slow or fast) and SCALE (wire capacitance factor of the corner) in the environment
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SLICE_LEF)
read_liberty $platform/lib/[dict get $corners $::env(CORNER)]
read_liberty $::env(SLICE_LIB)
read_db $::env(TOP_ODB)
set spef [file tempfile copy spef]
close $spef
exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $::env(SCALE) PF/" $::env(TOP_SPEF) > $copy
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../../constraints/pacaya_rpe.sdc
read_spef $copy
file delete $copy
report_worst_slack -max

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rpe_slice"} {
    set pin [get_pins [$inst getName]/clk]
    puts [format "%s clock pin %s %.3f ns" [$inst getName] $::env(CORNER) [get_property $pin arrival_max_rise]]
  }
}
