set results $::env(REPAIR_FROM)
set out $::env(REPAIR_TO)
set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib $::env(REPAIR_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(REPAIR_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted wires, with the sign-off corners' 12% of capacitance either way
read_spef -corner slow $::env(REPAIR_SPEF_SLOW)
read_spef -corner fast $::env(REPAIR_SPEF_FAST)
set ::clock_tree_built 1
source $::env(REPAIR_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set round_name [file tail $out]
remove_fillers
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

source $::env(REPAIR_ROUTE_TCL)
global_route -start_incremental

# nets wired again with no cell of theirs changed: loads that the extraction leaves unconnected, and
# spare flops moved off the reset of an asynchronous port
source [file join [file dirname [info script]] net_mend.tcl]
set mended [partially_extracted_nets]
if {[info exists ::env(REPAIR_ASYNC_RESETS)]} {
  set mended [dict merge $mended [spare_resets_from_ports $::env(REPAIR_ASYNC_RESETS)]]
}

# a scripted change of the netlist, such as an ECO, goes in ahead of the repair. an ECO repairs
# only its own cells and nets, so the cells and nets it found stay as they were
if {[info exists ::env(REPAIR_PATCH_TCL)]} {
  # cells that carry dont_touch of their own, such as the spare islands, keep it afterwards
  set held_insts {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held_insts $inst
    }
  }
  set kept_nets {}
  foreach net [$block getNets] {
    lappend kept_nets $net
  }
  source $::env(REPAIR_PATCH_TCL)
  foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  set names [open $out/signed_off.txt w]
  puts $names [list [lmap inst $held_insts {$inst getName}] [array names before] [lmap net $kept_nets {$net getName}]]
  close $names
} elseif {[file exists $results/signed_off.txt]} {
  # a later round of an ECO holds the cells and nets that the ECO found, as the first one does, so
  # that its resizing keeps to the ECO's own cells
  file copy -force $results/signed_off.txt $out/signed_off.txt
  set names [open $results/signed_off.txt]
  lassign [read $names] held_names found_insts found_nets
  close $names
  set held_insts {}
  foreach name $held_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend held_insts $inst
    }
  }
  foreach name $found_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  set kept_nets {}
  foreach name $found_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }
}

# clock sinks far from their tree buffer
# the tree builder hangs a few registers straight on an upper buffer of a gated tree, up to 1 mm
# away, and their clock pins then see more slew than the limit. the far sinks of each such net get
# a buffer of the tree's own kind at their centre, which also brings them to the leaves' depth.
if {[info exists ::env(REPAIR_CLOCK_SLEW)]} {
  set far {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slew_max] > $::env(REPAIR_CLOCK_SLEW)} {
      dict lappend far [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set count 0
  dict for {name pins} $far {
    set net [$block findNet $name]
    set cell [[[$net getFirstOutput] getInst] getMaster]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
    insert_buffer -buffer_cell [$cell getName] -load_pins $pins -location $location \
      -buffer_name clkbuf_far_${round_name}_$count -net_name clknet_far_${round_name}_$count
    set load [sta::sta_to_db_pin [lindex $pins 0]]
    [$load getNet] setSigType CLOCK
    utl::info FLW 922 "$name: [llength $pins] far clock sinks moved to clkbuf_far_${round_name}_$count"
    incr count
  }
}

# a resize-only round works from an extraction close to the final one, so it also brings port
# registers that the tree clocked far from the rest back towards their mean
if {[info exists ::env(REPAIR_SIZE_ONLY)] && [info exists ::env(REPAIR_PORT_SKEW)]} {
  source [file join [file dirname [info script]] port_skew.tcl]
}

# a resize-only round of the top also pads slice inputs that reach a slice before its minimum
# input budget, and slice outputs of which the top asks more hold than the minimum output budget
# allows. it follows the port-skew step, whose clock buffers move the top's registers
if {[info exists ::env(REPAIR_SIZE_ONLY)] && [info exists ::env(BUDGET_VIEWS)]} {
  source [file join [file dirname [info script]] ../pacaya_rpe/budget_pad.tcl]
}

# in the slice, nets between the bands run around the SRAM column, far longer than the straight
# estimate that repair works from. each net whose routed slew passes REPAIR_STUB_SLEW, or that
# breaks a capacitance limit, gets a strong buffer beside its driver, and the driver keeps only a
# short stub. the top leaves this out: its 1,293 such buffers crowded the junction of band and
# spine so that the reroute sent nets round the slices
# a resize-only round takes stubs only from REPAIR_SIZE_STUB_SLEW, and only on paths that miss
# setup, for drivers that have no stronger size, such as the XNOR2 gates of the CRC trees
set critical_only 0
set guard_slew [expr {[info exists ::env(REPAIR_SIZE_GUARD_SLEW)] ? $::env(REPAIR_SIZE_GUARD_SLEW) : 1e30}]
if {[info exists ::env(REPAIR_SIZE_ONLY)]} {
  if {[info exists ::env(REPAIR_SIZE_STUB_SLEW)]} {
    set ::env(REPAIR_STUB_SLEW) $::env(REPAIR_SIZE_STUB_SLEW)
    set critical_only 1
  } else {
    unset -nocomplain ::env(REPAIR_STUB_SLEW)
  }
}
if {[info exists ::env(REPAIR_STUB_SLEW)] && $::env(REPAIR_STUB_SLEW) ne ""} {
  report_check_types -max_capacitance -violators > $out/capacitance_before.rpt
  set over_cap {}
  set report [open $out/capacitance_before.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
      dict set over_cap $pin 1
    }
  }
  close $report

  # nets with a load over its slew limit
  report_check_types -max_slew -violators > $out/slew_before.rpt
  set over_slew {}
  set report [open $out/slew_before.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
      set load [get_pins -quiet $pin]
      if {$load ne "" && [[sta::sta_to_db_pin $load] getNet] ne "NULL"} {
        dict set over_slew [[[sta::sta_to_db_pin $load] getNet] getName] 1
      }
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
    # the reroute after this round can lengthen a net: in the top's R08 run one pin went from below
    # the slew limit to 2.511 ns against 2.507. nets within REPAIR_SIZE_GUARD_SLEW of it get a stub too
    if {$critical_only && ![dict exists $over_slew [$net getName]] && $worst <= $guard_slew &&
        ($worst <= $::env(REPAIR_STUB_SLEW) || [get_property [sta::find_pin [$driver getName /]] slack_max] >= 0)} {
      continue
    }
    if {$worst > $::env(REPAIR_STUB_SLEW) || [dict exists $over_cap [$driver getName /]] || [dict exists $over_slew [$net getName]] ||
        ($sram_load && $worst > 0.5)} {
      lappend long [list $net $driver [expr {$sram_load ? "sg13g2_buf_16" : "sg13g2_buf_8"}]]
    }
  }
  set count 0
  foreach entry $long {
    lassign $entry net driver master
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] stub_buffer_${round_name}_$count]
    set stub [odb::dbNet_create $block stub_net_${round_name}_$count]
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
}

set setup_margin [expr {[info exists ::env(REPAIR_SETUP_MARGIN)] ? $::env(REPAIR_SETUP_MARGIN) : 0.2}]
set hold_margin [expr {[info exists ::env(REPAIR_HOLD_MARGIN)] ? $::env(REPAIR_HOLD_MARGIN) : 0.05}]
if {[info exists ::env(REPAIR_SIZE_ONLY)]} {
  # once repair has moved a cell it times every net read from SPEF by wire load alone, which in the
  # slice hides the detours round the SRAM column (a round saw +0.218 ns where the extraction gave
  # -0.354 ns, runs R08). a later round therefore only resizes, so that the extraction stays true
  # of every net (a pin swap would make it false), and estimates its moves from a fresh global
  # route with the extraction read over it. 16 upsized cells took that database to +0.131 ns
  # measured on the extraction
  global_route -end_incremental
  global_route -allow_congestion
  estimate_parasitics -global_routing
  read_spef -corner slow $::env(REPAIR_SPEF_SLOW)
  read_spef -corner fast $::env(REPAIR_SPEF_FAST)
  report_worst_slack -max -digits 3
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup" -skip_pin_swap -verbose
  read_spef -corner slow $::env(REPAIR_SPEF_SLOW)
  read_spef -corner fast $::env(REPAIR_SPEF_FAST)
  global_route -start_incremental
} else {
  repair_design -slew_margin 20 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin $setup_margin -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# repair_design can leave a weak buffer or inverter on a long net over its capacitance or slew
# limit. such a driver gets the next stronger cell of its kind
report_check_types -max_capacitance -max_slew -violators > $out/capacitance_after.rpt
set report [open $out/capacitance_after.rpt]
set resized {}
foreach line [split [read $report] "\n"] {
  if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set iterm [[$iterm getNet] getFirstOutput]
  }
  if {$iterm eq "NULL"} {
    continue
  }
  set inst [$iterm getInst]
  set name [$inst getName]

  # an SRAM output over its limit keeps only a short stub to a buffer beside it
  if {[[$inst getMaster] isBlock] && [$iterm isOutputSignal]} {
    set key $name/[[$iterm getMTerm] getName]
    if {$key in $resized} {
      continue
    }
    set net [$iterm getNet]
    set buffer_name macro_buffer_${round_name}_[llength $resized]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $buffer_name]
    set stub [odb::dbNet_create $block ${buffer_name}_net]
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    utl::info FLW 927 "$key: $buffer_name for the load of [$net getName]"
    lappend resized $key
    continue
  }
  if {$name in $resized || [$inst isDoNotTouch] || ![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> kind size]} {
    continue
  }
  set stronger ${kind}_[expr {2 * $size}]
  if {[[ord::get_db] findMaster $stronger] ne "NULL"} {
    utl::info FLW 926 "$name: $stronger for the load of [[$iterm getNet] getName]"
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    lappend resized $name
  }
}
close $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {[info exists kept_nets]} {
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 1
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
}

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
set touched [dict merge $touched $mended]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 920 "$changed cells new, resized or moved, [dict size $touched] nets rerouted, [dict size $mended] of them mended"
# guides written again without their over-capacity mark, with the count of marked guides logged
proc unmark_congested_guides {block {write 1}} {
  set marked 0
  set nets 0
  foreach net [$block getNets] {
    set guides [$net getGuides]
    set congested 0
    foreach guide $guides {
      if {[$guide isCongested]} {
        incr congested
      }
    }
    if {$congested == 0} {
      continue
    }
    incr marked $congested
    incr nets
    if {!$write} {
      continue
    }
    set saved {}
    foreach guide $guides {
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] \
        [$guide isConnectedToTerm]]
    }
    $net clearGuides
    foreach item $saved {
      lassign $item layer via_layer box jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
  }
  if {$write} {
    utl::info FLW 928 "$marked guides of $nets nets marked over capacity, written again unmarked"
  } else {
    utl::info FLW 929 "$marked guides of $nets nets marked over capacity"
  }
}

# a late change may leave a few gcells over capacity for the detailed router to settle
if {[info exists ::env(REPAIR_ALLOW_CONGESTION)]} {
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
} else {
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
}

# a round that changed nothing keeps its wiring
if {$changed > 0 || [dict size $mended] > 0} {
  if {[info exists ::env(REPAIR_ALLOW_CONGESTION)]} {
    unmark_congested_guides $block 0
  }
  detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1

  # antennas of the rerouted nets, which can come back after each new route
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    # the diodes' reroute keeps the over-capacity marks of the late change's incremental route on
    # the guides, and the detailed router refuses marked guides of the few nets that it then
    # routes (DRT-0352), though it routed the same guides clean before. the marks are taken off;
    # the router's violation count and sign-off's DRC judge the wiring
    if {[info exists ::env(REPAIR_ALLOW_CONGESTION)]} {
      unmark_congested_guides $block
    }
    detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1
  }
}
check_antennas -report_file $out/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc
