# egress guard
# the crc tree of the egress guards takes all 256 bits of the item register and ends in the
# remainder and state registers. left to the placer it spread 1,400 um along the south band, with
# weak gates driving long wires, so the tree and its registers go into one region of the band
# in the middle of the egress pins, where the item register's bits also lie
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc guard_is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

set cone {}
set front {}
foreach inst [$block getInsts] {
  if {[regexp {^u_egress\.(summed_remainder|crc_state)} [$inst getName]]} {
    lappend front $inst
    lappend cone $inst
    set in_cone([$inst getName]) 1
  }
}
if {![llength $front]} {
  utl::error FLW 980 "no guard registers in u_egress"
}
set registers [llength $front]
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[info exists in_cone([$source getName])] || [guard_is_register $source]
          || [[$source getMaster] isBlock] || [string match *tie* [[$source getMaster] getName]]} {
        continue
      }
      set in_cone([$source getName]) 1
      lappend cone $source
      lappend next $source
    }
  }
  set front $next
}

# a fence at half density, across the band's height, centred on the egress pins
# (flow/pacaya_rpe/pins.tcl puts them from 20 to 900 um east of the spine's middle). only the
# placer and the legaliser see it: buffers that later steps add join no group
set area 0
foreach inst $cone {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set spine_west [expr {[[[$block findInst u_slice1] getBBox] xMax] / double($dbu)}]
set spine_east [expr {[[[$block findInst u_slice3] getBBox] xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[[[$block findInst u_slice0] getBBox] yMin] / double($dbu) - $::env(SPARE_HALO)}]
set centre [expr {($spine_west + $spine_east) / 2 + 460}]
set width [expr {2.0 * $area / ($top - $bottom)}]

# on the site and row grid, or the legaliser leaves cells across its edges
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set x0 [expr {[$core xMin] + int(ceil((($centre - $width / 2) * $dbu - [$core xMin]) / $site_width)) * $site_width}]
set x1 [expr {[$core xMin] + int(floor((($centre + $width / 2) * $dbu - [$core xMin]) / $site_width)) * $site_width}]
set y1 [expr {[$core yMin] + int(floor(($top * $dbu - [$core yMin]) / $row_height)) * $row_height}]
set region [odb::dbRegion_create $block egress_guard]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 [$core yMin] $x1 $y1
set group [odb::dbGroup_create $region egress_guard]
foreach inst $cone {
  $group addInst $inst
}
utl::info FLW 981 [format "egress guard: %d registers and %d gates, %.0f um2, in %.0f x %.0f um at x %.0f" \
  $registers [expr {[llength $cone] - $registers}] $area $width [expr {$top - $bottom}] $centre]
