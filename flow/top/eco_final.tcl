set final_input $::env(TOP_BUILD)/eco/5_4_eco.odb
set final_folder $::env(TOP_BUILD)/eco/final
source [file join [file dirname [info script]] final.tcl]
