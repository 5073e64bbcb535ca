source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_3_tapcell.odb

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_DEC -inst_pattern {^u_engine_[0-7]$} -pin_pattern {^VDD_DEC$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_DEC

# engine columns and spine
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set spine_left [$die xMin]
set spine_right [$die xMax]
set engines {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend engines [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax]} {
        set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin])}]
    }
}

# always-on straps below M7 stop at the spine
# Rows lie in the spine only, so temporary blockages on M5 and M6 over both engine columns keep the stripes of the
# always-on grid out of the channels and the margins, where they would feed no cell.
set keep_out {}
foreach layer {M5 M6} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    lappend keep_out [odb::dbObstruction_create $block $tech_layer [$die xMin] [$die yMin] $spine_left [$die yMax]]
    lappend keep_out [odb::dbObstruction_create $block $tech_layer $spine_right [$die yMin] [$die xMax] [$die yMax]]
}

set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set spine_left [expr {double($spine_left) / $micron}]
set spine_right [expr {double($spine_right) / $micron}]

# always-on grid over the spine
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 -nets {VDD VSS}

# wide straps for both rails
# Every M8 strap runs the full width, so VSS is joined in metal between the engines and the spine. Over the engines
# the VDD straps feed nothing, and over the spine the VDD_DEC straps feed nothing. The engines' current crosses each
# column on M8, from the middle of their pins to the columns of bumps, and these straps carry most of the drop on
# both rails. VDD needs M8 only to join M7 to M9 in the spine, so it takes one strap in 24 and VSS and VDD_DEC
# alternate in the other 23. M8 straps are at most 2 um wide, and straps 1 um wide or more need 1 um of spacing on
# M8 and M9.
set strap 2.0
set spacing 1.0
set m8_nets VDD
for {set track 1} {$track < 24} {incr track} {
    lappend m8_nets [expr {$track % 2 ? "VSS" : "VDD_DEC"}]
}
add_pdn_stripe -grid top -layer M8 -width $strap -spacing $spacing -pitch [expr {24 * ($strap + $spacing)}] \
    -offset 1.0 -nets $m8_nets

# M9 carries VDD_DEC over the engine columns and VDD over the spine, each beside VSS, in straps of the deck's
# largest width of 2 um
set pitch [expr {2 * ($strap + $spacing)}]
set west_count [expr {int(($spine_left - $core_left - $spacing) / $pitch)}]
set spine_count [expr {int(($spine_right - $spine_left - $spacing) / $pitch)}]
set spine_margin [expr {($spine_right - $spine_left - $spine_count * $pitch + $spacing) / 2}]
set spine_offset [expr {$spine_left - $core_left + $spine_margin}]
set east_count [expr {int(($core_right - $spine_right - $spacing) / $pitch)}]
set east_offset [expr {$core_right - $core_left - $east_count * $pitch}]
add_pdn_stripe -grid top -layer M9 -width $strap -spacing $spacing -pitch $pitch -offset 0 \
    -number_of_straps $west_count -nets {VDD_DEC VSS}
add_pdn_stripe -grid top -layer M9 -width $strap -spacing $spacing -pitch $pitch -offset $spine_offset \
    -number_of_straps $spine_count -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width $strap -spacing $spacing -pitch $pitch -offset $east_offset \
    -number_of_straps $east_count -nets {VSS VDD_DEC}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# engine supply pins
# The drop analysis draws a macro's current from the middle of each of its supply pin shapes, so a VDD_DEC and a VSS
# strap on M7 stand side by side, at the least spacing, around the middle of the engine's pins, and the current of
# both rails climbs to M7 within 0.04 um of where it enters. The offset places a strap's center, not its edge, so
# the pair's middle goes on the pins' middle. The pairs repeat every 1.4 um over the engines, where the top routes
# no signal.
set engine [[ord::get_db] findMaster ldpc_engine]
set pin_box [lindex [[lindex [[$engine findMTerm VDD_DEC] getMPins] 0] getGeometry] 0]
set pin_middle [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
set strap 0.544
set gap 0.072
set pitch 1.4
set offset [expr {fmod($pin_middle - ($strap + $gap) / 2, $pitch)}]
define_pdn_grid -name engine -macro -instances $engines -grid_over_boundary -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid engine -layer M7 -width $strap -spacing $gap -pitch $pitch -offset $offset -nets {VDD_DEC VSS}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8} -cut_pitch 0.078

pdngen
foreach obstruction $keep_out {
    odb::dbObstruction_destroy $obstruction
}

write_db $build/2_4_pdn.odb
