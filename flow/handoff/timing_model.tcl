set corner $::env(HANDOFF_CORNER)
set level $::env(HANDOFF_LEVEL)

# this corner alone, since with several loaded every view gets the slow clock-to-output
source [file join [file dirname [info script]] session.tcl]
read_db $::env(HANDOFF_DB)

# the constraints as the flow reads them in func, where the engine's scan enable stays free and keeps its scan arcs,
# without their input driver, which write_timing_model would count into every arc
unset -nocomplain ::env(SIGNOFF_MODE)
set source [open $::env(HANDOFF_SDC)]
set constraints [file tempfile constraints_file handoff.sdc]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $constraints $line
    }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $constraints_file
file delete $constraints_file
read_parasitics $::env(HANDOFF_SPEF)

# the chip's tree gives the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_OUTPUT)
