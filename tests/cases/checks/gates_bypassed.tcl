# every clock gate is bypassed, its loads move to its input clock
read_db $::env(INPUT_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
}
write_db $::env(OUTPUT_ODB)
