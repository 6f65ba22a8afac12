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
set column_edge 0
set pin_ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_edge [expr {max($column_edge, [[$inst getBBox] xMax])}]
    foreach pin {A_CLK B_CLK} {
      set box [[$inst findITerm $pin] getBBox]
      lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
}
set middle [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend band([expr {[[[$inst findITerm A_CLK] getBBox] yMin] > $middle ? "hi" : "lo"}]) $inst
  }
}

# root at the first row of the logic column, level with the middle of the clock pins
set logic_edge {}
foreach row [$block getRows] {
  set row_start [[$row getBBox] xMin]
  if {$row_start >= $column_edge && ($logic_edge eq {} || $row_start < $logic_edge)} {
    set logic_edge $row_start
  }
}
set root [clock_buffer sram_clock_root sg13g2_buf_16 $clock_net \
  [expr {$logic_edge / double($dbu)}] [expr {$middle / $dbu}]]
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
source [file join [file dirname [info script]] mouths.tcl]
detailed_placement
check_placement -verbose
global_connect
