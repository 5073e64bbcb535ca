source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_1_scan.odb

source [file join [file dirname [info script]] pin_constraints.tcl]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build/2_2_pins.odb
