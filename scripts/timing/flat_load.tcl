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
