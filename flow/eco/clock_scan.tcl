source [file join [file dirname [info script]] .. top setup.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $build/7_2_place.odb
source $build/cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the source of a clock net, up through the tree's buffers and inverters
proc clock_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "none"}]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)[0-9x]} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# the flops of the start database by clock source
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} {
            lappend flops $inst
            set source($inst) [clock_source $net]
        }
    }
}

# Each new flop is clocked like a reference register of its group: counted and failed read m_axis_tready like the
# output register of gather, the other flops of stats sit on the register branch of regs, the new read data bits
# beside the old ones, and the clear beside the other registers of regs. The nearest register of the group's
# pattern on the same clock source is the reference.
set groups {
    {u_stats.counted* u_gather.u_output.*}
    {u_stats.failed* u_gather.u_output.*}
    {u_stats.* u_regs.*}
    {u_regs.s_axil_rdata* u_regs.s_axil_rdata*}
    {u_regs.* u_regs.*}
}
set new_flops {}
set leaves {}
foreach register $eco_new_registers {
    lassign $register name master clock
    set flop [$block findInst [db_name $name]]
    lappend new_flops $flop
    set clock_of($flop) $clock
    set origin [expr {$clock eq "clk" ? "clk" : "u_clock_mux.u_cell"}]
    set pattern ""
    foreach group $groups {
        if {[string match [lindex $group 0] $name]} {
            set pattern [lindex $group 1]
            break
        }
    }
    set best ""
    foreach other $flops {
        if {$source($other) ne $origin || ![string match $pattern [$other getName]]} {
            continue
        }
        set gap [distance [center $other] [center $flop]]
        if {$best eq "" || $gap < $nearest} {
            set best $other
            set nearest $gap
        }
    }
    if {$best eq ""} {
        error "clock_scan: no register of $pattern on $origin for $name"
    }
    set leaf [[[[$best findITerm CLK] getNet] getFirstOutput] getInst]
    if {![info exists members($leaf)]} {
        lappend leaves $leaf
    }
    lappend members($leaf) $flop
    set reference($leaf) $best
}

# new leaf buffers of the reference's leaf cell, on the reference leaf's input net, each with no more flops than
# the reference leaf has, and the flops split along the spine
set buffers {}
set enable_buffers {}
set record [open $build/clock_eco.tsv w]
puts $record "buffer\tmaster\treference_leaf\treference_register\tflops\treference_flops"
set number 0
foreach leaf $leaves {
    set sinks 0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    set group [lsort -command {apply {{a b} {
        expr {[lindex [center $a] 1] - [lindex [center $b] 1]}
    }}} $members($leaf)]
    set count [expr {([llength $group] + $sinks - 1) / $sinks}]
    set size [expr {([llength $group] + $count - 1) / $count}]
    set input [[$leaf findITerm A] getNet]
    lappend touched [$input getName]
    for {set part 0} {$part < $count} {incr part} {
        set sinks_of_part [lrange $group [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set buffer [odb::dbInst_create $block [$leaf getMaster] eco_clock_$number]
        set net [odb::dbNet_create $block eco_clock_net_$number]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        set xs 0
        set ys 0
        foreach flop $sinks_of_part {
            [$flop findITerm CLK] connect $net
            lassign [center $flop] x y
            incr xs $x
            incr ys $y
        }
        set target($buffer) [list [expr {$xs / [llength $sinks_of_part]}] [expr {$ys / [llength $sinks_of_part]}]]
        lappend buffers $buffer
        lappend touched [$net getName]

        # each group's scan enable pins get a buffer beside it, since the netlist stage hung them all on one net
        set enable_input [[[lindex $sinks_of_part 0] findITerm SE] getNet]
        set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] eco_scan_enable_$number]
        set enable_net [odb::dbNet_create $block eco_scan_enable_net_$number]
        [$enable_buffer findITerm A] connect $enable_input
        [$enable_buffer findITerm Y] connect $enable_net
        foreach flop $sinks_of_part {
            set pin [$flop findITerm SE]
            $pin disconnect
            $pin connect $enable_net
            set leaf_of($flop) $number
        }
        set target($enable_buffer) $target($buffer)
        lappend enable_buffers $enable_buffer
        lappend touched [$enable_input getName] [$enable_net getName]
        puts $record [join [list eco_clock_$number [[$leaf getMaster] getName] [$leaf getName] \
            [$reference($leaf) getName] [llength $sinks_of_part] $sinks] \t]
        incr number
    }
}
close $record
clear_fill [concat $buffers $enable_buffers] target $build/fill_removed_clock.txt
legalize [concat $buffers $enable_buffers] target

# The chains of release 1.1, in shift order. Each segment of new flops goes between two consecutive flops of its
# clock net, in the shortest chain that has such a pair within 60 um of the segment, or else the nearest pair.
set chain_record [open $::env(TOP_SCAN_RECORD)]
gets $chain_record
while {[gets $chain_record line] >= 0} {
    lassign [split $line \t] chain position cell kind clock_net x y
    lappend chain_rows($chain) [list $cell $kind $clock_net]
    if {$kind eq "flop"} {
        incr chain_length($chain)
    }
}
close $chain_record

set scan [open $build/scan_eco.tsv w]
puts $scan "chain\tafter\tbefore\tclock_net\tnew_flops\ttop_flops_before\ttop_flops_after"
set clocks {}
foreach flop $new_flops {
    lappend clocks $clock_of($flop)
}
foreach clock [lsort -unique $clocks] {
    set segment {}
    foreach flop $new_flops {
        if {$clock_of($flop) eq $clock} {
            lappend segment $flop
        }
    }
    set xs 0
    set ys 0
    foreach flop $segment {
        lassign [center $flop] x y
        incr xs $x
        incr ys $y
    }
    set middle [list [expr {$xs / [llength $segment]}] [expr {$ys / [llength $segment]}]]

    set pairs {}
    foreach chain [array names chain_rows] {
        set rows $chain_rows($chain)
        for {set index 0} {$index < [llength $rows] - 1} {incr index} {
            lassign [lindex $rows $index] first first_kind first_clock
            lassign [lindex $rows [expr {$index + 1}]] second second_kind second_clock
            if {$first_kind ne "flop" || $second_kind ne "flop" || $first_clock ne $clock || $second_clock ne $clock
                    || [string match u_clock_div.* $first] || [string match u_clock_div.* $second]} {
                continue
            }
            set gap [distance [center [$block findInst $first]] $middle]
            lappend pairs [list $chain $first $second $gap $chain_length($chain)]
        }
    }
    if {![llength $pairs]} {
        error "clock_scan: no two consecutive chain flops on $clock"
    }
    set near {}
    foreach pair $pairs {
        if {[lindex $pair 3] <= 60 * $dbu} {
            lappend near $pair
        }
    }
    if {[llength $near]} {
        set shortest [lindex [lsort -integer -index 4 $near] 0 4]
        set candidates {}
        foreach pair $near {
            if {[lindex $pair 4] == $shortest} {
                lappend candidates $pair
            }
        }
        set choice [lindex [lsort -integer -index 3 $candidates] 0]
    } else {
        set choice [lindex [lsort -integer -index 3 $pairs] 0]
    }
    lassign $choice chain first second gap length

    # the segment in nearest-neighbour order from the flop before it, one leaf's flops after another, so that a link
    # changes leaf only between groups
    set order {}
    set here [center [$block findInst $first]]
    set left $segment
    while {[llength $left]} {
        set best [lindex $left 0]
        foreach flop $left {
            if {[distance [center $flop] $here] < [distance [center $best] $here]} {
                set best $flop
            }
        }
        set group {}
        foreach flop $left {
            if {$leaf_of($flop) == $leaf_of($best)} {
                lappend group $flop
            }
        }
        while {[llength $group]} {
            set best [lindex $group 0]
            foreach flop $group {
                if {[distance [center $flop] $here] < [distance [center $best] $here]} {
                    set best $flop
                }
            }
            lappend order $best
            set here [center $best]
            set group [lsearch -all -inline -exact -not $group $best]
            set left [lsearch -all -inline -exact -not $left $best]
        }
    }

    # the flop after the pair's first takes its data from the last new flop, and the first new flop where that
    # flop took it, behind any hold buffers of the link
    set next_input [[$block findInst $second] findITerm SI]
    set previous [$next_input getNet]
    lappend touched [$previous getName]
    foreach flop $order {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$flop findITerm QN] getNet]
        lappend touched [$previous getName]
    }
    $next_input disconnect
    $next_input connect $previous
    puts $scan [join [list $chain $first $second $clock [llength $order] $length \
        [expr {$length + [llength $order]}]] \t]
    puts "clock_scan: [llength $order] flops on $clock into chain $chain between $first and $second,\
          [format %.1f [expr {$gap / double($dbu)}]] um from the segment, $length to [expr {$length + [llength $order]}] top flops"
}
close $scan

set output [open $build/touched_clock_scan.txt w]
puts $output [join [lsort -unique $touched] \n]
close $output
puts "clock_scan: [llength $buffers] leaf buffers and [llength $enable_buffers] scan enable buffers for [llength $new_flops] new flops"

write_db $build/7_3_clock_scan.odb
