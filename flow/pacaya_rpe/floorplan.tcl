set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# slices
# two columns of two, flush with the core's north, west and east edges. the rows left between the
# columns are the spine and those under them the south band, both for the top's own logic.
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set slice($name) [$block findInst $name]
  if {$slice($name) eq "NULL"} {
    utl::error FLW 921 "no instance $name"
  }
}
set width [[$slice(u_slice0) getMaster] getWidth]
set height [[$slice(u_slice0) getMaster] getHeight]
set channel [expr {round($::env(SLICE_CHANNEL) * $dbu)}]
set north [expr {[$core yMax] - $height}]
set south [expr {$north - $channel - $height}]
set west [$core xMin]
set east [expr {[$core xMax] - $width}]

foreach {name x y orient} [list \
    u_slice0 $west $south R0 \
    u_slice1 $west $north R0 \
    u_slice2 $east $south MY \
    u_slice3 $east $north MY] {
  $slice($name) setOrient $orient
  $slice($name) setLocation $x $y
  $slice($name) setPlacementStatus FIRM
}
utl::info FLW 922 "spine [expr {($east - $west - $width) / double($dbu)}] um, south band [expr {($south - [$core yMin]) / double($dbu)}] um"

# scan flops replace plain ones before the grid is built
scan_replace
