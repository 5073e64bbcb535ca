# pins at the two ends of the spine
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_left [$die xMin]
set spine_right [$die xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax]} {
        set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin])}]
    }
}
set pin_left [expr {$spine_left / $micron + 2.0}]
set pin_right [expr {$spine_right / $micron - 2.0}]

# llr input at the north end
set north [get_ports {s_axis_*}]
set_io_pin_constraint -pin_names $north -region top:$pin_left-$pin_right

# results, configuration, reset, power and test at the south end
set south [get_ports {m_axis_* s_axil_* rst_n cfg_phase dec_pwr_req dec_pgood test_mode scan_*}]
set_io_pin_constraint -pin_names $south -region bottom:$pin_left-$pin_right

# clock on the west edge, in the channel between the middle rows of engines
# From the south end the trunk to the tree's roots at the middle of the spine took 0.3 ns at the slow corner, and
# every port path pays its derates on the whole insertion delay.
set west_engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] < ([$die xMin] + [$die xMax]) / 2} {
        lappend west_engines [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
}
set west_engines [lsort -integer -index 0 $west_engines]
set channel_bottom [expr {[lindex $west_engines 1 1] / $micron + 1.0}]
set channel_top [expr {[lindex $west_engines 2 0] / $micron - 1.0}]
set_io_pin_constraint -pin_names [get_ports clk] -region left:$channel_bottom-$channel_top
