# the SRAM clock pins leave the tree builder's care, so that their own branch can run ahead of the registers
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {A_CLK B_CLK} {
      [$inst findITerm $pin] disconnect
    }
  }
}
