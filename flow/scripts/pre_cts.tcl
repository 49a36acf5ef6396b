# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that feed them, which costs hold buffers on
# every SRAM input. Their clock pins leave the tree here and join the
# register tree next to them after it is built (post_cts.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "pre_cts: [$inst getName] has no clock"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
puts "pre_cts: [llength $::sram_clocks] SRAM clock pins taken off the tree"
