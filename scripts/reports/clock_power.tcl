# classifies the cells of each clock tree of a routed level, for scripts/reports/clock_power.py.
# walks from each clock port through buffers and inverters; a clock gate starts a gated branch.
# prints one line per cell: TREE clock branch instance master fanout driver y (the cell or port that
# drives it, and its place in um); for each branch and kind of sink SINKS clock branch kind count
# and DEPTH clock branch kind least most, the cells from the port ahead of the sink; then END.
# branch is ungated, gate (a clock gate) or gated (behind one)
read_db $::env(CLOCK_POWER_ODB)
set block [ord::get_db_block]

proc kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $name]} { return buffer }
  if {[regexp {^sg13g2_s?lgcp} $name]} { return gate }
  if {[$master isSequential]} { return register }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

foreach clock [split $::env(CLOCK_POWER_CLOCKS) " "] {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "MISSING $clock"
    continue
  }
  set net [$port getNet]
  set seen {}
  set queue [list [list $net ungated 0 $clock]]
  set sinks {}
  set depths {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net branch depth driver
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set kind [kind [$inst getMaster]]
      switch $kind {
        buffer - gate {
          set out [output_net $inst]
          set fanout [expr {$out eq "NULL" ? 0 : [llength [$out getITerms]] - 1}]
          set class [expr {$kind eq "gate" ? "gate" : $branch}]
          set y [expr {[lindex [$inst getLocation] 1] / double([$block getDbUnitsPerMicron])}]
          puts [format "TREE %s %s %s %s %d %s %.1f" $clock $class $name [[$inst getMaster] getName] $fanout $driver $y]
          if {$out ne "NULL"} {
            lappend queue [list $out [expr {$kind eq "gate" ? "gated" : $branch}] [expr {$depth + 1}] $name]
          }
        }
        default {
          dict incr sinks "$branch $kind"
          if {[dict exists $depths "$branch $kind"]} {
            lassign [dict get $depths "$branch $kind"] least most
            dict set depths "$branch $kind" [list [expr {min($least, $depth)}] [expr {max($most, $depth)}]]
          } else {
            dict set depths "$branch $kind" [list $depth $depth]
          }
        }
      }
    }
  }
  dict for {key count} $sinks {
    puts "SINKS $clock $key $count"
    puts "DEPTH $clock $key [dict get $depths $key]"
  }
}
puts END
