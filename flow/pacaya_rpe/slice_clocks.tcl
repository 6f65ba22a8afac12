# slice clock pins
# the tree builder balances the slices' clock pins by their view's insertion delay, but the wire
# buffers it adds afterwards can leave one slice far ahead of the rest. every slice pin that arrives
# early, against the latest slice and against the top registers that exchange data with the slices,
# gets a chain of buffers in front of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the slice's insertion delay to its registers, rising edge, from its slow view
set view [open $::env(SLICE_SLOW_LIB)]
set text [read $view]
close $view
set insertion {}
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text match insertion]} {
  utl::error FLW 950 "no max_clock_tree_path in $::env(SLICE_SLOW_LIB)"
}

# top registers on the slices' command and result ports
source [file join [file dirname [info script]] ../common/logic_walk.tcl]

set slices {}
set inputs {}
set outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rpe_slice"} {
    continue
  }
  lappend slices $inst
  foreach iterm [$inst getITerms] {
    switch -glob [[$iterm getMTerm] getName] {
      cmd_* { lappend inputs $iterm }
      res_* { lappend outputs $iterm }
    }
  }
}
set peers [dict merge [logic_registers $inputs 0] [logic_registers $outputs 1]]

proc peer_clock {peers} {
  set sum 0.0
  set count 0
  dict for {name inst} $peers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        set sum [expr {$sum + [get_property [get_pins $name/[[$iterm getMTerm] getName]] arrival_max_rise]}]
        incr count
      }
    }
  }
  return [expr {$sum / $count}]
}

proc slice_clock {inst} {
  return [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
}

set peer_mean [peer_clock $peers]
set target [expr {$peer_mean - $insertion}]
foreach inst $slices {
  set target [expr {max($target, [slice_clock $inst])}]
}
utl::info FLW 951 [format "slice insertion %.3f ns, %d peer registers at %.3f ns, slice pins to reach %.3f ns" \
  $insertion [dict size $peers] $peer_mean $target]

# a strong buffer drives the slice's pin of about 0.2 pF, and small ones ahead of it add the delay
foreach inst $slices {
  set name [$inst getName]
  set before [slice_clock $inst]
  set stages 0
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  set load [get_pins $name/clk]
  while {[slice_clock $inst] < $target - 0.05 && $stages < 16} {
    set buffer ${name}_clock_delay$stages
    insert_buffer -buffer_cell [expr {$stages == 0 ? "sg13g2_buf_16" : "sg13g2_buf_2"}] -load_pins $load \
      -location $location -buffer_name $buffer -net_name $buffer
    set added [[[[sta::sta_to_db_pin $load] getNet] getFirstOutput] getInst]
    foreach iterm [$added getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    set load [get_pins [$added getName]/A]
    estimate_parasitics -placement
    incr stages
  }
  utl::info FLW 952 [format "%s: clock pin %.3f ns, %d buffers, now %.3f ns" $name $before $stages [slice_clock $inst]]
}
