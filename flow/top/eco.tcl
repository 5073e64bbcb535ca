source [file join [file dirname [info script]] setup.tcl]
read_db $build/final/6_final.odb
set block [ord::get_db_block]

# hold buffers off the register inputs that miss setup
# Each buffer taken out of a line before a register input gives that input at least 19 ps of setup at the slow
# corner and takes at most 25 ps of hold there and 18 ps at the fast corner. Buffers are taken from the register's
# end of the line while both hold slacks keep 5 ps, the fast one the lesser of func and shift.
set fast {}
foreach file {timing.fast.tsv timing.fast_shift.tsv} {
    set input [open $build/eco/$file]
    foreach line [split [string trim [read $input]] \n] {
        lassign [split $line \t] name hold
        if {![dict exists $fast $name] || $hold < [dict get $fast $name]} {
            dict set fast $name $hold
        }
    }
    close $input
}
set removals {}
set input [open $build/eco/timing.slow.tsv]
foreach line [split [string trim [read $input]] \n] {
    lassign [split $line \t] name setup hold buffers
    set fast_hold [dict get $fast $name]
    set count 0
    foreach buffer $buffers {
        if {$setup + 19.0 * $count >= 0.0 || $hold - 25.0 * ($count + 1) < 5.0 || $fast_hold - 18.0 * ($count + 1) < 5.0} {
            break
        }
        lappend removals $buffer
        incr count
    }
}
close $input

remove_fillers
global_route -start_incremental
set touched 0
foreach name [lsort -unique $removals] {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    if {[$input_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$input_net getWire]
    }
    incr touched
}
puts "eco: $touched hold buffers taken out of the lines of [llength [split [string trim [exec cat $build/eco/timing.slow.tsv]] \n]] register inputs that miss setup"
global_route -end_incremental -congestion_report_file $build/eco/congestion.rpt

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $build/eco/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
if {![design_is_routed]} {
    error "eco: some nets are left open"
}

set fillers {}
foreach threshold {L R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$threshold
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/eco/5_4_eco.odb
