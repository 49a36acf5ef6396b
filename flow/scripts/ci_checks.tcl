source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(CI_DATABASE)]
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set failures {}

# constraints that match nothing
if {[catch {source $::env(PROJECT_DIR)/flow/scripts/check_sdc.tcl} message]} {
  lappend failures "constraints: $message"
}

# unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::teeStringEnd]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_messages -> count] && $count > 0} {
  lappend failures "timing: $count unconstrained endpoints"
}

# macros placed inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro: [$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: [$inst getName] lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# supply pins of every instance on a supply net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$floating} {
  lappend failures "supply: $floating supply pins on no net"
}

# threshold voltage mix
set total 0
set super_low 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr total
  if {[string match *_SL [$master getName]]} {
    incr super_low
  }
}
puts [format "ci: %d cells, %.1f%% SLVT, %d macros" $total [expr {100.0 * $super_low / max($total, 1)}] [llength $macros]]

foreach failure $failures {
  puts "ci: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ci: flow checks passed"
