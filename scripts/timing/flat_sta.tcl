namespace eval ::flat {
  variable instances $::env(FLAT_INSTANCES)
  variable macros $::env(FLAT_MACROS)
  variable out [open $::env(FLAT_OUT)/facts.tsv w]
  variable derates {}

  proc emit {args} { puts $::flat::out [join $args \t]; flush $::flat::out }
  proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
  proc name {object} { sta::get_full_name $object }

  proc all {iterator} {
    set found {}
    while {[$iterator has_next]} { lappend found [$iterator next] }
    $iterator finish
    return $found
  }

  proc owner {pin} {
    foreach instance $::flat::instances {
      if {[string first $instance/ [name $pin]] == 0} { return $instance }
    }
    return ""
  }

  # a pin property in ns, or "" where no path reaches the pin
  proc value {pin property} {
    set text [get_property $pin $property]
    if {[string is double -strict $text]} { return $text }
    return ""
  }
}

# libraries and netlists
foreach library $::env(FLAT_LIBERTY) { read_liberty $library }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design -no_black_boxes $::env(FLAT_TOP)
puts "FLAT linked"

# every leaf needs a timing view, and every slice instance must be the slice's own netlist
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} { ::flat::emit unlinked [::flat::name $instance] [[$instance cell] name] }
}
foreach instance $::flat::instances {
  set found [get_cells -quiet $instance]
  if {$found eq "" || [$found is_leaf] || [[$found cell] name] ne $::env(FLAT_SLICE)} { ::flat::emit missing $instance }
}

# parasitics
# read once, before the SDC: a second read after it counted each wire's capacitance twice in sta 3.1.0,
# and the SDCs set every load ahead of their first timing query
if {$::env(FLAT_SPEF_TOP) ne ""} { read_spef $::env(FLAT_SPEF_TOP) }
foreach instance $::flat::instances {
  if {$::env(FLAT_SPEF_SLICE) ne ""} { read_spef -path $instance $::env(FLAT_SPEF_SLICE) }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} { error "cannot read report_parasitic_annotation" }

# a driver that no cell loads (an unused SRAM output, an unread input port) needs no parasitics
set loaded 0
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { set pin [[sta::top_instance] find_pin $name] }
  if {$pin eq "NULL"} { error "cannot find the unannotated driver $name" }
  foreach other [::flat::all [$pin connected_pin_iterator]] {
    if {$other ne $pin && [$other is_leaf] && [$other is_load]} { lappend bare $name; break }
  }
}
foreach instance [sta::network_leaf_instances] {
  foreach pin [::flat::all [$instance pin_iterator]] {
    if {[$pin is_driver] && [$pin net] ne "NULL"} { incr loaded }
  }
}
::flat::emit annotation $loaded [llength $bare]
foreach pin $bare { ::flat::emit unannotated $pin }
puts "FLAT annotated"

# the top's sdc
# The helper's mean arrival would count every register of the flat design. The top's budgets count
# from its own registers, as they do in its own sign-off where each slice is a macro, so the slices'
# registers are taken out of the helper's average each time an SDC sources it.
rename ::source ::flat::source_file
proc ::source {args} {
  set result [uplevel 1 [list ::flat::source_file {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [namespace exists ::clock_arrival]} {
    if {[info commands ::clock_arrival::every_latency] ne ""} { rename ::clock_arrival::every_latency {} }
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [every_latency [concat $skip $::flat::macros]] {
        dict for {pin corners} $pins {
          if {[::flat::owner $pin] eq ""} { dict set found $clock $pin $corners }
        }
      }
      return $found
    }
  }
  return $result
}
rename ::set_timing_derate ::flat::set_timing_derate
proc ::set_timing_derate {args} {
  foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} {
      if {$side in $args && $kind in $args} { dict set ::flat::derates "$side $kind" 1 }
    }
  }
  uplevel 1 [list ::flat::set_timing_derate {*}$args]
}

if {!$::env(FLAT_IDEAL)} { set ::clock_tree_built 1 }
cd $::env(FLAT_ROOT)
foreach file $::env(FLAT_SDC) { source $file }
cd $::env(FLAT_OUT)
if {!$::env(FLAT_IDEAL)} {
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
}
foreach {side kind derate} {-early -cell_delay 0.95 -late -cell_delay 1.05 -early -net_delay 0.95 -late -net_delay 1.05} {
  if {![dict exists $::flat::derates "$side $kind"]} {
    ::flat::set_timing_derate $side $kind $derate
    ::flat::emit derate_added $side $kind $derate
  }
}
foreach key [array names ::clock_arrival::chosen] { ::flat::emit reference {*}[split $key ,] }
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "FLAT constrained"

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
