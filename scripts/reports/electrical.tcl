source [file join [file dirname [info script]] .. timing flat_load.tcl]

# the SDC is read by now, in the Liberty's units, so the tables below can switch to fF
set_cmd_units -capacitance fF -time ns

namespace eval ::electrical {
  proc kind {instance} { expr {[string match sg13g2_* [[$instance cell] name]] ? "cell" : "macro"} }

  proc master {pin} {
    if {[$pin is_top_level_port]} { return port }
    return [[[$pin instance] cell] name]
  }

  proc driver {pin} {
    set found [sta::net_driver_pins [$pin net]]
    if {![llength $found]} { return [list none none] }
    set source [lindex $found 0]
    return [list [::flat::name $source] [master $source]]
  }
}

# transition at every cell input
set floor $::env(ELECTRICAL_FLOOR)
set counted {cell 0 macro 0}
set worst {}
foreach instance [sta::network_leaf_instances] {
  set kind [::electrical::kind $instance]
  foreach pin [::flat::all [$instance pin_iterator]] {
    if {![$pin is_load] || [$pin net] eq "NULL"} continue
    set slew [::flat::value $pin slew_max]
    if {$slew eq ""} {
      ::flat::emit unslewed $kind [::flat::name $pin]
      continue
    }
    dict incr counted $kind
    if {$slew > $floor} { ::flat::emit slew $kind [::flat::name $pin] [::electrical::master $pin] $slew }
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 1]} { dict set worst $kind [list $pin $slew] }
  }
}
dict for {kind count} $counted { ::flat::emit pins $kind $count }
dict for {kind found} $worst {
  lassign $found pin slew
  ::flat::emit worst_slew $kind [::flat::name $pin] [::electrical::master $pin] $slew {*}[::electrical::driver $pin]
}

# load against the limit of every driver that has one
sta::redirect_string_begin
sta::report_capacitance_checks NULL 1000000000 0 0 [sta::scenes] max
set table [split [sta::redirect_string_end] \n]
set start [lsearch -regexp $table {^-+$}]
if {$start < 0} { error "cannot find the table of report_capacitance_checks" }
foreach line [lrange $table [incr start] end] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((MET|VIOLATED)\)$} $line -> name limit load]} {
    error "cannot read this line of report_capacitance_checks: $line"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { set pin [[sta::top_instance] find_pin $name] }
  if {$pin eq "NULL"} { error "cannot find the driver $name" }
  ::flat::emit load $name [::electrical::master $pin] $limit $load
}

# worst setup paths, one per endpoint
# JSON keeps every pin of a path with its arrival, slew and load in seconds and farads
report_checks -path_delay max -group_path_count $::env(ELECTRICAL_PATHS) -endpoint_path_count 1 -sort_by_slack \
  -format json -digits 6 > paths.json

::flat::emit end
close $::flat::out
puts "FLAT finished"
