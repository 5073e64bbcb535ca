read_db $::env(ENGINE_INPUT)
source [file join [file dirname [info script]] corners.tcl]
read_sdc $::env(ENGINE_SDC)
source $platform/setRC.tcl
set_dont_use $::env(ENGINE_DONT_USE)

# the platform's clock wire is 51 ohm/um, and the tree runs on M5 with 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set reports $::env(ENGINE_REPORTS)

# the tree builder would give the memories a tree of their own, clocked far ahead of the registers, so their
# clock pins leave the clock net here and join the register tree once it is built
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
            lappend memory_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}

# tree of BUFx12, with no dummy loads, because the tree builder's dummy cell has no layout in the library
clock_tree_synthesis \
    -buf_list BUFx12_ASAP7_75t_L \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none \
    -dont_use_dummy_load

# leaf nets of the tree below a net, by their driving buffer's location
proc tree_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $master]} {
                incr registers
            }
        }
        set driver [$net getFirstOutput]
        if {$registers > 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lassign [[$driver getInst] getLocation] x y
            lappend leaves [list $net $x $y]
        }
    }
    return $leaves
}

# legal site of the row nearest to a point at the memory's clock pins, just outside the memory, clear of the
# taps and of the buffers placed before it (step is the direction to move along the row)
proc site_beside {memory x y width step} {
    global block
    set box [$memory getBBox]
    set core [$block getCoreArea]
    set above [expr {[$box yMax] < ([$core yMin] + [$core yMax]) / 2}]
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
            continue
        }
        if {$above ? [$row_box yMin] < [$box yMax] : [$row_box yMax] > [$box yMin]} {
            continue
        }
        set distance [expr {abs([$row_box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    set row_box [$best getBBox]
    set site_width [[$best getSite] getWidth]
    set site_x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
    set fixed {}
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]
                && [$inst_box yMin] < [$row_box yMax] && [$inst_box yMax] > [$row_box yMin]} {
            lappend fixed [list [$inst_box xMin] [$inst_box xMax]]
        }
    }
    set clear 0
    while {!$clear} {
        set clear 1
        foreach span $fixed {
            if {[lindex $span 0] < $site_x + $width && [lindex $span 1] > $site_x} {
                set site_x [expr {$site_x + $step * $site_width}]
                set clear 0
                break
            }
        }
    }
    return [list $site_x [$row_box yMin] [$best getOrient]]
}

# each memory clock pin gets a buffer of its own at the row nearest the pins, because a pin loads as much as
# fifty flops at the end of a wire up the channel (26 um on the app banks), and the buffers join the tree one
# level above the leaf buffers, so that the wire is offset by a level of the tree
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set hung [open $reports/4_cts_memory_clocks.tsv w]
puts $hung "memory\tpin\tbuffer\tparent_net\tx_um\ty_um"
set index 0
foreach name [lsort -unique [lmap entry $memory_clocks {lindex $entry 0}]] {
    set inst [$block findInst $name]
    set pins {}
    foreach entry $memory_clocks {
        lassign $entry memory pin root
        if {$memory eq $name} {
            lappend pins [$inst findITerm $pin]
        }
    }
    if {![info exists leaves($root)]} {
        set leaves($root) [tree_leaves [$block findNet $root]]
    }
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves($root) {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set driver [[$parent getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
        set parent [[$driver findITerm A] getNet]
    }

    # one buffer a pin, side by side, on the channel's side of the memory
    set width [$buffer_master getWidth]
    set box [$inst getBBox]
    set east [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2}]
    set offset 0
    foreach iterm $pins {
        set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
        set output [odb::dbNet_create $block memory_clock_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $output
        $iterm connect $output

        set x [expr {$east ? $pin_x + $offset : $pin_x - $offset - $width}]
        lassign [site_beside $inst $x $pin_y $width [expr {$east ? 1 : -1}]] site_x site_y orient
        $buffer setOrient $orient
        $buffer setLocation $site_x $site_y
        $buffer setPlacementStatus FIRM
        puts $hung [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name [[$iterm getMTerm] getName] [$buffer getName] \
            [$parent getName] [expr {$site_x / double([$block getDbUnitsPerMicron])}] \
            [expr {$site_y / double([$block getDbUnitsPerMicron])}]]
        set offset [expr {$offset + $width}]
        incr index
    }
}
close $hung

# legalize the tree
detailed_placement

# constraints again with the tree, which gives the port budgets their reference registers
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
estimate_parasitics -placement

report_clock_skew -setup > $reports/4_cts_skew.rpt
report_clock_skew -hold >> $reports/4_cts_skew.rpt
timing_summary $reports/4_cts_before_repair.rpt

# slew with a fifth of the limit to spare, because routed wires came out up to 7% slower than estimated
repair_design -slew_margin 20

# setup at the slow corner, then hold at both, with a margin for the flat timing of the top
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_summary $reports/4_cts_summary.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes slow \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes fast \
    -format full_clock_expanded > $reports/4_cts_hold.rpt

write_db $::env(ENGINE_OUTPUT)
