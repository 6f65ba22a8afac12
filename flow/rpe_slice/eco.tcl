# verify drain flag
# drain_err takes c2_unwritten || (c2_drain && c2_mode == verify && (|old_p || |old_q)). old_p and
# old_q are the forwarding select, which synthesis folded into the merge and the rebuild multiply,
# so the detector is built from the select's registers instead:
#   |old = (c2_use_last & |last) | (c2_use_prior & |prior) | (c2_use_read & |read)
# each tree starts beside its registers in the bands, so that the forwarding nets gain only a short
# stub, and ends beside drain_err. only drain_err/D moves, since its Q and c2_unwritten also feed
# scan inputs.
set ::eco_block [ord::get_db_block]
set ::eco_count 0
set ::eco_nets [dict create]

proc eco_net {block name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 960 "net $name not found"
  }
  return $net
}

proc eco_cell {master inputs location} {
  set inst [odb::dbInst_create $::eco_block [[ord::get_db] findMaster $master] verify_eco_$::eco_count]
  set out [odb::dbNet_create $::eco_block verify_eco_net_$::eco_count]
  incr ::eco_count
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    dict set ::eco_nets [$net getName] $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $out
    }
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $out
}

proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 961 "[$net getName] has no driver"
  }
  return [[$driver getInst] getLocation]
}

# the mean of the locations can fall over an SRAM when they lie in two bands, so a gate goes to
# the one nearest that mean
proc centre {locations} {
  set x 0
  set y 0
  foreach location $locations {
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  set x [expr {$x / [llength $locations]}]
  set y [expr {$y / [llength $locations]}]
  set best {}
  foreach location $locations {
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest $location
    }
  }
  return $nearest
}

# or of 128 bits: nor4 and nand4 in the bands, nor4 where a band's gates meet, nand2 at the flag
proc any_bit {words target} {
  set bits {}
  foreach word $words {
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend bits [eco_net $::eco_block [format {%s\[%d\]} $word $bit]]
    }
  }
  # the 16 bits of a second-level gate spread over a third of the band, so the first level is
  # the strong NOR4 and a buffer drives each second-level result on
  set level1 {}
  foreach {a b c d} $bits {
    set location [centre [lmap net [list $a $b $c $d] {driver_location $net}]]
    lappend level1 [list [eco_cell sg13g2_nor4_2 [list A $a B $b C $c D $d] $location] $location]
  }
  set level2 {}
  foreach {a b c d} $level1 {
    set location [centre [list [lindex $a 1] [lindex $b 1] [lindex $c 1] [lindex $d 1]]]
    set any [eco_cell sg13g2_nand4_1 [list A [lindex $a 0] B [lindex $b 0] C [lindex $c 0] D [lindex $d 0]] $location]
    lappend level2 [list [eco_cell sg13g2_buf_4 [list A $any] $location] $location]
  }

  # the low halves of both words face band a, the high halves band b
  # a buffer drives each band's result up to the flag, 400 to 800 um away
  set level3 {}
  foreach group [list [concat [lrange $level2 0 1] [lrange $level2 4 5]] [concat [lrange $level2 2 3] [lrange $level2 6 7]]] {
    lassign $group a b c d
    set location [centre [list [lindex $a 1] [lindex $b 1] [lindex $c 1] [lindex $d 1]]]
    set none [eco_cell sg13g2_nor4_1 [list A [lindex $a 0] B [lindex $b 0] C [lindex $c 0] D [lindex $d 0]] $location]
    lappend level3 [eco_cell sg13g2_buf_8 [list A $none] $location]
  }
  return [eco_cell sg13g2_nand2_1 [list A [lindex $level3 0] B [lindex $level3 1]] $target]
}

set error_pin [[$::eco_block findInst {drain_err$_DFF_P_}] findITerm D]
set target [[$error_pin getInst] getLocation]
set any_last [any_bit {last_p last_q} $target]
set any_prior [any_bit {prior_p prior_q} $target]
set any_read [any_bit {c2_p_read c2_q_read} $target]

# select, verify type and the old error
set not_last_prior [eco_cell sg13g2_a22oi_1 [list A1 [eco_net $::eco_block c2_use_last] A2 $any_last \
  B1 [eco_net $::eco_block c2_use_prior] B2 $any_prior] $target]
set not_read [eco_cell sg13g2_nand2_1 [list A [eco_net $::eco_block c2_use_read] B $any_read] $target]
set nonzero [eco_cell sg13g2_nand2_1 [list A $not_last_prior B $not_read] $target]
set not_verify [eco_cell sg13g2_nand3b_1 [list A_N [eco_net $::eco_block {c2_mode\[0\]}] \
  B [eco_net $::eco_block {c2_mode\[1\]}] C [eco_net $::eco_block c2_drain]] $target]
set flag [eco_cell sg13g2_nor2b_1 [list A $not_verify B_N $nonzero] $target]

set unwritten [$error_pin getNet]
$error_pin disconnect
set error_in [eco_cell sg13g2_or2_1 [list A $unwritten B $flag] $target]
$error_pin connect $error_in

# a register of one band can feed a gate in the other, since the placer put a few of them there.
# such a net gets a buffer at the SRAM column's east end, as in the clock tree stage, since the
# router cannot cross the SRAMs
set ::mouth_nets [dict values $::eco_nets]
set ::mouth_prefix verify_eco_mouth
source [file join [file dirname [info script]] mouths.tcl]

# a net whose new loads lie far from its driver gets a buffer beside the driver, which drives only
# those loads, so that the signed-off pins keep their slew and their load. on the depth-8 slice,
# without it, registers that the change reached 600 to 1,000 um away (those of bit 38 and the
# select, drain and mode registers, run R18) had up to 1.74 ns of slew against 1.25, and
# c2_use_last a fanout of 9 against 8. where the driver would pass its fanout limit, the buffer
# also takes the signed-off load with the most setup slack. the change's own weak gates get such a
# buffer from a shorter distance
proc eco_far_loads {net driver} {
  lassign [$driver getAvgXY] found x0 y0
  set far 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    if {[string match verify_eco* [[$iterm getInst] getName]]} {
      lappend loads $iterm
      lassign [$iterm getAvgXY] found x y
      set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
    }
  }
  return [list $far $loads]
}

set dbu [$::eco_block getDbUnitsPerMicron]
set taps 0
foreach net [$::eco_block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  set own [string match verify_eco* [$net getName]]
  if {$own && [string match sg13g2_buf_* $master]} {
    continue
  }
  lassign [eco_far_loads $net $driver] far loads
  if {[llength $loads] == 0 || $far < ($own ? 120 : 300) * $dbu} {
    continue
  }
  set inst [odb::dbInst_create $::eco_block [[ord::get_db] findMaster sg13g2_buf_8] verify_eco_tap_$taps]
  set tapped [odb::dbNet_create $::eco_block verify_eco_tap_${taps}_net]
  incr taps
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $tapped
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tapped
  }
  set others {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lappend others $iterm
    }
  }
  if {!$own && [llength $others] > 7} {
    set best {}
    foreach iterm $others {
      set slack [get_property [sta::find_pin [$iterm getName /]] slack_max]
      if {$best eq {} || $slack > $best_slack} {
        set best $iterm
        set best_slack $slack
      }
    }
    $best disconnect
    $best connect $tapped
  }
  lassign [$driver getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
utl::info FLW 964 "$taps nets with far loads buffered beside their drivers"
utl::info FLW 963 "verify flag: $::eco_count cells added"
