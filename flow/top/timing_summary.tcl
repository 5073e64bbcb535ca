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
