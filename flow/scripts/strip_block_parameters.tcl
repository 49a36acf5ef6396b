# the partitions are black boxes that take their defaults; slang still lists
# every parameter on their instances, which the netlist readers can't parse
foreach block $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string select -list $::env(DESIGN_NAME)/t:$block]
  if {![llength $cells]} {
    continue
  }
  set names [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump [lindex $cells 0]]]
  foreach {line name} $names {
    setparam -unset $name $::env(DESIGN_NAME)/t:$block
  }
}
