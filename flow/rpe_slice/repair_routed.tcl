set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_LIB)
set results $::env(REPAIR_FROM)
set out $::env(REPAIR_TO)
set_thread_count $::env(NUM_CORES)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $results/6_final.odb
source $platform/setRC.tcl

# extracted wires, with the sign-off corners' 12% of capacitance either way
read_spef -corner slow $::env(REPAIR_SPEF_SLOW)
read_spef -corner fast $::env(REPAIR_SPEF_FAST)
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental

# nets between the bands detour around the SRAM column, so their routed wire is far longer than the
# straight estimate that repair works from. each net whose routed slew passes 0.8 ns, or that breaks a
# capacitance limit, gets a strong buffer beside its driver, and the driver keeps only a short stub
report_check_types -max_capacitance -violators > $out/capacitance_before.rpt
set over_cap {}
set report [open $out/capacitance_before.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
    dict set over_cap $pin 1
  }
}
close $report
set long {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getITermCount] < 2} {
    continue
  }
  set worst 0.0
  set sram_load 0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName /]] slew_max])}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set sram_load 1
    }
  }
  if {$worst > 0.8 || [dict exists $over_cap [$driver getName /]] || ($sram_load && $worst > 0.5)} {
    lappend long [list $net $driver [expr {$sram_load ? "sg13g2_buf_16" : "sg13g2_buf_8"}]]
  }
}
set count 0
foreach entry $long {
  lassign $entry net driver master
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] stub_buffer_$count]
  set stub [odb::dbNet_create $block stub_net_$count]
  incr count
  lassign [$driver getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $driver disconnect
  $driver connect $stub
  [$inst findITerm A] connect $stub
  [$inst findITerm X] connect $net
}
utl::info FLW 921 "$count long nets buffered beside their drivers"

repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.2 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# only new and resized cells move
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# new wiring for every net on a new, resized or moved cell
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 920 "$changed cells new, resized or moved, [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1

# antennas of the rerouted nets, which can come back after each new route
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1
}
check_antennas -report_file $out/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc
