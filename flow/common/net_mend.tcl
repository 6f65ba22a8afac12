# nets that a repair round wires again although no cell on them changed
# - a net whose extraction leaves a load unconnected. sign-off holds every loaded net to full
#   parasitics; on R18's top the tie net of one spare island reached the SCD pin of a spare flop
#   only through a via that the extraction left apart from the rest of the net, though LVS joined it
# - the reset of a spare flop that is an asynchronous reset port itself, behind buffers only. the
#   placement of the spare islands takes the reset net of the nearest register, which on R18's top
#   was a reset synchroniser's first stage, so three spare flops hung on the raw rst_n, crossings
#   that the design does not have. such a flop takes the reset net of the nearest register of its
#   clock that has a reset, other than a port's
# each proc returns the nets to wire again, by name
proc partially_extracted_nets {} {
  set text [sta::redirect_string_begin]
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set nets [dict create]
  set in_section 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set in_section 1
      continue
    }
    if {[regexp {^Found } $line]} {
      set in_section 0
      continue
    }
    # a driver stands one space in, and the loads it leaves unconnected two
    if {$in_section && [regexp {^ (\S+)$} $line -> driver]} {
      set pin [sta::sta_to_db_pin [get_pins $driver]]
      if {$pin eq "NULL"} {
        # a port drives the net
        set net [[[ord::get_db_block] findBTerm $driver] getNet]
      } else {
        set net [$pin getNet]
      }
      dict set nets [$net getName] $net
      utl::info FLW 930 "$driver: net [$net getName] has loads that its extraction leaves unconnected"
    }
  }
  return $nets
}

# the port behind a net through buffers and inverters, or NULL
proc port_behind {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterm [$net get1stBTerm]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# a net that a tie cell drives: a register without reset
proc tied {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match {*tie*} [[[$driver getInst] getMaster] getName]]}]
}

proc spare_resets_from_ports {ports} {
  set block [ord::get_db_block]
  set nets [dict create]
  set spares {}
  set registers {}
  foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    set clock [$inst findITerm CLK]
    if {$reset eq "NULL" || $clock eq "NULL" || [$reset getNet] eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      if {[port_behind [$reset getNet]] in $ports} {
        lappend spares $inst
      }
    } elseif {[port_behind [$reset getNet]] ni $ports && ![tied [$reset getNet]]} {
      lappend registers [list $inst [get_name [get_property [get_pins [$inst getName]/CLK] clocks]]]
    }
  }
  # a reset net takes spares only up to the fanout of 8 that sign-off holds in this kit: on R18's
  # top three spares on one net of 8 loads broke it
  set loads [dict create]
  foreach spare $spares {
    set clocks [get_name [get_property [get_pins [$spare getName]/CLK] clocks]]
    lassign [$spare getLocation] x y
    set nearest NULL
    set best 1e30
    foreach entry $registers {
      lassign $entry inst register_clocks
      if {$register_clocks ne $clocks} {
        continue
      }
      set net [[$inst findITerm RESET_B] getNet]
      if {![dict exists $loads [$net getName]]} {
        set count 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr count
          }
        }
        dict set loads [$net getName] $count
      }
      if {[dict get $loads [$net getName]] >= 8} {
        continue
      }
      lassign [$inst getLocation] rx ry
      set distance [expr {hypot($rx - $x, $ry - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $inst
      }
    }
    if {$nearest eq "NULL"} {
      utl::error FLW 931 "[$spare getName]: no register of clock $clocks with a reset that is not a port, and room for a load"
    }
    set reset [$spare findITerm RESET_B]
    set old [$reset getNet]
    set new [[$nearest findITerm RESET_B] getNet]
    $reset disconnect
    $reset connect $new
    dict incr loads [$new getName]
    dict set nets [$old getName] $old
    dict set nets [$new getName] $new
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    utl::info FLW 932 [format "%s: reset moved from %s (port %s) to %s of %s, %.1f um away" [$spare getName] \
      [$old getName] [port_behind $old] [$new getName] [$nearest getName] [expr {$best / $dbu}]]
  }
  return $nets
}
