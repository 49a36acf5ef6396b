# read the constraints again and stop on any name that matches nothing
utl::teeStringBegin
read_sdc $::env(CDE_SDC)
set sdc_messages [utl::teeStringEnd]

set unmatched [regexp -all -inline -line {^.*STA-\d+\].*'[^']*' not found.*$} $sdc_messages]
if {[llength $unmatched]} {
  error "[llength $unmatched] constraints in $::env(CDE_SDC) match nothing"
}
