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

# llr input registers under their pins
# The input leaves 311 ps inside the top, so the head and skid registers of each pin stand in a band at the north
# end of the spine, under the pin, and stay fixed while the rest is placed around them. The band has as many rows
# as the registers fill to 60%, and neighbouring pins' registers go to different rows.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set row_box [[lindex $rows 0 1] getBBox]
set row_height [$row_box dy]
set llr_registers {}
foreach port [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}] {
    set pin_box [[lindex [[sta::sta_to_db_port $port] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach end [get_fanout -from $port -endpoints_only -flat] {
        set inst [[sta::sta_to_db_pin $end] getInst]
        if {[string match u_llr_in.* [$inst getName]] && ![info exists placed([$inst getName])]} {
            lappend llr_registers [list $pin_x $inst]
            set placed([$inst getName]) 1
        }
    }
}
# the tready register and the north reset synchronizer, which gates tready, under the tready pin
set port [get_ports s_axis_tready]
set pin_box [[lindex [[sta::sta_to_db_port $port] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set tready_registers {}
foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
        lappend tready_registers [[sta::sta_to_db_pin $pin] getInst]
    }
}
foreach inst [concat $tready_registers [lmap name {u_reset_sync_north.u_first u_reset_sync_north.u_second} {$block findInst $name}]] {
    if {$inst ne "NULL" && ![info exists placed([$inst getName])]} {
        lappend llr_registers [list $pin_x $inst]
        set placed([$inst getName]) 1
    }
}

set width 0
foreach entry $llr_registers {
    incr width [[[lindex $entry 1] getMaster] getWidth]
}
set band [expr {int(ceil($width / (0.6 * [$row_box dx])))}]
set index 0
foreach entry [lsort -integer -index 0 $llr_registers] {
    lassign $entry pin_x inst
    set cell_width [[$inst getMaster] getWidth]
    set row [lindex $rows [expr {$index % $band}] 1]
    set x [expr {min(max($pin_x - $cell_width / 2, [$row_box xMin]), [$row_box xMax] - $cell_width)}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr index
}
puts "place: [llength $llr_registers] llr input registers in a band of $band rows under their pins"
if {[llength $llr_registers] < 280} {
    error "place: only [llength $llr_registers] llr input registers found"
}

global_placement -timing_driven -routability_driven -density $density
foreach entry $llr_registers {
    [lindex $entry 1] setPlacementStatus PLACED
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
