# hold in scan shift, where the configuration registers take the core clock through the bypass
set hold_mode shift
source [file join [file dirname [info script]] grt_hold.tcl]
