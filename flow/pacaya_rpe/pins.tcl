set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_top [expr {[[[$block findInst u_slice0] getBBox] yMin] / double($dbu)}]
set spine_west [expr {[[[$block findInst u_slice1] getBBox] xMax] / double($dbu)}]
set spine_east [expr {[[[$block findInst u_slice3] getBBox] xMin] / double($dbu)}]
set middle [expr {($spine_west + $spine_east) / 2}]

foreach group {ingress egress clock west north} {
  set names($group) {}
}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  } elseif {[regexp {^(scan_|test_mode)} $name]} {
    lappend names(north) $name
  } elseif {[regexp {^(h[a-z]+|irq)} $name]} {
    lappend names(west) $name
  } elseif {[regexp {^(s_axis_|desc_)} $name]} {
    lappend names(ingress) $name
  } elseif {[regexp {^(m_axis_|sts_)} $name]} {
    lappend names(egress) $name
  } else {
    lappend names(clock) $name
  }
}

# the streams take the south edge on either side of the spine, ingress west and egress east, so the
# realigners spread along the band instead of meeting at the foot of the spine
set reach 900
set_io_pin_constraint -region bottom:[expr {$middle - $reach}]-[expr {$middle - 20}] -pin_names $names(ingress)
set_io_pin_constraint -region bottom:[expr {$middle + 20}]-[expr {$middle + $reach}] -pin_names $names(egress)

# clock and reset at the foot of the spine, the middle of the slices' clock pins
set_io_pin_constraint -region bottom:[expr {$middle - 20}]-[expr {$middle + 20}] -pin_names $names(clock)

# the bus and interrupt meet the AHB slave in the south band
set_io_pin_constraint -region left:0-$band_top -pin_names $names(west)

# test ports at the spine's north end
set_io_pin_constraint -region top:$spine_west-$spine_east -pin_names $names(north)
