# the fast corner alone, because with both loaded the configuration clock, which is divided, takes the slow
# latency up to its divider at the fast corner too, and repair then chases hold misses that are not there
if {![info exists hold_mode]} {
    set hold_mode func
}
set corners fast
source [file join [file dirname [info script]] setup.tcl]
set input [dict get {func 5_1_grt.odb shift 5_1_grt_hold.odb} $hold_mode]
set output [dict get {func 5_1_grt_hold.odb shift 5_1_grt_shift.odb} $hold_mode]
read_db $build/$input
source [file join [file dirname [info script]] rc.tcl]
set ::clock_tree_built 1
set ::sdc_mode $hold_mode
read_sdc $::env(TOP_SDC)
# scan flops may be sized here, as in placement
set_dont_use [lsearch -all -inline -not $::env(TOP_DONT_USE) SDF*]
source [file join [file dirname [info script]] timing_summary.tcl]
set reports $build/reports

# the global route again, with the settings of its stage, for the wires of the estimate
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/${output}_congestion.rpt
estimate_parasitics -global_routing
# the constraints again on the routes' wires, since the port budgets' reference register is chosen when they are read
read_sdc $::env(TOP_SDC)
estimate_parasitics -global_routing
timing_summary $reports/[file rootname $output]_before_repair.rpt
port_offsets $reports/[file rootname $output]_ports_before_repair.tsv
puts [exec cat $reports/[file rootname $output]_ports_before_repair.tsv]

# hold, with a margin for the flat timing across the engines
repair_timing -hold -hold_margin [dict get {func 15 shift 10} $hold_mode] -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/[file rootname $output]_congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
timing_summary $reports/[file rootname $output]_summary.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > $reports/[file rootname $output]_hold.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > $reports/[file rootname $output]_setup.rpt
port_offsets $reports/[file rootname $output]_ports.tsv
puts [exec cat $reports/[file rootname $output]_summary.rpt]
puts [exec cat $reports/[file rootname $output]_ports.tsv]

write_db $build/$output
