source [file join [file dirname [info script]] .. timing flat_load.tcl]

namespace eval ::tree {
  variable walked
  array set walked {}

  # latency of a rising clock edge at a pin, midway between early and late as the sign-off counts it
  proc latency {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict size $found] != 1} { error "no single clock reaches [::flat::name $pin]" }
    return [lindex [dict values $found] 0 1]
  }

  proc driver {pin} {
    foreach other [::flat::all [$pin connected_pin_iterator]] {
      if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} { return $other }
    }
    error "nothing drives the clock net at [::flat::name $pin]"
  }

  # delaybuf_* from the tree builder, *_clock_delay* from slice_clocks.tcl
  proc balancing {instance} {
    set name [::flat::name $instance]
    return [expr {[string match delaybuf_* $name] || [string match *_clock_delay* $name]}]
  }

  proc gate {instance} { string match *lgcp* [[$instance cell] name] }

  proc clock_input {instance} {
    foreach other [::flat::all [$instance pin_iterator]] {
      if {[$other is_load] && [sta::is_clock $other]} { return $other }
    }
    error "no clock input on [::flat::name $instance]"
  }

  # cells between the clock port and a pin, the delay of the balancing buffers among them, and the
  # nearest clock gate
  proc upstream {pin} {
    variable walked
    if {[info exists walked($pin)]} { return $walked($pin) }
    set source [driver $pin]
    if {[$source is_top_level_port]} {
      set walked($pin) {0 0.0 none}
      return $walked($pin)
    }
    set instance [$source instance]
    set input [clock_input $instance]
    lassign [upstream $input] stages balance nearest
    if {[balancing $instance]} {
      set balance [expr {$balance + [latency $source] - [latency $input]}]
    }
    if {[gate $instance]} { set nearest [::flat::name $instance] }
    set walked($pin) [list [incr stages] $balance $nearest]
    return $walked($pin)
  }

  proc output {instance} {
    foreach other [::flat::all [$instance pin_iterator]] {
      if {[$other is_driver]} { return $other }
    }
  }

  proc loads {instance} {
    lmap other [::flat::all [[output $instance] connected_pin_iterator]] {
      if {![$other is_leaf] || ![$other is_load]} continue
      $other instance
    }
  }

  # the balancing buffer that alone follows another, or ""
  proc follower {instance} {
    set loads [loads $instance]
    if {[llength $loads] == 1 && [balancing [lindex $loads 0]]} { return [lindex $loads 0] }
    return ""
  }

  # the register clock pin that launches a path from its output
  proc launch {start} {
    foreach edge [::flat::all [[lindex [$start vertices] 0] in_edge_iterator]] {
      if {[$edge role] eq "Reg Clk to Q"} { return [$edge from_pin] }
    }
    return $start
  }
}

# clock sinks
set kinds {}
set latencies {}
dict for {clock pins} [::clock_arrival::every_latency {}] {
  dict for {pin corners} $pins {
    set group [::flat::owner $pin]
    if {$group eq ""} { set group top }
    set kind [expr {[[[$pin instance] cell] name] in $::flat::macros ? "sram" : "register"}]
    dict set kinds $pin $clock
    dict set latencies $pin [lindex $corners 1]
    lassign [::tree::upstream $pin] stages balance gate
    ::flat::emit sink $clock $group $kind [::flat::name $pin] [::flat::ns [lindex $corners 1]] $stages \
      [::flat::ns $balance] $gate
  }
}

# chains of balancing buffers, from the first one's input to the last one's output. a chain ends
# where it branches, so a branch starts a chain of its own.
foreach instance [sta::network_leaf_instances] {
  if {![::tree::balancing $instance]} continue
  set input [::tree::clock_input $instance]
  set source [::tree::driver $input]
  if {![$source is_top_level_port] && [::tree::balancing [$source instance]]
      && [::tree::follower [$source instance]] eq $instance} continue
  set count 1
  set tail $instance
  while {[set next [::tree::follower $tail]] ne ""} {
    set tail $next
    incr count
  }
  set end [::tree::output $tail]
  set loads [lmap other [::tree::loads $tail] { ::flat::name $other }]
  set group [::flat::owner $instance]
  if {$group eq ""} { set group top }
  ::flat::emit chain $group [::flat::name $instance] [::flat::name $tail] $count [[$instance cell] name] \
    [::flat::ns [::tree::latency $input]] [::flat::ns [::tree::latency $end]] [llength $loads] [lindex $loads 0]
}

# slice clock pins
# a hierarchical pin has no timing vertex in a flat session, so the pin is seen from the top's
# driver on one side and the slice's first cells on the other
foreach instance $::flat::instances {
  foreach port $::env(FLAT_SLICE_CLOCK_PORTS) {
    set pin [get_pins -quiet $instance/$port]
    if {$pin eq ""} {
      ::flat::emit slice_pin $instance $port missing
      continue
    }
    set source ""
    set inside {}
    foreach other [::flat::all [$pin connected_pin_iterator]] {
      if {![$other is_leaf]} continue
      if {[$other is_driver] && [::flat::owner $other] ne $instance} { set source $other }
      if {[$other is_load] && [::flat::owner $other] eq $instance} {
        lappend inside [::tree::latency $other]
        set load $other
      }
    }
    if {$source eq "" || ![llength $inside]} {
      ::flat::emit slice_pin $instance $port unconnected
      continue
    }
    ::flat::emit slice_pin $instance $port timed [::flat::name $source] [::flat::ns [::tree::latency $source]] \
      [::flat::ns [tcl::mathfunc::min {*}$inside]] [::flat::ns [tcl::mathfunc::max {*}$inside]] [llength $inside] \
      [lindex [::tree::upstream $load] 0]
  }
}

# paths across the slice boundary
# the worst path to every endpoint through the slice's data pins, for setup and for hold
foreach instance $::flat::instances {
  set through {input {} output {}}
  foreach pin [get_pins -quiet $instance/*] {
    set port [string range [::flat::name $pin] [string length $instance/] end]
    if {$port in $::env(FLAT_SLICE_CLOCK_PORTS) || [$pin net] eq "NULL"} continue
    dict lappend through [get_property $pin direction] $pin
  }
  dict for {direction pins} $through {
    foreach side {max min} {
      set ends {}
      if {[llength $pins]} {
        set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1000000 \
          -endpoint_path_count 1 -sort_by_slack]
      }
      ::flat::emit searched $instance $direction $side [llength $ends]
      foreach end $ends {
        set start [::tree::launch [get_property $end startpoint]]
        set target [$end target_clk_path]
        if {$target eq "NULL" || ![dict exists $kinds $start] || ![dict exists $kinds [$target pin]]} continue
        set capture [$target pin]
        ::flat::emit pair $instance $direction $side [$end check_role] [::flat::ns [$end slack]] \
          [::flat::name $start] [::flat::name $capture] [dict get $kinds $start] [dict get $kinds $capture] \
          [::flat::ns [dict get $latencies $start]] [::flat::ns [dict get $latencies $capture]]
      }
    }
  }
}

::flat::emit end
close $::flat::out
puts "FLAT finished"
