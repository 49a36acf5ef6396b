# a setup uncertainty longer than the core period
lappend constraints [file join [file dirname [info script]] uncertainty.sdc]
