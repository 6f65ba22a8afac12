set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc clock_buffer {name master net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm X] connect $out
  return $out
}

# SRAM clock branch
# the read path from the SRAMs binds and their inputs want a long hold, so their clock pins take a
# short branch from the port and run ahead of the registers. a root buffer at the column's logic
# edge drives one buffer in each band, beside the four clock pins there
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm A_CLK]
    lappend band([expr {[[$clock_pin getBBox] yMin] > 400 * $dbu ? "hi" : "lo"}]) $inst
  }
}
set root [clock_buffer sram_clock_root sg13g2_buf_16 $clock_net 716.0 384.0]
foreach side {lo hi} {
  set xs {}
  set ys {}
  foreach inst $band($side) {
    foreach pin {A_CLK B_CLK} {
      set box [[$inst findITerm $pin] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  set leaf [clock_buffer sram_clock_$side sg13g2_buf_8 $root $x $y]
  foreach inst $band($side) {
    foreach pin {A_CLK B_CLK} {
      [$inst findITerm $pin] connect $leaf
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(SLICE_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
