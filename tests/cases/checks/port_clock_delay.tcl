# the register behind wr_valid gets six buffers in front of its clock pin
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set net [[$block findBTerm wr_valid] getNet]
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "wr_valid has no register behind it"
  }
  if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    break
  }
  set net [[$driver findITerm A] getNet]
}

set clock [$driver findITerm CLK]
set net [$clock getNet]
$clock disconnect
for {set stage 0} {$stage < 6} {incr stage} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] port_clock_delay_$stage]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block port_clock_delay_$stage]
  [$buffer findITerm Y] connect $net
}
$clock connect $net
write_db $::env(OUTPUT_ODB)
