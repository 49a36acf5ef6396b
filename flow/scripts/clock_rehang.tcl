# Leaves that the tree builder hung far from their level of the tree. The
# builder's level 4 node at the spine junction drove, through three of the
# clock net repair's wire buffers (about 300 um), 27 leaves in the top
# logic's south west corner, whose tree load registers then took the clock
# 51 to 73 ps after the mean at SS, against a port skew limit of 50 ps (run
# ab's second ECO round, twelfth pass). Each leaf behind such a chain moves
# to the node of the same level and clock nearest it, where that node is
# less than half as far as its own; the wire buffers left idle go. Used by
# the tree stage (post_cts.tcl) ahead of the balancing, which then pads and
# moves leaves by their arrivals.
#
# CLOCK_REHANG_REACH: a leaf this far (um) or farther from its level's node
# is a candidate.

proc rehang_is_buffer {inst} {
  expr {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}
}

proc rehang_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# level and clock of a tree node buffer (clkbuf_LEVEL_INDEX_CHAIN_CLOCK), or nothing
proc rehang_node {inst} {
  if {[regexp {^clkbuf_(\d+)_\d+_\d+_(.+)$} [$inst getName] -> level clock]} {
    return [list $level $clock]
  }
  return {}
}

proc rehang_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc rehang_leaves {reach} {
  set block [ord::get_db_block]
  # nodes whose output net feeds leaves or buffers below the level: the ends of each level's chain
  set nodes [dict create]
  foreach inst [$block getInsts] {
    set node [rehang_node $inst]
    if {$node eq ""} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set feeds 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [rehang_node [$iterm getInst]] eq "" && [rehang_is_buffer [$iterm getInst]]} {
        set feeds 1
      }
    }
    if {$feeds} {
      dict lappend nodes $node $inst
    }
  }
  set moved 0
  set chains [dict create]
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} {
      continue
    }
    set input [$leaf findITerm A]
    set net [$input getNet]
    set chain 0
    set passed {}
    set node ""
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [rehang_driver_inst $net]
      if {$driver eq ""} {
        break
      }
      if {[rehang_node $driver] ne ""} {
        set node $driver
        break
      }
      if {![rehang_is_buffer $driver]} {
        break
      }
      incr chain
      lappend passed [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
    if {$node eq "" || $chain == 0} {
      continue
    }
    set own [rehang_distance $leaf $node]
    if {$own < $reach} {
      continue
    }
    set best ""
    set best_distance inf
    foreach candidate [dict get $nodes [rehang_node $node]] {
      set distance [rehang_distance $leaf $candidate]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance >= $own / 2} {
      continue
    }
    $input disconnect
    $input connect [[$best findITerm Y] getNet]
    foreach name $passed {
      dict set chains $name 1
    }
    puts [format "clock_rehang: %s from %s (%.0f um, %d wire buffers) to %s (%.0f um)" \
      [$leaf getName] [$node getName] $own $chain [$best getName] $best_distance]
    incr moved
  }
  # the chains' buffers left driving nothing
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach name [dict keys $chains] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
        dict unset chains $name
        incr removed
        set again 1
      }
    }
  }
  puts "clock_rehang: $moved leaves moved, $removed idle buffers removed"
  return $moved
}
