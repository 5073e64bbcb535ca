set eco_folder [expr {[info exists ::env(TOP_ECO)] ? $::env(TOP_ECO) : "$::env(TOP_BUILD)/eco"}]
set final_input $eco_folder/5_4_eco.odb
set final_folder $eco_folder/final
source [file join [file dirname [info script]] final.tcl]
