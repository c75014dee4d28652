# Bad input for the SLVT share check: every LVT cell of the database swapped
# for its SLVT twin (DB, OUTPUT in the environment)
read_db $::env(DB)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
write_db $::env(OUTPUT)
