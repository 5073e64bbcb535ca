set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out [open $::env(FLAT_FACTS) w]

proc emit {args} {
    global out
    puts $out [join $args \t]
    flush $out
}

proc name {object} {
    return [get_full_name $object]
}

# views, netlists and parasitics
foreach file $::env(FLAT_LIBERTY) {
    read_liberty $file
}
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ldpc_top

set engines [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ldpc_engine"] {name $cell}]]
if {[llength $engines] == 0} {
    error "flat_timing: no instance of ldpc_engine in the top netlist"
}
emit engines {*}$engines

if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef -reduce $::env(FLAT_TOP_SPEF)
}
foreach engine $engines {
    read_spef -reduce -path $engine $::env(FLAT_ENGINE_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {[regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    emit unannotated $count
}

# constraints of the mode
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $::env(FLAT_SDC)

# The SDC cuts the paths to the engines' scan_in pins in func and sleep, where the engines' scan enables are 0. In a
# flat netlist those are hierarchical pins that no path ends on, so the same cut is made through them.
if {$mode ne "shift"} {
    set_false_path -through [get_pins u_engine_*/scan_in*]
}

# slack of every endpoint
foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        emit slack $check none 0 - -
        continue
    }
    set path [lindex $paths 0]
    emit slack $check $worst $total [name [get_property $path startpoint]] [name [get_property $path endpoint]]
}

set path_report [open $::env(FLAT_PATHS) w]
foreach side {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 1
    set report [sta::redirect_string_end]
    puts $path_report $report
}
close $path_report

# worst paths into and out of each engine
# The clock and scan pins are left out here, because the clock carries no data and scan paths count in the slack
# of shift.
proc engine_pins {engine direction} {
    set found {}
    foreach pin [get_pins $engine/* -filter "direction == $direction"] {
        if {[regexp {^(clk|scan_en|scan_in|scan_out)} [get_name $pin]]} {
            continue
        }
        lappend found $pin
    }
    return $found
}

foreach engine $engines {
    foreach {way direction} {into input out output} {
        set through [engine_pins $engine $direction]
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths -through $through -path_delay $side -group_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                emit engine $engine $way $check none - -
                continue
            }
            set path [lindex $paths 0]
            emit engine $engine $way $check [get_property $path slack] \
                [name [get_property $path startpoint]] [name [get_property $path endpoint]]
        }
    }
}

# clock arrival at station and engine port registers
# The arrival of a register is taken midway between its early and late arrival, so that the derates, which both
# sides share, do not count as skew.
proc clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set cell [get_cells -of_objects $pin]
    return [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
}

proc arrival {clock} {
    set early [get_property $clock arrival_min_rise]
    set late [get_property $clock arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e20} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

foreach engine $engines {
    set inside {}
    set outside {}
    set worst_pair 0.0
    set pair {- -}
    foreach direction {input output} {
        foreach pin [engine_pins $engine $direction] {
            set sources [get_fanin -to $pin -startpoints_only -flat]
            set sinks [get_fanout -from $pin -endpoints_only -flat]
            set near {}
            set far {}
            foreach end [concat $sources $sinks] {
                set clock [clock_pin $end]
                if {$clock eq ""} {
                    continue
                }
                set time [arrival $clock]
                if {$time eq ""} {
                    continue
                }
                if {[string match $engine/* [name $clock]]} {
                    dict set inside [name $clock] $time
                    lappend near [list [name $clock] $time]
                } else {
                    dict set outside [name $clock] $time
                    lappend far [list [name $clock] $time]
                }
            }
            foreach one $near {
                foreach other $far {
                    set skew [expr {abs([lindex $one 1] - [lindex $other 1])}]
                    if {$skew > $worst_pair} {
                        set worst_pair $skew
                        set pair [list [lindex $other 0] [lindex $one 0]]
                    }
                }
            }
        }
    }
    foreach {side registers} [list station $outside engine $inside] {
        set times [dict values $registers]
        if {[llength $times] == 0} {
            emit arrival $engine $side 0 - - -
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        emit arrival $engine $side [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean
    }
    emit pair $engine $worst_pair {*}$pair
}

close $out
puts "SESSION DONE"
