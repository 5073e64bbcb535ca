set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
if {![info exists final_input]} {
    set final_input $build/5_3_fill.odb
    set final_folder $build/final
}
read_db $final_input
file mkdir $final_folder
set stem $final_folder/6_final
set reports [file join [file dirname $final_folder] reports]
file mkdir $reports

# nets named as an instance
# insert_buffer appends the same number to the names given for a buffer and its net, and a netlist with a net and
# a cell of one name cannot be read, so each such net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "final: $renamed nets renamed"

# database, layout and netlist before extraction, which drops the router's patches
global_connect
write_db $stem.odb
write_def $stem.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
                || [string match DECAP* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $stem.v

# extracted timing at both corners, one read of the parasitics for each
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef -corner slow $stem.spef
read_spef -corner fast $stem.spef
# the constraints again on the extracted wires, since the port budgets' reference register is chosen when they
# are read, and the parasitics again for the loads that they set
read_sdc $::env(TOP_SDC)
read_spef -corner slow $stem.spef
read_spef -corner fast $stem.spef

timing_summary $reports/6_final_summary.rpt
foreach corner {slow fast} {
    station_table $reports/6_final_stations.$corner.tsv $corner
}

# the worst setup path into a lockup latch, with the time it borrows, and the worst one into any other register
set latch_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical * -filter "ref_name =~ DLL* || ref_name =~ DHL*"] \
    -filter "direction == input && !is_clock"]
report_checks -path_delay max -to $latch_pins -scenes slow -format full_clock_expanded > $reports/6_final_latch.rpt
foreach path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {![llength $cell] || ![string match D?L* [get_property $cell ref_name]]} {
        report_checks -path_delay max -to [get_property $path endpoint] -scenes slow -format full_clock_expanded \
            >> $reports/6_final_latch.rpt
        break
    }
}
report_clock_skew -setup > $reports/6_final_skew.rpt
report_clock_skew -hold >> $reports/6_final_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes slow \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes fast \
    -format full_clock_expanded > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
puts [exec cat $reports/6_final_summary.rpt]
