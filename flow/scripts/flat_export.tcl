set parasitics $::env(FLAT_PARASITICS)
if {$parasitics ni {extracted placement none}} {
  error "FLAT_PARASITICS must be extracted, placement or none, not $parasitics"
}

# the placement estimate needs the Liberty's units for its wire figures
if {$parasitics eq "placement"} {
  foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
  }
}
read_db $::env(FLAT_ODB)

# netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)

# parasitics, unless the flow has extracted them
if {$parasitics eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
  write_spef $::env(FLAT_SPEF)
} elseif {$parasitics eq "placement"} {
  source [file join [file dirname [info script]] set_rc.tcl]
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
}
