# hold in scan shift, where the input ports count from another mean
set corners fast
set eco_mode shift
source [file join [file dirname [info script]] eco_timing.tcl]
