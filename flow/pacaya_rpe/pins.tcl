set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_top [expr {[[[$block findInst u_slice0] getBBox] yMin] / double($dbu)}]
set spine_west [expr {[[[$block findInst u_slice1] getBBox] xMax] / double($dbu)}]
set spine_east [expr {[[[$block findInst u_slice3] getBBox] xMin] / double($dbu)}]

foreach edge {south west north} {
  set names($edge) {}
}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  } elseif {[regexp {^(scan_|test_mode)} $name]} {
    lappend names(north) $name
  } elseif {[regexp {^(h[a-z]+|irq)} $name]} {
    lappend names(west) $name
  } else {
    lappend names(south) $name
  }
}

# streams, descriptors, status, clock and reset face the DMA fabric
set_io_pin_constraint -region bottom:* -pin_names $names(south)

# the bus and interrupt meet the AHB slave in the south band
set_io_pin_constraint -region left:0-$band_top -pin_names $names(west)

# test ports at the spine's north end
set_io_pin_constraint -region top:$spine_west-$spine_east -pin_names $names(north)
