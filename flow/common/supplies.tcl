# cells added by placement and repair join the supply nets
global_connect

# spare islands keep the sites of their first legal placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
