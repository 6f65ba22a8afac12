# slice port budgets
# the slice was closed with every input arriving no earlier than its mean register clock plus the
# minimum input delay of its SDC (0.0 ns), and no later than that clock plus the maximum. the top's
# own hold repair sees only the view's hold arcs (about 0.22 ns after the clock pin at the fast
# corner), which come from the slice's real input paths and are looser than that budget, so in the
# R10 run six cmd_data bits of u_slice2, the slice clocked latest, and one scan_in bit of u_slice3
# reached the slice up to 0.024 ns before its budget (flat timing). this step measures each slice
# input at both corners against its budget, counted from the slice's clock pin plus the mean
# register clock arrival that its views give (rpe_slice_CORNER.clock), and puts a delay cell in
# front of each pin that has less than BUDGET_MARGIN, where the maximum budget leaves room for it.
# each slice output is held the same way to its minimum output delay (0.0 ns): the top may ask no
# hold of it beyond the slice's mean register clock plus the hold uncertainty. on R18's top the
# scan_out pins that drive the top's scan_out ports through one output buffer (u_slice1 and
# u_slice3, whose clocks come earliest) and one res_data pin whose top register has a later clock
# (u_seq.gb_data[203], delayed for the port skew) asked up to 0.226 ns more. such an output gets a
# delay cell between its pin and the top's loads, where its maximum budget and the top's own setup
# leave room for it. the step runs after the port-skew step, which moves top register clocks.
# sourced by flow/common/repair_routed.tcl with the extraction read; BUDGET_MEASURE_ONLY reports
# without a change.

# the margin covers the difference to flat timing across both levels, whose extraction and mean
# register clock differ: on R10's top this measure read up to 0.047 ns more than flat timing
set budget_margin [expr {[info exists ::env(BUDGET_MARGIN)] ? $::env(BUDGET_MARGIN) : 0.1}]
set budget_corners {slow fast}
# ports that every signed-off mode holds constant
set budget_constant {scan_en test_mode}

# the budgets of both modes: the latest minimum and the earliest maximum
proc budget_read {files {kind input}} {
  set expression [string map [list KIND $kind] {^\s*set_KIND_delay\s.*-(max|min)\s+([-0-9.]+)\s+\[get_ports\s+\{?([^\}\]]+)\}?\]}]
  set found {}
  foreach file $files {
    set sdc [open $file]
    foreach line [split [read $sdc] "\n"] {
      if {![regexp $expression $line -> side delay patterns]} {
        continue
      }
      foreach pattern $patterns {
        lappend found [list $file $side $delay $pattern]
      }
    }
    close $sdc
  }
  if {![llength $found]} {
    utl::error FLW 960 "no $kind budget in $files"
  }
  return $found
}

proc budget_of {budgets port} {
  set limits {}
  foreach file [lsort -unique [lmap entry $budgets {lindex $entry 0}]] {
    # the last delay that a file sets on the port holds, as in the timer
    set mode {}
    foreach entry $budgets {
      lassign $entry from side delay pattern
      if {$from eq $file && [string match $pattern $port]} {
        dict set mode $side $delay
      }
    }
    if {[dict size $mode] != 2} {
      return {}
    }
    dict set limits min [expr {[dict exists $limits min] ? max([dict get $limits min], [dict get $mode min]) : [dict get $mode min]}]
    dict set limits max [expr {[dict exists $limits max] ? min([dict get $limits max], [dict get $mode max]) : [dict get $mode max]}]
  }
  return $limits
}

proc budget_means {views corners} {
  set means {}
  foreach corner $corners {
    set file $views/rpe_slice_$corner.clock
    if {![file exists $file]} {
      utl::error FLW 961 "no mean register clock in $file"
    }
    set text [open $file]
    foreach line [split [read $text] "\n"] {
      if {[regexp {^clk\s+([-0-9.]+)$} $line -> time]} {
        dict set means $corner $time
      }
    }
    close $text
    if {![dict exists $means $corner]} {
      utl::error FLW 962 "no clk line in $file"
    }
  }
  return $means
}

# earliest and latest data arrival at a pin at one corner, in ns, over rising and falling data
proc budget_arrivals {pin corner} {
  set early {}
  set late {}
  foreach {side store} {min early max late} {
    foreach edge {-rise_to -fall_to} {
      foreach end [find_timing_paths $edge $pin -path_delay $side -corner $corner -group_path_count 1] {
        lappend $store [expr {[$end data_arrival_time] * 1e9}]
      }
    }
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# the slice's clock pin, midway between early and late as sign-off counts it, in ns
proc budget_clock {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    return {}
  }
  return [expr {[dict get $times clk $corner] * 1e9}]
}

# a slice's clock pin arrival at each corner
proc budget_slice_clocks {name corners} {
  set clocks {}
  foreach corner $corners {
    set time [budget_clock [get_pins $name/clk] $corner]
    if {$time eq ""} {
      utl::error FLW 963 "$name/clk has no clk arrival at the $corner corner"
    }
    dict set clocks $corner $time
  }
  return $clocks
}

# every signal pin of the slices in one direction, with its budget and its slice's clock pin
# arrivals: a flat list of name, port, pin, limits, clocks. ports that every mode holds constant
# and the clock are left out
proc budget_pins {insts budgets corners constant direction} {
  set found {}
  foreach inst $insts {
    set name [$inst getName]
    set clocks [budget_slice_clocks $name $corners]
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      set wanted [expr {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$wanted || $port eq "clk" || $port in $constant || [$iterm getNet] eq "NULL"} {
        continue
      }
      set limits [budget_of $budgets $port]
      if {![dict size $limits]} {
        utl::error FLW 964 "$name/$port has no $direction budget"
      }
      lappend found $name $port [get_pins $name/$port] $limits $clocks
    }
  }
  return $found
}

# margins of every timed slice input: {instance/port {corner {min max}}}
proc budget_margins {insts budgets means corners constant} {
  # the clock pins' arrivals are read from the timer's paths, so timing has to be up to date
  sta::worst_slack_cmd max
  set found {}
  foreach {name port pin limits clocks} [budget_pins $insts $budgets $corners $constant input] {
    foreach corner $corners {
      set times [budget_arrivals $pin $corner]
      if {![llength $times]} {
        continue
      }
      lassign $times early late
      set mean [expr {[dict get $clocks $corner] + [dict get $means $corner]}]
      dict set found $name/$port $corner [list [expr {$early - $mean - [dict get $limits min]}] \
        [expr {$mean + [dict get $limits max] - $late}]]
    }
  }
  return $found
}

proc budget_report {margins corners file {kind inputs}} {
  set out [open $file w]
  puts $out "pin\t[join [lmap corner $corners {format %s_min\t%s_max $corner $corner}] \t]"
  set worst {}
  dict for {pin values} $margins {
    set row [list $pin]
    foreach corner $corners {
      if {[dict exists $values $corner]} {
        lassign [dict get $values $corner] low high
        foreach side {min max} value [list $low $high] {
          if {$value eq ""} {
            lappend row -
            continue
          }
          lappend row [format %.4f $value]
          if {![dict exists $worst $corner $side] || $value < [lindex [dict get $worst $corner $side] 0]} {
            dict set worst $corner $side [list $value $pin]
          }
        }
      } else {
        lappend row - -
      }
    }
    puts $out [join $row \t]
  }
  close $out
  dict for {corner sides} $worst {
    dict for {side entry} $sides {
      utl::info FLW 965 [format "slice %s, %s corner: least %s budget margin %+.3f ns at %s" $kind $corner $side {*}$entry]
    }
  }
}

# the least uncertainty of clk that the modes' SDCs give for one side, setup or hold, in ns
proc budget_uncertainty {files side} {
  set expression [string map [list SIDE $side] {^\s*set_clock_uncertainty\s+-SIDE\s+([0-9.]+)\s}]
  set found {}
  foreach file $files {
    set sdc [open $file]
    foreach line [split [read $sdc] "\n"] {
      if {[regexp $expression $line -> value]} {
        lappend found $value
      }
    }
    close $sdc
  }
  if {![llength $found]} {
    utl::error FLW 980 "no $side uncertainty in $files"
  }
  return [tcl::mathfunc::min {*}$found]
}

# what the top's paths through a slice output ask of it at one corner, in ns: for min, the latest
# hold requirement at the pin; for max, the earliest setup requirement. each comes with the worst
# slack of those paths. the requirement at the pin is the path's arrival there less its hold slack,
# or plus its setup slack
proc budget_requireds {pin corner side} {
  set times {}
  set slacks {}
  set name [get_full_name $pin]
  foreach edge {-rise_through -fall_through} {
    foreach end [find_timing_paths $edge $pin -path_delay $side -corner $corner -group_path_count 1] {
      set slack [expr {[$end slack] * 1e9}]
      foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] ne $name} {
          continue
        }
        set arrival [get_property $point arrival]
        lappend times [expr {$side eq "min" ? $arrival - $slack : $arrival + $slack}]
        lappend slacks $slack
        break
      }
    }
  }
  if {![llength $times]} {
    return {}
  }
  set time [expr {$side eq "min" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
  return [list $time [tcl::mathfunc::min {*}$slacks]]
}

# margins of every timed slice output: {instance/port {corner {min max setup_slack}}}, as flat
# timing counts them: the top may ask no hold beyond M + hold uncertainty - min, and use at most
# max of the next cycle, with M the slice's mean register clock at the top
proc budget_output_margins {insts budgets means corners constant period setup_unc hold_unc} {
  sta::worst_slack_cmd max
  set found {}
  foreach {name port pin limits clocks} [budget_pins $insts $budgets $corners $constant output] {
    foreach corner $corners {
      set hold [budget_requireds $pin $corner min]
      set setup [budget_requireds $pin $corner max]
      if {![llength $hold] && ![llength $setup]} {
        continue
      }
      set mean [expr {[dict get $clocks $corner] + [dict get $means $corner]}]
      set low ""
      set high ""
      set slack ""
      if {[llength $hold]} {
        set low [expr {$mean + $hold_unc - [lindex $hold 0] - [dict get $limits min]}]
      }
      if {[llength $setup]} {
        set high [expr {[dict get $limits max] - ($period + $mean - $setup_unc - [lindex $setup 0])}]
        set slack [lindex $setup 1]
      }
      dict set found $name/$port $corner [list $low $high $slack]
    }
  }
  return $found
}

# delay cells by their delay at a small load from the kit's Liberty (fast, slow), in ns, shortest
# first
set budget_cells {
  sg13g2_dlygate4sd1_1 {0.078 0.180}
  sg13g2_dlygate4sd2_1 {0.116 0.257}
  sg13g2_dlygate4sd3_1 {0.240 0.538}
}

# pads one slice pin with the first delay cell that covers its need at both corners, with the early
# derate of 0.95, where its delay at the slow corner, with the late derate of 1.05, leaves the
# maximum budget its margin (room). a pin that an earlier round padded gets a slower pad in place
# of its own, so that each pin keeps one pad. loads are the pins behind the new pad, and names
# continue after the pads of earlier rounds. returns 1 where the pin was padded
proc budget_pad_pin {pin need room pad loads location} {
  set current {0.0 0.0}
  if {$pad ne "NULL"} {
    if {![dict exists $::budget_cells [[$pad getMaster] getName]]} {
      utl::warn FLW 970 "$pin: [$pad getName] is no delay cell of this step, left as it is"
      return 0
    }
    set current [dict get $::budget_cells [[$pad getMaster] getName]]
  }
  set chosen {}
  foreach {cell delays} $::budget_cells {
    lassign $delays fast slow
    if {0.95 * ($fast - [lindex $current 0]) >= [dict get $need fast] &&
        0.95 * ($slow - [lindex $current 1]) >= [dict get $need slow]} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq "" || 1.05 * ([lindex [dict get $::budget_cells $chosen] 1] - [lindex $current 1]) > $room} {
    utl::warn FLW 967 [format "%s: no delay cell fits, %.3f ns needed, %.3f ns of room" $pin \
      [tcl::mathfunc::max {*}[dict values $need]] $room]
    return 0
  }
  set needs [join [lmap corner [dict keys $need] {format "%.3f ns at %s" [dict get $need $corner] $corner}] {, }]
  if {$pad ne "NULL"} {
    $pad swapMaster [[ord::get_db] findMaster $chosen]
    utl::info FLW 968 [format "%s: %s now %s for %s" $pin [$pad getName] $chosen $needs]
    return 1
  }
  set count 0
  while {[$::budget_block findInst budget_pad_$count] ne "NULL" || [$::budget_block findNet budget_net_$count] ne "NULL"} {
    incr count
  }
  insert_buffer -buffer_cell $chosen -load_pins $loads -location $location \
    -buffer_name budget_pad_$count -net_name budget_net_$count
  utl::info FLW 968 [format "%s: %s for %s" $pin $chosen $needs]
  return 1
}

set budget_block [ord::get_db_block]
set budget_insts [lmap inst [$budget_block getInsts] {
  if {[[$inst getMaster] getName] ne "rpe_slice"} continue
  set inst
}]
set budget_budgets [budget_read $::env(BUDGET_SDCS)]
set budget_clock_means [budget_means $::env(BUDGET_VIEWS) $budget_corners]
utl::info FLW 966 "slice mean register clock [join [lmap corner $budget_corners {format "%s %.3f ns" $corner [dict get $budget_clock_means $corner]}] {, }]"
set budget_before [budget_margins $budget_insts $budget_budgets $budget_clock_means $budget_corners $budget_constant]
budget_report $budget_before $budget_corners $out/budgets_before.tsv inputs

if {![info exists ::env(BUDGET_MEASURE_ONLY)]} {
  set dbu [$budget_block getDbUnitsPerMicron]
  set padded 0
  dict for {pin values} $budget_before {
    set need {}
    set room 1e30
    foreach corner $budget_corners {
      if {![dict exists $values $corner]} continue
      lassign [dict get $values $corner] low high
      dict set need $corner [expr {$budget_margin - $low}]
      if {$corner eq "slow"} {
        set room [expr {$high - $budget_margin}]
      }
    }
    foreach corner $budget_corners {
      if {![dict exists $need $corner]} {
        dict set need $corner 0.0
      }
    }
    if {[tcl::mathfunc::max {*}[dict values $need]] <= 0} {
      continue
    }
    set load [get_pins $pin]
    set net [[sta::sta_to_db_pin $load] getNet]
    set driver [$net getFirstOutput]
    set pad NULL
    if {$driver ne "NULL" && [$net getITermCount] == 2 && [string match budget_pad_* [[$driver getInst] getName]]} {
      set pad [$driver getInst]
    }
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    incr padded [budget_pad_pin $pin $need $room $pad $load [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  }
  utl::info FLW 969 "$padded slice inputs padded to their minimum budget"
}

# slice outputs, measured with the inputs' pads in place
set budget_outputs [budget_read $::env(BUDGET_SDCS) output]
set budget_period [get_property [get_clocks clk] period]
set budget_setup_unc [budget_uncertainty $::env(BUDGET_SDCS) setup]
set budget_hold_unc [budget_uncertainty $::env(BUDGET_SDCS) hold]
set budget_after_inputs [budget_output_margins $budget_insts $budget_outputs $budget_clock_means $budget_corners \
  $budget_constant $budget_period $budget_setup_unc $budget_hold_unc]
budget_report $budget_after_inputs $budget_corners $out/budgets_outputs_before.tsv outputs

if {![info exists ::env(BUDGET_MEASURE_ONLY)]} {
  set padded 0
  dict for {pin values} $budget_after_inputs {
    set need {}
    set room 1e30
    foreach corner $budget_corners {
      dict set need $corner 0.0
      if {![dict exists $values $corner]} continue
      lassign [dict get $values $corner] low high slack
      if {$low ne ""} {
        dict set need $corner [expr {$budget_margin - $low}]
      }
      # the pad's delay comes off the slice's maximum budget and off the top's own setup slack
      if {$corner eq "slow" && $high ne ""} {
        set room [expr {min($high, $slack) - $budget_margin}]
      }
    }
    if {[tcl::mathfunc::max {*}[dict values $need]] <= 0} {
      continue
    }
    set driver [sta::sta_to_db_pin [get_pins $pin]]
    set net [$driver getNet]
    if {[llength [$net getBTerms]]} {
      utl::warn FLW 982 "$pin: drives a top port on [$net getName] directly, not padded"
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set pad NULL
    if {[llength $loads] == 1 && [string match budget_pad_* [[[lindex $loads 0] getInst] getName]]} {
      set pad [[lindex $loads 0] getInst]
    }
    lassign [$driver getAvgXY] found x y
    incr padded [budget_pad_pin $pin $need $room $pad [lmap iterm $loads {sta::find_pin [$iterm getName /]}] \
      [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  }
  utl::info FLW 983 "$padded slice outputs padded to their minimum budget"

  # the new pads stand on the slice's pins until they are legalized. in R11 the ECO round's full
  # global route stopped (vector range check) on seven pads left there, so they are legalized at
  # once, with the cells of this round's earlier steps, such as the port-skew step's clock buffers,
  # and every cell that the round found held
  set new_pads [lmap inst [$budget_block getInsts] {
    if {![string match budget_pad_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED" ||
        [info exists before([$inst getName])]} continue
    set inst
  }]
  if {[llength $new_pads]} {
    set held {}
    foreach inst [$budget_block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [info exists before([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }
}
