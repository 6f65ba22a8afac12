# port registers clocked far from their mean
# sign-off holds the clock arrival of every register on a port path within 0.5 ns of the mean of
# those registers, at each corner. the top's gated gather tree can hang a single register on an
# early branch (u_seq.gb_data[201] at 0.515 ns before the mean, runs R08). each port register that
# arrives more than REPAIR_PORT_SKEW before the mean of its clock gets buffers of its own in front of
# its clock pin until it is within that bound. a late register can't be helped so, and is reported.
# the registers are found as sign-off finds them in the functional mode, where scan enable is low
# but the timer still times each scan input to the SCD pin of its chain's first flop: on R18's
# routed top the D pins alone gave 1,790 against sign-off's 1,800 on clk, and the first flop of
# chain 8 (u_seq.gb_data[203], on the gated gather tree) was 0.659 ns before the mean there.
# arrivals from the flow's extraction read 0.16 to 0.19 ns later than sign-off's, alike for all of them, so the distances to
# the mean agree to about 0.05 ns, and the bound of 0.4 ns keeps that much inside sign-off's

# registers of the standard cells on a path from an input or to an output, through logic only. the
# clock ports are left out, and clock gates are not registers. a register counts from an input
# through its data pin or its scan data pin, and not through its scan enable, which the functional
# mode holds low
source [file join [file dirname [info script]] logic_walk.tcl]

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

proc input_hold_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the repair session's own variables stay apart from these
proc balance_port_skew {guard round_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set from_inputs {}
  set to_outputs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        lappend from_inputs $iterm
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        lappend to_outputs $iterm
      }
    }
  }
  set registers [dict merge [logic_registers $from_inputs 1 1 {D SCD}] [logic_registers $to_outputs 0 1]]

  # clock pin and arrival of each, by clock
  set by_clock [dict create]
  dict for {name inst} $registers {
    set pin [clock_pin $inst]
    if {$pin eq ""} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    dict lappend by_clock [get_name $clocks] $pin
  }

  set count 0
  dict for {clock pins} $by_clock {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$sum / [llength $pins]}]
    set early {}
    set late 0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $mean - $guard} {
        lappend early $pin
      } elseif {$arrival > $mean + $guard} {
        incr late
      }
    }
    utl::info FLW 960 [format "%s: %d port registers, mean clock %.3f ns, %d early and %d late by more than %.3f ns" \
      $clock [llength $pins] $mean [llength $early] $late $guard]

    # small buffers next to the clock pin, one at a time, each timed before the next. each stands
    # 3 um further west: with a buffer's pins right on the register's, the global router of the
    # round stopped (vector::_M_range_check) on R08's top
    foreach load $early {
      set before [get_property $load arrival_max_rise]
      set name [get_full_name $load]
      set target_pin $load
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found pin_x pin_y
      set stages 0
      while {[get_property $load arrival_max_rise] < $mean - $guard && $stages < 4} {
        set buffer port_skew_${round_name}_$count
        set location [list [expr {$pin_x / double($dbu) - 3.0 * ($stages + 1)}] [expr {$pin_y / double($dbu)}]]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $target_pin -location $location \
          -buffer_name $buffer -net_name $buffer
        set added [[[[sta::sta_to_db_pin $target_pin] getNet] getFirstOutput] getInst]
        foreach iterm [$added getITerms] {
          if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            [$iterm getNet] setSigType CLOCK
          }
        }
        set target_pin [get_pins [$added getName]/A]
        incr stages
        incr count
      }
      utl::info FLW 961 [format "%s: clock %.3f ns, %d buffers, now %.3f ns, hold slack at its inputs %.3f ns" \
        $name $before $stages [get_property $load arrival_max_rise] \
        [input_hold_slack [get_cells -of_objects $load]]]
    }
  }
}
balance_port_skew $::env(REPAIR_PORT_SKEW) $round_name
