set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0
set block [ord::get_db_block]

# the slice's abstract carries no antenna values, so the flow's own repair cannot see the gates
# inside it or the wires it drives. every slice input gets a diode beside its pin, and every gate
# that a slice output drives gets one beside its input.
proc add_diode {net x y} {
  set inst [odb::dbInst_create [$net getBlock] $::diode_master "slice_diode_$::diode_count"]
  incr ::diode_count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach slice [$block getInsts] {
  if {![[$slice getMaster] isBlock]} {
    continue
  }
  foreach pin [$slice getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin getIoType] eq "INPUT"} {
      lassign [$pin getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$pin getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {$load ne $pin && [$load isInputSignal] && ![[$gate getMaster] isBlock]} {
          lassign [$gate getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
utl::info FLW 931 "$::diode_count antenna diodes at the slice pins"

global_connect
detailed_placement
check_placement
