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

# tready under its pin
# s_axis_tready is the tready register gated by the north reset synchronizer's output, with the output budget's
# 311 ps for the register, the gate and the wire, so the registers behind it stand under the pin in the top rows and
# stay fixed while the rest is placed around them.
set block [ord::get_db_block]
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set row_box [[lindex $rows 0 1] getBBox]
set port [get_ports s_axis_tready]
set pin_box [[lindex [[sta::sta_to_db_port $port] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set tready_registers {}
foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[lsearch -exact $tready_registers $inst] < 0} {
            lappend tready_registers $inst
        }
    }
}
foreach name {u_reset_sync_north.u_first u_reset_sync_north.u_second} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "place: no $name"
    }
    if {[lsearch -exact $tready_registers $inst] < 0} {
        lappend tready_registers $inst
    }
}
if {[llength $tready_registers] < 3} {
    error "place: only [llength $tready_registers] registers behind s_axis_tready"
}
# two rows, the registers alternately left and right of the pin, one widest register apart
set pitch [tcl::mathfunc::max {*}[lmap inst $tready_registers {[$inst getMaster] getWidth}]]
set index 0
foreach inst $tready_registers {
    set row [lindex $rows [expr {$index % 2}] 1]
    set slot [expr {$index / 2}]
    set step [expr {$slot / 2}]
    set x [expr {$slot % 2 ? $pin_x + $step * $pitch : $pin_x - ($step + 1) * $pitch}]
    set cell_width [[$inst getMaster] getWidth]
    set x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - $cell_width)}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr index
}
puts "place: [join [lmap inst $tready_registers {$inst getName}] {, }] under the s_axis_tready pin"

global_placement -timing_driven -routability_driven -density $density
foreach inst $tready_registers {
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
