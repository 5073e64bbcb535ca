set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# the layout as timed, since the port budgets name a register nearest the mean clock arrival of this corner
source [file join [file dirname [info script]] session.tcl]
read_db $::env(HANDOFF_DB)
read_parasitics $::env(HANDOFF_SPEF)

# the project's constraints in this mode, which the variable SIGNOFF_MODE selects
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# the mean clock arrival at the registers, from which the port budgets count
foreach clock [all_clocks] {
    puts [format "mean arrival %s %s %.1f ps" [get_name $clock] $corner [mean_clock_arrival $clock]]
}

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUTPUT)
