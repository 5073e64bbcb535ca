# the fast corner alone, for the reason given in the tree stage
set corners fast
source [file join [file dirname [info script]] setup.tcl]
read_db $build/4_1_cts.odb
source [file join [file dirname [info script]] rc.tcl]
# parasitics ahead of the constraints, since the port budgets' reference register is chosen when they are read
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
# scan flops may be sized here, as in placement
set_dont_use [lsearch -all -inline -not $::env(TOP_DONT_USE) SDF*]
source [file join [file dirname [info script]] timing_summary.tcl]
set reports $build/reports

# hold, with a margin for the flat timing across the engines
estimate_parasitics -placement
timing_summary $reports/4_2_cts_hold_before_repair.rpt
station_table $reports/4_2_cts_stations.fast.tsv fast
port_offsets $reports/4_2_cts_ports.fast.tsv
puts [exec cat $reports/4_2_cts_ports.fast.tsv]
repair_timing -hold -hold_margin 20 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
timing_summary $reports/4_2_cts_hold_summary.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > $reports/4_2_cts_hold.rpt
puts [exec cat $reports/4_2_cts_hold_summary.rpt]

write_db $build/4_cts.odb
