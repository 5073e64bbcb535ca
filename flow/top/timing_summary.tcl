# worst slack at each corner of the session, then the totals and the area
proc timing_summary {file} {
    global corners
    set report [open $file w]
    foreach corner $corners {
        foreach {side delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
            set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
            puts $report "$corner $side worst slack $slack ps"
        }
    }
    close $report
    report_tns -max >> $file
    report_tns -min >> $file
    report_design_area >> $file
}

# clock pins of the registers on the paths from the input ports (but the clock) and to the output ports, by name
proc port_clock_pins {} {
    sta::worst_slack_cmd max
    set inputs [lsearch -all -inline -not -exact [get_ports -quiet *] [get_ports clk]]
    set ports {}
    foreach side {-from -to} {
        set ends [expr {$side eq "-from" ? $inputs : [all_outputs]}]
        foreach path [find_timing_paths $side $ends -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
            foreach end {startpoint endpoint} {
                set pin [get_property $path $end]
                if {![llength [get_ports -quiet [get_full_name $pin]]]} {
                    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"] {
                        dict set ports [get_full_name $clock_pin] $clock_pin
                    }
                }
            }
        }
    }
    return $ports
}

# arrivals at the registers on port paths against the mean of all registers of the core clock, at each corner
proc port_offsets {file} {
    global corners
    sta::worst_slack_cmd max
    set ports [port_clock_pins]
    set report [open $file w]
    puts $report "corner\tmean_ps\tport_registers\tearliest_ps\tlatest_ps\tlatest_register"
    foreach corner $corners {
        set all {}
        set offsets {}
        foreach pin [all_registers -clock_pins] {
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                continue
            }
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {[dict exists $arrival clk $corner]} {
                dict set all [get_full_name $pin] [dict get $arrival clk $corner]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $all]] / [dict size $all]}]
        set latest ""
        foreach name [dict keys $ports] {
            if {[dict exists $all $name]} {
                set offset [expr {([dict get $all $name] - $mean) * 1e12}]
                if {![llength $offsets] || $offset > [tcl::mathfunc::max {*}$offsets]} {
                    set latest $name
                }
                lappend offsets $offset
            }
        }
        puts $report [format "%s\t%.1f\t%d\t%.1f\t%.1f\t%s" $corner [expr {$mean * 1e12}] [llength $offsets] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $latest]
    }
    close $report
}

# arrival of an engine's port registers after its clock pin, from the comment that the engine's view carries
proc engine_port_insertion {corner} {
    set file [dict get [list slow $::env(TOP_ENGINE_LIB) fast $::env(TOP_ENGINE_FAST_LIB)] $corner]
    set view [open $file]
    set text [read $view]
    close $view
    if {![regexp {port_register_arrival_ps count [0-9]+ mean ([0-9.]+) min ([0-9.]+) max ([0-9.]+)} $text -> \
            mean low high]} {
        error "no port_register_arrival_ps comment in $file"
    }
    return [list $mean $low $high]
}

# clock pins of the top's registers on the paths to and from an engine's pins, as the flat timing check finds them
proc station_clock_pins {index} {
    set found {}
    foreach pin [get_pins u_engine_$index/*] {
        # the supply pins have no timing vertex, and the fan-in search stops the session on them; the clock and
        # scan pins are left out, as the flat timing check leaves them out
        if {![llength [$pin vertices]] || [regexp {/(clk|scan_en|scan_in|scan_out)} [get_full_name $pin]]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set ends [get_fanin -to $pin -startpoints_only -flat]
        } else {
            set ends [get_fanout -from $pin -endpoints_only -flat]
        }
        foreach end $ends {
            if {[get_property $end is_port]} {
                continue
            }
            set cell [get_cells -of_objects $end]
            if {[[[[sta::sta_to_db_pin $end] getInst] getMaster] isBlock]} {
                continue
            }
            foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
                dict set found [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    return $found
}

# station registers against their engines' port registers at one corner (ps, midway between early and late):
# for each engine, its station registers, the port registers' window from the view, and the spread of both
proc station_arrivals {corner} {
    sta::worst_slack_cmd max
    lassign [engine_port_insertion $corner] insertion low high
    set rows {}
    for {set index 0} {$index < 8} {incr index} {
        set clock [::clock_arrival::at_vertex [lindex [[get_pins u_engine_$index/clk] vertices] 0] rise]
        set engine [expr {[dict get $clock clk $corner] * 1e12}]
        set times {}
        dict for {name pin} [station_clock_pins $index] {
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {[dict exists $arrival clk $corner]} {
                dict set times $name [expr {[dict get $arrival clk $corner] * 1e12}]
            }
        }
        set values [dict values $times]
        set first [tcl::mathfunc::min {*}$values [expr {$engine + $low}]]
        set last [tcl::mathfunc::max {*}$values [expr {$engine + $high}]]
        lappend rows [list $index $times [expr {$engine + $insertion}] [expr {$last - $first}]]
    }
    return $rows
}

proc station_table {file corner} {
    set report [open $file w]
    puts $report "engine\tregisters\tstation_min_ps\tstation_max_ps\tstation_mean_ps\tengine_ports_ps\tspread_ps"
    foreach row [station_arrivals $corner] {
        lassign $row index times engine spread
        set values [dict values $times]
        puts $report [format "%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $index [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $engine $spread]
    }
    close $report
}

# the buffers of a station root's delay line, from the root on
proc station_line {station} {
    set block [ord::get_db_block]
    set line {}
    set net [$block findNet clock_station_$station]
    while {$net ne "NULL"} {
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : ""}}] {}]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match station_${station}_clock_delay_* [$inst getName]]} {
            break
        }
        lappend line $inst
        set net [[$inst findITerm Y] getNet]
    }
    return $line
}
