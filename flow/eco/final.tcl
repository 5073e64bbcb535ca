set final_input $::env(TOP_BUILD)/7_4_route.odb
set final_folder $::env(TOP_BUILD)/final
source [file join [file dirname [info script]] .. top final.tcl]
