source [file join [file dirname [info script]] flat_load.tcl]

# worst paths and violations
foreach {side file} {max setup.rpt min hold.rpt} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    ::flat::emit worst $side [$end check_role] [::flat::ns [$end slack]] \
      [::flat::name [get_property $end startpoint]] [::flat::name [$end pin]]
  } else {
    ::flat::emit worst $side none
  }
  set failing {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [::flat::name [$end pin]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $failing $pin] || $slack < [dict get $failing $pin]} { dict set failing $pin $slack }
  }
  ::flat::emit violations $side [dict size $failing] [format %.4f [tcl::mathop::+ 0.0 {*}[dict values $failing]]]
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $file
}

# mean clock arrival at each slice's registers, its SRAMs left out as in the slice's own sign-off
set registers {}
foreach pin [all_registers -clock_pins] {
  set instance [::flat::owner $pin]
  if {$instance ne "" && [[[$pin instance] cell] name] ni $::flat::macros} { dict lappend registers $instance $pin }
}
if {$::env(FLAT_IDEAL)} {
  foreach instance $::flat::instances {
    set count [expr {[dict exists $registers $instance] ? [llength [dict get $registers $instance]] : 0}]
    ::flat::emit mean $instance 0.0 $count
  }
} else {
  set sums {}
  dict for {clock pins} [::clock_arrival::every_latency $::flat::macros] {
    dict for {pin corners} $pins {
      set instance [::flat::owner $pin]
      if {$instance eq "" || $clock ne $::env(FLAT_SLICE_CLOCK)} continue
      dict lappend sums $instance [lindex $corners 1]
    }
  }
  foreach instance $::flat::instances {
    if {![dict exists $sums $instance]} { ::flat::emit mean $instance none 0; continue }
    set times [dict get $sums $instance]
    ::flat::emit mean $instance [::flat::ns [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [llength $times]
  }
}

# slice pins, each seen from both sides of the boundary
foreach instance $::flat::instances {
  foreach pin [get_pins -quiet $instance/*] {
    set port [string range [::flat::name $pin] [string length $instance/] end]
    if {$port in $::env(FLAT_SLICE_CLOCK_PORTS)} continue
    set direction [get_property $pin direction]
    if {[$pin net] eq "NULL"} {
      ::flat::emit pin $instance $port $direction unconnected
      continue
    }
    set inside {}
    set outside {}
    foreach other [::flat::all [$pin connected_pin_iterator]] {
      if {![$other is_leaf] && ![$other is_top_level_port]} continue
      if {[::flat::owner $other] eq $instance} { lappend inside $other } else { lappend outside $other }
    }
    set loads [lmap other [expr {$direction eq "input" ? $inside : $outside}] { if {![$other is_load]} continue; set other }]
    set sources [lmap other [expr {$direction eq "input" ? $outside : $inside}] { if {![$other is_driver]} continue; set other }]
    if {![llength $sources]} {
      ::flat::emit pin $instance $port $direction undriven
      continue
    }
    if {![llength $loads]} {
      ::flat::emit pin $instance $port $direction unused
      continue
    }
    set source [lindex $sources 0]
    if {[sta::pin_sim_logic_value [lindex $loads 0]] in {0 1}} {
      ::flat::emit pin $instance $port $direction constant
      continue
    }

    # inputs: arrival at the slice's first cells. outputs: required time at the slice's driver,
    # taken only over the top's loads, since the driver also feeds paths inside the slice.
    set late {}
    set early {}
    if {$direction eq "input"} {
      foreach load $loads {
        foreach edge {rise fall} {
          set time [::flat::value $load arrival_max_$edge]
          if {$time ne ""} { lappend late $time }
          set time [::flat::value $load arrival_min_$edge]
          if {$time ne ""} { lappend early $time }
        }
      }
    } else {
      foreach load $loads {
        foreach edge {rise fall} {
          set arrival [::flat::value $source arrival_max_$edge]
          set slack [::flat::value $load slack_max_$edge]
          if {$arrival ne "" && $slack ne ""} { lappend late [expr {$arrival + $slack}] }
          set arrival [::flat::value $source arrival_min_$edge]
          set slack [::flat::value $load slack_min_$edge]
          if {$arrival ne "" && $slack ne ""} { lappend early [expr {$arrival - $slack}] }
        }
      }
    }
    set where [::flat::name [lindex $loads 0]]
    if {![llength $late] && ![llength $early]} {
      ::flat::emit pin $instance $port $direction untimed $where
      continue
    }
    if {$direction eq "input"} {
      set late [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : ""}]
      set early [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : ""}]
    } else {
      set late [expr {[llength $late] ? [tcl::mathfunc::min {*}$late] : ""}]
      set early [expr {[llength $early] ? [tcl::mathfunc::max {*}$early] : ""}]
    }
    ::flat::emit pin $instance $port $direction timed $where $late $early
  }
}

# res_valid to the gather clock gate
# Times count from the launch edge, and the gate's clock from its own edge. res_valid is taken where it
# leaves the slice's driver, since the wire through the pin to the top's first cell is one net.
set enable [get_pins -quiet $::env(FLAT_GATHER_ENABLE)]
file delete res_valid.rpt
foreach instance $::flat::instances {
  foreach side {max min} {
    set ends {}
    if {$enable ne ""} {
      set ends [find_timing_paths -path_delay $side -through [get_pins $instance/res_valid] -to $enable -group_path_count 1]
    }
    if {![llength $ends]} {
      ::flat::emit gather $instance $side none
      continue
    }
    set end [lindex $ends 0]
    set leaves ""
    foreach point [get_property $end points] {
      if {[::flat::owner [$point pin]] eq $instance} { set leaves [::flat::ns [$point arrival]] }
    }
    set clock [expr {[[$end target_clk_path] arrival] - [[$end target_clk_edge] time]}]
    ::flat::emit gather $instance $side [$end check_role] [::flat::ns [$end slack]] $leaves \
      [::flat::ns [$end data_arrival_time]] [::flat::ns $clock] [::flat::ns [$end margin]] \
      [::flat::name [get_property $end startpoint]]
    report_checks -path_delay $side -through [get_pins $instance/res_valid] -to $enable -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> res_valid.rpt
  }
}

::flat::emit end
close $::flat::out
puts "FLAT finished"
