# registers of the standard cells reached from the given pins through logic alone, forward from
# loads or backward from drivers; the walk stops at macros and at every sequential cell. with
# data_only a register counts forward only where the walk enters one of data_pins, and clock gates
# never count
proc logic_registers {iterms forward {data_only 0} {data_pins D}} {
  set seen [dict create]
  set found [dict create]
  while {[llength $iterms]} {
    set iterm [lindex $iterms end]
    set iterms [lrange $iterms 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach other [$net getITerms] {
      if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      set inst [$other getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {!$data_only || (![string match *lgcp* [$master getName]] &&
            (!$forward || [[$other getMTerm] getName] in $data_pins))} {
          dict set found [$inst getName] $inst
        }
        continue
      }
      foreach next [$inst getITerms] {
        if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend iterms $next
        }
      }
    }
  }
  return $found
}
