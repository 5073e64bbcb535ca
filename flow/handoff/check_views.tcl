set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# the bit names of a Liberty cell's ports
proc liberty_bits {cell} {
    set bits {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend bits [[$members next] bus_name]
            }
            $members finish
        } else {
            lappend bits [$port bus_name]
        }
    }
    $ports finish
    return [lsort $bits]
}

# libraries of this corner, the engine's hand-off view at the top, and the level's own view
source [file join [file dirname [info script]] session.tcl]
read_liberty $views/${level}_$corner.lib
set view [sta::find_liberty_cell $level]
if {$view eq "NULL"} {
    fail "${level}_$corner.lib has no cell $level"
}

# abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach memory {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$memory.lef
}
if {[info exists ::env(HANDOFF_ENGINE_LEF)] && $::env(HANDOFF_ENGINE_LEF) ne ""} {
    read_lef $::env(HANDOFF_ENGINE_LEF)
}
read_lef $views/$level.lef
set abstract [[ord::get_db] findMaster $level]
if {$abstract eq "NULL"} {
    fail "$level.lef has no macro $level"
}

# netlist, linked to the engine's views at the top
read_verilog $views/$level.v
link_design $level
set block [ord::get_db_block]
set unmodelled 0
foreach instance [get_cells *] {
    if {[$instance liberty_cell] eq "NULL"} {
        incr unmodelled
    }
}
if {$unmodelled} {
    fail "$unmodelled instances of $level.v have no Liberty cell"
}

# the same signal pins in the abstract, the timing view and the netlist
set supplies {}
set lef_pins {}
foreach pin [$abstract getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
        lappend supplies [$pin getName]
    } else {
        lappend lef_pins [$pin getName]
    }
}
set lef_pins [lsort $lef_pins]
set liberty_pins {}
foreach pin [liberty_bits $view] {
    if {$pin ni $supplies} {
        lappend liberty_pins $pin
    }
}
set ports [lsort [lmap port [$block getBTerms] {$port getName}]]
foreach {other names} [list "timing view" $liberty_pins netlist $ports] {
    set only_abstract [lmap pin $lef_pins {if {$pin in $names} continue; set pin}]
    set only_other [lmap pin $names {if {$pin in $lef_pins} continue; set pin}]
    if {[llength $only_abstract] || [llength $only_other]} {
        fail "pins of the abstract alone: [lrange $only_abstract 0 9], of the $other alone: [lrange $only_other 0 9]"
    }
}
puts "pins: [llength $lef_pins] signal pins in the abstract, [llength $liberty_pins] in the timing view,\
    [llength $ports] in the netlist; supplies $supplies"

# parasitics, where only a driver without a load may stay unannotated (unused memory outputs)
read_parasitics $views/${level}_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count drivers partial]} {
    fail "the annotation report has no counts"
    set drivers ""
    set partial 0
}
set loaded 0
foreach name [split [string trim $drivers] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} {
        fail "unannotated driver $name is not in the netlist"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr loaded
    }
}
if {$loaded || $partial} {
    fail "$loaded drivers with loads and $partial in part have no parasitics from ${level}_$corner.spef"
}
puts "parasitics: $count drivers unannotated, $loaded of them with loads, $partial in part"

# constraints of the mode, timed as sign-off times them
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
utl::redirectStringBegin
read_sdc $views/${level}_${mode}_$corner.sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
set warnings [regexp -all -line {^\[WARNING} $messages]
if {$warnings} {
    fail "reading ${level}_${mode}_$corner.sdc gave $warnings warnings"
}
sta::redirect_string_begin
check_setup
set problems [string trim [sta::redirect_string_end]]
if {$problems ne ""} {
    puts $problems
    fail "check_setup finds unconstrained or unclocked paths"
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "slack: %s %s %s setup %.1f ps, hold %.1f ps" $level $mode $corner $setup $hold]

if {$failures} {
    puts "CHECK FAIL $level $mode $corner"
    exit 1
}
puts "CHECK PASS $level $mode $corner"
