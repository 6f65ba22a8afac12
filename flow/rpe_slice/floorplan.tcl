set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# SRAM column
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_sram_[pq]_(lo|hi)} [$inst getName] wrapper]} {
    set sram($wrapper) $inst
  }
}
if {[array size sram] != 4} {
  utl::error FLW 901 "expected four SRAMs, found [array names sram]"
}

# P and Q of one byte group face each other across a band, with their pins toward it.
# Q_lo and P_hi meet on their pinless edges, one halo apart.
set band [expr {100 * $dbu}]
set halo [expr {10 * $dbu}]
set x [$core xMin]
set y [$core yMin]
foreach {wrapper orient gap} [list \
    u_sram_p_lo MX $band \
    u_sram_q_lo R0 $halo \
    u_sram_p_hi MX $band \
    u_sram_q_hi R0 0] {
  set inst $sram($wrapper)
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set height [[$inst getMaster] getHeight]
  set y [expr {$y + $height + $gap}]
  set y [expr {[$core yMin] + int(ceil(double($y - [$core yMin]) / $row_height)) * $row_height}]
}

# the rebuild multiply and its output register sit in the logic column beside the SRAMs' middle,
# so a partial blockage of 60 x 120 um there keeps free sites for a later ECO
set x0 [expr {([[$sram(u_sram_q_lo) getBBox] xMax] + $halo) / double($dbu)}]
set middle [expr {([[$sram(u_sram_q_lo) getBBox] yMax] + [[$sram(u_sram_p_hi) getBBox] yMin]) / 2.0 / $dbu}]
create_blockage -region [list $x0 [expr {$middle - 60}] [expr {$x0 + 60}] [expr {$middle + 60}]] -max_density 30

# scan flops replace plain ones before the grid is built
scan_replace
