source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_5_bumps.odb
source [file join [file dirname [info script]] rc.tcl]
read_sdc $::env(TOP_SDC)
# The list keeps synthesis off the scan flops until the scan swap; in the layout stages the scan flops may be
# sized, since SDFHx1 drives the pointer and clamp registers' nets of 10 fF and more with up to 130 ps of slew.
set_dont_use [lsearch -all -inline -not $::env(TOP_DONT_USE) SDF*]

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

# dispatch's idle flags beside the start decision
# The registered idle flags feed the start decision, and through it llr_pack's grant, the input queue's pop and the
# enables of its 435 entry registers, all at the north end. The first pass put them by their sources, the station
# relays 250 um south, so that path crossed the spine after a clock leaf of its own. They stand in one row at the
# middle of llr_pack's cells instead, and the one-cycle hop from the relays takes the wire.
set pack_x 0.0
set pack_y 0.0
set pack_count 0
foreach inst [$block getInsts] {
    if {[string match u_llr_pack.* [$inst getName]]} {
        lassign [$inst getLocation] x y
        set pack_x [expr {$pack_x + $x}]
        set pack_y [expr {$pack_y + $y}]
        incr pack_count
    }
}
if {$pack_count == 0} {
    error "place: no cells of u_llr_pack"
}
set pack_x [expr {$pack_x / $pack_count}]
set pack_y [expr {$pack_y / $pack_count}]
set idle_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_dispatch\.idle\\?\[[0-9]+\\?\]} [$inst getName]]} {
        lappend idle_registers $inst
    }
}
if {[llength $idle_registers] != 8} {
    error "place: [llength $idle_registers] idle registers in u_dispatch, 8 expected"
}
set idle_registers [lmap pair [lsort -dictionary -index 0 [lmap inst $idle_registers {list [$inst getName] $inst}]] {lindex $pair 1}]
# the row nearest llr_pack's middle, other than the rows of the TREADY register and the synchronizer
set idle_row -1
set index 0
foreach entry $rows {
    if {$index != 0 && $index != $synchronizer_row && $index != $synchronizer_row + 1} {
        set distance [expr {abs([lindex $entry 0] - $pack_y)}]
        if {$idle_row < 0 || $distance < $nearest} {
            set nearest $distance
            set idle_row $index
        }
    }
    incr index
}
set row [lindex $rows $idle_row 1]
set step [expr {[[[lindex $idle_registers 0] getMaster] getWidth] + 2 * [[$row getSite] getWidth]}]
set x [expr {int($pack_x - 4 * $step)}]
set x [expr {max($x, [[$row getBBox] xMin])}]
set x [expr {min($x, [[$row getBBox] xMax] - 8 * $step)}]
set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / [[$row getSite] getWidth]) * [[$row getSite] getWidth]}]
foreach inst $idle_registers {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    incr x $step
}
puts [format "place: the 8 idle registers of u_dispatch in the row at y %.2f um, at x %.2f um and east" \
    [expr {[[$row getBBox] yMin] / double($micron)}] [expr {$x / double($micron) - 8 * $step / double($micron)}]]

# stations in their bands
# The station registers on the paths to and from an engine's pins are clocked with the engine's port registers,
# within 30 ps, so they stand together in the band of the spine beside the two engines' pins, from 10 um below
# their lowest pin to 10 um above their highest. The first pass spread them over some 450 um, pulled towards the
# units they relay to. Each keeps its place across the spine and the order of the first pass along it, squeezed
# into the band, and stays fixed while the rest is placed around it. The band spans the pins other than the scan
# pins, which lie lower. The registers that only relay stay free.
proc band_of {row_index} {
    global block micron
    set low ""
    set high ""
    foreach index [list [expr {2 * $row_index}] [expr {2 * $row_index + 1}]] {
        foreach iterm [[$block findInst u_engine_$index] getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"
                    || [string match scan_* [[$iterm getMTerm] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                continue
            }
            set low [expr {$low eq "" ? $y : min($low, $y)}]
            set high [expr {$high eq "" ? $y : max($high, $y)}]
        }
    }
    list [expr {$low - 10 * $micron}] [expr {$high + 10 * $micron}]
}

source [file join [file dirname [info script]] timing_summary.tcl]
proc station_cells {row_index} {
    set found {}
    foreach index [list [expr {2 * $row_index}] [expr {2 * $row_index + 1}]] {
        dict for {name pin} [station_clock_pins $index] {
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {[string match u_station_$row_index.* [$inst getName]]} {
                dict set found [$inst getName] $inst
            }
        }
    }
    dict values $found
}

# free sites of the rows in a band, as lists of occupied spans by row
proc band_rows {low high} {
    global block
    set band {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $low && [$box yMax] <= $high} {
            dict set band [$box yMin] [list $row {}]
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
            continue
        }
        set box [$inst getBBox]
        dict for {y entry} $band {
            lassign $entry row spans
            if {[$box yMin] < $y + [[$row getSite] getHeight] && [$box yMax] > $y} {
                lappend spans [list [$box xMin] [$box xMax]]
                dict set band $y [list $row $spans]
            }
        }
    }
    return $band
}

proc place_in_band {inst target_x target_y bandvar} {
    upvar $bandvar band
    set width [[$inst getMaster] getWidth]
    set order [lsort -real -index 1 [lmap y [dict keys $band] {list $y [expr {abs($y - $target_y)}]}]]
    foreach entry $order {
        set y [lindex $entry 0]
        lassign [dict get $band $y] row spans
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set x [expr {[$box xMin] + (max(0, min($target_x, [$box xMax] - $width) - [$box xMin]) / $site) * $site}]
        # nearest free spot in the row, stepping out from the target a site at a time
        for {set step 0} {$step * $site < [$box xMax] - [$box xMin]} {incr step} {
            foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
                if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
                    continue
                }
                set free 1
                foreach span $spans {
                    if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $candidate $y
                    $inst setPlacementStatus FIRM
                    lappend spans [list $candidate [expr {$candidate + $width}]]
                    dict set band $y [list $row $spans]
                    return
                }
            }
            if {$step > 40} {
                break
            }
        }
    }
    error "place: no room in the band for [$inst getName]"
}

for {set station 0} {$station < 4} {incr station} {
    lassign [band_of $station] low high
    set cells [station_cells $station]
    if {![llength $cells]} {
        error "place: no registers of u_station_$station at its engines' pins"
    }
    set first ""
    set last ""
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set first [expr {$first eq "" ? $y : min($first, $y)}]
        set last [expr {$last eq "" ? $y : max($last, $y)}]
    }
    set band [band_rows $low $high]
    set spread [expr {max($last - $first, 1)}]
    set height [expr {$high - $low - 2 * $micron}]
    foreach pair [lsort -integer -index 1 [lmap inst $cells {list $inst [lindex [$inst getLocation] 1]}]] {
        lassign $pair inst y
        lassign [$inst getLocation] x
        place_in_band $inst $x [expr {$low + $micron + ($y - $first) * $height / $spread}] band
        lappend placed $inst
    }
    puts [format "place: %d registers of u_station_%d from %.1f to %.1f um into its band, %.1f to %.1f um" \
        [llength $cells] $station [expr {$first / double($micron)}] [expr {$last / double($micron)}] \
        [expr {$low / double($micron)}] [expr {$high / double($micron)}]]
}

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
