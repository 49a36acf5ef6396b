# moves the first SRAM of a placed lane onto the die corner, outside the core
read_db [file join $::env(RESULTS_DIR) 3_3_place_gp.odb]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation 0 0
    break
  }
}
write_db $::env(CASE_DATABASE)
