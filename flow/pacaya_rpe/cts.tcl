# the tree builder drives every branch of a small tree straight from its root, which breaks the
# fanout limit of 8. such a root gets two buffers of its own kind, each driving half of its loads,
# so that every branch stays at the same depth.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] <= 8} {
    continue
  }
  set cell [[$driver getInst] getMaster]
  set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
  set half [expr {[llength $loads] / 2}]
  foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] side {0 1} {
    set x 0
    set y 0
    set pins {}
    foreach iterm $part {
      lassign [$iterm getAvgXY] found load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set location [list [expr {$x / [llength $part] / double($dbu)}] [expr {$y / [llength $part] / double($dbu)}]]
    set name [$net getName]_split$side
    insert_buffer -buffer_cell [$cell getName] -load_pins $pins -location $location \
      -buffer_name $name -net_name $name
  }
  utl::info FLW 941 "[$net getName]: [llength $loads] loads split over two buffers"
}

# port budgets count from the registers' mean clock arrival, so the constraints are read again
# once the tree exists and before timing is repaired
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] slice_clocks.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
