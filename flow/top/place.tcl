source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_5_bumps.odb
source [file join [file dirname [info script]] rc.tcl]
read_sdc $::env(TOP_SDC)
set_dont_use $::env(TOP_DONT_USE)

# first pass ahead of the pins
# The spine holds about a tenth of its area in cells, so a low target density lets each station spread along its
# own engine row instead of packing at the middle.
set density 0.35
global_placement -skip_io -density $density

# pins again, now that the cells behind them are placed
source [file join [file dirname [info script]] pin_constraints.tcl]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

global_placement -timing_driven -routability_driven -density $density

# electrical repair, setup repair on ideal clocks and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose

# supplies of the buffers that repair added
global_connect

# placed timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
check_setup -verbose

write_db $build/3_place.odb
