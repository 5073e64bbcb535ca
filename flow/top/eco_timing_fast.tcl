set corners fast
source [file join [file dirname [info script]] eco_timing.tcl]
