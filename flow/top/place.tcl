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

# tready near its pin
# s_axis_tready is the TREADY register gated by the north reset synchronizer, with the output budget's 311 ps for
# the register, the gate and the wire, so the register stands under the pin. The synchronizer also takes rst_n from
# the south end within a period (its recovery bound), so it stands 150 um south of the pin, which shortens the
# TREADY wire without the whole length of the spine on rst_n. Both stay fixed while the rest is placed around them.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set row_box [[lindex $rows 0 1] getBBox]
set port [get_ports s_axis_tready]
set pin_box [[lindex [[sta::sta_to_db_port $port] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set synchronizer_y [expr {[$row_box yMin] - 150 * $micron}]
set synchronizer_row 0
foreach entry $rows {
    if {[lindex $entry 0] <= $synchronizer_y} {
        break
    }
    incr synchronizer_row
}
set tready_registers {}
foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[lsearch -exact $tready_registers $inst] < 0 && ![string match u_reset_sync_north.* [$inst getName]]} {
            lappend tready_registers $inst
        }
    }
}
if {[llength $tready_registers] != 1} {
    error "place: [llength $tready_registers] registers behind s_axis_tready besides the synchronizer"
}
set placed {}
foreach {inst row_index} [list [lindex $tready_registers 0] 0 \
        [$block findInst u_reset_sync_north.u_first] $synchronizer_row \
        [$block findInst u_reset_sync_north.u_second] [expr {$synchronizer_row + 1}]] {
    if {$inst eq "NULL"} {
        error "place: no north reset synchronizer"
    }
    set row [lindex $rows $row_index 1]
    set cell_width [[$inst getMaster] getWidth]
    set x [expr {min(max($pin_x - $cell_width / 2, [$row_box xMin]), [$row_box xMax] - $cell_width)}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend placed $inst
}
puts "place: [join [lmap inst $placed {$inst getName}] {, }] under and south of the s_axis_tready pin"

global_placement -timing_driven -routability_driven -density $density
foreach inst $placed {
    $inst setPlacementStatus PLACED
}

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
