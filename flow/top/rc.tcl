# wire resistance and capacitance
# Layer values are fitted to sign-off's extraction of the release layout, net by net over the routed length on each
# layer (runs/parasitic_correlation.rst): the platform's M2 and M3 resistances lie 56% and 16% above it. M8 and M9,
# which the platform leaves without resistance, take sign-off's 0.4 ohm a square at the minimum width of 0.04 um.
# M1 and M6 carry too little of the routed length to fit and keep the platform's values.
set layer_rc {
    M1 {7.04e-2 1e-10} M2 {2.97e-2 1.95e-1} M3 {3.13e-2 1.47e-1} M4 {1.80e-2 1.88e-1} M5 {1.90e-2 1.71e-1}
    M6 {1.19e-2 1.76e-1} M7 {1.25e-2 1.89e-1} M8 {1.0e-2 1.47e-1} M9 {1.0e-2 1.47e-1}
}
dict for {layer rc} $layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
}
foreach {via resistance} {V1 1.72e-2 V2 1.72e-2 V3 1.72e-2 V4 1.18e-2 V5 1.18e-2 V6 8.2e-3 V7 8.2e-3 V8 6.3e-3} {
    set_layer_rc -via $via -resistance $resistance
}

# placement estimates, with the vias and detours of the routed nets in the totals
set_wire_rc -signal -resistance 3.64e-2 -capacitance 1.64e-1
set_wire_rc -clock -resistance 2.40e-2 -capacitance 1.56e-1

# clock trunk
# The clock pin's net crosses the empty channel beside it, where sign-off's extraction gives 0.073 fF/um on M4, a
# wire without neighbours; with the layers' values it was 13 fF over, 54 ps at SS behind the port's driving cell. It
# and the trunk buffer's net are estimated again with their own values after each estimate of the whole design. The
# long nets from the delay lines at the middle of the spine to the branches extract at 0.10 to 0.22 fF/um and keep
# the clock's values.
set trunk_drivers {clock_trunk}
# the pin's net and the nets that the trunk's cells drive, with the buffers that repair puts on them
proc trunk_nets {} {
    global trunk_drivers
    set nets [get_nets -quiet clk]
    set cells [get_cells -quiet $trunk_drivers]
    if {[llength $cells]} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
    }
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set name [get_full_name $net]
        if {[dict exists $found $name]} {
            continue
        }
        dict set found $name $net
        foreach iterm [[sta::sta_to_db_net $net] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [string match wire* [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets [get_nets [$output getName]]
                }
            }
        }
    }
    return [dict values $found]
}
set trunk_rc {M4 {1.80e-2 7.3e-2} M5 {1.90e-2 1.17e-1}}
if {![llength [info commands estimate_design_parasitics]]} {
    rename estimate_parasitics estimate_design_parasitics
}
proc estimate_parasitics {args} {
    global trunk_rc
    estimate_design_parasitics {*}$args
    set nets [trunk_nets]
    if {![llength $nets]} {
        return
    }
    # the trunk's routes are straight runs, which the placement estimate takes as well as the router's guides do
    if {"-global_routing" in $args} {
        est::set_parasitics_src placement
    }
    lassign [dict get $trunk_rc M4] h_resistance h_capacitance
    lassign [dict get $trunk_rc M5] v_resistance v_capacitance
    set_wire_rc -clock -h_resistance $h_resistance -h_capacitance $h_capacitance \
        -v_resistance $v_resistance -v_capacitance $v_capacitance
    foreach net $nets {
        est::estimate_parasitic_net $net
    }
    set_wire_rc -clock -resistance 2.40e-2 -capacitance 1.56e-1
    if {"-global_routing" in $args} {
        est::set_parasitics_src global_routing
    }
}

# engine outputs untouched
# An engine output must reach its clamp gate with no cell between, since a buffer on VDD whose input floats while
# VDD_DEC is off draws current, so repair and hold buffers go after the clamp gates.
set engine_outputs [get_nets -quiet -of_objects [get_pins -quiet -of_objects [get_cells -quiet u_engine_*] \
    -filter "direction == output"]]
if {[llength $engine_outputs]} {
    set_dont_touch $engine_outputs
}
