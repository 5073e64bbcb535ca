# one corner a session, on the parasitics of the sign-off run of the final layout, so that the slacks are sign-off's
if {![info exists corners]} {
    set corners slow
}
if {![info exists eco_mode]} {
    set eco_mode func
}
source [file join [file dirname [info script]] setup.tcl]
read_db $build/final/6_final.odb
source [file join [file dirname [info script]] rc.tcl]
set ::clock_tree_built 1
set ::sdc_mode $eco_mode
read_sdc $::env(TOP_SDC)
read_spef $::env(TOP_SIGNOFF_RUN)/parasitics/[dict get {slow SS fast FF} $corners].spef
file mkdir $build/eco

# register inputs that miss setup at the slow corner, each with the hold buffers in the line just before it
set block [ord::get_db_block]
proc hold_line {iterm} {
    set line {}
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match hold* [$inst getName]] || [llength [[$driver getNet] getITerms]] != 2} {
            break
        }
        lappend line [$inst getName]
        set iterm [$inst findITerm A]
    }
    return $line
}

set output [open $build/eco/timing.$corners[expr {$eco_mode eq "func" ? "" : "_$eco_mode"}].tsv w]
if {$corners eq "slow"} {
    set failing {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
        set pin [get_property $path endpoint]
        if {![llength [get_ports -quiet [get_full_name $pin]]]} {
            lappend failing [list $pin [get_property $path slack]]
        }
    }
    foreach entry $failing {
        lassign $entry pin setup
        set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
        puts $output [join [list [get_full_name $pin] $setup $hold [hold_line [sta::sta_to_db_pin $pin]]] \t]
    }
} else {
    set input [open $build/eco/timing.slow.tsv]
    foreach line [split [string trim [read $input]] \n] {
        set name [lindex [split $line \t] 0]
        set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min] 0]
        set hold [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
        puts $output [join [list $name $hold] \t]
    }
    close $input
}
close $output
