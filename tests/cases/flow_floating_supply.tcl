# takes the first standard cell of a placed lane off its VDD net
read_db [file join $::env(RESULTS_DIR) 3_3_place_gp.odb]
foreach inst [[ord::get_db_block] getInsts] {
  set supply [$inst findITerm VDD]
  if {![[$inst getMaster] isBlock] && $supply ne "NULL" && [$supply getNet] ne "NULL"} {
    $supply disconnect
    break
  }
}
write_db $::env(CASE_DATABASE)
