source [file join [file dirname [info script]] setup.tcl]
read_db $build/5_1_grt_shift.odb
set reports $build/reports

# routing on the global routes kept in the database, signals on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -droute_end_iter 64 \
    -drc_report_iter_step 10 \
    -verbose 1

check_antennas -report_file $reports/5_2_antennas.rpt
if {![design_is_routed]} {
    error "detail_route: some nets are left open"
}
report_design_area

write_db $build/5_2_route.odb
