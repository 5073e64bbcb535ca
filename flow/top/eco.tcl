source [file join [file dirname [info script]] setup.tcl]
set eco_base [expr {[info exists ::env(TOP_ECO_BASE)] ? $::env(TOP_ECO_BASE) : $build}]
set eco_folder [expr {[info exists ::env(TOP_ECO)] ? $::env(TOP_ECO) : "$build/eco"}]
read_db $eco_base/final/6_final.odb
# sign-off's slow parasitics and the constraints, for the setup slack of the cell inputs where hold delay may go
# (read before the first change; the round's own figures come from the tables of its timing stages)
source [file join [file dirname [info script]] rc.tcl]
read_spef $::env(TOP_SIGNOFF_RUN)/parasitics/SS.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_spef $::env(TOP_SIGNOFF_RUN)/parasitics/SS.spef
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] timing_summary.tcl]

# The tables name cells and pins as the timer does; the database escapes the brackets in its names.
proc sta_name {name} {
    string map [list "\\\[" "\[" "\\\]" "\]"] $name
}
proc db_inst {name} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        error "eco: no single instance $name"
    }
    sta::sta_to_db_inst $cell
}
proc sta_pin {iterm} {
    set pin [get_pins -quiet [sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
        error "eco: no single pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

# An ECO round on the routed layout, from the figures that eco_timing.tcl wrote on sign-off's parasitics:
#  - setup: on each path under the target, hold buffers are taken out and regular-threshold cells swapped to the
#    low threshold (same outline and pins, so no wire changes), worst path first, until the path's need is met; a
#    regular-threshold hold buffer that hold keeps in is swapped instead where hold allows;
#  - hold: a change costs hold on every path through the cell; it is made only if every path through it keeps the
#    margin, at the slow corner and at the fast one in func and in shift, as bounded below from the worst hold slack
#    through each changed cell in its combinational fan-in and fan-out;
#  - port skew: a port register more than 34.4 ps after the mean clock arrival moves to the nearest leaf net within
#    40 um whose registers lie within 10 ps of the mean;
#  - station skew: a station whose band registers lie more than 12 ps from its engines' port registers at SS or FF
#    takes buffers out of its root's delay line, or more in, as many as bring the worse corner nearest;
#  - clock slew: a register clock pin over the mark moves to the nearest leaf net fed through the same gate at an
#    arrival within 8 ps;
#  - data slew: a buffer goes halfway between the driver and a pin over the mark;
#  - hold: a register input under the hold margin gets delay buffers before it where its setup slack allows, and an
#    output port before the input of the buffer that drives it; where that pin has no setup room, before the cell
#    input nearest it on its worst hold path that has.
# The figures of each change's gain and cost are estimates, written beside the plan in eco/plan.tsv; sign-off's
# run on the result is the measure.

# The round's sessions read sign-off's slack at every endpoint, so the margin covers only the error of the round's
# own cost estimates (a hold buffer taken out at 11.5 ps cost 8.7 ps at sign-off) on top of the 10 ps aimed for at FF.
set hold_margin 12.0
# setup gained and hold spent, as parts of the cell's measured delay: taking out a buffer gives back most of its
# delay and costs all of it and a little wire; the low threshold is taken as 15% faster, and charged 30% at hold
set gain_factor {remove 0.85 swap 0.15}
set cost_factor {remove 1.1 swap 0.3}
set cost_extra {remove 1.0 swap 0.0}
set corner_files {slow cells.slow.tsv fast cells.fast.tsv fast_shift cells.fast_shift.tsv}

proc read_table {file} {
    set input [open $file]
    set lines [split [string trim [read $input]] \n]
    close $input
    lmap line $lines { if {$line eq ""} continue; split $line \t }
}

# hold slack and delay of each cell, per corner and mode
set hold {}
dict for {corner file} $corner_files {
    foreach row [read_table $eco_folder/$file] {
        lassign $row name slack delay
        dict set hold $name $corner [list $slack $delay]
    }
}

proc sequential {master} {
    regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [$master getName]
}

# changed cells in the combinational fan-out of a cell, as far as registers, latches, blocks and ports
set cones {}
proc cone {name} {
    global cones block
    if {[dict exists $cones $name]} {
        return [dict get $cones $name]
    }
    set seen [dict create $name 1]
    set waiting [list [db_inst $name]]
    while {[llength $waiting]} {
        set inst [lindex $waiting end]
        set waiting [lrange $waiting 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach sink [$net getITerms] {
                set next [$sink getInst]
                set master [$next getMaster]
                set next_name [sta_name [$next getName]]
                if {![$sink isInputSignal] || [dict exists $seen $next_name] || [sequential $master]
                    || [$master getType] ne "CORE"} {
                    continue
                }
                dict set seen $next_name 1
                lappend waiting $next
            }
        }
    }
    dict set cones $name $seen
    return $seen
}
proc related {a b} {
    expr {[dict exists [cone $a] $b] || [dict exists [cone $b] $a]}
}

# the plan
set changes {}
set paths [lsort -real -index 1 [read_table $eco_folder/timing.slow.tsv]]
set kept {}
set refused 0
for {set index 0} {$index < [llength $paths]} {incr index} {
    lassign [lindex $paths $index] endpoint slack cells
    set need [expr {3.0 - $slack}]
    foreach cell $cells {
        lassign $cell name delay kind
        if {[dict exists $changes $name]} {
            set need [expr {$need - [dict get $gain_factor [dict get $changes $name kind]] * $delay}]
        }
    }
    # buffers first, the largest delay first; then threshold swaps, the largest delay first; then, for a buffer of
    # the regular threshold that hold keeps in, its swap to the low threshold, which costs less hold (on the LLR
    # input of the 04d806b release build, taking out any hold buffer left 5 ps of hold at FF against the 6 ps margin,
    # and the swap of its 40 ps buffer gives 6 ps of setup for 4.8 ps of hold)
    set fallbacks {}
    foreach cell [lsearch -all -inline -index 2 $cells remove] {
        lassign $cell name delay kind
        if {[string match *_R [[[db_inst $name] getMaster] getName]]} {
            lappend fallbacks [list $name $delay swap]
        }
    }
    set order [concat [lsort -real -decreasing -index 1 [lsearch -all -inline -index 2 $cells remove]] \
                      [lsort -real -decreasing -index 1 [lsearch -all -inline -index 2 $cells swap]] \
                      [lsort -real -decreasing -index 1 $fallbacks]]
    foreach cell $order {
        if {$need <= 0.0} {
            break
        }
        lassign $cell name delay kind
        if {[dict exists $changes $name] || ![dict exists $hold $name]} {
            continue
        }
        # The cost at each corner, and the check on every path through this cell: such a path runs through some
        # of the changed cells in its fan-in and fan-out; if the one of them with the largest hold slack has slack
        # H, the path had at least H and loses at most the costs of the cells in the set whose slack is at most H.
        set fits 1
        set costs {}
        set together {}
        dict for {other data} $changes {
            if {[related $name $other]} {
                lappend together $other
            }
        }
        foreach corner [dict keys $corner_files] {
            if {![dict exists $hold $name $corner]} {
                set fits 0
                break
            }
            lassign [dict get $hold $name $corner] cell_slack cell_delay
            set cost [expr {[dict get $cost_factor $kind] * $cell_delay + [dict get $cost_extra $kind]}]
            dict set costs $corner $cost
            set set [list [list $cell_slack $cost]]
            foreach other $together {
                lappend set [list [lindex [dict get $hold $other $corner] 0] [dict get $changes $other costs $corner]]
            }
            set spent 0.0
            foreach entry [lsort -real -index 0 $set] {
                lassign $entry entry_slack entry_cost
                set spent [expr {$spent + $entry_cost}]
                if {$entry_slack - $spent < $hold_margin} {
                    set fits 0
                    break
                }
            }
            if {!$fits} {
                break
            }
        }
        if {!$fits} {
            incr refused
            continue
        }
        dict set changes $name [dict create kind $kind gain [expr {[dict get $gain_factor $kind] * $delay}] \
                                    costs $costs endpoint $endpoint]
        set need [expr {$need - [dict get $gain_factor $kind] * $delay}]
    }
    if {$need > 0.0} {
        dict set kept $endpoint 1
    }
}

set output [open $eco_folder/plan.tsv w]
puts $output "# change\tcell\tendpoint\tsetup gain (ps, slow)\thold cost (ps: slow, fast func, fast shift)"
dict for {name data} $changes {
    puts $output [join [list [dict get $data kind] $name [dict get $data endpoint] [format %.1f [dict get $data gain]] \
                            [join [lmap corner [dict keys $corner_files] {format %.1f [dict get $data costs $corner]}] { }]] \t]
}

remove_fillers
global_route -start_incremental
set counts {remove 0 swap 0 clock 0 port 0 station 0 slew 0 hold 0 moved 0}

# a buffer out, its loads onto its input net, which is routed again
proc remove_buffer {inst} {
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
}

# hold buffers out
dict for {name data} $changes {
    if {[dict get $data kind] ne "remove"} {
        continue
    }
    remove_buffer [db_inst $name]
    dict incr counts remove
}

# threshold swaps: the low-threshold twin has the same outline and pins, so the wires stay
dict for {name data} $changes {
    if {[dict get $data kind] ne "swap"} {
        continue
    }
    set inst [db_inst $name]
    set twin [$db findMaster [regsub {_R$} [[$inst getMaster] getName] _L]]
    if {$twin eq "NULL"} {
        error "eco: no low-threshold twin of [[$inst getMaster] getName]"
    }
    $inst swapMaster $twin
    dict incr counts swap
}

# a clock pin onto another leaf net, with the wires of both nets routed again
proc move_clock_pin {iterm new_net} {
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $new_net
    foreach net [list $old_net $new_net] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# clock pins onto a nearer leaf net; where there is none, the pins over the mark on one leaf net get a buffer of
# their own halfway from the leaf driver to their centre (one a pin where they lie over 40 um apart)
set groups {}
foreach row [read_table $eco_folder/clock.slow.tsv] {
    lassign $row pin slew net target
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$target eq ""} {
        dict lappend groups $net $iterm
        continue
    }
    move_clock_pin $iterm [$block findNet $target]
    puts $output "clock\t$pin\t$target\t[format %.1f $slew] ps at slow\t"
    dict incr counts clock
}
# port registers over the port skew mark onto a leaf net near the mean clock arrival, where one is near
foreach row [read_table $eco_folder/ports.slow.tsv] {
    lassign $row pin lag net target
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$target eq "" || [[$iterm getNet] getName] ne $net} {
        puts $output "port\t$pin\t\t$lag ps after the mean, left: [expr {$target eq "" ? "no leaf near the mean" : "moved already"}]\t"
        continue
    }
    move_clock_pin $iterm [$block findNet $target]
    puts $output "port\t$pin\t$target\t$lag ps after the mean\t"
    dict incr counts port
}
# station lines: buffers out of a station root's line where the station comes after its engines, in where before
# The whole branch moves with its root, so its band registers keep their spread.
# Both corners count: the lines scale with the cells between SS and FF and the engines' trees somewhat less, so a
# station may sit on its engines at SS and 20 ps before them at FF (station 1 of the build of dd11d10: -9.3 ps at
# SS, -21.1 ps at FF). The line takes the number of buffers out or in that brings the worse of the two corners
# nearest its engines, each buffer at the step measured at SS and, at FF, that step scaled by the station's
# arrival at FF over its arrival at SS.
set station_mark 12.0
set fast_rows [read_table $eco_folder/stations_before.fast.tsv]
set slow_rows [read_table $eco_folder/stations_before.slow.tsv]
proc station_figures {rows station} {
    set engines {}
    set mean ""
    foreach row [lrange $rows 1 end] {
        lassign $row engine registers low high station_mean engine_ports
        if {$engine / 2 == $station} {
            lappend engines $engine_ports
            set mean $station_mean
        }
    }
    list [expr {$mean - [tcl::mathop::+ {*}$engines] / double([llength $engines])}] $mean
}
foreach row [read_table $eco_folder/stations.slow.tsv] {
    lassign $row station offset count step
    if {$step <= 0} {
        continue
    }
    lassign [station_figures $fast_rows $station] fast_offset fast_mean
    lassign [station_figures $slow_rows $station] slow_offset slow_mean
    set fast_step [expr {$step * $fast_mean / $slow_mean}]
    set line [station_line $station]
    set best 0
    set worst [expr {max(abs($offset), abs($fast_offset))}]
    if {$worst <= $station_mark} {
        continue
    }
    for {set change [expr {-[llength $line]}]} {$change <= 4} {incr change} {
        set figure [expr {max(abs($offset + $change * $step), abs($fast_offset + $change * $fast_step))}]
        if {$figure < $worst - 0.5} {
            set best $change
            set worst $figure
        }
    }
    if {!$best} {
        continue
    }
    set buffers [expr {abs($best)}]
    if {$best < 0} {
        foreach inst [lrange $line 0 [expr {$buffers - 1}]] {
            remove_buffer $inst
        }
    } else {
        set root [$block findNet clock_station_$station]
        lassign [[$block findInst clock_root_station_$station] getLocation] x y
        for {set index 0} {$index < $buffers} {incr index} {
            set loads [lmap iterm [lsearch -all -inline -not [lmap iterm [$root getITerms] \
                {expr {[$iterm getIoType] eq "INPUT" ? $iterm : ""}}] {}] \
                {get_pins [sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]}]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets clock_station_$station] -load_pins $loads \
                -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
                -buffer_name eco_station_${station}_delay -net_name eco_station_${station}_delay
        }
        if {[$root getWire] ne "NULL"} {
            odb::dbWire_destroy [$root getWire]
        }
    }
    puts $output "station\t$station\t[expr {$best < 0 ? "-" : "+"}]$buffers\t[format %.1f $offset] ps from its engines at SS and\
        [format %.1f $fast_offset] ps at FF, $step and [format %.1f $fast_step] ps a buffer, [format %.1f $worst] ps after\t"
    dict incr counts station $buffers
}
proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}
dict for {net iterms} $groups {
    lassign [centre $iterms] x y
    set spread 0.0
    foreach iterm $iterms {
        lassign [centre [list $iterm]] pin_x pin_y
        set spread [expr {max($spread, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
    set sets [expr {$spread > 40000 ? [lmap iterm $iterms {list $iterm}] : [list $iterms]}]
    set driver [[$block findNet $net] getFirstOutput]
    foreach set $sets {
        # buffers spaced evenly from the leaf driver to the pins, no wire between them longer than 55 um (one
        # buffer at 100 um from the driver left 50 ps at the typical corner, one at 150 um 77 ps)
        lassign [centre $set] x y
        lassign [centre [list $driver]] driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set count [expr {max(1, int(ceil($distance / 55000.0)) - 1)}]
        set loads [lmap iterm $set {sta_pin $iterm}]
        set label [join [lmap load $loads {get_full_name $load}] { }]
        set names {}
        for {set step $count} {$step >= 1} {incr step -1} {
            set fraction [expr {double($step) / ($count + 1)}]
            set number [dict get $counts clock]
            set buffer_x [expr {($driver_x + $fraction * ($x - $driver_x)) / 1000.0}]
            set buffer_y [expr {($driver_y + $fraction * ($y - $driver_y)) / 1000.0}]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [sta_name [[[lindex $set 0] getNet] getName]]] \
                -load_pins $loads -location [list $buffer_x $buffer_y] -buffer_name eco_clock_$number \
                -net_name eco_clock_net_$number
            # the buffer as placed: the driver of the loads' new net (its name may carry a number)
            set new_net [[lindex $set 0] getNet]
            if {[$new_net getName] eq $net && $step == $count} {
                error "eco: no clock buffer went in before [join [lmap load $loads {get_full_name $load}] { }]"
            }
            $new_net setSigType CLOCK
            set buffer [[$new_net getFirstOutput] getInst]
            lappend names [$buffer getName]
            set loads [list [sta_pin [$buffer findITerm A]]]
            set set [list [$buffer findITerm A]]
            dict incr counts clock
        }
        puts $output "clock\t$label\t[join $names { }]\tbuffers on $net\t"
    }
    set old_net [$block findNet $net]
    if {[$old_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$old_net getWire]
    }
}

# a buffer halfway along each net with a pin over the slew mark
set moved_gates {}
foreach row [read_table $eco_folder/slew.slow.tsv] {
    lassign $row pin slew net_name
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco: $pin over the slew mark has no driver"
    }
    # An engine output reaches its clamp gate with no cell between, so the clamp gate moves instead, halfway from
    # where it stands (by its load) to the engine's pin; the clamp's own output, which may be buffered, takes the
    # other half of the wire. (In the release build of 9df6fbf two clamp gates of scan outputs stood 167 um from
    # their pins, beside the lockup latches of the next engine's chain, with 353.5 and 332.2 ps of slew.)
    if {[[[$driver getInst] getMaster] isBlock]} {
        set gate [$iterm getInst]
        lassign [$driver getAvgXY] found pin_x pin_y
        lassign [$gate getLocation] gate_x gate_y
        $gate setLocation [expr {int(($pin_x + $gate_x) / 2)}] [expr {int(($pin_y + $gate_y) / 2)}]
        lappend moved_gates $gate
        foreach gate_iterm [$gate getITerms] {
            set gate_net [$gate_iterm getNet]
            if {$gate_net ne "NULL" && ![$gate_net isSpecial] && [$gate_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$gate_net getWire]
            }
        }
        puts $output "slew\t$pin\t[$gate getName]\t[format %.1f $slew] ps at slow on an engine output, clamp gate moved\t"
        dict incr counts moved
        continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [[$iterm getInst] getLocation] x y
    set location [list [expr {($driver_x + $x) / 2000.0}] [expr {($driver_y + $y) / 2000.0}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [sta_name [$net getName]]] -load_pins [get_pins $pin] \
        -location $location -buffer_name eco_slew_[dict get $counts slew] -net_name eco_slew_net_[dict get $counts slew]
    puts $output "slew\t$pin\teco_slew_[dict get $counts slew]\t[format %.1f $slew] ps at slow\t"
    dict incr counts slew
}

# delay buffers (the low threshold's smallest) before register inputs and output ports' buffers under the hold
# margin, each taken as 8 ps at the fast corner, 14 ps of hold and 24 ps of setup at the slow one, where the setup
# slack stays above 0
set setup {}
foreach row [read_table $eco_folder/setup.slow.tsv] {
    dict set setup [lindex $row 0] [lindex $row 1]
}
set short {}
set hold_paths {}
foreach {file step} {hold.slow.tsv 14.0 hold.fast.tsv 8.0 hold.fast_shift.tsv 8.0} {
    foreach row [read_table $eco_folder/$file] {
        lassign $row pin slack inputs
        set count [expr {int(ceil(($hold_margin - $slack) / $step))}]
        if {![dict exists $short $pin] || [dict get $short $pin] < $count} {
            dict set short $pin $count
            dict set hold_paths $pin [split $inputs { }]
        }
    }
}
# Where the endpoint has no setup room for the whole margin, the delay goes before a cell input further back on its
# worst hold path that has the room at the slow corner, the one nearest the endpoint: a hold path that leaves the
# setup path at a gate takes its delay there (the TREADY register's short path from s_axis_tvalid and s_axis_tlast
# leaves its setup path at the first gates after the input buffer). Every slack is read before the first change.
set input_room {}
dict for {pin inputs} $hold_paths {
    foreach input [lrange $inputs 1 end] {
        if {![dict exists $input_room $input]} {
            set slack [get_property [get_pins $input] slack_max]
            set net [[sta::sta_to_db_pin [get_pins $input]] getNet]
            set driver [$net getFirstOutput]
            if {$slack eq "" || [$net isDoNotTouch] || $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
                set slack -1e6
            }
            dict set input_room $input $slack
        }
    }
}
set delayed {}
dict for {pin count} $short {
    set room [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : 0.0}]
    if {$room - 24.0 * $count < 0.0} {
        set before ""
        foreach input [lrange [dict get $hold_paths $pin] 1 end] {
            set spent [expr {[dict exists $delayed $input] ? 24.0 * [dict get $delayed $input] : 0.0}]
            if {[dict get $input_room $input] - $spent - 24.0 * $count >= 0.0} {
                set before $input
                break
            }
        }
        if {$before ne ""} {
            set had [expr {[dict exists $delayed $before] ? [dict get $delayed $before] : 0}]
            puts $output "hold\t$pin\t\tno setup room for $count buffers ([format %.1f $room] ps), so before $before\
                ([format %.1f [dict get $input_room $before]] ps of setup, $had buffers there already)\t"
            if {$had >= $count} {
                continue
            }
            dict set delayed $before $count
            set count [expr {$count - $had}]
            set room [dict get $input_room $before]
            set pin $before
        }
    }
    # where the setup slack has no room for the whole margin, as many buffers as it has room for
    if {$room - 24.0 * $count < 0.0} {
        set fits [expr {int(floor($room / 24.0))}]
        if {$fits < 1} {
            puts $output "hold\t$pin\t\tno setup room for $count buffers ([format %.1f $room] ps)\t"
            continue
        }
        puts $output "hold\t$pin\t\tsetup room for $fits of $count buffers ([format %.1f $room] ps)\t"
        set count $fits
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [[$iterm getInst] getLocation] x y
    set names {}
    for {set step 0} {$step < $count} {incr step} {
        set number [dict get $counts hold]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [sta_name [[$iterm getNet] getName]]] \
            -load_pins [get_pins $pin] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name eco_hold_$number -net_name eco_hold_net_$number
        lappend names [[[[$iterm getNet] getFirstOutput] getInst] getName]
        dict incr counts hold
    }
    puts $output "hold\t$pin\t[join $names { }]\t[format %.1f $room] ps of setup\t"
}
close $output

# new buffers into legal sites; every other cell stays where it is
if {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_*]] || [llength $moved_gates]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]
                && [lsearch -exact $moved_gates $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        if {[string match eco_* [$inst getName]] || [lsearch -exact $moved_gates $inst] >= 0} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
}
puts "eco: [dict get $counts remove] hold buffers out, [dict get $counts swap] cells to the low threshold,\
      [dict get $counts clock] clock pins moved or buffers put in, [dict get $counts port] port registers moved nearer\
      the mean clock arrival, [dict get $counts station] buffers out of or into the station lines,\
      [dict get $counts slew] slew buffers,\
      [dict get $counts moved] clamp gates moved towards their engine pins,\
      [dict get $counts hold] hold buffers put in;\
      [dict size $kept] endpoints short of the setup target by the plan, $refused changes refused for hold"
global_route -end_incremental -congestion_report_file $eco_folder/congestion.rpt

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $eco_folder/route_drc.rpt \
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

write_db $eco_folder/5_4_eco.odb
