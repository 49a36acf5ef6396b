# SRAM clock pins join the nearest leaf net of the tree that once drove them
set block [ord::get_db_block]
foreach entry $::sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  if {!$found} {
    lassign [$inst getLocation] pin_x pin_y
  }

  set queue [list [$block findNet $net_name]]
  set best ""
  set best_distance inf
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[string match SDF* $load_master]} {
        set leaf 1
      } elseif {[regexp {^(BUF|CLKBUF|INV)} $load_master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {!$leaf} {
      continue
    }
    # distance to the nearest register clock pin on the leaf, where the new branch joins
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found sink_x sink_y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
      }
      set distance [expr {abs($sink_x - $pin_x) + abs($sink_y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf net under $net_name for $inst_name"
  }
  $clock_pin connect $best
  puts "post_cts: $inst_name on [$best getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from its nearest register"
}

# A clock gate named in CLOCK_ROOT_GATES (the AXI gate at the top) is fed
# straight from the clock port. Hung on a leaf of the register tree, its own
# branch would come on top of that tree's latency.
if {[info exists ::env(CLOCK_ROOT_GATES)]} {
  foreach pattern $::env(CLOCK_ROOT_GATES) {
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set net [$clock_pin getNet]
      set path {}
      for {set depth 0} {$depth < 64 && ![llength [$net getBTerms]]} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        lappend path [$driver getName]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
      if {![llength [$net getBTerms]]} {
        error "post_cts: no clock port above [$inst getName]: $path"
      }
      $clock_pin disconnect
      $clock_pin connect $net
      puts "post_cts: [$inst getName] moved from behind [llength $path] tree buffers to the root net [$net getName]"
    }
  }
}

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(CDE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The scan paths need hold delay between neighbours on one leaf. The
# platform bars every xp cell, the delay cell among them; it is freed for
# hold repair alone, where one takes the place of two or three buffers.
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 50
detailed_placement
global_connect
check_placement -verbose
