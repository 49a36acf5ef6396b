# The fabric_out pins sit on the south edge below the node store, where no
# row is, so buffer_ports leaves their buffers over the node store and the
# legalizer would take many of them west into the top logic. Each is moved
# first into the south channel rows above the node store, under its own pin.
set block [ord::get_db_block]
set row_halo 2160
set channel_y [expr {[[[$block findInst u_node_store] getBBox] yMax] + $row_halo}]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match {fabric_out*} [$bterm getName]]} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  [$driver getInst] setLocation [[$bterm getBBox] xMin] $channel_y
  incr moved
}
puts "port buffers: $moved fabric_out buffers moved into the south channel"
