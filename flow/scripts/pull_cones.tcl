# The gates that feed only a listed flop (its exclusive fan-in cone) move
# beside it after global placement. The result port's space flag is part of
# the dispatch loop: the dispatcher's push reaches it through a small adder,
# which global placement left beside the port's count, so the loop crossed
# the die twice (setup -224 ps after the tree, run w of the tenth pass).
set block [ord::get_db_block]
foreach pattern $::env(CDE_PULL_CONES) {
  set flops [lmap inst [$block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  if {![llength $flops]} {
    error "pull_cones: no instance matches $pattern"
  }
  foreach flop $flops {
    set cone [dict create [$flop getName] 1]
    set moved {}
    set grown 1
    while {$grown} {
      set grown 0
      foreach member [concat [list $flop] $moved] {
        foreach input [$member getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
          }
          set driver [[$input getNet] getFirstOutput]
          if {$driver eq "NULL"} {
            continue
          }
          set inst [$driver getInst]
          set master [$inst getMaster]
          if {[$master isSequential] || [$master isBlock] || [dict exists $cone [$inst getName]]} {
            continue
          }
          set exclusive 1
          foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            if {[llength [[$output getNet] getBTerms]]} {
              set exclusive 0
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $cone [[$load getInst] getName]]} {
                set exclusive 0
              }
            }
          }
          if {$exclusive} {
            dict set cone [$inst getName] 1
            lappend moved $inst
            set grown 1
          }
        }
      }
    }
    lassign [$flop getLocation] x y
    foreach inst $moved {
      $inst setLocation $x $y
    }
    puts "pull_cones: [llength $moved] gates of [$flop getName]'s fan-in moved beside it"
  }
}
