# Timing data for the ECO round, one corner and mode a session, on the parasitics of the sign-off run of the final
# layout, so that the slacks and delays are sign-off's own.
#   slow, func:  timing.slow.tsv    every path under the setup target into a register input, with the hold buffers
#                                   and regular-threshold cells on it and their delays there
#                cells.slow.tsv     those cells: the worst hold slack through each and its delay on that path
#                clock.slow.tsv     register clock pins over the clock slew mark, each with a nearer leaf net
#                ports.slow.tsv     port registers over the port skew mark, each with a leaf net near the mean
#                stations.slow.tsv  each station's band registers less its engines' port registers, and its
#                                   root's delay line
#                slew.slow.tsv      data pins over the slew mark
#                setup.slow.tsv     setup slack of every register input and output port (named by the input of
#                                   the port's buffer)
#                hold.slow.tsv      register inputs and output ports under the hold margin, with the cell
#                                   inputs on each one's worst hold path
#   fast, func and shift: cells.fast.tsv, cells.fast_shift.tsv, the hold figures of the same cells, and
#                hold.fast.tsv, hold.fast_shift.tsv, register inputs and output ports under the hold margin
# The round reads the layout in TOP_ECO_BASE/final and writes into TOP_ECO (the build's final/ and eco/ unless set).
if {![info exists corners]} {
    set corners slow
}
if {![info exists eco_mode]} {
    set eco_mode func
}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
set eco_base [expr {[info exists ::env(TOP_ECO_BASE)] ? $::env(TOP_ECO_BASE) : $build}]
set eco_folder [expr {[info exists ::env(TOP_ECO)] ? $::env(TOP_ECO) : "$build/eco"}]
read_db $eco_base/final/6_final.odb
source [file join [file dirname [info script]] rc.tcl]
# parasitics ahead of the constraints too, since the port budgets' reference register is chosen when they are read
set spef $::env(TOP_SIGNOFF_RUN)/parasitics/[dict get {slow SS fast FF} $corners].spef
read_spef $spef
set ::clock_tree_built 1
set ::sdc_mode $eco_mode
read_sdc $::env(TOP_SDC)
read_spef $spef
file mkdir $eco_folder
set block [ord::get_db_block]

# setup target of the round at the slow corner (ps), 10 ps aimed for and 2 ps for the round's estimates; paths
# under it are listed
set setup_target 12.0
# marks over which a pin is repaired: data slew at the slow corner (the limit is 320 ps, 300 ps aimed for), clock
# slew at the slow corner (the limit, 60 ps, holds at the typical corner, where slews are lower)
set data_slew_mark 285.0
set clock_slew_mark 60.0

proc output_pin {name} {
    lindex [get_pins -of [get_cells $name] -filter "direction == output"] 0
}

# delay of an instance on a path: arrival at its output less arrival at the point before
proc cell_delay {path output} {
    set output_name [get_full_name $output]
    set before 0.0
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        if {[get_full_name [get_property $point pin]] eq $output_name} {
            return [expr {$arrival - $before}]
        }
        set before $arrival
    }
    return 0.0
}

# the worst hold slack through an instance's output, rising and falling, and its largest delay on those paths
proc hold_through {name} {
    set output [output_pin $name]
    set slack 1e6
    set delay 0.0
    foreach through {-rise_through -fall_through} {
        set path [lindex [find_timing_paths $through $output -path_delay min] 0]
        if {$path eq ""} {
            continue
        }
        set slack [expr {min($slack, [get_property $path slack])}]
        set delay [expr {max($delay, [cell_delay $path $output])}]
    }
    list $slack $delay
}

proc sequential {master} {
    regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [$master getName]
}

# the pin before which a path's endpoint takes delay: a register input itself, and for an output port the input of
# the buffer that drives it (the path's last cell); none for a port driven by other logic
proc delay_pin {path} {
    set pin [get_property $path endpoint]
    if {![llength [get_ports -quiet [get_full_name $pin]]]} {
        return [get_full_name $pin]
    }
    set points [get_property $path points]
    if {[llength $points] < 3} {
        return ""
    }
    set input [get_property [lindex $points end-2] pin]
    set output [get_property [lindex $points end-1] pin]
    if {[$input is_top_level_port] || [$output is_top_level_port]} {
        return ""
    }
    set cell [get_cells -of_objects $output]
    if {![string match BUF* [get_property $cell ref_name]]
            || [llength [get_pins -of_objects $cell -filter "direction == input"]] != 1} {
        return ""
    }
    return [get_full_name $input]
}

# register inputs and output ports under the ECO round's hold margin (ps), as in eco.tcl, each with the cell inputs
# of its worst hold path from the endpoint back, where the round may put the delay if the endpoint has no setup room
set hold_margin 12.0
proc write_hold {file} {
    set output [open $file w]
    foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                     -slack_max $::hold_margin] {
        set pin [delay_pin $end]
        if {$pin eq ""} {
            continue
        }
        set inputs {}
        foreach point [lrange [get_property $end points] 1 end] {
            set point_pin [get_property $point pin]
            if {![$point_pin is_top_level_port] && [sta::pin_direction $point_pin] eq "input"} {
                set inputs [linsert $inputs 0 [get_full_name $point_pin]]
            }
        }
        puts $output [join [list $pin [get_property $end slack] [join $inputs { }]] \t]
    }
    close $output
}

set suffix [expr {$eco_mode eq "func" ? "" : "_$eco_mode"}]
write_hold $eco_folder/hold.$corners$suffix.tsv
if {$corners eq "slow"} {
    set output [open $eco_folder/setup.slow.tsv w]
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [delay_pin $end]
        if {$pin ne ""} {
            puts $output [join [list $pin [get_property $end slack]] \t]
        }
    }
    close $output

    # paths under the target into register inputs (ports are outputs, timed against the outside)
    set candidates {}
    set paths {}
    # (a search frees the paths of the one before, so the endpoints are taken first)
    set endpoints {}
    foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_target] {
        set pin [get_property $end endpoint]
        if {![llength [get_ports -quiet [get_full_name $pin]]]} {
            lappend endpoints $pin
        }
    }
    foreach pin $endpoints {
        foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 40 -endpoint_path_count 40 \
                          -unique_paths_to_endpoint -slack_max $setup_target] {
            set cells {}
            set before 0.0
            foreach point [get_property $path points] {
                set point_pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {![$point_pin is_top_level_port] && [sta::pin_direction $point_pin] eq "output"} {
                    set inst [sta::sta_to_db_inst [$point_pin instance]]
                    set master [$inst getMaster]
                    set name [$inst getName]
                    if {[string match hold* $name] && [string match BUF* [$master getName]]} {
                        lappend cells [list $name [expr {$arrival - $before}] remove]
                        dict set candidates $name 1
                    } elseif {[string match *_ASAP7_75t_R [$master getName]] && ![sequential $master]
                              && [$master getType] eq "CORE"} {
                        lappend cells [list $name [expr {$arrival - $before}] swap]
                        dict set candidates $name 1
                    }
                }
                set before $arrival
            }
            lappend paths [list [get_full_name $pin] [get_property $path slack] $cells]
        }
    }

    set output [open $eco_folder/cells.slow.tsv w]
    foreach name [dict keys $candidates] {
        puts $output [join [concat $name [hold_through $name]] \t]
    }
    close $output

    # clock pins over the mark, each with the leaf net whose driver is nearest to it among those fed through the
    # same gate or port, at an arrival within 8 ps and with at most 24 sinks
    proc root_of {driver} {
        while {1} {
            set inst [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                return [$inst getName]
            }
            set input [[$inst findITerm A] getNet]
            if {$input eq "NULL"} {
                return [$inst getName]
            }
            set next [$input getFirstOutput]
            if {$next eq "NULL"} {
                return port:[[lindex [$input getBTerms] 0] getName]
            }
            set driver $next
        }
    }
    set leaves {}
    foreach clock_pin [all_registers -clock_pins] {
        set net [sta::sta_to_db_net [get_nets -of $clock_pin]]
        if {[dict exists $leaves [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        dict set leaves [$net getName] [list $x $y $arrival [root_of $driver] [expr {[llength [$net getITerms]] - 1}]]
    }
    # leaf nets with a pin over the mark take no more sinks
    set over {}
    set crowded {}
    foreach clock_pin [all_registers -clock_pins] {
        if {[get_property $clock_pin slew_max] > $clock_slew_mark} {
            lappend over $clock_pin
            dict set crowded [[[sta::sta_to_db_pin $clock_pin] getNet] getName] 1
        }
    }
    set output [open $eco_folder/clock.slow.tsv w]
    foreach clock_pin $over {
        set slew [get_property $clock_pin slew_max]
        set iterm [sta::sta_to_db_pin $clock_pin]
        set net [$iterm getNet]
        if {![dict exists $leaves [$net getName]]} {
            puts $output [join [list [get_full_name $clock_pin] $slew [$net getName] {}] \t]
            continue
        }
        lassign [dict get $leaves [$net getName]] - - arrival root
        lassign [[$iterm getInst] getLocation] x y
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] driver_x driver_y
        # a leaf counts only if its driver is less than half as far away as the pin's own
        set best {}
        set best_distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 2.0}]
        dict for {leaf data} $leaves {
            lassign $data leaf_x leaf_y leaf_arrival leaf_root sinks
            if {[dict exists $crowded $leaf] || $leaf_root ne $root || abs($leaf_arrival - $arrival) > 8.0 || $sinks >= 24} {
                continue
            }
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        puts $output [join [list [get_full_name $clock_pin] $slew [$net getName] $best] \t]
    }
    close $output

    # port registers over the port skew mark, each with the nearest leaf net within 40 um, fed from the same root,
    # whose registers lie within 10 ps of the mean clock arrival on average
    # Sign-off holds each port register within 5% of the period (44.4 ps) of the mean clock arrival of all registers;
    # a register that the tree put on a far leaf comes up to 27 ps later once routed than the global route stage
    # reads, so the round moves those past 34.4 ps.
    set port_skew_mark 34.4
    set port_registers [port_clock_pins]
    set arrivals {}
    set leaf_arrivals {}
    foreach clock_pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $clock_pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
        if {![dict exists $arrival clk slow]} {
            continue
        }
        dict set arrivals [get_full_name $clock_pin] [expr {[dict get $arrival clk slow] * 1e12}]
        dict lappend leaf_arrivals [[$iterm getNet] getName] [expr {[dict get $arrival clk slow] * 1e12}]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set output [open $eco_folder/ports.slow.tsv w]
    dict for {name clock_pin} $port_registers {
        if {![dict exists $arrivals $name] || [dict get $arrivals $name] - $mean <= $port_skew_mark} {
            continue
        }
        set iterm [sta::sta_to_db_pin $clock_pin]
        set net [$iterm getNet]
        set root [expr {[dict exists $leaves [$net getName]] ? [lindex [dict get $leaves [$net getName]] 3] : ""}]
        lassign [[$iterm getInst] getLocation] x y
        set best {}
        set best_distance 40001
        dict for {leaf data} $leaves {
            lassign $data leaf_x leaf_y leaf_arrival leaf_root sinks
            if {$leaf eq [$net getName] || [dict exists $crowded $leaf] || $leaf_root ne $root || $sinks >= 24
                    || ![dict exists $leaf_arrivals $leaf]} {
                continue
            }
            set values [dict get $leaf_arrivals $leaf]
            if {abs([tcl::mathop::+ {*}$values] / [llength $values] - $mean) > 10.0} {
                continue
            }
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        puts $output [join [list $name [format %.1f [expr {[dict get $arrivals $name] - $mean}]] [$net getName] $best] \t]
    }
    close $output

    # each station against its engines' port registers, with the delay of a buffer of its root's line
    # A station's band registers lie within some 15 ps of each other on their own branch, so the round moves the
    # whole station by buffers of that line.
    set output [open $eco_folder/stations.slow.tsv w]
    set rows [station_arrivals slow]
    for {set station 0} {$station < 4} {incr station} {
        set times {}
        set engines {}
        foreach row [lrange $rows [expr {2 * $station}] [expr {2 * $station + 1}]] {
            lassign $row index registers engine
            set times [dict merge $times $registers]
            lappend engines $engine
        }
        set values [dict values $times]
        set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [tcl::mathop::+ {*}$engines] / 2.0}]
        set line [station_line $station]
        set step 0.0
        if {[llength $line]} {
            set first [get_pins [[lindex $line 0] getName]/A]
            set last [get_pins [[lindex $line end] getName]/Y]
            set step [expr {([dict get [::clock_arrival::at_vertex [lindex [$last vertices] 0] rise] clk slow]
                - [dict get [::clock_arrival::at_vertex [lindex [$first vertices] 0] rise] clk slow]) * 1e12
                / [llength $line]}]
        }
        puts $output [join [list $station [format %.1f $offset] [llength $line] [format %.1f $step]] \t]
    }
    close $output
    station_table $eco_folder/stations_before.slow.tsv slow

    # data pins over the slew mark
    set output [open $eco_folder/slew.slow.tsv w]
    set clock_pins {}
    foreach clock_pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name $clock_pin] 1
    }
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
        if {[dict exists $clock_pins [get_full_name $pin]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $data_slew_mark} {
            puts $output [join [list [get_full_name $pin] $slew [get_full_name [get_nets -of $pin]]] \t]
        }
    }
    close $output

    set output [open $eco_folder/timing.slow.tsv w]
    foreach path $paths {
        puts $output [join $path \t]
    }
    close $output
} else {
    if {$eco_mode eq "func"} {
        station_table $eco_folder/stations_before.fast.tsv fast
    }
    set input [open $eco_folder/cells.slow.tsv]
    set output [open $eco_folder/cells.$corners$suffix.tsv w]
    foreach line [split [string trim [read $input]] \n] {
        set name [lindex [split $line \t] 0]
        puts $output [join [concat $name [hold_through $name]] \t]
    }
    close $input
    close $output
}
