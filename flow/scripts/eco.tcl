source $::env(SCRIPTS_DIR)/load.tcl

source $::env(PROJECT_DIR)/flow/scripts/clock_split.tcl

proc setting {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}

# The extracted parasitics of each corner. Nets named in leave_out are
# taken out of a copy of each file first: a net whose pins the ECO has
# changed keeps its estimate, since its extracted network would leave a new
# pin on it with no wire at all (a trial read a pad fed from the tree 130 ps
# early, and pads before run x's early clock leaves read them 26 ps earlier
# still, where a pad can only delay).
proc read_parasitics {{leave_out {}}} {
  foreach entry $::env(ECO_SPEF) {
    lassign [split $entry =] corner file
    if {![file exists $file]} {
      error "eco: no parasitics for corner $corner at $file"
    }
    if {[llength $leave_out]} {
      set file [spef_without $file $leave_out $::env(OBJECTS_DIR)/eco_$corner.spef]
    }
    read_spef -corner $corner $file
  }
}

proc spef_without {file nets copy} {
  set skip [dict create]
  foreach net $nets {
    dict set skip [string map {\\ {}} $net] 1
  }
  set ids [dict create]
  set in [open $file]
  set out [open $copy w]
  set dropping 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name]
        && [dict exists $skip [string map {\\ {}} $name]]} {
      dict set ids $id 1
    }
    if {[regexp {^\*D_NET (\S+)} $line -> id]} {
      set dropping [expr {[dict exists $ids $id] || [dict exists $skip [string map {\\ {}} $id]]}]
      incr dropped $dropping
    }
    if {!$dropping} {
      puts $out $line
    } elseif {[string match {\*END*} $line]} {
      set dropping 0
    }
  }
  close $in
  close $out
  puts "eco: $dropped of [dict size $skip] changed nets taken out of [file tail $file]; the rest are new"
  return $copy
}

# ports in the patterns whose net meets logic without a buffer between
proc unbuffered_ports {patterns} {
  set block [ord::get_db_block]
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set buffered 1
      foreach iterm [$net getITerms] {
        set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
        set is_buffer [expr {$cell ne "" && [get_property $cell is_buffer]}]
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && !$is_buffer} {
          set buffered 0
        }
        if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && !$is_buffer} {
          set buffered 0
        }
      }
      if {!$buffered} {
        lappend ports [get_full_name $port]
      }
    }
  }
  return $ports
}

proc report_round {label} {
  set corner [setting ECO_CLOCK_CORNER typical]
  set leaves [slow_leaves $corner [setting ECO_CLOCK_LIMIT 60]]
  puts "eco $label: setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    [dict size $leaves] clock leaves over at $corner ($leaves),\
    unbuffered ports: [unbuffered_ports [setting ECO_PORTS {scan_in* scan_out*}]]"
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -violators
}

proc inst_place {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc inst_pins {inst} {
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

# {nets whose pins changed or moved} {cells new, resized or moved} since the
# snapshot of places and connections; with connections_only, the nets of a
# cell that was only resized or moved are left out
proc touched_nets {places connections {connections_only 0}} {
  set touched [dict create]
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set pins [inst_pins $inst]
    if {![dict exists $places $name]
        || (!$connections_only && [dict get $places $name] ne [inst_place $inst])} {
      lappend moved $inst
      dict for {pin net} $pins {
        dict set touched $net 1
      }
      continue
    }
    set before [dict get $connections $name]
    dict for {pin net} $pins {
      if {![dict exists $before $pin] || [dict get $before $pin] ne $net} {
        dict set touched $net 1
      }
    }
    dict for {pin net} $before {
      if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} {
        dict set touched $net 1
      }
    }
  }
  return [list $touched $moved]
}

proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

# the routed database and the parasitics it was judged with
set source_dir [file join [file dirname $::env(RESULTS_DIR)] [setting ECO_FROM base]]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $source_dir/6_final.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Without sign-off parasitics the flow's own extraction stands in, the same
# for every corner, because the kit has one set of rules.
if {![env_var_exists_and_non_empty ECO_SPEF]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco_source.spef
  set ::env(ECO_SPEF) {}
  foreach corner $::env(CORNERS) {
    lappend ::env(ECO_SPEF) "$corner=$::env(OBJECTS_DIR)/eco_source.spef"
  }
}
foreach corner $::env(CORNERS) {
  if {[lsearch -glob $::env(ECO_SPEF) "$corner=*"] < 0} {
    error "eco: ECO_SPEF names no parasitics for corner $corner"
  }
}
read_parasitics

# The constraints as committed, read on the routed tree with its parasitics,
# as sign-off reads them: each port budget counts from the register whose
# clock arrives nearest the mean, and the database's own SDC holds the one
# chosen when the tree was built. On run r's top that register
# (u_tree_load.beat_q[14]) had come to arrive 80 ps after the mean, so the
# ECO read every port path 80 ps later than sign-off: setup -83.7 ps where
# sign-off read -1.9, and the tree_data hold met where sign-off read -52.8.
set ::clock_tree_built 1
log_cmd read_sdc $::env(CDE_SDC)
set_propagated_clock [all_clocks]
report_round before

# incremental routing
remove_fillers
log_cmd global_route -start_incremental
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# the resizer legalizes a new buffer through the placer, which crashes
# (SIGFPE in pointOffMacro) until check_placement has built its grid
check_placement

set places [dict create]
set connections [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [inst_place $inst]
  dict set connections [$inst getName] [inst_pins $inst]
}

# ECO_MOVE (entries CELL=X,Y in um, CELL a pattern that matches one cell):
# cells placed anew before any other edit; the legalizer takes them to the
# nearest free sites. Their nets are
# routed again, and no repeater goes on a wire of theirs in this round,
# since its old route no longer stands. The mended RTL's placement put the
# logic before u_result.space, with the flop, beside its loads at the west
# edge of the top logic, about 80 um west of the buffers that bring in
# result_ready by three routes and the result port's state, so each route
# crossed the whole south channel (-31.9 ps at SS with the routes' wires
# repeated once, the top's third round, first start, seventeenth pass);
# the flop's outputs had 274 ps to spare.
set moved_cells [dict create]
foreach entry [setting ECO_MOVE ""] {
  if {![regexp {^(.+)=([0-9.]+),([0-9.]+)$} $entry -> name x y]} {
    error "eco: ECO_MOVE entry $entry is not CELL=X,Y"
  }
  # a pattern, so that a name with a dollar sign can pass through make
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    error "eco: ECO_MOVE names $name, which matches [llength $cells] cells, not one"
  }
  set inst [sta::sta_to_db_inst $cells]
  set name [$inst getName]
  set micron [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] old_x old_y
  # (the detailed placer leaves cells FIRM, which may not move)
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  dict set moved_cells $name 1
  puts [format "eco: %s moved from (%.1f,%.1f) to (%.1f,%.1f)" $name \
    [expr {$old_x / double($micron)}] [expr {$old_y / double($micron)}] $x $y]
}

# ECO_REMOVE_BUFFERS (patterns, each matching one buffer): buffers taken
# out, their input and output nets joined, and the joined net routed again.
# After the third round's moves the path from result_ready into
# u_result.space ended in two BUFx6f in series, each with a fan-out of one,
# 1 um from the flop (31.3 ps at SS read flat), left by placement for a wire
# that the moves took away, and its span along the south channel had a
# repeater 23 um after the one before it.
set removed_buffers 0
foreach pattern [setting ECO_REMOVE_BUFFERS ""] {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "eco: ECO_REMOVE_BUFFERS names $pattern, which matches [llength $cells] cells, not one"
  }
  set name [get_full_name $cells]
  if {![get_property [get_lib_cells -of_objects $cells] is_buffer]} {
    error "eco: ECO_REMOVE_BUFFERS names $name, which is no buffer"
  }
  # by the database, as the pads are taken out below: the resizer's
  # remove_buffers stopped the incremental global router (GRT-0703)
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]]} {
    error "eco: $name does not sit between two nets of cells"
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed_buffers
  puts "eco: buffer $name removed"
}

# clock leaves over the limit (clock_split.tcl)
set clock_corner [setting ECO_CLOCK_CORNER typical]
set split_leaves [repair_clock_leaves $clock_corner [setting ECO_CLOCK_LIMIT 60] \
  [setting ECO_CLOCK_SLEW 55] [setting ECO_CLOCK_BUFFERS {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}] \
  [setting ECO_CLOCK_SPLITS 4] eco]

# Port registers clocked late: the tree stage pads early leaves with delay
# buffers (clock_balance.tcl) by placement estimates, and on run t's routed
# top the wire into one pad read 154 ps where the pads had been sized for
# far less, so the tree load's port registers behind it came 70 ps after
# the mean (port skew limit 50). For each port register whose clock arrives
# more than ECO_PORT_SKEW_LIMIT ps after the mean of its clock's registers
# (at ECO_PORT_SKEW_CORNER, by the measure the constraints' port budgets
# use), the pad that drives its leaf buffer alone is taken out, and the
# leaf joins the pad's input net. One pad a leaf a round, and only the last
# of two or more.
proc port_registers {{skip {}}} {
  set inputs {}
  foreach port [all_inputs] {
    if {![port_matches $port $skip]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![port_matches $port $skip]} {
      lappend outputs $port
    }
  }
  set found [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $found
}

proc port_matches {port patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [get_full_name $port]]} {
      return 1
    }
  }
  return 0
}

set bypassed 0
if {[setting ECO_PORT_SKEW_LIMIT ""] ne ""} {
  set skew_corner [setting ECO_PORT_SKEW_CORNER slow]
  set skew_limit [expr {[setting ECO_PORT_SKEW_LIMIT ""] * 1e-12}]
  set ports [port_registers]
  foreach skew_clock [setting ECO_PORT_SKEW_CLOCKS core_clk] {
    lassign [::clock_arrival::measure $skew_clock] name pins means
    if {![dict exists $means $skew_corner]} {
      error "eco: no mean arrival of $skew_clock at $skew_corner"
    }
    set mean [dict get $means $skew_corner]
    set done [dict create]
    dict for {pin corners} $pins {
      set late [expr {[dict get $corners $skew_corner] - $mean}]
      set register [get_full_name [get_cells -of_objects $pin]]
      if {$late <= $skew_limit || ![dict exists $ports $register]} {
        continue
      }
      set leaf_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set leaf [$block findInst [get_full_name [get_cells -of_objects $leaf_pin]]]
      if {[dict exists $done [$leaf getName]]} {
        continue
      }
      dict set done [$leaf getName] 1
      set leaf_input [$leaf findITerm A]
      if {$leaf_input eq "NULL"} {
        puts "eco: $register is [format %.1f [expr {$late * 1e12}]] ps late on [$leaf getName], which is no buffer"
        continue
      }
      set pad_net [$leaf_input getNet]
      set pad_output [$pad_net getFirstOutput]
      set pad_name [expr {$pad_output eq "NULL" ? "" : [[$pad_output getInst] getName]}]
      if {![string match clock_balance_delay_* $pad_name] || [llength [$pad_net getITerms]] != 2} {
        puts "eco: $register is [format %.1f [expr {$late * 1e12}]] ps late on [$leaf getName], with no pad of its own"
        continue
      }
      set pad [$pad_output getInst]
      set feed [[$pad findITerm A] getNet]
      # only a pad fed by another pad: the feed is then a short net, whose
      # extracted parasitics still stand for the leaf's pin. A pad fed by a
      # tree net is left, since the leaf would take that net's extracted
      # branch to the pad as none (a trial read 130 ps early).
      set feed_driver [$feed getFirstOutput]
      if {$feed_driver eq "NULL" || ![string match clock_balance_delay_* [[$feed_driver getInst] getName]]} {
        puts "eco: $register is [format %.1f [expr {$late * 1e12}]] ps late on [$leaf getName], behind a single pad $pad_name"
        continue
      }
      $leaf_input disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      $leaf_input connect $feed
      incr bypassed
      puts "eco: $register [format %.1f [expr {$late * 1e12}]] ps after the mean of $skew_clock at $skew_corner: pad $pad_name before [$leaf getName] taken out"
    }
  }
}

# The partitions' registers arrive later than the top's (run ad's third
# round: 50.3 to 88.3 ps at SS against the 20 ps that the budgets assume),
# so read flat the input budgets' reference falls inside a lane.
# ECO_PARTITION_PADS ("instance=count ...") takes out up to that many balance
# pads before a partition's clock pin, each one fed by another pad.
foreach entry [setting ECO_PARTITION_PADS ""] {
  lassign [split $entry =] instance count
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "eco: no partition $instance"
  }
  set clock_pin [$inst findITerm core_clk]
  for {set k 0} {$k < $count} {incr k} {
    set pad_net [$clock_pin getNet]
    set pad_output [$pad_net getFirstOutput]
    set pad [expr {$pad_output eq "NULL" ? "NULL" : [$pad_output getInst]}]
    if {$pad eq "NULL" || ![string match clock_balance_delay_* [$pad getName]] || [llength [$pad_net getITerms]] != 2} {
      puts "eco: $instance has no pad of its own left"
      break
    }
    set feed [[$pad findITerm A] getNet]
    set feed_driver [$feed getFirstOutput]
    if {$feed_driver eq "NULL" || ![string match clock_balance_delay_* [[$feed_driver getInst] getName]]} {
      puts "eco: $instance keeps [$pad getName], which the tree feeds"
      break
    }
    set pad_name [$pad getName]
    $clock_pin disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    $clock_pin connect $feed
    incr bypassed
    puts "eco: pad $pad_name before $instance/core_clk taken out"
  }
}

# ECO_CLOCK_PADS (entries PIN=CELL, PIN a pattern matching one clock
# input): a delay cell of that type goes before the pin, where the pin's
# net is driven, and drives the pin alone. Read flat, the third round left
# the disp_pose paths from u_dispatch into lane 3 at -7.8 ps at SS and into
# lane 2 at +4.1, since the round had taken three pads out before each;
# an assigned-delay trial in the flat session with about 30 ps more before
# each lane read +25.4 and +36.5 ps there, and node store to lane 2 hold at
# FF went from 26.3 to 7.9 ps.
foreach entry [setting ECO_CLOCK_PADS ""] {
  if {![regexp {^(.+)=(\S+)$} $entry -> pattern cell_name]} {
    error "eco: ECO_CLOCK_PADS entry $entry is not PIN=CELL"
  }
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] != 1} {
    error "eco: ECO_CLOCK_PADS names $pattern, which matches [llength $pins] pins, not one"
  }
  if {![llength [get_lib_cells -quiet */$cell_name]]} {
    error "eco: ECO_CLOCK_PADS names the cell $cell_name, which no library holds"
  }
  set pin_name [get_full_name $pins]
  set net [$block findNet [get_full_name [get_nets -of_objects $pins]]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "CLOCK"} {
    error "eco: $pin_name is on [$net getName], which is no driven clock net"
  }
  set rule [$net getNonDefaultRule]
  lassign [[$driver getInst] getLocation] x y
  set micron [$block getDbUnitsPerMicron]
  set before [dict create]
  foreach other [$block getNets] {
    dict set before [$other getName] 1
  }
  insert_buffer -buffer_cell $cell_name -load_pins $pins \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name clock_balance_pad -net_name clock_balance_pad_net
  # the new net is a clock net, with its parent's routing rule
  set pad_net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
  if {[dict exists $before [$pad_net getName]]} {
    error "eco: no pad was inserted before $pin_name"
  }
  $pad_net setSigType CLOCK
  if {$rule ne "NULL"} {
    $pad_net setNonDefaultRule $rule
  }
  incr bypassed
  puts "eco: pad $cell_name before $pin_name, beside [[$driver getInst] getName]"
}

# ECO_EARLY_REGISTERS (patterns): a register that launches into the lanes
# on a late leaf moves to the nearest leaf, within ECO_EARLY_REACH um, whose
# registers arrive within ECO_EARLY_WINDOW ps of the mean at SS (the droop
# register, on the sensor's leaf 93 ps after the mean, holds the stall
# paths into the lanes to within 16 ps once the partitions' pads go).
set early_patterns [setting ECO_EARLY_REGISTERS ""]
if {[llength $early_patterns]} {
  set micron [$block getDbUnitsPerMicron]
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [dict get $means slow]
  set leaf_sums [dict create]
  dict for {pin corners} $pins {
    set leaf_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set leaf [get_full_name [get_cells -of_objects $leaf_pin]]
    if {![string match clkbuf_leaf_* $leaf]} {
      continue
    }
    dict lappend leaf_sums $leaf [dict get $corners slow]
  }
  set window [expr {[setting ECO_EARLY_WINDOW 10] * 1e-12}]
  set reach [expr {[setting ECO_EARLY_REACH 60] * $micron}]
  foreach pattern $early_patterns {
    foreach cell [get_cells $pattern] {
      set register [sta::sta_to_db_inst $cell]
      set clock_input [$register findITerm CLK]
      lassign [$register getLocation] rx ry
      set best ""
      set best_distance inf
      dict for {leaf arrivals} $leaf_sums {
        set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {abs($leaf_mean - $mean) > $window} {
          continue
        }
        lassign [[$block findInst $leaf] getLocation] lx ly
        set distance [expr {abs($lx - $rx) + abs($ly - $ry)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq "" || $best_distance > $reach} {
        puts [format "eco: %s: no leaf near the mean within reach (nearest %s, %.1f um)" [$register getName] $best [expr {$best_distance / double($micron)}]]
        continue
      }
      set old [[[$clock_input getNet] getFirstOutput] getInst]
      $clock_input disconnect
      $clock_input connect [[[$block findInst $best] findITerm Y] getNet]
      incr bypassed
      puts [format "eco: %s moved from %s to %s, %.1f um away" [$register getName] [$old getName] $best [expr {$best_distance / double($micron)}]]
    }
  }
}

# Port register leaves far from the mean, by the sign-off measure at every
# loaded corner (ECO_PORT_BRANCH_LIMIT ps). The flow mode times the AXI
# registers as core_clk sinks, so the mean here leaves out every register
# behind the AXI clock gate, as the functional mode's core_clk does.
# - A late leaf hangs at the far end of a long branch of its parent's net:
#   on run x's ECO database four tree-load leaves in the south west sat
#   81 um from their parent wire20297, whose wire took 53 ps at FF with a
#   160 ps edge at the leaves, and their 16 port registers came 54 to 58 ps
#   after the mean. The late leaves of one parent get a repeater of their
#   own, ECO_PORT_BRANCH_SPAN of the way from the parent to them. Lateness
#   is judged at the corners in ECO_PORT_LATE_CORNERS (default all).
# - An early leaf takes a slower twin (higher threshold, then less drive)
#   while its sinks' slew stays within ECO_CLOCK_SLEW, until its port
#   registers are within ECO_PORT_BRANCH_TARGET ps: the tree load's
#   registers on wire20299_split came 52 ps before the mean at SS. A
#   resized leaf keeps its nets, and so their extracted parasitics; a pad
#   before it read up to 46 ps early on placement estimates.
# Reads the AXI clock gate's fan-out through buffers, inverters and the
# clock gates behind it, by database names.
proc gated_registers {gate_pattern} {
  set found [dict create]
  set queue {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" $gate_pattern] {
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  if {![llength $queue]} {
    error "eco: no clock gate $gate_pattern"
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {[string match ICG* [[$inst getMaster] getName]]
          || ($cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]))} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        dict set found [$inst getName] 1
      }
    }
  }
  return $found
}

# {leaf {corner seconds}} of each port register's clock, against the mean
# of the clock's registers outside the gate's fan-out, with the extremes
proc port_leaf_offsets {clock gated ports} {
  lassign [::clock_arrival::measure $clock] name pins means
  set sums [dict create]
  set count 0
  dict for {pin corners} $pins {
    if {[dict exists $gated [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
      continue
    }
    incr count
    dict for {corner time} $corners {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $time}]
    }
  }
  if {!$count} {
    error "eco: no registers of $clock outside the clock gate"
  }
  set leaves [dict create]
  set worst [dict create]
  dict for {pin corners} $pins {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $gated [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]
        || ![dict exists $ports $register]} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set leaf [get_full_name [get_cells -of_objects $driver]]
    dict for {corner time} $corners {
      set offset [expr {$time - [dict get $sums $corner] / $count}]
      foreach side {max min} {
        if {![dict exists $leaves $leaf $side $corner]
            || [tcl::mathfunc::$side $offset [dict get $leaves $leaf $side $corner]] == $offset} {
          dict set leaves $leaf $side $corner $offset
        }
        if {![dict exists $worst $side $corner]
            || [tcl::mathfunc::$side $offset [lindex [dict get $worst $side $corner] 0]] == $offset} {
          dict set worst $side $corner [list $offset $register]
        }
      }
    }
  }
  return [list $leaves $worst]
}

proc report_port_offsets {label worst} {
  foreach side {max min} {
    dict for {corner item} [dict get $worst $side] {
      lassign $item offset register
      puts "eco $label: port register [expr {$side eq "max" ? "latest" : "earliest"}] at $corner\
        [format %+.1f [expr {$offset * 1e12}]] ps from the mean ($register)"
    }
  }
}

set branched 0
set slowed 0
if {[setting ECO_PORT_BRANCH_LIMIT ""] ne ""} {
  set branch_limit [expr {[setting ECO_PORT_BRANCH_LIMIT ""] * 1e-12}]
  set branch_cell [setting ECO_PORT_BRANCH_CELL BUFx16f_ASAP7_75t_SL]
  set span [setting ECO_PORT_BRANCH_SPAN 0.4]
  set gated [gated_registers [setting ECO_CLOCK_GATE u_axi_clock_gate*]]
  # the flow mode times the scan ports' chain ends too, which the
  # functional mode's port budgets leave out
  set ports [port_registers [setting ECO_PORT_BRANCH_SKIP {scan_in* scan_out*}]]
  lassign [port_leaf_offsets [setting ECO_PORT_SKEW_CLOCKS core_clk] $gated $ports] leaves worst
  report_port_offsets "port leaves before" $worst
  set late [dict create]
  set early {}
  set late_corners [setting ECO_PORT_LATE_CORNERS ""]
  dict for {leaf sides} $leaves {
    set late_offsets {}
    dict for {corner offset} [dict get $sides max] {
      if {![llength $late_corners] || $corner in $late_corners} {
        lappend late_offsets $offset
      }
    }
    set latest [tcl::mathfunc::max {*}$late_offsets]
    set earliest [tcl::mathfunc::min {*}[dict values [dict get $sides min]]]
    set inst [$block findInst $leaf]
    if {$latest > $branch_limit && $earliest < -$branch_limit} {
      puts "eco: leaf $leaf has port registers both late and early; left"
      continue
    }
    if {$latest <= $branch_limit && $earliest >= -$branch_limit} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      puts "eco: leaf $leaf is no buffer; left"
      continue
    }
    if {$latest > $branch_limit} {
      set parent [[$input getNet] getFirstOutput]
      if {$parent eq "NULL"} {
        puts "eco: leaf $leaf has no driver; left"
        continue
      }
      dict lappend late [[$parent getInst] getName] $leaf
      puts "eco: leaf $leaf [format %+.1f [expr {$latest * 1e12}]] ps late"
    } else {
      lappend early $leaf
      puts "eco: leaf $leaf [format %+.1f [expr {$earliest * 1e12}]] ps early"
    }
  }
  set micron [$block getDbUnitsPerMicron]
  # early leaves first, while every net still has its extracted parasitics
  set sinks [clock_sinks]
  set slew_limit [setting ECO_CLOCK_SLEW 55]
  set target [expr {[setting ECO_PORT_BRANCH_TARGET 40] * 1e-12}]
  set sizes {BUFx24 BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
  set thresholds {SL L R}
  foreach leaf $early {
    set master [[[$block findInst $leaf] getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(SL|L|R)$} $master -> size threshold]} {
      puts "eco: early leaf $leaf ($master) left: no slower twin known"
      continue
    }
    set candidates {}
    foreach other_size [lrange $sizes [lsearch -exact $sizes $size] end] {
      foreach other_threshold $thresholds {
        if {$other_size eq $size && [lsearch -exact $thresholds $other_threshold] <= [lsearch -exact $thresholds $threshold]} {
          continue
        }
        if {[llength [get_lib_cells -quiet */${other_size}_ASAP7_75t_$other_threshold]]} {
          lappend candidates ${other_size}_ASAP7_75t_$other_threshold
        }
      }
    }
    set chosen ""
    foreach candidate $candidates {
      replace_cell $leaf $candidate
      set offsets [dict get [lindex [port_leaf_offsets [setting ECO_PORT_SKEW_CLOCKS core_clk] $gated $ports] 0] $leaf]
      set earliest [tcl::mathfunc::min {*}[dict values [dict get $offsets min]]]
      set latest [tcl::mathfunc::max {*}[dict values [dict get $offsets max]]]
      set slew [worst_sink_slew $leaf $sinks $clock_corner]
      puts "eco: early leaf $leaf as $candidate: [format %+.1f [expr {$earliest * 1e12}]] to\
        [format %+.1f [expr {$latest * 1e12}]] ps, sink slew [format %.1f $slew] ps at $clock_corner"
      if {$slew > $slew_limit || $latest > $target} {
        break
      }
      set chosen $candidate
      if {$earliest >= -$target} {
        break
      }
    }
    replace_cell $leaf [expr {$chosen eq "" ? $master : $chosen}]
    if {$chosen ne ""} {
      incr slowed
      puts "eco: early leaf $leaf $master to $chosen"
    }
  }
  dict for {parent names} $late {
    lassign [[$block findInst $parent] getLocation] px py
    set sx 0
    set sy 0
    set pins {}
    foreach name $names {
      lassign [[$block findInst $name] getLocation] x y
      incr sx $x
      incr sy $y
      lappend pins [get_pins $name/A]
    }
    set x [expr {($px + $span * ($sx / [llength $names] - $px)) / double($micron)}]
    set y [expr {($py + $span * ($sy / [llength $names] - $py)) / double($micron)}]
    insert_buffer -buffer_cell $branch_cell -load_pins $pins -location [list $x $y] \
      -buffer_name eco_port_branch -net_name eco_port_branch_net
    set net [[[$block findInst [lindex $names 0]] findITerm A] getNet]
    $net setSigType CLOCK
    set buffer [[$net getFirstOutput] getInst]
    lassign [$buffer getLocation] bx by
    incr branched
    puts "eco: [$buffer getName] ($branch_cell) at [expr {$bx / double($micron)}] [expr {$by / double($micron)}] between $parent and $names"
  }
}

# Pass-through spans that left M7. Each span is one lane's height of wire
# with nothing to repeat it over the lane; routed, some ran down the east
# column on M3 instead (run ab's first ECO round, twelfth pass: the five
# fabric_in spans that missed setup, -119.4 ps at SS, each held about 190
# um of M3 and 110 um of M4, against about 2.6 kohm on M7), or west along
# the north strip on M2, down the upper spine on M3 and east along the
# center channel on M2, about 400 um (run ab's second ECO round: one
# repeater in the spine left fabric_in[18] at -43.6 ps with 96 and 95 um of
# M2 and 195 um of M3). Repair cannot see it: a resized driver's net is
# timed again by placement estimates, which know no detour.
#
# Every straight run on the layers ECO_SPAN_LAYERS (M3 unless set) longer
# than ECO_SPAN_DETOUR um (0 leaves the spans) in a span's wire, or in the
# wires of the repeaters that an earlier round put on it, gets
# round(length / ECO_SPAN_DETOUR) repeaters (ECO_SPAN_REPEATER) evenly along
# it, where the run stands outside every block. They are chained from the
# driver in nearest-first order, which follows a detour's U shape.
proc thin_runs {net layers} {
  set runs {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $runs
  }
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia] || [[$shape cget -layer] getName] ni $layers} {
        continue
      }
      lappend runs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $runs
}
# (a run along a block's edge, within 3 um of it, counts as outside: the
# legalizer moves its repeater to the row beside the edge)
proc inside_block {x y} {
  set margin [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x > [$box xMin] + $margin && $x < [$box xMax] - $margin && $y > [$box yMin] + $margin && $y < [$box yMax] - $margin} {
        return 1
      }
    }
  }
  return 0
}
set span_detour [setting ECO_SPAN_DETOUR 0]
set span_repeated 0
set span_repeaters 0
set span_ports [dict create]
if {$span_detour > 0} {
  set span_cell [setting ECO_SPAN_REPEATER BUFx12f_ASAP7_75t_R]
  set span_layers [setting ECO_SPAN_LAYERS M3]
  set micron [$block getDbUnitsPerMicron]
  set pitch [expr {$span_detour * $micron}]
  # ECO_SPAN_FAILING = 1: only spans whose stage input misses setup on the
  # round's parasitics (a later round, for the spans whose runs broke into
  # shapes too short for the first threshold)
  set failing_only [setting ECO_SPAN_FAILING 0]
  # (ECO_SPAN_SLACK: the slack in ps under which a path counts as failing)
  set span_slack [setting ECO_SPAN_SLACK 0]
  set failing {}
  set wire_jobs {}
  if {$failing_only} {
    set stage_pins [get_pins -of_objects [get_cells {u_pass_stage1.* u_pass_stage2.*}] -filter "name == D"]
    foreach path [find_timing_paths -to $stage_pins -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $span_slack] {
      dict set failing [string map {\\ {}} [get_full_name [get_cells -of_objects [get_property $path endpoint]]]] 1
    }
    puts "eco: [dict size $failing] span inputs miss setup"
    # The same for the single-load wires on the other failing paths: run
    # ad's third round left result_ready to u_result.space at -8.6 ps at SS,
    # 147 ps of it in one 194 um wire (66 um of M5, 128 um of M4) between two
    # of the placement's wire buffers, which the setup repair left.
    # ECO_SPAN_PATHS distinct paths to each failing endpoint are read
    # (default 1): the mended RTL's result_ready reaches u_result.space by
    # two routes, each with one long wire (145 and 129 ps at SS), and a round
    # that repeated only the worst path's wire left the other at -31.9 ps
    # (the top's third round, first start, seventeenth pass).
    set wire_nets {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count [setting ECO_SPAN_PATHS 1] -unique_paths_to_endpoint -slack_max $span_slack] {
      set end [get_property $path endpoint]
      if {[get_property $end is_port] || [string match {u_pass_stage[12].*} [get_full_name [get_cells -of_objects $end]]]} {
        continue
      }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
          continue
        }
        set load_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$load_inst getMaster] isBlock]} {
          continue
        }
        set iterm [$load_inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]
            || [dict exists $wire_nets [$net getName]]} {
          continue
        }
        set on_moved 0
        foreach other [$net getITerms] {
          if {[dict exists $moved_cells [[$other getInst] getName]]} {
            set on_moved 1
          }
        }
        if {$on_moved} {
          continue
        }
        dict set wire_nets [$net getName] 1
        lappend wire_jobs [list [$iterm getInst] $iterm wire]
      }
    }
    puts "eco: [llength $wire_jobs] single-load wires on the other paths that miss setup"
  }
  # ECO_SPAN_CROSSINGS = 1: the node store's return crossings too, from each
  # crossing_start to its crossing_end, whatever their slack (the crossings
  # are held from repair like the spans; run ad's second round left 98
  # crossing ends over the slew limit, up to 1.25 ns, and node store to
  # lane 0 at -45.6 ps in flat timing)
  set span_crossings [setting ECO_SPAN_CROSSINGS 0]
  set crossings_repeated 0
  set jobs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$span_crossings && [string match crossing_end_* $name]} {
      lappend jobs [list $inst [$inst findITerm A]]
    } elseif {[string match {u_pass_stage[12].*} $name]} {
      if {$failing_only && ![dict exists $failing [string map {\\ {}} $name]]} {
        continue
      }
      lappend jobs [list $inst [$inst findITerm D]]
    }
  }
  # The single-load wires take their own layers and pitch
  # (ECO_WIRE_LAYERS, ECO_WIRE_DETOUR; by default the spans'): a wire
  # between two of the placement's buffers may run its length on M5 or
  # M6, and one repeater on the M4 run of result_ready's 177 um wire to
  # the west left 80 ps in it at SS (the top's third round, first start,
  # seventeenth pass).
  set wire_layers [setting ECO_WIRE_LAYERS $span_layers]
  set wire_pitch [expr {[setting ECO_WIRE_DETOUR $span_detour] * $micron}]
  # ECO_WIRE_PATH = 1: a single-load wire's repeaters go evenly along an L
  # from its driver to its load, whatever its layers and however its route
  # breaks into shapes: on M2 to M6 by shapes, the second start of the
  # top's third round (seventeenth pass) left 136 um and 120 ps between two
  # repeaters of result_ready's wire, whose route ran there in short shapes
  # and on M7 (39 ohm/um in extraction), and the path at -18.2 ps at SS.
  set wire_path [setting ECO_WIRE_PATH 0]
  foreach job [concat $jobs $wire_jobs] {
    lassign $job inst data kind
    if {$kind eq "wire"} {
      set run_layers $wire_layers
      set run_pitch $wire_pitch
    } else {
      set run_layers $span_layers
      set run_pitch $pitch
    }
    set name [$inst getName]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    # the span's nets, from the flop back through an earlier round's repeaters
    set nets {}
    set net [$data getNet]
    set source ""
    for {set depth 0} {$depth < 16} {incr depth} {
      lappend nets $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      if {![string match eco_span* [$source getName]]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
    if {$source eq "" || $source eq "NULL"} {
      continue
    }
    foreach net $nets {
      # the pin that the repeaters go in front of: the flop or a later repeater
      set load ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set load $iterm
        }
      }
      if {$load eq "" || [llength [$net getITerms]] != 2} {
        continue
      }
      set points {}
      if {$kind eq "wire" && $wire_path} {
        # evenly along the shorter L from the driver to the load, of the two
        # the one with fewer points over a block, those left out
        lassign [[$net getFirstOutput] getAvgXY] found x0 y0
        lassign [$load getAvgXY] found x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length > $run_pitch} {
          set count [expr {max(1, int(round(double($length) / $run_pitch)))}]
          set best_points {}
          set best_inside inf
          foreach corner [list [list $x0 $y1] [list $x1 $y0]] {
            lassign $corner cx cy
            set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
            set option {}
            set inside 0
            for {set k 1} {$k <= $count} {incr k} {
              set at [expr {double($length) * $k / ($count + 1)}]
              if {$at <= $first} {
                set f [expr {$first > 0 ? $at / $first : 0}]
                set x [expr {round($x0 + ($cx - $x0) * $f)}]
                set y [expr {round($y0 + ($cy - $y0) * $f)}]
              } else {
                set rest [expr {$length - $first}]
                set f [expr {$rest > 0 ? ($at - $first) / $rest : 0}]
                set x [expr {round($cx + ($x1 - $cx) * $f)}]
                set y [expr {round($cy + ($y1 - $cy) * $f)}]
              }
              if {[inside_block $x $y]} {
                incr inside
              } else {
                lappend option [list $x $y]
              }
            }
            if {$inside < $best_inside} {
              set best_inside $inside
              set best_points $option
            }
          }
          set points $best_points
        }
      }
      foreach run [expr {$kind eq "wire" && $wire_path ? {} : [thin_runs $net $run_layers]}] {
        lassign $run x0 y0 x1 y1
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        if {$length <= $run_pitch} {
          continue
        }
        set count [expr {max(1, int(round(double($length) / $run_pitch)))}]
        for {set k 1} {$k <= $count} {incr k} {
          set x [expr {$x0 + ($x1 - $x0) * $k / ($count + 1)}]
          set y [expr {$y0 + ($y1 - $y0) * $k / ($count + 1)}]
          if {![inside_block $x $y]} {
            lappend points [list $x $y]
          }
        }
      }
      if {![llength $points]} {
        continue
      }
      # nearest first from the net's driver
      lassign [[$net getFirstOutput] getAvgXY] found at_x at_y
      set ordered {}
      while {[llength $points]} {
        set best 0
        set best_distance inf
        for {set i 0} {$i < [llength $points]} {incr i} {
          lassign [lindex $points $i] x y
          set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
          if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        lappend ordered [lindex $points $best]
        lassign [lindex $points $best] at_x at_y
        set points [lreplace $points $best $best]
      }
      # the spans are held from repair (cde_top_port_buffers.tcl); every part
      # stays so, and a wire that was not held stays free
      set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      set held [$net isDoNotTouch]
      foreach point $ordered {
        lassign $point x y
        set part [$load getNet]
        $part setDoNotTouch 0
        insert_buffer -buffer_cell $span_cell -load_pins [get_pins $load_name] \
          -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
          -buffer_name eco_span -net_name eco_span_net
        $part setDoNotTouch $held
        [$load getNet] setDoNotTouch $held
        incr span_repeaters
      }
      incr span_repeated
      if {[string match crossing_end_* $name]} {
        incr crossings_repeated
      }
      if {[[$source findITerm A] getNet] ne "NULL" && [llength [[[$source findITerm A] getNet] getBTerms]]} {
        dict set span_ports [[[$source findITerm A] getNet] getName] 1
      }
      puts "eco: [$inst getName] span part [$net getName]: [llength $ordered] repeaters at\
        [join [lmap point $ordered {format (%.1f,%.1f) [expr {[lindex $point 0] / double($micron)}] [expr {[lindex $point 1] / double($micron)}]}] { }]"
    }
  }
  puts "eco: $span_repeaters repeaters on $span_repeated span parts ($crossings_repeated of them node store crossings)"
}

# Gates between the sensor's outputs and the flops beside it. The floorplan
# places the flops on the sensor's pins west of its halo, where its pins
# are, but leaves free the gate before each flop's D (the synchronous
# reset's AND). On the top of the mended RTL (sixteenth pass) global
# placement put those gates with the reset's buffer 110 um east, across the
# sensor, and routing took TEMP[0]'s net round the sensor's keep-out, up the
# spine, along the north edge and down the east column, about 650 um
# (93 fF, 19 kohm): -641 ps at SS into temp_sample_q[0]. ECO_SENSOR_GATES = 1:
# each gate that a sensor output reaches through buffers alone, lying more
# than ECO_SENSOR_REACH um (30) from the sensor while every load of its
# output lies within it, moves to the mean of those loads, and the sensor's
# net meets it directly; a buffer of the chain left with no load goes.
set sensor_gates 0
set moved_gates {}
if {[setting ECO_SENSOR_GATES 0]} {
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {[setting ECO_SENSOR_REACH 30] * $micron}]
  set sensors {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "droop_thermal_sensor"} {
      lappend sensors $inst
    }
  }
  if {[llength $sensors] != 1} {
    error "eco: ECO_SENSOR_GATES needs exactly one droop_thermal_sensor, found [llength $sensors]"
  }
  set sensor [lindex $sensors 0]
  set sbox [$sensor getBBox]
  # distance from the sensor's outline, in database units
  proc sensor_distance {box inst} {
    lassign [$inst getLocation] x y
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    return [expr {max($dx, $dy)}]
  }
  proc is_buffer_inst {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    return [expr {$cell ne "" && [get_property [lindex $cell 0] is_buffer]}]
  }
  foreach out [$sensor getITerms] {
    set net [$out getNet]
    if {![$out isOutputSignal] || $net eq "NULL"} {
      continue
    }
    # {load iterm, buffers from the sensor's net to it}
    set ends {}
    set queue [list [list $net {}]]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item n chain
      foreach it [$n getITerms] {
        if {![$it isInputSignal]} {
          continue
        }
        set load [$it getInst]
        if {![[$load getMaster] isBlock] && [is_buffer_inst $load]} {
          set next [$load findITerm Y]
          if {$next ne "NULL" && [$next getNet] ne "NULL"} {
            lappend queue [list [$next getNet] [concat $chain [list $load]]]
            continue
          }
        }
        lappend ends [list $it $chain]
      }
    }
    foreach end $ends {
      lassign $end it chain
      set gate [$it getInst]
      if {![llength $chain] || [[$gate getMaster] isBlock] || [$gate isFixed]
          || [sensor_distance $sbox $gate] <= $reach} {
        continue
      }
      set outputs [lmap t [$gate getITerms] {if {[$t isOutputSignal] && [$t getNet] ne "NULL"} {set t} else continue}]
      if {[llength $outputs] != 1} {
        continue
      }
      set loads [lmap t [[[lindex $outputs 0] getNet] getITerms] {if {[$t isInputSignal]} {$t getInst} else continue}]
      if {![llength $loads] || [llength [[[lindex $outputs 0] getNet] getBTerms]]} {
        continue
      }
      set near 1
      set sx 0
      set sy 0
      foreach load $loads {
        if {[sensor_distance $sbox $load] > $reach} {
          set near 0
        }
        lassign [$load getLocation] lx ly
        incr sx $lx
        incr sy $ly
      }
      if {!$near} {
        continue
      }
      lassign [$gate getLocation] gx gy
      $it disconnect
      $it connect $net
      set gone {}
      foreach buffer [lreverse $chain] {
        set bnet [[$buffer findITerm Y] getNet]
        if {[llength [$bnet getITerms]] == 1 && ![llength [$bnet getBTerms]]} {
          lappend gone [$buffer getName]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $bnet
        } else {
          break
        }
      }
      set x [expr {$sx / [llength $loads]}]
      set y [expr {$sy / [llength $loads]}]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr sensor_gates
      lappend moved_gates $gate
      puts [format "eco: %s on %s/%s moved from (%.1f,%.1f) to (%.1f,%.1f), buffers taken out: %s" \
        [$gate getName] [$sensor getName] [[$out getMTerm] getName] \
        [expr {$gx / double($micron)}] [expr {$gy / double($micron)}] \
        [expr {$x / double($micron)}] [expr {$y / double($micron)}] [expr {[llength $gone] ? [join $gone] : "none"}]]
    }
  }
  puts "eco: $sensor_gates gates moved to the flops beside the sensor"
  # The gates' other inputs (the synchronous reset) came from a buffer that
  # placement had put beside them, 110 um east across the sensor, fed up the
  # spine, so their nets would cross the sensor's channel in turn. A buffer
  # driving such a net whose loads are all moved gates moves to their mean.
  set feeds [dict create]
  foreach gate $moved_gates {
    foreach it [$gate getITerms] {
      set n [$it getNet]
      if {![$it isInputSignal] || $n eq "NULL" || [$n getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$n getFirstOutput]
      if {$driver eq "NULL" || [$driver getInst] eq $sensor} {
        continue
      }
      dict set feeds [$n getName] [$driver getInst]
    }
  }
  dict for {name driver} $feeds {
    set loads [lmap t [[$block findNet $name] getITerms] {if {[$t isInputSignal]} {$t getInst} else continue}]
    set far [expr {[sensor_distance $sbox $driver] > $reach}]
    set all_moved [expr {[llength $loads] > 0}]
    set sx 0
    set sy 0
    foreach load $loads {
      if {$load ni $moved_gates} {
        set all_moved 0
      }
      lassign [$load getLocation] lx ly
      incr sx $lx
      incr sy $ly
    }
    if {!$far || !$all_moved || ![is_buffer_inst $driver] || [$driver isFixed]} {
      if {$far} {
        puts "eco: $name, into the moved gates, is driven by [$driver getName] away from the sensor; left"
      }
      continue
    }
    lassign [$driver getLocation] dx dy
    set x [expr {$sx / [llength $loads]}]
    set y [expr {$sy / [llength $loads]}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts [format "eco: %s, driving %s into %d moved gates, moved from (%.1f,%.1f) to (%.1f,%.1f)" \
      [$driver getName] $name [llength $loads] [expr {$dx / double($micron)}] [expr {$dy / double($micron)}] \
      [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  }
}

# The edits below are timed with estimates from the global routes. Reading
# the parasitics again keeps every net not yet touched at its extracted value.
# A split leaf's new net has no global route yet, so placement estimates
# stand in for the touched nets then. A database that an ECO wrote keeps
# partial routes of its changed nets (RSZ-0074 in repair_design), so a
# further round takes placement estimates too (ECO_ESTIMATE = placement).
if {$split_leaves || $bypassed || $branched || $span_repeated || $sensor_gates || [setting ECO_ESTIMATE global_routing] eq "placement"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
read_parasitics [dict keys [lindex [touched_nets $places $connections 1] 0]]
if {$branched || $slowed} {
  report_port_offsets "port leaves after" [lindex [port_leaf_offsets [setting ECO_PORT_SKEW_CLOCKS core_clk] $gated $ports] 1]
}
# ECO_DRY_RUN = 1 stops here, having reported the clock edits, and writes nothing
if {[setting ECO_DRY_RUN 0]} {
  puts "eco: dry run, stopped after the clock edits"
  exit
}

# port buffers
set port_buffer [setting ECO_PORT_BUFFER BUFx2_ASAP7_75t_R]
foreach name [unbuffered_ports [setting ECO_PORTS {scan_in* scan_out*}]] {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
      -buffer_name eco_port_buffer -net_name eco_port_net
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] \
      -buffer_name eco_port_buffer -net_name eco_port_net
  }
  puts "eco: buffered $name"
}

# slew and setup; ECO_REPAIR names the repairs that run (all three
# unless set), so that a round can make its listed edits alone
set repairs [setting ECO_REPAIR "design setup hold"]
foreach repair $repairs {
  if {$repair ni {design setup hold none}} {
    error "eco: ECO_REPAIR names $repair, not design, setup, hold or none"
  }
}
if {"design" in $repairs} {
  repair_design_helper
}
if {"setup" in $repairs} {
  log_cmd repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN 5] \
    -repair_tns 100 -skip_buffer_removal -verbose
}

# hold, with the delay cell freed as in the tree stage
set hold_cells [get_lib_cells -quiet [setting ECO_HOLD_CELLS */HB1xp67_ASAP7_75t_*]]
if {[llength $hold_cells]} {
  unset_dont_use $hold_cells
}
# The input nets of the spans repeated in this round are held from hold
# repair: the spans' new parts are timed by placement estimates, which read
# their wire at about a third of its extracted delay, and the repair put an
# HB4xp67 (113 ps at SS) on 87 fabric_in pins in run ab's second round, so
# that the detoured spans missed setup by up to 43.6 ps at SS.
set held_ports {}
foreach name [dict keys $span_ports] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_ports $net
  }
}
if {[llength $held_ports]} {
  puts "eco: [llength $held_ports] span input ports held from hold repair"
}
if {"hold" in $repairs} {
  log_cmd repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN 0] -verbose
}
# ECO_HOLD_PAD = 1: a register input whose hold the repair left under
# ECO_HOLD_PAD_BELOW ps, with more than ECO_HOLD_PAD_SETUP ps of setup slack,
# gets one delay cell (ECO_HOLD_PAD_CELL) at the register. Where the input's
# net has that one load and is driven by a buffer more than
# ECO_HOLD_PAD_REACH um away (a span from its port buffer), the cell goes
# before that buffer instead, at the buffer, so that the span's wire keeps
# its pins and its route: a pad at the stage flop of four spans in the top's
# third round of the seventeenth pass had the spans routed again off M7, and
# the pads' inputs read slews of 0.71 to 1.07 ns and up to 522 ps of delay
# (fabric_in[34] -175 ps at SS). The spans are held
# from repair from the port buffers on; with the held last parts of the 22
# spans under the margin freed for it, the repair still inserted nothing
# before fabric_in[16]'s stage flop (-0.011 ps in the round's own view,
# -0.13 ps at FF in sign-off of run ad's trial third round, with 289 ps of
# setup to spare at SS).
if {[setting ECO_HOLD_PAD 0]} {
  set pad_cell [setting ECO_HOLD_PAD_CELL HB1xp67_ASAP7_75t_R]
  set pad_setup [setting ECO_HOLD_PAD_SETUP 100]
  set pad_reach [setting ECO_HOLD_PAD_REACH 40]
  set pads 0
  # The short paths' end pins and hold slacks are read in full before any
  # other timing query: reading a pin's setup slack, or inserting a pad,
  # leaves the remaining path ends stale, and reading one stopped OpenROAD
  # (signal 11 in Properties::getProperty; the top's third round of the
  # sixteenth pass, twice). The pins themselves stay valid.
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max [setting ECO_HOLD_PAD_BELOW 2]] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      continue
    }
    lappend short [list $end [get_property $path slack]]
  }
  foreach entry $short {
    lassign $entry pin hold_slack
    set name [get_full_name $pin]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack <= $pad_setup} {
      puts [format "eco: %s hold %.2f ps left, setup %.1f ps too short for a pad" $name $hold_slack $setup_slack]
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      puts [format "eco: %s hold %.2f ps left, a block's pin" $name $hold_slack]
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set load_pin $pin
    set at $inst
    set where "at the register"
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 2} {
      set driver_inst [$driver getInst]
      set driver_cell [get_lib_cells -of_objects [get_cells [$driver_inst getName]]]
      lassign [$inst getLocation] x y
      lassign [$driver_inst getLocation] dx dy
      set reach [expr {(abs($x - $dx) + abs($y - $dy)) / double([$block getDbUnitsPerMicron])}]
      if {[get_property $driver_cell is_buffer] && $reach > $pad_reach} {
        set input [$driver_inst findITerm A]
        set load_pin [get_pins [$driver_inst getName]/A]
        set net [$input getNet]
        set at $driver_inst
        set where [format "before %s, %.1f um from the register" [$driver_inst getName] $reach]
      }
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    lassign [$at getLocation] x y
    insert_buffer -buffer_cell $pad_cell -load_pins $load_pin \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name eco_hold_pad -net_name eco_hold_pad_net
    if {$held} {
      $net setDoNotTouch 1
    }
    incr pads
    puts [format "eco: hold pad %s for %s %s (hold %.2f ps, setup %.1f ps)" $pad_cell $name $where $hold_slack $setup_slack]
  }
  puts "eco: $pads hold pads"
}
foreach net $held_ports {
  $net setDoNotTouch 0
}
if {[llength $hold_cells]} {
  set_dont_use $hold_cells
}

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [dict get $places $name] eq [inst_place $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_round placed

# nets whose pins changed or moved
lassign [touched_nets $places $connections] touched moved

# The edits above already leave most of these nets without wires, so the
# count destroyed here can be small or nil.
puts "eco: [llength $moved] cells new, resized or moved,\
  [destroy_wires [dict keys $touched]] of [dict size $touched] touched nets unrouted"

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# detailed routing, with the stage's own options
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set route_args [concat \
  [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt] \
  [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) : $additional_args}]]

# A pin of an untouched net beside a moved cell can lose its access point
# (DRT-1231), and the router stops. The error carries only its code, so the
# pins are read from the run's log. Each round unrouts the nets of every cell
# within the halo of a moved cell or of a cell with such a pin; a moved cell
# beside such a pin is also placed again with a site of padding on either
# side. Up to four rounds.
set halo [expr {round([setting ECO_ROUTE_HALO 2] * [$block getDbUnitsPerMicron])}]
set log_file [file join $::env(LOG_DIR) [setting RUN_LOG_NAME_STEM eco].log]

proc cells_near {cells halo} {
  set found {}
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach other [[ord::get_db_block] getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1
          || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
        continue
      }
      dict set found $other 1
    }
  }
  return [dict keys $found]
}

proc blocked_cells {log_file message} {
  if {[catch {open $log_file} handle]} {
    error "eco: $message, and the log $log_file to name its pins cannot be read"
  }
  set text [read $handle]
  close $handle
  set text [string range $text [string last "Start detail routing" $text] end]
  set cells {}
  foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set cell_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [[ord::get_db_block] findInst $cell_name]
    if {$inst eq "NULL"} {
      error "eco: $message, and no instance $cell_name"
    }
    lappend cells $inst
  }
  if {![llength $cells]} {
    error "eco: $message, and the log names no pin without an access point"
  }
  return $cells
}

# Routing a few nets into a database that an earlier ECO had left with
# markers of its own diverged (over a million in the first pass on the node
# store), and keeping the clock wires while the rest was routed again broke
# them (DRT-0206). Such a database is routed afresh from its guides
# (ECO_REROUTE = all).
if {[setting ECO_REROUTE incremental] eq "all"} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend names [$net getName]
    }
  }
  puts "eco: [destroy_wires $names] nets unrouted to be routed afresh"
}

set round 0
while {[catch {log_cmd detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message] || [incr round] > 4} {
    error $message
  }
  set blocked [blocked_cells $log_file $message]
  set near {}
  foreach inst [cells_near $blocked $halo] {
    if {[lsearch -exact $moved $inst] >= 0} {
      lappend near $inst
    }
  }
  if {[llength $near]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $near $inst] < 0 && [lsearch -exact $blocked $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach inst [concat $near $blocked] {
      dpl::set_padding_inst $inst 1 1
    }
    log_cmd detailed_placement
    foreach inst [concat $near $blocked] {
      dpl::set_padding_inst $inst 0 0
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  set nets [dict create]
  foreach inst [cells_near [concat $moved $blocked] $halo] {
    dict for {pin net} [inst_pins $inst] {
      dict set nets $net 1
    }
  }
  puts "eco: detailed routing stopped ($message) on [llength $blocked] pins without an access point;\
    [llength $near] moved cells beside them placed again, [destroy_wires [dict keys $nets]] nets unrouted"
}

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iteration 0
  while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr iteration
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: design has unrouted nets"
}

# fill and supplies
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
# the block's own call: global_connect's argument check stopped run ad's
# second round here, after 32 minutes of routing had ended with no violation
# (STA-0564, "add_global_connection positional arguments not supported")
[ord::get_db_block] globalConnect 0 0

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
