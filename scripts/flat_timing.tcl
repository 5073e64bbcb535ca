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

# A net across an engine's edge is split between the top's file and the engine's, and OpenSTA joins the two parts
# at the engine pin only as networks. Reduced file by file, each part was annotated alone, so the engine's clock pin
# lost about 11 fF and 7 ps of wire inside the engine, and each engine output the top's wire.
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
}
foreach engine $engines {
    read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated} $annotation -> count listed partial]} {
    error "flat_timing: no count of drivers in the annotation report"
}
emit unannotated $count
emit partial $partial

# class of each unannotated driver, by its level and its loads across the hierarchy
set classes {}
foreach driver [split [string trim $listed] \n] {
    set driver [string trim $driver]
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL"} {
        error "flat_timing: unannotated driver $driver is not in the netlist"
    }
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $iterator finish
    set level [expr {[lindex [split [name $pin] /] 0] in $engines ? "engine" : "top"}]
    if {[$pin is_top_level_port]} {
        set kind [expr {$loads ? "port" : "unloaded"}]
    } elseif {[$pin net] eq "NULL"} {
        set kind unconnected
    } elseif {$loads == 0} {
        set kind unloaded
    } elseif {[string match TIE* [get_property [$pin instance] ref_name]]} {
        set kind tie
    } else {
        set kind loaded
    }
    emit driver $level $kind $driver
    dict lappend classes "$level $kind" $pin
}

# port reference
# The SDC counts the port budgets from the register that this procedure returns, since at_mean_arrival would take the
# engines' registers into the mean here. It is the top register nearest the mean of the top's own registers, found and
# ranked with at_mean_arrival's own procedures, and it is measured in this session rather than read from sign-off's
# constraints, so that the check needs no sign-off run and follows the netlist and parasitics that it is given.
proc top_reference_register {clock} {
    global engines register_latencies
    if {![info exists register_latencies]} {
        set register_latencies [::clock_arrival::latencies]
    }
    if {![dict exists $register_latencies $clock]} {
        error "flat_timing: $clock reaches no register"
    }
    set own {}
    set top_times {}
    set all_times {}
    dict for {pin corners} [dict get $register_latencies $clock] {
        set inside [expr {[lindex [split [name $pin] /] 0] in $engines}]
        dict for {corner time} $corners {
            dict lappend all_times $corner $time
            if {!$inside} {
                dict lappend top_times $corner $time
            }
        }
        if {!$inside} {
            dict set own $pin $corners
        }
    }
    if {[dict size $own] == 0} {
        error "flat_timing: $clock reaches no register of the top"
    }
    set means [dict map {corner times} $top_times {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]

    set ranked {}
    dict for {pin corners} $own {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $clock]} {
            continue
        }
        set off 0.0
        dict for {corner time} [dict get $rising $clock] {
            set off [expr {max($off, abs($time - [dict get $means $corner]))}]
        }
        lappend ranked [list $off [name $pin] $pin [dict get $rising $clock]]
    }
    if {[llength $ranked] == 0} {
        error "flat_timing: $clock reaches every register of the top inverted"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin arrivals
    dict for {corner time} $means {
        set all [dict get $all_times $corner]
        emit reference $clock $label [expr {[dict get $arrivals $corner] * 1e12}] [expr {$time * 1e12}] \
            [llength [dict get $top_times $corner]] [expr {[tcl::mathop::+ {*}$all] / [llength $all] * 1e12}] \
            [llength $all]
    }
    set ::reference($clock) $label
    return $pin
}

# constraints of the mode
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::port_reference_command top_reference_register
source $::env(FLAT_SDC)
foreach clock [all_clocks] {
    if {![info exists ::reference([get_name $clock])]} {
        error "flat_timing: the SDC took no port reference for [get_name $clock] from this session"
    }
}

# The SDC cuts the paths to the engines' scan_in pins in func and sleep, where the engines' scan enables are 0. In a
# flat netlist those are hierarchical pins that no path ends on, so the same cut is made through them.
if {$mode ne "shift"} {
    set_false_path -through [get_pins u_engine_*/scan_in*]
}

# unannotated drivers on timed paths, the worst of each class
dict for {class pins} $classes {
    set names [lmap pin $pins {name $pin}]
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            emit carried {*}$class $check none - - -
            continue
        }
        set path [lindex $paths 0]
        set through -
        foreach point [get_property $path points] {
            if {[name [get_property $point pin]] in $names} {
                set through [name [get_property $point pin]]
                break
            }
        }
        emit carried {*}$class $check [get_property $path slack] \
            [name [get_property $path startpoint]] [name [get_property $path endpoint]] $through
    }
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
