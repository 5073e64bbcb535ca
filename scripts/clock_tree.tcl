set mode $::env(TREE_MODE)
set out [open $::env(TREE_FACTS) w]

proc emit {args} {
    global out
    puts $out [join $args \t]
    flush $out
}

proc name {object} {
    return [get_full_name $object]
}

# views, netlist and parasitics
foreach file $::env(TREE_LIBERTY) {
    read_liberty $file
}
read_verilog $::env(TREE_NETLIST)
link_design $::env(TREE_TOP)
if {$::env(TREE_SPEF) ne ""} {
    read_spef -reduce $::env(TREE_SPEF)
}

# limits on clock-path slew as the SDC sets them
set ::clock_path_limits {}
rename set_max_transition real_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                lappend ::clock_path_limits $word
            }
        }
    }
    real_set_max_transition {*}$args
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $::env(TREE_SDC)
foreach limit $::clock_path_limits {
    emit limit $limit
}

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e20} {
        return ""
    }
    return [list [expr {($early + $late) / 2.0}] $early $late]
}

# insertion delay at register and memory clock pins, midway between early and late arrival
foreach clock [all_clocks] {
    set registers {}
    set memories {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set time [arrival $pin]
        if {$time eq ""} {
            continue
        }
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend memories $time
        } else {
            lappend registers $time
        }
    }
    foreach {kind times} [list registers $registers memories $memories] {
        if {[llength $times] == 0} {
            continue
        }
        set middle [lmap time $times {lindex $time 0}]
        set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
        emit insertion [get_name $clock] $kind [llength $times] [tcl::mathfunc::min {*}$middle] \
            [tcl::mathfunc::max {*}$middle] $mean \
            [tcl::mathfunc::min {*}[lmap time $times {lindex $time 1}]] \
            [tcl::mathfunc::max {*}[lmap time $times {lindex $time 2}]]
    }
}

# slew at every pin of the clock network
set count 0
set worst 0.0
set worst_pin -
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [name $pin]
    }
}
emit slew $count $worst $worst_pin
if {[llength $::clock_path_limits]} {
    set limit [tcl::mathfunc::min {*}$::clock_path_limits]
    set over 0
    foreach pin [get_pins -hierarchical *] {
        if {[sta::is_clock $pin] && [get_property $pin slew_max] > $limit} {
            incr over
            if {$over <= 20} {
                emit over [name $pin] [get_property $pin slew_max]
            }
        }
    }
    emit over_count $over
}

# registers at the ports, by edge of the die: north for the llr input, south for the rest
if {$::env(TREE_PORT_RULE) ne ""} {
    set skipped {clk rst_n s_axil_aresetn dec_pgood test_mode}
    set found {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set port_name [get_name $port]
        if {[lsearch -exact $skipped $port_name] >= 0} {
            continue
        }
        set side [expr {[string match s_axis_* $port_name] ? "north" : "south"}]
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach end $ends {
            if {[get_property $end is_port]} {
                continue
            }
            set cell [get_cells -of_objects $end]
            if {[string match fake* [get_property $cell ref_name]] || [get_property $cell ref_name] eq "ldpc_engine"} {
                continue
            }
            set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
            if {$clock_pin eq ""} {
                continue
            }
            set time [arrival $clock_pin]
            set clocks [get_property $clock_pin clocks]
            if {$time eq "" || [llength $clocks] == 0} {
                continue
            }
            dict set found [get_name [lindex $clocks 0]] [name $clock_pin] [list $side [lindex $time 0]]
        }
    }
    dict for {clock registers} $found {
        set period [get_property [get_clocks $clock] period]
        set times [lmap entry [dict values $registers] {lindex $entry 1}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        foreach side {north south} {
            set worst -1.0
            set worst_register -
            set count 0
            set side_times {}
            dict for {register entry} $registers {
                if {[lindex $entry 0] ne $side} {
                    continue
                }
                incr count
                lappend side_times [lindex $entry 1]
                set deviation [expr {abs([lindex $entry 1] - $mean)}]
                if {$deviation > $worst} {
                    set worst $deviation
                    set worst_register $register
                }
            }
            if {$count == 0} {
                continue
            }
            set side_mean [expr {[tcl::mathop::+ {*}$side_times] / $count}]
            emit port $clock $side $count $period $mean $side_mean $worst $worst_register
        }
    }
}

close $out
puts "SESSION DONE"
