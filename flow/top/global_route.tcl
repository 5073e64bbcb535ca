# the slow corner alone, as in the tree stage
set corners slow
source [file join [file dirname [info script]] setup.tcl]
read_db $build/4_cts.odb
source [file join [file dirname [info script]] rc.tcl]
# parasitics ahead of the constraints, since the port budgets' reference register is chosen when they are read
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
# scan flops may be sized here, as in placement
set_dont_use [lsearch -all -inline -not $::env(TOP_DONT_USE) SDF*]
source [file join [file dirname [info script]] timing_summary.tcl]
set reports $build/reports

# signals on M2 to M7 and the tree on M4 to M7, with the platform's quarter of each layer kept free; over the
# engines, whose abstract blocks M1 to M6, only M7 is left
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ties beside their loads
# A tie cell of synthesis feeds the constant pins of the reset synchronizers at both ends of the spine, so each
# load of a cell more than 20 um from its tie gets a tie of its own.
set ties 0
foreach inst [$block getInsts] {
    if {![regexp {^TIE(HI|LO)x1_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> level]} {
        continue
    }
    set output [$inst findITerm [expr {$level eq "HI" ? "H" : "L"}]]
    lassign [$inst getLocation] tie_x tie_y
    foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        lassign [$load getLocation] x y
        if {$load eq $inst || [[$load getMaster] isBlock] || abs($x - $tie_x) + abs($y - $tie_y) < 20 * $micron} {
            continue
        }
        set tie [odb::dbInst_create $block [$inst getMaster] tie_$ties]
        set net [odb::dbNet_create $block tie_net_$ties]
        [$tie findITerm [[$output getMTerm] getName]] connect $net
        $iterm disconnect
        $iterm connect $net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr ties
    }
}
puts "global_route: $ties ties beside their loads"

# the test ports
# Repair leaves alone the nets of the test ports, which the constraints hold constant, so their case analysis is
# lifted while it runs.
unset_case_analysis [get_ports {scan_en test_mode}]
# the estimate again, for the ties just added
estimate_parasitics -placement
repair_design
read_sdc $::env(TOP_SDC)

# leaf buffers of the tree whose input sees more than 300 ps of slew at the slow corner share a buffer of their own
set heavy {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set input [$inst findITerm A]
        set slew [get_property [get_pins [$inst getName]/A] slew_max_rise]
        if {$slew > 300.0} {
            dict lappend heavy [[$input getNet] getName] $input
        }
    }
}
set split 0
dict for {net inputs} $heavy {
    set x 0
    set y 0
    foreach input $inputs {
        lassign [[$input getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    set location [list [expr {$x / [llength $inputs] / double($micron)}] [expr {$y / [llength $inputs] / double($micron)}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net -location $location \
        -load_pins [lmap input $inputs {get_pins [[$input getInst] getName]/A}] \
        -buffer_name clock_split_$split -net_name clock_split_$split
    incr split
}
puts "global_route: [dict size $heavy] clock nets split for slew"
detailed_placement
global_connect

# late port registers onto a nearby leaf near the mean
# The tree builder clusters a few port registers with leaves that lie far from them: the phase register stood
# 44 ps after the mean here, on a leaf of the south branch some 30 um away, and 71 ps after it once routed, past
# the port skew limit of 44.4 ps. Delay lines cannot make a leaf earlier, so each port register more than 20 ps
# after the mean moves its clock pin to the nearest leaf within 60 um whose registers lie within 10 ps of the mean.
proc late_port_registers {} {
    global block micron
    sta::worst_slack_cmd max
    set ports [port_clock_pins]
    set arrivals {}
    set leaf_arrivals {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrival clk slow]} {
            continue
        }
        dict set arrivals [get_full_name $pin] [dict get $arrival clk slow]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
            dict lappend leaf_arrivals [[$driver getInst] getName] [dict get $arrival clk slow]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set near_mean {}
    dict for {leaf values} $leaf_arrivals {
        set leaf_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {abs($leaf_mean - $mean) <= 10e-12} {
            dict set near_mean $leaf [$block findInst $leaf]
        }
    }
    set moves {}
    set taken {}
    dict for {name flag} $ports {
        if {![dict exists $arrivals $name] || [dict get $arrivals $name] - $mean <= 30e-12} {
            continue
        }
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_distance [expr {60 * $micron + 1}]
        dict for {leaf inst} $near_mean {
            if {[dict exists $taken $leaf] && [dict get $taken $leaf] >= 4} {
                continue
            }
            lassign [$inst getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            dict incr taken [$best getName]
        }
        lappend moves [list $iterm $best [expr {([dict get $arrivals $name] - $mean) * 1e12}] \
            [expr {$best_distance / double($micron)}]]
    }
    return $moves
}

estimate_parasitics -placement
set moved 0
foreach move [late_port_registers] {
    lassign $move iterm leaf lag distance
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$leaf eq ""} {
        puts [format "global_route: port register %s %.1f ps after the mean, no leaf near the mean within 60 um" $name $lag]
        continue
    }
    puts [format "global_route: port register %s %.1f ps after the mean, clock pin moved to %s %.1f um away" \
        $name $lag [$leaf getName] $distance]
    $iterm disconnect
    $iterm connect [[$leaf findITerm Y] getNet]
    incr moved
}
# the moved pins' nets estimated again, or the estimator keeps them stale into the routes' estimates (EST-0104)
estimate_parasitics -placement
puts "global_route: $moved late port registers moved to leaves near the mean"

# first route
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
# the reference register again, on the routes' wires
read_sdc $::env(TOP_SDC)
estimate_parasitics -global_routing
timing_summary $reports/5_1_grt_before_repair.rpt

# port leaves near the mean
# The routes move the leaves of the port branches apart by some 50 ps, so each leaf buffer whose port registers
# lead the mean of all registers by more than 10 ps gets a line of buffers ahead of it, of about 23 ps a buffer at
# the slow corner.
proc port_leaves {} {
    sta::worst_slack_cmd max
    set ports [port_clock_pins]
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrival clk slow]} {
            dict set arrivals [get_full_name $pin] [dict get $arrival clk slow]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set leaves {}
    dict for {name pin} $ports {
        if {[dict exists $arrivals $name]} {
            set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
                dict lappend leaves [[$driver getInst] getName] [expr {$mean - [dict get $arrivals $name]}]
            }
        }
    }
    return $leaves
}

set leaf_buffers 0
global_route -start_incremental
dict for {leaf lags} [port_leaves] {
    set lag [expr {[tcl::mathop::+ {*}$lags] / [llength $lags]}]
    set count [expr {int(round(($lag - 10e-12) / 23e-12))}]
    set inst [$block findInst $leaf]
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$input getNet] getName] -load_pins [get_pins $leaf/A] \
            -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
            -buffer_name port_leaf_delay_$leaf_buffers -net_name port_leaf_delay_$leaf_buffers
        incr leaf_buffers
    }
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_port_leaves.rpt
estimate_parasitics -global_routing
puts "global_route: $leaf_buffers buffers ahead of the leaves of early port registers"

# slew and capacitance, then setup and hold, each with its moved cells routed again
# The nets of the test ports span the die, so their slew is repaired once there are wires to see, with their case
# analysis lifted as above. Slew and capacitance keep margins, because the detailed routes of the stations' nets
# come out longer than these.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
read_sdc $::env(TOP_SDC)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 20 -max_buffer_percent 40

# hold lines into the configuration clock
# Paths from the core clock into the configuration clock's registers came out 70 ps shorter on hold after routing
# than these estimates, since the core clock's trunk is faster on its extracted wires. Each such path below
# 100 ps of hold gets a line of buffers ahead of its register pin, no longer than its setup slack allows. A later
# search frees the paths of the one before, so every hold slack is read first.
set lines {}
foreach path [find_timing_paths -from [all_registers -clock clk -clock_pins] \
        -to [all_registers -clock cfg_clk -data_pins] -path_delay min \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max 100.0] {
    lappend lines [list [get_property $path endpoint] [get_property $path slack]]
}
set planned {}
foreach line $lines {
    lassign $line pin hold
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    set needed [expr {min(int(ceil((100.0 - $hold) / 20.0)), int(floor(($setup - 30.0) / 20.0)))}]
    if {$needed > 0} {
        lappend planned [list [sta::sta_to_db_pin $pin] $needed]
    }
}
set configuration_lines 0
foreach line $planned {
    lassign $line iterm needed
    lassign [[$iterm getInst] getLocation] x y
    set location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    for {set index 0} {$index < $needed} {incr index} {
        set name configuration_hold_$configuration_lines
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $load] \
            -location $location -buffer_name $name -net_name $name
        incr configuration_lines
    }
}
puts "global_route: $configuration_lines buffers in hold lines into the configuration clock"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt
check_placement -verbose
global_connect

# the platform's technology has no antenna rules and no diode cell, so this is a check that stays empty
check_antennas -report_file $reports/5_1_antennas.rpt

estimate_parasitics -global_routing
timing_summary $reports/5_1_grt_summary.rpt
report_clock_skew -setup > $reports/5_1_grt_skew.rpt
report_clock_skew -hold >> $reports/5_1_grt_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > $reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
puts [exec cat $reports/5_1_grt_summary.rpt]

port_offsets $reports/5_1_grt_ports.tsv
puts [exec cat $reports/5_1_grt_ports.tsv]

write_db $build/5_1_grt.odb
