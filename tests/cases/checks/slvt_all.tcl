# every LVT and RVT cell is swapped for its SLVT twin
read_db $::env(INPUT_ODB)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
write_db $::env(OUTPUT_ODB)
