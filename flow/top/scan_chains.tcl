source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
file mkdir $build/reports

# scan flops by clock branch
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set clock [[[$inst findITerm CLK] getNet] getName]

        # the clock tree hangs the divider of the configuration clock far ahead of every other flop, so it forms
        # a branch of its own with a lockup latch after it
        set key [expr {[string match u_clock_div.divided* [$inst getName]] ? "divider" : $clock}]
        set clock_net($key) $clock
        lappend flops [list $x $y $inst]
        lappend branch($key) [list $x $y $inst]
    }
}
set count [llength $flops]
set capacity [expr {($count + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set load($chain) 0
    set segments($chain) {}
}

# branches of up to half a chain go whole to the chain with the fewest flops, so that each chain changes branch
# only a few times; larger branches are cut into slices across the spine and fill the chains in turn
proc least_loaded {} {
    global chains load
    set best 0
    for {set chain 1} {$chain < $chains} {incr chain} {
        if {$load($chain) < $load($best)} {
            set best $chain
        }
    }
    return $best
}

set large {}
foreach clock [lsort [array names branch]] {
    lappend sizes [list $clock [llength $branch($clock)]]
}
foreach entry [lsort -integer -decreasing -index 1 $sizes] {
    lassign $entry clock size
    if {$size > $capacity / 2} {
        lappend large $clock
        continue
    }
    set chain [least_loaded]
    lappend segments($chain) [list $clock $branch($clock)]
    incr load($chain) $size
}
set remaining {}
foreach clock $large {
    foreach flop [lsort -integer -index 0 $branch($clock)] {
        lappend remaining [concat $flop $clock]
    }
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set room [expr {$chain == $chains - 1 ? [llength $remaining] : $capacity - $load($chain)}]
    set slice [lrange $remaining 0 [expr {$room - 1}]]
    set remaining [lrange $remaining $room end]
    foreach clock $large {
        set part {}
        foreach flop $slice {
            if {[lindex $flop 3] eq $clock} {
                lappend part [lrange $flop 0 2]
            }
        }
        if {[llength $part]} {
            lappend segments($chain) [list $clock $part]
            incr load($chain) [llength $part]
        }
    }
}

# each segment runs north from its south end through every other flop and comes back south through the rest,
# so that each step is short and the segment starts and ends at the south end, where the chains start and end
proc segment_order {part} {
    set sorted [lsort -integer -index 1 $part]
    set out {}
    set back {}
    set index 0
    foreach flop $sorted {
        if {$index % 2 == 0} {
            lappend out [lindex $flop 2]
        } else {
            set back [linsert $back 0 [lindex $flop 2]]
        }
        incr index
    }
    return [concat $out $back]
}

# the scan output buffer of a port, and the lockup latch that the netlist drives it from
proc scan_output_buffer {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan_chains: $port has no driver"
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL" || ![[$inst getMaster] isCore] || [llength [$inst getITerms]] > 4} {
            error "scan_chains: $port is driven by [$inst getName], which is no buffer"
        }
        set upstream [$input getNet]
        set upstream_driver [$upstream getFirstOutput]
        if {$upstream_driver ne "NULL" && [string match DLLx* [[[$upstream_driver getInst] getMaster] getName]]} {
            return $inst
        }
        set net $upstream
    }
}

proc location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [format "%.3f\t%.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# stitching, with a record of each chain in shift order
# The top's flops go between the last engine's lockup latch and the scan output buffer, so the engines' own
# chains keep the connections that synthesis gave them. A lockup latch, transparent while its clock is low, is
# put after the last flop of each branch, clocked by that branch, so the next branch samples the bit half a
# cycle later whatever the skew between the two.
set record [open $build/reports/scan_chains.tsv w]
puts $record "chain\tposition\tcell\tkind\tclock_net\tx_um\ty_um"
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set buffer [scan_output_buffer scan_out\[$chain\]]
    set previous [[$buffer findITerm A] getNet]
    set engine_latch [[$previous getFirstOutput] getInst]
    set position 0
    puts $record [format "%d\t%d\t%s\tengine lockup\t%s\t%s" $chain $position [$engine_latch getName] \
        [[[$engine_latch findITerm CLK] getNet] getName] [location $engine_latch]]
    incr position

    # the slice along the spine first, then the branches that lie near the south end
    set ordered [lsort -integer -decreasing -index 1 [lmap segment $segments($chain) {
        list [lindex $segment 0] [llength [lindex $segment 1]] [lindex $segment 1]
    }]]
    # the divider never ends a chain, so that a lockup latch on its own clock always follows it
    if {[llength $ordered] > 1 && [lindex $ordered end 0] eq "divider"} {
        set ordered [concat [lrange $ordered 0 end-2] [list [lindex $ordered end] [lindex $ordered end-1]]]
    }
    set previous_clock ""
    set previous_flop ""
    foreach segment $ordered {
        lassign $segment clock mean part

        # no latch ahead of the divider, whose clock comes earlier than that of the flop before it
        if {$previous_clock ne "" && $clock ne "divider"} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
            set output [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
            [$latch findITerm CLK] connect [$block findNet $clock_net($previous_clock)]
            [$latch findITerm D] connect $previous
            [$latch findITerm Q] connect $output
            lassign [$previous_flop getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts $record [format "%d\t%d\t%s\tlockup\t%s\t%s" $chain $position [$latch getName] $previous_clock \
                [location $latch]]
            set previous $output
            incr position
            incr latches
        }
        foreach inst [segment_order $part] {
            [$inst findITerm SI] disconnect
            [$inst findITerm SI] connect $previous
            puts $record [format "%d\t%d\t%s\tflop\t%s\t%s" $chain $position [$inst getName] $clock [location $inst]]
            set previous [[$inst findITerm QN] getNet]
            set previous_flop $inst
            incr position
        }
        set previous_clock $clock
    }
    if {[string match u_pgood_sync.* [$previous_flop getName]]} {
        error "scan_chains: chain $chain ends on the synchronizer flop [$previous_flop getName]"
    }

    # the chain ends on the scan output buffer
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    puts [format "scan_chains: chain %d of %d top flops in %d branches after the engines" \
        $chain [expr {$position - 1 - ([llength $ordered] - 1)}] [llength $ordered]]
}
close $record
puts "scan_chains: $count top flops, $latches lockup latches between branches"

# the loop nets of flops that drive nothing else are left without loads
foreach net [$block getNets] {
    if {[string match *.scan_loop [$net getName]] && [llength [$net getITerms]] == 1} {
        odb::dbNet_destroy $net
    }
}

global_connect
detailed_placement
check_placement -verbose

write_db $build/3_1_scan_chains.odb
