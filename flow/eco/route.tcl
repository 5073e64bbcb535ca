source [file join [file dirname [info script]] .. top setup.tcl]
read_db $build/7_3_clock_scan.odb
set block [ord::get_db_block]
file mkdir $build/reports

# the nets whose pins changed lose their wires, and only they are routed again
set names {}
foreach file {touched_nets.txt touched_clock_scan.txt} {
    set input [open $build/$file]
    set names [concat $names [split [string trim [read $input]] \n]]
    close $input
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# the edits were saved by earlier stages, and the incremental router routes only nets that change in its own
# session, so each touched net moves its pins to a new net of the same kind and name
set rerouted 0
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set fresh [odb::dbNet_create $block eco_route_net]
    $fresh setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} {
        $fresh setNonDefaultRule [$net getNonDefaultRule]
    }
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    $fresh setDoNotTouch $keep
    incr rerouted
}
global_route -end_incremental -congestion_report_file $build/reports/7_4_congestion.rpt
puts "route: $rerouted nets routed again"

detailed_route \
    -output_drc $build/reports/7_4_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
if {![design_is_routed]} {
    set open {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open "[$net getName] ([llength [$net getITerms]] pins)"
        }
    }
    write_db $build/7_4_route_open.odb
    error "route: [llength $open] nets are left open: [lrange $open 0 19]"
}

# the technology has no antenna rules and no diode cell, so this check stays empty
check_antennas -report_file $build/reports/7_4_antennas.rpt

# fill in the sites freed around the new cells, under names of their own
set fillers {}
foreach threshold {L R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$threshold
    }
}
filler_placement -prefix ECO_FILL_ $fillers
global_connect
check_placement -verbose

write_db $build/7_4_route.odb
