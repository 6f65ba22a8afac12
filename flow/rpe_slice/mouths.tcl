# nets across the SRAM column
# Metal2 and Metal4 are blocked over the SRAMs, so a net that joins two bands, or a band and the
# strip above the column, must run round the column's east end. the global router does not find
# that detour for pins far west in the bands and overflows over the SRAMs instead. such a net keeps
# the pins in its driver's region, and each other region gets a buffer of its own at the column's
# east end, from where its wire runs along the region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::column_edge 0
set ::sram_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set ::column_edge [expr {max($::column_edge, [$box xMax])}]
    lappend ::sram_spans [list [$box yMin] [$box yMax]]
  }
}
set ::sram_spans [lsort -integer -index 0 $::sram_spans]
set mouth_x {}
foreach row [$block getRows] {
  set row_start [[$row getBBox] xMin]
  if {$row_start >= $::column_edge && ($mouth_x eq {} || $row_start < $mouth_x)} {
    set mouth_x $row_start
  }
}
set ::column_core [$block getCoreArea]
set ::column_dbu $dbu

# regions: east of the column, or the gap above the n-th SRAM
proc column_region {x y} {
  if {$x >= $::column_edge} {
    return east
  }
  set below 0
  foreach span $::sram_spans {
    if {$y >= [lindex $span 1]} {
      incr below
    }
  }
  return $below
}

proc pin_region {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    # an SRAM pin faces the gap beside the edge it sits on
    set body [$inst getBBox]
    if {$y - [$body yMin] < [$body yMax] - $y} {
      set y [expr {[$body yMin] - $::column_dbu}]
    } else {
      set y [expr {[$body yMax] + $::column_dbu}]
    }
  }
  return [column_region $x $y]
}

# the middle of each gap, where its buffer stands
proc region_middle {region} {
  set low [expr {$region == 0 ? [$::column_core yMin] : [lindex $::sram_spans [expr {$region - 1}] 1]}]
  set high [expr {$region == [llength $::sram_spans] ? [$::column_core yMax] : [lindex $::sram_spans $region 0]}]
  return [expr {($low + $high) / 2}]
}

# a later change can limit the pass to the nets it touched, with buffer names of its own
set mouth_nets [expr {[info exists ::mouth_nets] ? $::mouth_nets : [$block getNets]}]
set mouth_prefix [expr {[info exists ::mouth_prefix] ? $::mouth_prefix : "mouth_buffer"}]
set split 0
set added 0
foreach net $mouth_nets {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [string match sram_clock_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  set driver_region east
  if {$driver ne "NULL"} {
    set driver_region [pin_region $driver]
  }
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    set region [pin_region $iterm]
    if {$region ne "east" && $region ne $driver_region} {
      dict lappend loads $region $iterm
    }
  }
  if {[dict size $loads] == 0 || ([dict size $loads] == 1 && $driver_region eq "east")} {
    continue
  }
  incr split
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  dict for {region pins} $loads {
    set name ${mouth_prefix}_$added
    incr added
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$clock ? "sg13g2_buf_16" : "sg13g2_buf_8"}]] $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    $buffered setSigType [$net getSigType]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $buffered
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $buffered
    }
    $inst setLocation $mouth_x [region_middle $region]
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 940 "$split nets across the SRAM column, $added buffers at its east end"
