suppress_msg 1212
set level $::env(STANDIN_LEVEL)
set corner $::env(STANDIN_CORNER)
set out $::env(STANDIN_OUT)
set here [file dirname [file normalize [info script]]]
set role [expr {$corner eq "SS" ? "slow" : "fast"}]
set netlist [expr {[info exists ::env(STANDIN_NETLIST)] ? $::env(STANDIN_NETLIST) : "$here/$level.v"}]

foreach file $::env(STANDIN_LIBERTY) {
  read_liberty $file
}
if {$level eq "cde_top"} {
  foreach partition {cde_lane cde_node_store} {
    read_liberty $out/views/${partition}_$role.lib
  }
}
read_verilog $netlist
link_design -no_black_boxes $level

# SPEF names escape the hierarchy characters that Verilog names may hold
proc spef_name {name} {
  return [string map {. \\. [ \\[ ] \\]} $name]
}

proc spef_net {net} {
  set name [get_full_name $net]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return "[spef_name $base]\[$bit\]"
  }
  return [spef_name $name]
}

proc spef_pin {pin} {
  return "[spef_name [get_full_name [get_cells -of_objects $pin]]]:[get_property $pin lib_pin_name]"
}

# folders as the sign-off writes them
file mkdir $out/$level/layout $out/$level/parasitics $out/views
file copy -force $netlist $out/$level/layout/final.v
if {$level eq "cde_top"} {
  file copy -force $here/$level.def $out/$level/layout/final.def
}

# a star of one node a net, 0.5 fF of wire and 20 ohm to each pin
set spef [open $out/$level/parasitics/$corner.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$level\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\""
puts $spef "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 UH\n"
foreach net [get_nets *] {
  set name [spef_net $net]
  set nodes {}
  foreach port [get_ports -quiet -of_objects $net] {
    set direction [expr {[get_property $port direction] eq "input" ? "I" : "O"}]
    lappend nodes [list P [spef_net $port] $direction]
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set direction [expr {[get_property $pin direction] eq "output" ? "O" : "I"}]
    lappend nodes [list I [spef_pin $pin] $direction]
  }
  if {[llength $nodes] < 2} {
    continue
  }
  puts $spef "*D_NET $name 0.5\n*CONN"
  foreach node $nodes {
    puts $spef "*[lindex $node 0] [lindex $node 1] [lindex $node 2]"
  }
  puts $spef "*CAP\n1 $name:1 0.5\n*RES"
  set index 0
  foreach node $nodes {
    puts $spef "[incr index] $name:1 [lindex $node 1] 0.02"
  }
  puts $spef "*END\n"
}
close $spef

# timing views of the partitions, written as the flow writes them
if {$level ne "cde_top"} {
  set ::env(CDE_NO_DRIVERS) 1
  set ::clock_tree_built 1
  source $here/../../../flow/sdc/$level.sdc
  set_propagated_clock [all_clocks]
  read_spef $out/$level/parasitics/$corner.spef
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${level}_$role $out/views/${level}_$role.lib
}
