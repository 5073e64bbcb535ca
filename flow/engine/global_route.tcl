read_db $::env(ENGINE_INPUT)
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
source $platform/setRC.tcl
set_dont_use $::env(ENGINE_DONT_USE)
set reports $::env(ENGINE_REPORTS)

# signals on M2 to M6 and the tree on M4 to M6, with the platform's quarter of each layer kept free
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# first route
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary $reports/5_1_grt_before_repair.rpt

# slew and capacitance, then setup and hold, each with its moved cells routed again, and slew with a fifth
# of the limit to spare for the detailed routes
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt
check_placement -verbose

# the platform's technology has no antenna rules, so this is a check that stays empty
check_antennas -report_file $reports/5_1_antennas.rpt

estimate_parasitics -global_routing
timing_summary $reports/5_1_grt_summary.rpt
report_clock_skew -setup > $reports/5_1_grt_skew.rpt
report_clock_skew -hold >> $reports/5_1_grt_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes slow \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes fast \
    -format full_clock_expanded > $reports/5_1_grt_hold.rpt

write_db $::env(ENGINE_OUTPUT)
