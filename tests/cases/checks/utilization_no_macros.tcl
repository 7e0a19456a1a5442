# without its SRAMs the floorplan sits far below the planned utilization
read_db $::env(INPUT_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(OUTPUT_ODB)
