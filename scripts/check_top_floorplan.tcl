if {![info exists ::env(TOP_ODB)] || ![file exists $::env(TOP_ODB)]} {
    puts "check_top_floorplan: cannot run: database '[expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : ""}]' is missing"
    exit 2
}
read_db $::env(TOP_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc judge {item passed detail} {
    global failures
    if {$passed} {
        puts "pass $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# limits from the floorplan's plan
set channel_limit 12.0
set halo 2.0
set engine_master ldpc_engine

# engines in two columns of four, numbered from the north in pairs, west at R0 and east mirrored
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master} {
        lappend engines $inst
    }
}
set west {}
set east {}
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach inst $engines {
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2.0 < $middle} {
        lappend west [list [$box yMax] $inst]
    } else {
        lappend east [list [$box yMax] $inst]
    }
}
set west [lmap entry [lsort -integer -decreasing -index 0 $west] {lindex $entry 1}]
set east [lmap entry [lsort -integer -decreasing -index 0 $east] {lindex $entry 1}]
judge engine_count [expr {[llength $west] == 4 && [llength $east] == 4}] \
    "[llength $west] engines in the west column, [llength $east] in the east column"
if {[llength $west] != 4 || [llength $east] != 4} {
    puts "check_top_floorplan: $failures failed"
    exit 1
}

set placement_ok 1
set detail {}
for {set row 0} {$row < 4} {incr row} {
    set west_inst [lindex $west $row]
    set east_inst [lindex $east $row]
    foreach {inst name orient} [list $west_inst u_engine_[expr {2 * $row}] R0 $east_inst u_engine_[expr {2 * $row + 1}] MY] {
        if {[$inst getName] ne $name || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            set placement_ok 0
            lappend detail "[$inst getName] [$inst getOrient] [$inst getPlacementStatus] where $name $orient is planned"
        }
    }
    if {[[$west_inst getBBox] yMin] != [[$east_inst getBBox] yMin]} {
        set placement_ok 0
        lappend detail "row $row: [$west_inst getName] and [$east_inst getName] at different heights"
    }
}
foreach column [list $west $east] {
    set x [[[lindex $column 0] getBBox] xMin]
    foreach inst $column {
        if {[[$inst getBBox] xMin] != $x} {
            set placement_ok 0
            lappend detail "[$inst getName] out of its column"
        }
    }
}
judge engine_placement $placement_ok \
    [expr {$placement_ok ? "u_engine_0 to u_engine_7 from north to south in pairs, west R0, east MY, fixed" :
           [join [lrange $detail 0 4] ", "]}]

# engine pins on the top's M4 tracks, which needs every engine's origin on the M4 pitch
set m4 [[ord::get_db_tech] findLayer M4]
set m4_pitch [$m4 getPitch]
set off_track {}
foreach inst [concat $west $east] {
    if {[[$inst getBBox] yMin] % $m4_pitch != 0} {
        lappend off_track [format "%s at y %.3f" [$inst getName] [microns [[$inst getBBox] yMin]]]
    }
}
judge pin_tracks [expr {[llength $off_track] == 0}] \
    [expr {[llength $off_track] ? "off the M4 pitch: [join $off_track {, }]" : "every engine row on the M4 pitch"}]

# channels between the engine rows at most 12 um
set gaps {}
foreach column [list $west $east] {
    for {set row 0} {$row < 3} {incr row} {
        lappend gaps [microns [expr {[[[lindex $column $row] getBBox] yMin] - [[[lindex $column [expr {$row + 1}]] getBBox] yMax]}]]
    }
}
judge channels [expr {[tcl::mathfunc::max {*}$gaps] <= $channel_limit && [tcl::mathfunc::min {*}$gaps] >= 0}] \
    [format "channels %s um (at most %.0f)" [join [lmap gap $gaps {format %.2f $gap}] " "] $channel_limit]
puts [format "margins west, east, north and south %.2f %.2f %.2f %.2f um" \
    [microns [expr {[[[lindex $west 0] getBBox] xMin] - [$die xMin]}]] \
    [microns [expr {[$die xMax] - [[[lindex $east 0] getBBox] xMax]}]] \
    [microns [expr {[$die yMax] - [[[lindex $west 0] getBBox] yMax]}]] \
    [microns [expr {[[[lindex $west end] getBBox] yMin] - [$die yMin]}]]]

set spine_left [[[lindex $west 0] getBBox] xMax]
set spine_right [[[lindex $east 0] getBBox] xMin]
puts [format "spine %.2f um wide, die %.2f x %.2f um" [microns [expr {$spine_right - $spine_left}]] \
    [microns [$die dx]] [microns [$die dy]]]

# engine pin edges face the spine
# The engine's signal pins lie on the east edge of its abstract, which R0 keeps to the east and MY turns to the west.
set master [[lindex $engines 0] getMaster]
set east_edge 0
set other_edge 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[[$mterm getBBox] xMax] == [$master getWidth]} {
        incr east_edge
    } else {
        incr other_edge
    }
}
judge engine_pin_edges [expr {$east_edge > 0 && $other_edge == 0 && $placement_ok}] \
    "$east_edge engine signal pins on the abstract's east edge, $other_edge elsewhere, each column's pins facing the spine"

# utilization of the spine's rows and of the core
set cell_area 0.0
set engine_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set engine_area [expr {$engine_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
judge utilization [expr {$row_area > 0 && $cell_area <= $row_area}] \
    [format "cells %.0f um2 in %.0f um2 of rows (%.1f%%), cells and engines %.1f%% of the core" \
        $cell_area $row_area [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0}] \
        [expr {100.0 * ($cell_area + $engine_area) / $core_area}]]

# keep-outs: rows in the spine only, clear of the engines by their halo
# The rows' ends are rounded to the site grid, so the halo is held to within one site.
set keepout_ok 1
set detail {}
set site_width 0
if {[llength [$block getRows]] == 0} {
    set keepout_ok 0
    lappend detail "no rows"
} else {
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
}
set margin [expr {round($halo * $dbu) - $site_width}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $spine_left + $margin || [$box xMax] > $spine_right - $margin} {
        set keepout_ok 0
        lappend detail "[$row getName] from [microns [$box xMin]] to [microns [$box xMax]] um"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $spine_left + $margin || [$box xMax] > $spine_right - $margin} {
        set keepout_ok 0
        lappend detail "[$inst getName] at [microns [$box xMin]] um"
    }
}
judge keepouts $keepout_ok \
    [expr {$keepout_ok ? [format "rows and cells between %.2f and %.2f um, %.0f um clear of the engines" \
        [microns [expr {$spine_left + $margin}]] [microns [expr {$spine_right - $margin}]] $halo] :
        [join [lrange $detail 0 4] ", "]}]

# pins: llr input on the north edge, clock on the west edge in the middle channel on M4, the rest on the south
# edge, within the spine, on M5
set west_rows [lsort -integer -index 0 [lmap inst $west {list [[$inst getBBox] yMin] [[$inst getBBox] yMax]}]]
set channel_bottom [lindex $west_rows 1 1]
set channel_top [lindex $west_rows 2 0]
set pins_ok 1
set detail {}
set counts [dict create north 0 south 0 west 0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side [expr {[string match s_axis_* $name] ? "north" : ($name eq "clk" ? "west" : "south")}]
    if {[llength [$bterm getBPins]] == 0} {
        set pins_ok 0
        lappend detail "$name is not placed"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$side eq "west"} {
                set edge_ok [expr {[$box xMin] == [$die xMin]}]
                set spine_ok [expr {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top}]
                set layer_ok [expr {$layer eq "M4"}]
            } else {
                set edge_ok [expr {$side eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
                set spine_ok [expr {[$box xMin] >= $spine_left && [$box xMax] <= $spine_right}]
                set layer_ok [expr {$layer eq "M5"}]
            }
            if {!$edge_ok || !$spine_ok || !$layer_ok} {
                set pins_ok 0
                lappend detail "$name at [microns [$box xMin]] [microns [$box yMin]] on $layer, planned on the $side edge"
            }
        }
    }
    dict incr counts $side
}
judge pins $pins_ok [expr {$pins_ok ? "[dict get $counts north] pins on the north edge, [dict get $counts south] on the south edge, within the spine on M5, clk on the west edge in the middle channel on M4" :
    [join [lrange $detail 0 4] ", "]}]

# supply pins under the bumps: VDD_DEC over the engine columns only, VDD over the spine only
set west_left [[[lindex $west 0] getBBox] xMin]
set east_right [[[lindex $east 0] getBBox] xMax]
set bumps_ok 1
set detail {}
set counts [dict create VDD 0 VDD_DEC 0 VSS 0]
foreach net_name {VDD VDD_DEC VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bumps_ok 0
        lappend detail "no supply pin $net_name"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict incr counts $net_name
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set over_engines [expr {($x >= $west_left && $x <= $spine_left) || ($x >= $spine_right && $x <= $east_right)}]
            set over_spine [expr {$x > $spine_left && $x < $spine_right}]
            if {($net_name eq "VDD_DEC" && !$over_engines) || ($net_name eq "VDD" && !$over_spine)} {
                set bumps_ok 0
                lappend detail "$net_name pin at [microns $x] um"
            }
        }
    }
}
judge bump_domains [expr {$bumps_ok && [dict get $counts VDD] > 0 && [dict get $counts VDD_DEC] > 0}] \
    [expr {$bumps_ok ? "supply pins: [dict get $counts VDD_DEC] VDD_DEC over the engines, [dict get $counts VDD] VDD over the spine, [dict get $counts VSS] VSS" :
        [join [lrange $detail 0 4] ", "]}]

# routing layers: signals to M7, clocks M4 to M7, both rails on M8 and M9
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set top_clock [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
set bottom_clock [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
set bottom_signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set rails [dict create]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set rails [[$box getTechLayer] getName] [$net getName] 1
            }
        }
    }
}
set high_signal {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    # the decoder gives the layer of each path and via in the wire
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
            lappend high_signal [$net getName]
            break
        }
    }
}
set rails_ok 1
foreach layer {M8 M9} {
    foreach net {VDD VDD_DEC VSS} {
        if {![dict exists $rails $layer $net]} {
            set rails_ok 0
        }
    }
}
set layers_ok [expr {[$block getMaxRoutingLayer] <= 7 && [$block getMaxLayerForClock] <= 7 &&
                     [$block getMinLayerForClock] >= 4 && $rails_ok && [llength $high_signal] == 0}]
judge routing_layers $layers_ok [format "signals %s to %s, clocks %s to %s, %d signal nets routed above M7, rails on M8 %s, on M9 %s" \
    $bottom_signal $top_signal $bottom_clock $top_clock [llength $high_signal] \
    [expr {[dict exists $rails M8] ? [lsort [dict keys [dict get $rails M8]]] : "none"}] \
    [expr {[dict exists $rails M9] ? [lsort [dict keys [dict get $rails M9]]] : "none"}]]

# every supply pin on a supply net
set unsupplied {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unsupplied [$inst getName]
            break
        }
    }
}
judge supplies [expr {[llength $unsupplied] == 0}] \
    "[llength $unsupplied] instances with an unconnected supply pin [lrange $unsupplied 0 2]"

if {$failures > 0} {
    puts "check_top_floorplan: $failures failed"
    exit 1
}
puts "check_top_floorplan: all passed"
