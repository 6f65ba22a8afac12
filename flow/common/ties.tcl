# shared tie cells
# spare islands keep their own ties.
# the floorplan step gives every tied pin a tie cell of its own, mostly the reset pins of flops that
# have no reset. after global placement the loads of each tie kind are gathered in squares of 12 um,
# and one cell serves up to eight of them, which is the library's fanout limit. ties on ports stay
# apart. larger squares save more cells but add about 9 um of wire for each, where the registers
# without reset are densest, and with 50 um squares the slice overflowed Metal4 at global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [expr {12 * $dbu}]
set fanout 8

foreach {master port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set loads [dict create]
  set unloaded 0
  set before 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [string match spare_* [$inst getName]]} {
      continue
    }
    incr before
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
      incr unloaded
      continue
    }
    if {[$net getBTermCount] > 0} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend pins $iterm
      }
    }
    if {$pins eq {}} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr unloaded
      continue
    }
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set key [list [expr {$x / $region}] [expr {$y / $region}]]
      dict lappend loads $key [list $x $y $iterm $inst]
    }
  }

  # each group keeps the tie nearest its centre
  set kept 0
  dict for {key entries} $loads {
    set entries [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
    for {set first 0} {$first < [llength $entries]} {incr first $fanout} {
      set group [lrange $entries $first [expr {$first + $fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1]}]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      set keeper {}
      set nearest {}
      foreach entry $group {
        lassign [[lindex $entry 3] getLocation] tie_x tie_y
        set distance [expr {abs($tie_x - $centre_x) + abs($tie_y - $centre_y)}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
          set keeper [lindex $entry 3]
        }
      }
      set shared [[$keeper findITerm $port] getNet]
      foreach entry $group {
        set iterm [lindex $entry 2]
        if {[$iterm getNet] ne $shared} {
          $iterm disconnect
          $iterm connect $shared
        }
      }
      incr kept
    }
  }

  # ties left without a load
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  set after 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      incr after
    }
  }
  utl::info FLW 930 "$master: $before cells, $unloaded without a load, $removed merged into $kept shared, $after kept"
}
