# A net that shares its name with an instance makes the written netlist
# unreadable (a wire and a cell of one name). The flow's own hooks used to
# name a new buffer and its output net alike; such nets are renamed here,
# ahead of the netlist and the parasitics.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set suffix 0
  while {[$block findNet "${name}_net$suffix"] ne "NULL" || [$block findInst "${name}_net$suffix"] ne "NULL"} {
    incr suffix
  }
  $net rename "${name}_net$suffix"
  incr renamed
}
puts "unique_net_names: $renamed nets renamed"
