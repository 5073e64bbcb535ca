# the slow corner alone, because with both loaded the configuration clock, which is divided, takes the slow
# latency up to its divider at the fast corner too; hold at the fast corner is repaired in a stage of its own
set corners slow
source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_1_scan_chains.odb
source [file join [file dirname [info script]] rc.tcl]
read_sdc $::env(TOP_SDC)
# scan flops may be sized here, as in placement
set_dont_use [lsearch -all -inline -not $::env(TOP_DONT_USE) SDF*]
set reports $build/reports
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]

# engine clock gates
set engine_gates {}
for {set index 0} {$index < 8} {incr index} {
    set gate [[[[[$block findInst u_engine_$index] findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: u_engine_$index/clk is driven by [$gate getName], which is no clock gate"
    }
    lappend engine_gates $gate
}

# divider of the configuration clock and the test bypass of its mux
set divider [$block findInst {u_clock_div.divided$_SDFF_PN0_}]
set clock_mux [$block findInst u_clock_mux.u_cell]
if {$divider eq "NULL" || $clock_mux eq "NULL"} {
    error "cts: no configuration clock divider or mux"
}
set early_pins {}
foreach gate $engine_gates {
    lappend early_pins [$gate findITerm CLK]
}

# registers on port paths
# Those at each end of the spine are clocked by a branch of their own, whose delay line brings them to the mean
# arrival of all registers, because the port budgets count from that mean.
set port_pins {}
set inputs [lsearch -all -inline -not -exact [get_ports -quiet *] [get_ports clk]]
foreach side {-from -to} {
    set ends [expr {$side eq "-from" ? $inputs : [all_outputs]}]
    foreach path [find_timing_paths $side $ends -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
        foreach end {startpoint endpoint} {
            set pin [get_property $path $end]
            if {[llength [get_ports -quiet [get_full_name $pin]]]} {
                continue
            }
            foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"] {
                set iterm [sta::sta_to_db_pin $clock_pin]
                if {[$iterm getNet] eq $clock_net} {
                    dict set port_pins [get_full_name $clock_pin] $iterm
                }
            }
        }
    }
}
# every register of the units at the ends of the spine too
# Their control paths (the input queue's count into TREADY and the queue's enables, the start decision, the result
# buffer) run within a few tens of microns, and on the register branch, whose leaves span the die, their two ends
# were clocked up to 160 ps apart. The spine's registers meet them only in short register-to-register hops.
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$iterm getIoType] ne "INPUT" || [string match ICG* $master] || [[$inst getMaster] isBlock]} {
        continue
    }
    foreach unit {u_llr_in u_llr_pack u_dispatch u_reset_sync_north u_gather} {
        if {[string match $unit.* $name]} {
            dict set port_pins $name/[[$iterm getMTerm] getName] $iterm
        }
    }
}

# the registers that capture the LLR input ports
# They lie within about 30 by 120 um under the pins, and a branch of their own keeps their tree as small as a
# station's. On the north branch, whose tree spans 220 um of the spine with leaf nets of up to 18 loads, their clock
# took about 140 ps at SS in that tree, mostly in its wires, which scale less between the corners than the cells that
# set the mean arrival; so they came 10 ps before the mean at SS and 26 to 38 ps after it at FF, and the hold delay
# that FF then asked of the input paths cost them the setup that the input budget leaves at SS.
set llr_capture {}
foreach path [find_timing_paths -from [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}] \
        -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"] {
        set iterm [sta::sta_to_db_pin $clock_pin]
        if {[$iterm getNet] eq $clock_net} {
            dict set llr_capture $iterm 1
        }
    }
}

set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set north_pins {}
set south_pins {}
set llr_pins {}
foreach iterm [lsort -unique [concat [dict values $port_pins] [dict keys $llr_capture]]] {
    lassign [[$iterm getInst] getLocation] x y
    if {[dict exists $llr_capture $iterm]} {
        lappend llr_pins $iterm
    } elseif {$y > $middle_y} {
        lappend north_pins $iterm
    } else {
        lappend south_pins $iterm
    }
}
puts "cts: [llength $llr_pins] LLR capture, [llength $north_pins] north and [llength $south_pins] south registers on port paths and in the units at the ends"

# registers behind the clock gates other than the engines'
set gated_registers {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $engine_gates $inst] < 0} {
        set names {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        lappend gated_registers [list $inst $names]
    }
}

# roots at the middle of the spine
# The engines' clock gates and the configuration clock's divider and bypass hang on an early branch of their
# own. Each station's band registers have a root of their own, delayed by the engine's insertion delay, so that
# they are clocked with their engines' port registers; the register branch follows the stations, and the
# configuration clock, which starts at the divider, the rest.
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle_y [expr {($middle_y / $row_height) * $row_height}]

# cell on the row at a point, or the nearest free sites east of it, fixed there
proc place_fixed {inst x y} {
    global block
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set x [expr {[$box xMin] + (max($x - [$box xMin], 0) / $site) * $site}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach other [$block getInsts] {
                set other_box [$other getBBox]
                if {$other ne $inst && [$other getPlacementStatus] in {FIRM LOCKED FIXED}
                        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
                        && [$other_box xMin] < $x + $width && [$other_box xMax] > $x} {
                    set x [expr {[$box xMin] + (([$other_box xMax] - [$box xMin] + $site - 1) / $site) * $site}]
                    set moved 1
                }
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        return
    }
    error "cts: no row at [expr {$y / 1000.0}] um for [$inst getName]"
}

# clock trunk
# The pin's net crosses the margin and the channel beside it to the spine's west edge, where one buffer drives the
# roots at the middle of the spine. The tree builder moves a root towards its registers, and its clock net repair
# then buffers the wire behind it along the spine, so the roots are fixed and repair may not touch the trunk.
set trunk [odb::dbInst_create $block $buffer_master clock_trunk]
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
place_fixed $trunk 0 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk_net
}
[$trunk findITerm A] connect $clock_net
[$trunk findITerm Y] connect $trunk_net
# band registers of each station, those on the paths to and from its engines' pins
source [file join [file dirname [info script]] timing_summary.tcl]
set band_pins {}
set band_names {}
for {set station 0} {$station < 4} {incr station} {
    foreach index [list [expr {2 * $station}] [expr {2 * $station + 1}]] {
        dict for {name pin} [station_clock_pins $index] {
            if {[string match u_station_$station.* $name] && ![dict exists $band_pins [sta::sta_to_db_pin $pin]]} {
                dict set band_pins [sta::sta_to_db_pin $pin] $station
                dict lappend band_names $station $pin
            }
        }
    }
}
puts "cts: [dict size $band_pins] band registers of the stations on roots of their own"

foreach {name offset} {engine 0 register 1 north -1 south -2 llr -3 station_0 2 station_1 3 station_2 4 station_3 5} {
    set root [odb::dbInst_create $block $buffer_master clock_root_$name]
    set net [odb::dbNet_create $block clock_$name]
    $net setSigType CLOCK
    [$root findITerm A] connect $trunk_net
    [$root findITerm Y] connect $net
    place_fixed $root [expr {$middle_x - [$buffer_master getWidth] / 2}] [expr {$middle_y + $offset * $row_height}]
    set roots($name) $net
}
set register_names {}
foreach iterm [$trunk_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clock_root_* [$inst getName]] || [$iterm getIoType] ne "INPUT"} {
        continue
    }
    $iterm disconnect
    if {[dict exists $band_pins $iterm]} {
        $iterm connect $roots(station_[dict get $band_pins $iterm])
    } elseif {[lsearch -exact $early_pins $iterm] >= 0} {
        $iterm connect $roots(engine)
    } elseif {[lsearch -exact $llr_pins $iterm] >= 0} {
        $iterm connect $roots(llr)
    } elseif {[lsearch -exact $north_pins $iterm] >= 0} {
        $iterm connect $roots(north)
    } elseif {[lsearch -exact $south_pins $iterm] >= 0} {
        $iterm connect $roots(south)
    } else {
        $iterm connect $roots(register)
        lappend register_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}

# the divider and the bypass share a buffer of their own on the early branch, beside the divider
set configuration_root [odb::dbInst_create $block $buffer_master clock_root_configuration]
set net [odb::dbNet_create $block clock_configuration]
$net setSigType CLOCK
[$configuration_root findITerm A] connect $roots(engine)
[$configuration_root findITerm Y] connect $net
foreach pin [list [$divider findITerm CLK] [$clock_mux findITerm B1]] {
    $pin disconnect
    $pin connect $net
}

# the lockup latch after the divider in its scan chain takes the divider's clock
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
    if {[string match DLLx* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        set clock_pin [[$iterm getInst] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
    }
}
$configuration_root setLocation {*}[$divider getLocation]
$configuration_root setPlacementStatus PLACED

# a buffer at each engine's clock pin
# The engine's clock pin loads 14 fF at the end of the channel, which the ICGx1 of the clock gate wrapper drives
# with over 200 ps of slew at the slow corner, so a BUFx12 beside the pin drives it instead.
set pin_buffer [$db findMaster BUFx12_ASAP7_75t_L]
for {set index 0} {$index < 8} {incr index} {
    set engine [$block findInst u_engine_$index]
    set clock_pin [$engine findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set box [$engine getBBox]
    set west [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2}]
    set x [expr {$west ? $pin_x + 2 * $micron : $pin_x - 2 * $micron - [$pin_buffer getWidth]}]
    set buffer [odb::dbInst_create $block $pin_buffer engine_clock_buffer_$index]
    set output [odb::dbNet_create $block engine_clock_$index]
    $output setSigType CLOCK
    set gated [$clock_pin getNet]
    $clock_pin disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $output
    $clock_pin connect $output
    $buffer setLocation $x [expr {($pin_y / $row_height) * $row_height}]
    $buffer setPlacementStatus PLACED
}

# nets behind the other clock gates and the configuration clock mux get trees of their own
set tree_nets [list clock_engine clock_register clock_north clock_south clock_llr \
    clock_station_0 clock_station_1 clock_station_2 clock_station_3]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [lsearch -exact $engine_gates $inst] < 0} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    } elseif {[$inst getName] eq "u_clock_mux.u_cell"} {
        lappend tree_nets [[[$inst findITerm Y] getNet] getName]
    }
}
puts "cts: trees on [llength $tree_nets] nets, [llength $engine_gates] engine clock gates"

# supplies of the trunk's cells first, since global connection skips a cell that may not be touched
global_connect
set_dont_touch [get_nets [list [$clock_net getName] clock_trunk]]
set_dont_touch [get_cells {clock_trunk clock_root_engine clock_root_register clock_root_north clock_root_south
    clock_root_llr clock_root_station_*}]

# tree of BUFx12, with no dummy loads, because the tree builder's dummy cell has no layout in the library
clock_tree_synthesis \
    -clk_nets [join $tree_nets] \
    -buf_list BUFx12_ASAP7_75t_L \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none \
    -dont_use_dummy_load
detailed_placement

# constraints again with the tree, which gives the port budgets their reference registers
# The reference is the register nearest the mean arrival when they are read, so the wires are estimated first:
# read on the tree without them, they took a register that the wires then put 150 ps after the mean.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# engine insertion delay to its port registers, from the slow view
# The station registers are clocked with the engine's port registers, whose mean arrival from the engine's clock pin
# the view carries in a comment (the engine's timing model stage writes it), not with its latest register.
set view [open $::env(TOP_ENGINE_LIB)]
set text [read $view]
close $view
if {![regexp {/\* port_register_arrival_ps count ([0-9]+) mean ([0-9.]+) } $text -> count mean]} {
    error "cts: no port_register_arrival_ps comment in $::env(TOP_ENGINE_LIB)"
}
set insertion [expr {$mean * 1e-12}]
puts [format "cts: engine port registers %.1f ps after the engine's clock pin (%d registers)" $mean $count]

# mean arrival at the slow corner of a list of clock pins, in seconds
proc mean_arrival {pins {clock clk}} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrival $clock slow]} {
            continue
        }
        set total [expr {$total + [dict get $arrival $clock slow]}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

proc engine_arrival {index} {
    global insertion
    return [expr {[mean_arrival [get_pins u_engine_$index/clk]] + $insertion}]
}

# band registers of each station, two engines to a station, and the register branch's own
set station_registers {}
for {set index 0} {$index < 4} {incr index} {
    lappend station_registers [dict get $band_names $index]
}
set register_registers [get_pins $register_names]

# configuration registers and the registers of the core clock
set configuration_registers {}
set core_registers {}
sta::worst_slack_cmd max
foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
    }
    if {[dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] cfg_clk]} {
        lappend configuration_registers $pin
    } else {
        lappend core_registers $pin
    }
}

# engine registers less their station's registers, for each engine, then the configuration registers less the
# core clock's registers
proc gaps {} {
    global station_registers configuration_registers core_registers
    estimate_parasitics -placement
    set gaps {}
    for {set index 0} {$index < 4} {incr index} {
        set station [mean_arrival [lindex $station_registers $index]]
        foreach engine [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
            lappend gaps [expr {[engine_arrival $engine] - $station}]
        }
    }
    lappend gaps [expr {[mean_arrival $configuration_registers cfg_clk] - [mean_arrival $core_registers]}]
    return $gaps
}

# a delay buffer before the loads of a net, or its undoing
proc delay {net loads master location name} {
    global block
    set pins {}
    foreach iterm $loads {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell $master -net [$net getName] -load_pins $pins -location $location \
        -buffer_name $name -net_name $name
    return [[[lindex $loads 0] getNet] getFirstOutput]
}

proc undo_delay {driver net} {
    set buffer [$driver getInst]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# delay lines at the station roots and the register root
# Each station root is delayed until its band registers come with the mean of its two engines' port registers,
# and the register branch then until its registers come with the band registers. An engine that is still clocked
# before its station gets buffers of its own ahead of its clock gate below. The configuration clock does not count
# here: a configuration clock later than the core registers is left as it is, since its paths to and from the core
# clock have most of a period of setup slack and take hold buffers, while delaying the register branch for it
# delays every register of the die (in the build of 1fba2ed its gap of 190 ps called for ten buffers at the
# register root).
set gaps [gaps]
puts "cts: engine registers less station registers and configuration registers less core registers before the delay lines: [lmap gap $gaps {format %.1f [expr {$gap * 1e12}]}] ps"
set delays 0
set location [list [expr {$middle_x / double($micron)}] [expr {($middle_y + 2 * $row_height) / double($micron)}]]
proc station_gap {station} {
    global station_registers
    estimate_parasitics -placement
    set engines [expr {([engine_arrival [expr {2 * $station}]] + [engine_arrival [expr {2 * $station + 1}]]) / 2}]
    return [expr {$engines - [mean_arrival [lindex $station_registers $station]]}]
}
# a line of delay buffers at a root until the gap that the command measures is within half a buffer: the first
# buffer gives the step, the line follows at once, and the last buffers one at a time
proc delay_line {root location name command} {
    set gap [{*}$command]
    set count 0
    set step 0.0
    while {$gap > 5e-12 && $count < 40} {
        set add 1
        if {$count > 0 && $step > 0} {
            set add [expr {max(1, int(floor($gap / $step)))}]
        }
        for {set index 0} {$index < $add} {incr index} {
            delay $root [loads_of $root] BUFx4_ASAP7_75t_L $location ${name}_$count
            incr count
        }
        set before $gap
        set gap [{*}$command]
        if {$count == 1} {
            set step [expr {$before - $gap}]
        }
        if {$step <= 0 || $gap < $step / 2} {
            break
        }
    }
    list $count $gap
}

for {set station 0} {$station < 4} {incr station} {
    lassign [delay_line [$block findNet clock_station_$station] $location station_${station}_clock_delay \
        [list station_gap $station]] count gap
    puts [format "cts: %d delay buffers at station %d, engines less band registers then %.1f ps" \
        $count $station [expr {$gap * 1e12}]]
    incr delays $count
}
proc register_gap {} {
    global station_registers register_registers
    estimate_parasitics -placement
    return [expr {[mean_arrival [concat {*}$station_registers]] - [mean_arrival $register_registers]}]
}
lassign [delay_line [$block findNet clock_register] $location clock_delay register_gap] count gap
puts [format "cts: %d delay buffers at the register root, band registers less the branch's registers then %.1f ps" \
    $count [expr {$gap * 1e12}]]
incr delays $count
set gaps [gaps]

# delay lines of the engines and of the configuration clock
# The first buffer of each line measures the delay of one, the rest of the line follows at once, and a last
# buffer is kept only where it brings the line's registers nearer.
for {set line 0} {$line < 9} {incr line} {
    if {$line < 8} {
        set inst [lindex $engine_gates $line]
        set line_pins [list [$inst findITerm CLK]]
        set name engine_clock_delay_$line
    } else {
        set inst $configuration_root
        set line_pins [list [$configuration_root findITerm A]]
        set name configuration_clock_delay
    }
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    set gap [lindex $gaps $line]
    if {$gap > -5e-12} {
        continue
    }
    set count 0
    set add 1
    while {$add > 0 && $count < 40} {
        for {set index 0} {$index < $add} {incr index} {
            delay [[lindex $line_pins 0] getNet] $line_pins BUFx2_ASAP7_75t_L $location ${name}_$count
            incr count
        }
        set before $gap
        set gaps [gaps]
        set gap [lindex $gaps $line]
        if {$count == $add} {
            set step [expr {($gap - $before) / $add}]
        }
        set add [expr {$step > 0 ? int(round(-$gap / $step)) : 0}]
    }
    if {$gap > $step / 2} {
        set driver [[[lindex $line_pins 0] getNet] getFirstOutput]
        set input [[[$driver getInst] findITerm A] getNet]
        undo_delay $driver $input
        incr count -1
        set gaps [gaps]
    }
    incr delays $count
}
puts "cts: $delays delay buffers, engine registers less station registers and configuration registers less core registers: [lmap gap $gaps {format %.1f [expr {$gap * 1e12}]}] ps"

# lead of the port registers
# Routing delays the registers at the ends of the spine more than these estimates show, so the port registers and
# the registers behind the other clock gates are brought to 10 ps before the mean rather than onto it. The branches
# at the ends are held against the station registers, which the engines fix, since they meet them in the relay.
set lead 10e-12
set all_station_registers [concat {*}$station_registers]
proc port_gap {registers} {
    global all_station_registers
    estimate_parasitics -placement
    return [expr {[mean_arrival $registers] - [mean_arrival $all_station_registers]}]
}
# a delay line from a root, spread along the way to what it drives
# The port branches' registers lie at the ends of the spine, some 300 um from the roots at its middle. A line
# bunched at the root drove that way through one repeater of the tree builder and then 140 um of wire to the tree's
# first buffer (about 170 ps at SS and 127 ps at FF on sign-off's extraction of the first build with the station
# branches), a delay that scales less between the corners than the cells that set the mean arrival. Each buffer of a
# spread line drives a short piece of the way, along the spine first and then across, and the repeater goes.
proc spread_line {root} {
    global block
    set chain {}
    set net $root
    while {1} {
        set loads [loads_of $net]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {[string match wire* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            # a repeater that the tree builder's net repair put on the long net; the spread line repeats it instead
            undo_delay [$inst findITerm Y] $net
            continue
        }
        if {![string match *_clock_delay_* [$inst getName]]} {
            break
        }
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    set count [llength $chain]
    if {!$count} {
        return
    }
    set xs {}
    set ys {}
    foreach iterm [loads_of $net] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set box [[[$root getFirstOutput] getInst] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set along [expr {abs($y1 - $y0)}]
    set length [expr {$along + abs($x1 - $x0)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    for {set index 0} {$index < $count} {incr index} {
        set distance [expr {$length * ($index + 1) / ($count + 1.0)}]
        if {$distance <= $along} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $distance}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $along)}]
            set y $y1
        }
        set inst [lindex $chain $index]
        $inst setLocation [expr {int($x)}] [expr {(int($y) / $row_height) * $row_height}]
        $inst setPlacementStatus PLACED
    }
    detailed_placement
}

foreach end {north south llr} {
    set registers [lmap iterm [set ${end}_pins] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set root [$block findNet clock_$end]
    # the tree builder moves the branch's root towards its registers, so the line stands beside the root
    lassign [[$block findInst clock_root_$end] getLocation] x y
    set location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    set gap [port_gap $registers]
    set before $gap
    set count 0
    # the line is laid along the way from the root to the branch's tree, a buffer at each equal step, and grown at
    # the root until it holds the lead again, since the wire it then drives in short pieces is faster
    for {set pass 0} {$pass < 5} {incr pass} {
        set added 0
        while {$gap < -$lead - 5e-12 && $count < 40} {
            delay $root [loads_of $root] BUFx4_ASAP7_75t_L $location ${end}_clock_delay_$count
            incr count
            incr added
            set gap [port_gap $registers]
        }
        if {$pass > 0 && !$added} {
            break
        }
        spread_line $root
        set gap [port_gap $registers]
    }
    puts [format "cts: %d delay buffers on the way to the %s port registers, which led the station registers by %.1f ps, then %.1f ps" \
        $count $end [expr {-$before * 1e12}] [expr {-$gap * 1e12}]]
}

# delay lines ahead of the other clock gates
# The tree builder clocks the registers behind these gates early, so each gate whose registers lead the mean by
# more than the port registers' lead gets buffers ahead of its clock pin. The first buffer of every line gives the
# step, and the rest of each line follows at once.
proc gate_gaps {} {
    global gated_registers core_registers
    estimate_parasitics -placement
    set core [mean_arrival $core_registers]
    set gaps {}
    foreach gate $gated_registers {
        lassign $gate inst names
        lappend gaps [expr {[mean_arrival [lmap name $names {get_pins $name}]] - $core}]
    }
    return $gaps
}
set gate_gaps [gate_gaps]
set gate_delays 0
set counts {}
foreach gate $gated_registers gap $gate_gaps {
    set inst [lindex $gate 0]
    set count [expr {$gap < -$lead - 5e-12 ? 1 : 0}]
    if {$count} {
        lassign [$inst getLocation] x y
        set clock_pin [$inst findITerm CLK]
        delay [$clock_pin getNet] [list $clock_pin] BUFx2_ASAP7_75t_L \
            [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] gate_clock_delay_$gate_delays
        incr gate_delays
    }
    lappend counts $count
}
set after [gate_gaps]
foreach gate $gated_registers before $gate_gaps gap $after count $counts {
    if {!$count} {
        continue
    }
    set step [expr {$gap - $before}]
    set add [expr {$step > 0 ? int(round((-$lead - $gap) / $step)) : 0}]
    set inst [lindex $gate 0]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $add && $index < 20} {incr index} {
        set clock_pin [$inst findITerm CLK]
        delay [$clock_pin getNet] [list $clock_pin] BUFx2_ASAP7_75t_L \
            [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] gate_clock_delay_$gate_delays
        incr gate_delays
    }
}
puts "cts: $gate_delays buffers ahead of [llength $gated_registers] clock gates, gated registers less core registers: [lmap gap [gate_gaps] {format %.1f [expr {$gap * 1e12}]}] ps"


# configuration registers near their mean
# Port budgets count from the mean arrival at all registers of the clock, so a configuration register that takes
# an input port and is clocked well before that mean gets buffers ahead of its clock pin, one line for each leaf
# net, to come within the ports' lead of it.
proc input_registers {} {
    set found {}
    foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![llength [get_ports -quiet [get_full_name $pin]]]} {
            foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"] {
                dict set found [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    return [dict values $found]
}

set means {}
sta::worst_slack_cmd max
foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
    }
    dict for {clock by_corner} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict lappend means $clock [dict get $by_corner slow]
    }
}
set means [dict map {clock values} $means {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
set early {}
foreach pin [input_registers] {
    dict for {clock by_corner} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        if {$clock ne "cfg_clk"} {
            continue
        }
        set lag [expr {[dict get $means $clock] - [dict get $by_corner slow]}]
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend early [list [[$iterm getNet] getName] [expr {int(round(($lag - $lead) / 20e-12))}]] $iterm
    }
}
set trimmed 0
dict for {key iterms} $early {
    lassign $key net count
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        delay [[lindex $iterms 0] getNet] $iterms BUFx2_ASAP7_75t_L [list [expr {$x / double($micron)}] \
            [expr {$y / double($micron)}]] input_clock_delay_$trimmed
        incr trimmed
    }
}
puts "cts: $trimmed buffers ahead of configuration input registers clocked before their mean"

detailed_placement
estimate_parasitics -placement

# arrivals at the engines, the stations and the port registers, at the slow corner
set arrivals [open $reports/4_cts_arrivals.tsv w]
puts $arrivals "group\tpins\tmean_ps\tmin_ps\tmax_ps"
proc arrival_row {channel name pins} {
    sta::worst_slack_cmd max
    set values {}
    foreach pin $pins {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrival clk slow]} {
            lappend values [expr {[dict get $arrival clk slow] * 1e12}]
        }
    }
    if {![llength $values]} {
        return
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [format "%s\t%d\t%.1f\t%.1f\t%.1f" $name [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
for {set index 0} {$index < 8} {incr index} {
    set pins [get_pins u_engine_$index/clk]
    set value [expr {[mean_arrival $pins] * 1e12}]
    puts $arrivals [format "engine %d port registers\t1\t%.1f\t%.1f\t%.1f" $index [expr {$value + $insertion * 1e12}] \
        [expr {$value + $insertion * 1e12}] [expr {$value + $insertion * 1e12}]]
}
for {set index 0} {$index < 4} {incr index} {
    arrival_row $arrivals "station $index registers" [lindex $station_registers $index]
}
foreach {name ports} {north {s_axis_*} south {m_axis_* s_axil_* cfg_phase dec_pwr_req}} {
    set pins {}
    foreach path [find_timing_paths -through [get_ports $ports] -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1 -scenes slow] {
        foreach end {startpoint endpoint} {
            set pin [get_property $path $end]
            if {![llength [get_ports -quiet [get_full_name $pin]]]} {
                lappend pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
            }
        }
    }
    arrival_row $arrivals "$name port registers" [lsort -unique $pins]
}
close $arrivals
puts [exec cat $reports/4_cts_arrivals.tsv]

report_clock_skew -setup > $reports/4_cts_skew.rpt
report_clock_skew -hold >> $reports/4_cts_skew.rpt
source [file join [file dirname [info script]] timing_summary.tcl]
timing_summary $reports/4_cts_before_repair.rpt
station_table $reports/4_cts_stations.slow.tsv slow

# the tree before repair, for a look at the clocks alone
write_db $build/4_0_tree.odb

# the divider's output is data to the timer and the source of the configuration clock, so repair leaves it alone
# and buffers only the branches to the divider's own input and to the phase register
set_dont_touch [get_nets [list [[[$divider findITerm QN] getNet] getName] [[[$clock_mux findITerm A1] getNet] getName]]]

# input buffers, so that hold repair can reach the paths from the input ports
buffer_ports -inputs

# output buffers, so that no port is driven by a register's logic
buffer_ports -outputs

# the phase register samples the divider, which is clocked a quarter period ahead of it, and repair stops at a path
# whose first net it may not touch, so a line of buffers ahead of the register's input holds the bit until
# 20 ps after its clock
set phase [lindex [get_cells {u_clock_div.phase*}] 0]
set phase_input [sta::sta_to_db_pin [get_pins -of_objects $phase -filter "lib_pin_name == D"]]
lassign [$phase_input getAvgXY] found x y
set location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
set phase_delays 0
while {$phase_delays < 40} {
    estimate_parasitics -placement
    set slack [get_property [lindex [find_timing_paths -to [get_pins -of_objects $phase -filter "lib_pin_name == D"] \
        -path_delay min] 0] slack]
    if {$slack > 20.0} {
        break
    }
    delay [$phase_input getNet] [list $phase_input] BUFx2_ASAP7_75t_L $location phase_hold_$phase_delays
    incr phase_delays
}
puts [format "cts: %d buffers ahead of the phase register, hold slack %.1f ps" $phase_delays $slack]

# setup, then hold, with a margin for the flat timing across the engines
repair_timing -setup -repair_tns 100
source [file join [file dirname [info script]] hold_lines.tcl]
puts "cts: [hold_lines slow 20 18] buffers in hold lines of the input registers"
repair_timing -hold -hold_margin 20 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
timing_summary $reports/4_cts_summary.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > $reports/4_cts_hold.rpt
puts [exec cat $reports/4_cts_summary.rpt]

write_db $build/4_1_cts.odb
