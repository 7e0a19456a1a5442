# every register of the input unit is removed
read_db $::env(INPUT_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_input.* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(OUTPUT_ODB)
