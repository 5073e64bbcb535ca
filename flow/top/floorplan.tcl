source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(TOP_NETLIST)
link_design ldpc_top

# outline from the engine abstract
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set engine [[ord::get_db] findMaster ldpc_engine]
set engine_width [expr {double([$engine getWidth]) / $micron}]
set engine_height [expr {double([$engine getHeight]) / $micron}]
set site_width 0.054
set row_height 0.270

# spine, margins and channels
# The margins beside the engines and the channels between the engine rows stay within the 12 um of a channel.
set spine_width 41.0
set edge_margin 12.0
set end_margin 6.48

# engine rows on a pitch of 2.16 um, the least common multiple of the row height and the M4 pitch, so that the pins
# of every engine row lie on the top's M4 tracks
set row_grid 2.16
set pitch [expr {ceil(($engine_height + 10.2) / $row_grid - 1e-6) * $row_grid}]
set channel [expr {$pitch - $engine_height}]
if {$channel > 12.0} {
    error "floorplan: channels of $channel um between engine rows"
}
set die_width [expr {2 * ($edge_margin + $engine_width) + $spine_width}]
set die_height [expr {2 * $end_margin + 4 * $engine_height + 3 * $channel}]
set die_width [expr {ceil($die_width / $site_width / 2) * 2 * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set core_margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# signals up to M7, because M8 and M9 carry both rails
set_routing_layers -signal M2-M7 -clock M4-M7

# engines in two columns of four, pin edges facing the spine
set west_x [expr {round(($die_width / 2 - $spine_width / 2 - $engine_width) / $site_width) * $site_width}]
set east_x [expr {$die_width - $west_x - $engine_width}]
for {set row 0} {$row < 4} {incr row} {
    set y [expr {$end_margin + (3 - $row) * $pitch}]
    place_macro -macro_name u_engine_[expr {2 * $row}] -location [list $west_x $y] -orientation R0
    place_macro -macro_name u_engine_[expr {2 * $row + 1}] -location [list $east_x $y] -orientation MY
}

# rows in the spine only
# The top's cells all belong in the spine, so the rows beside the engines and in the channels are removed, which
# leaves no short rows without taps and no always-on rails over the switched columns.
set halo 2.0
set site [[lindex [$block getRows] 0] getSite]
set row_left [expr {round(($west_x + $engine_width + $halo) / $site_width) * $site_width}]
set row_right [expr {round(($east_x - $halo) / $site_width) * $site_width}]
set sites [expr {round(($row_right - $row_left) / $site_width)}]
set x [expr {round($row_left * $micron)}]
foreach row [$block getRows] {
    set name [$row getName]
    set y [[$row getBBox] yMin]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites [$site getWidth]
}

report_design_area
write_db $build/2_1_floorplan.odb
