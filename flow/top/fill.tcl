source [file join [file dirname [info script]] setup.tcl]
read_db $build/5_2_route.odb

# fillers and decaps of both thresholds in every gap of the spine rows, since the deck wants full rows
set fillers {}
foreach threshold {L R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$threshold
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/5_3_fill.odb
