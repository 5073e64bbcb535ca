# hold lines at the registers of the input ports
# Repair buffers a path at its driver, and stops where the driver also feeds a load without setup slack: the llr
# inputs feed both the skid registers, which miss hold, and the head registers, which have no setup slack. So each
# input path that misses hold gets a line of buffers ahead of its own register pin, no longer than the setup slack
# of every path into that pin allows. Every slack is read before the first buffer goes in.
proc hold_lines {corner margin step} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set lines {}
    foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $margin -scenes $corner] {
        set pin [get_property $path endpoint]
        if {![llength [get_ports -quiet [get_full_name $pin]]]} {
            lappend lines [list $pin [get_property $path slack]]
        }
    }
    set planned {}
    foreach line $lines {
        lassign $line pin hold
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes $corner] 0] slack]
        set needed [expr {min(int(ceil(($margin - $hold) / $step)), int(floor(($setup - 10.0) / $step)))}]
        if {$needed > 0} {
            lappend planned [list [sta::sta_to_db_pin $pin] $needed]
        }
    }
    set count 0
    foreach line $planned {
        lassign $line iterm needed
        lassign [[$iterm getInst] getLocation] x y
        set location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
        set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        for {set index 0} {$index < $needed} {incr index} {
            set name hold_line_${corner}_$count
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $load] \
                -location $location -buffer_name $name -net_name $name
            incr count
        }
    }
    estimate_parasitics -placement
    return $count
}
