read_db $::env(ENGINE_INPUT)

# supplies
add_global_connection -net VDD_DEC -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_DEC -ground VSS

# cell rails and straps, whose M6 layer gives the pins that the top joins from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the pitch of M6, because the 18 nm rails between two via stacks set most of a row's drop
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories, whose supply pins run east to west on M4 under the M5 straps
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memory_masters [[$inst getMaster] getName]
    }
}
# the halo above and below stays under the 0.54 um between the macros and the rows, so that the core straps
# still reach the outer rail of the last row with their via stacks
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memory_masters] \
    -halo {0.54 0.27 0.54 0.27}

# wide straps at a fine pitch over the macros, which draw four fifths of the engine's power through the
# M5 to M6 vias, and kept inside the macro edges clear of its pins
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.8 \
    -number_of_straps 7
add_pdn_connect -grid memories -layers {M4 M5} -max_rows 1
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# memory pin vias
# Each via onto a memory's M4 supply pin gets an M4 landing 0.072 um tall (three times M4's least width, since rule
# M4.W.3 forbids even multiples) around its one row of cuts. pdngen sizes these landings to the pins' 0.096 um, and
# the memories' layouts are empty, so the landings would stand alone in the GDS. The core grid's M2 to M5 stacks
# keep their own landings.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set memory_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memory_boxes [$inst getBBox]
    }
}
set memory_vias {}
set elsewhere {}
foreach net {VDD_DEC VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || ![$via hasParams]} {
                continue
            }
            if {[[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set inside 0
            foreach memory $memory_boxes {
                if {$x >= [$memory xMin] && $x <= [$memory xMax] && $y >= [$memory yMin] && $y <= [$memory yMax]} {
                    set inside 1
                    break
                }
            }
            dict set [expr {$inside ? "memory_vias" : "elsewhere"}] [$via getName] $via
        }
    }
}
foreach name [dict keys $memory_vias] {
    if {[dict exists $elsewhere $name]} {
        error "pdn: via $name lands on M4 both on the memories and elsewhere"
    }
    set via [dict get $memory_vias $name]
    set params [$via getViaParams]
    if {[$params getNumCutRows] != 1} {
        error "pdn: via $name has [$params getNumCutRows] rows of cuts on M4"
    }
    $params setYBottomEnclosure [expr {round(0.024 * $units)}]
    $via setViaParams $params
}
if {[dict size $memory_vias] == 0} {
    error "pdn: no via onto the memories' M4 supply pins"
}
puts "pdn: [dict size $memory_vias] memory pin via definitions with 0.072 um landings on M4, [dict size $elsewhere] other M4 via definitions unchanged"

foreach net {VDD_DEC VSS} {
    check_power_grid -net $net
}

write_db $::env(ENGINE_OUTPUT)
