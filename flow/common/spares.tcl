# spare-cell islands
# each island is laid out as a compact block at its planned centre and legalised with the rest at
# detailed placement. logic spares and their ties get dont_touch. the flops stay free of it, since
# the tree builder and the hold repair on the reset net must reconnect their clock and reset pins.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fanout 8
set island_rows 4

set contents {}
set fp [open [file join [file dirname [info script]] spare_island.txt]]
foreach line [split [read $fp] "\n"] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq {}} {
    continue
  }
  lassign $line master count
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 970 "spare island: no cell $master"
  }
  lappend contents $master $count
}
close $fp

set centres $::env(SPARE_ISLANDS)
if {[llength $centres] % 2} {
  utl::error FLW 971 "SPARE_ISLANDS needs x y pairs, got [llength $centres] numbers"
}

# keep-outs: macros with their halo, and placement blockages
set keepouts {}
set halo [expr {round($::env(SPARE_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# clock port behind a clock pin, through clock gates and buffers
proc clock_port_net {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[$net get1stBTerm] ne "NULL"} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst getFirstInput]
    }
    set net [$input getNet]
  }
  return NULL
}

# the registers within 100 um choose an island's clock domain by count, and a domain that wins no
# island takes the island where it has the most. the nearest register of the domain with a reset
# gives the reset net
set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set clock_net [clock_port_net [$clock getNet]]
  if {$clock_net eq "NULL"} {
    continue
  }
  set reset_net {}
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    set driver [[$reset getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match {*tie*} [[[$driver getInst] getMaster] getName]]} {
      set reset_net [$reset getNet]
    }
  }
  lassign [$inst getLocation] x y
  lappend registers [list $x $y $clock_net $reset_net]
}
if {$registers eq {}} {
  utl::error FLW 972 "spare island: no scan register to take a clock from"
}

set domains {}
set all_votes {}
foreach {centre_x centre_y} $centres {
  set votes [dict create]
  foreach register $registers {
    set distance [expr {hypot([lindex $register 0] / double($dbu) - $centre_x, [lindex $register 1] / double($dbu) - $centre_y)}]
    if {$distance < 100} {
      dict incr votes [lindex $register 2]
    }
  }
  set domain {}
  dict for {net count} $votes {
    if {$domain eq {} || $count > [dict get $votes $domain]} {
      set domain $net
    }
  }
  lappend domains $domain
  lappend all_votes $votes
}
set clock_nets {}
foreach register $registers {
  if {[lindex $register 2] ni $clock_nets} {
    lappend clock_nets [lindex $register 2]
  }
}
foreach net $clock_nets {
  if {$net in $domains} {
    continue
  }
  set best_island {}
  set best_share 0
  set island 0
  foreach votes $all_votes {
    if {[dict exists $votes $net]} {
      set share [expr {[dict get $votes $net] / double([tcl::mathop::+ {*}[dict values $votes]])}]
      if {$share > $best_share} {
        set best_share $share
        set best_island $island
      }
    }
    incr island
  }
  if {$best_island ne {}} {
    lset domains $best_island $net
  }
}

set total 0
set untouchable {}
set island 0
foreach {centre_x centre_y} $centres {
  set name [format spare_%02d $island]
  set x0 [expr {round($centre_x * $dbu)}]
  set y0 [expr {round($centre_y * $dbu)}]
  set domain [lindex $domains $island]
  set nearest {}
  foreach register $registers {
    if {[lindex $register 3] eq {} || ($domain ne {} && [lindex $register 2] ne $domain)} {
      continue
    }
    set distance [expr {hypot([lindex $register 0] - $x0, [lindex $register 1] - $y0)}]
    if {$nearest eq {} || $distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  if {$nearest eq {}} {
    utl::error FLW 978 "$name: no register with a reset on its clock"
  }
  lassign $nearest - - clock_net reset_net

  # cells in rows of equal width around the centre
  set cells {}
  set width 0
  foreach {master count} $contents {
    set cell_master [$db findMaster $master]
    set short [regsub {^sg13g2_} $master {}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $cell_master ${name}_${short}_$index]
      lappend cells $inst
      incr width [$cell_master getWidth]
    }
  }
  set row_width [expr {$width / $island_rows + 4 * $dbu}]
  set start_x [expr {$x0 - $row_width / 2}]
  set start_y [expr {$y0 - $island_rows * $row_height / 2}]
  set x $start_x
  set y $start_y
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $start_x + $row_width} {
      set x $start_x
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $cell_width
  }
  set box [list $start_x $start_y [expr {$start_x + $row_width}] [expr {$y + $row_height}]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {[lindex $box 0] < $kx1 && [lindex $box 2] > $kx0 && [lindex $box 1] < $ky1 && [lindex $box 3] > $ky0} {
      utl::error FLW 973 "$name at $centre_x $centre_y overlaps a macro or blockage"
    }
  }
  set core [$block getCoreArea]
  if {[lindex $box 0] < [$core xMin] || [lindex $box 2] > [$core xMax] ||
      [lindex $box 1] < [$core yMin] || [lindex $box 3] > [$core yMax]} {
    utl::error FLW 974 "$name at $centre_x $centre_y leaves the core"
  }

  # inputs tied low, up to eight on a tie cell; flops take the clock port's net and the reset
  set loads {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {
          $iterm connect $clock_net
        }
        RESET_B {
          $iterm connect $reset_net
        }
        default {
          lappend loads $iterm
        }
      }
    }
  }
  set ties 0
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_tielo_$ties]
    set net [odb::dbNet_create $block ${name}_tie_$ties]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $loads $first [expr {$first + $fanout - 1}]] {
      $iterm connect $net
    }
    lassign [[lindex $loads $first] getAvgXY] found tie_x tie_y
    $tie setLocation $tie_x [expr {$start_y + (($tie_y - $start_y) / $row_height) * $row_height}]
    $tie setPlacementStatus PLACED
    lappend cells $tie
    incr ties
  }

  foreach inst $cells {
    if {[$inst findITerm CLK] eq "NULL"} {
      lappend untouchable $inst
    }
  }
  incr total [llength $cells]
  utl::info FLW 975 [format "%s at %.1f %.1f: %d cells, clock %s" $name $centre_x $centre_y \
    [llength $cells] [$clock_net getName]]
  incr island
}
# supplies first: global_connect passes over cells that carry dont_touch
global_connect
set unsupplied 0
foreach inst $untouchable {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unsupplied
    }
  }
  $inst setDoNotTouch 1
}
if {$unsupplied} {
  utl::error FLW 979 "$unsupplied supply pins of spare cells are on no net"
}
utl::info FLW 976 "$island spare islands, $total cells"
