# Repair after global routing works on parasitics estimated from the routing
# guides, which read optimistic against sign-off's extraction on long nets.
# A level may give that repair margins of its own (GRT_SLEW_MARGIN,
# GRT_HOLD_SLACK_MARGIN, GRT_SETUP_SLACK_MARGIN); the earlier stages keep theirs.
foreach {var own} {
  SLEW_MARGIN GRT_SLEW_MARGIN
  HOLD_SLACK_MARGIN GRT_HOLD_SLACK_MARGIN
  SETUP_SLACK_MARGIN GRT_SETUP_SLACK_MARGIN
} {
  if {[info exists ::env($own)] && $::env($own) ne ""} {
    set was [expr {[info exists ::env($var)] ? $::env($var) : "unset"}]
    puts "pre_global_route: $var $was -> $::env($own) for the repair after global routing"
    set ::env($var) $::env($own)
  }
}
