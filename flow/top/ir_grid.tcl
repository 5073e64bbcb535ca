source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_5_bumps.odb
source [file join [file dirname [info script]] rc.tcl]

# estimated currents at 1.25 times the workload's power
# Each engine draws 155 mW, its power at the workload in its own sign-off run (129 mW of it the memories'
# estimates), spread over its supply pins. The top's own logic is taken at 16 mW, which is the planned engine's
# logic power per cell (47 mW less its 28.6 mW of memory estimates, over 26,000 cells) for 15,000 cells, with half
# again for the load bus and the clock along the spine.
set scale 1.25
set engine_power 155.0e-3
set top_power 16.0e-3
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $engine_power}]
    }
}

# placeholder loads
# No cell of the top is placed yet, so decap cells on a lattice over the spine rows carry its current evenly. They
# are not written to the database.
set load_master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]
set load_width [$load_master getWidth]
set loads {}
set rows [$block getRows]
for {set index 0} {$index < [llength $rows]} {incr index 4} {
    set row [lindex $rows $index]
    set box [$row getBBox]
    for {set x [expr {[$box xMin] + 2 * $load_width}]} {$x + $load_width < [$box xMax]} {incr x [expr {8 * $load_width}]} {
        set load [odb::dbInst_create $block $load_master LOAD_[llength $loads]]
        $load setOrient [$row getOrient]
        $load setLocation $x [$box yMin]
        $load setPlacementStatus PLACED
        lappend loads [$load getName]
    }
}
global_connect
foreach load $loads {
    set_pdnsim_inst_power -inst $load -power [expr {$scale * $top_power / [llength $loads]}]
}
puts [format "ir_grid: 8 engines at %.2f mW each, top %.2f mW over %d loads" \
    [expr {1e3 * $scale * $engine_power}] [expr {1e3 * $scale * $top_power}] [llength $loads]]

# drop from the bump pins
set summary [open $build/ir_grid.rpt w]
foreach net {VDD VDD_DEC VSS} {
    set supply [expr {$net eq "VSS" ? 0.0 : 0.7}]
    set_pdnsim_net_voltage -net $net -voltage $supply
    analyze_power_grid -net $net -voltage_file $build/ir_grid_$net.csv

    # worst instance of the net, against the whole 0.7 V
    set worst 0.0
    set where ""
    set voltages [open $build/ir_grid_$net.csv]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {abs($voltage - $supply)}]
        if {$drop > $worst} {
            set worst $drop
            set where "$instance ($x, $y)"
        }
    }
    close $voltages
    puts $summary [format "%-8s %6.2f mV %5.2f %% at 1.25 times, %5.2f %% at the workload's power, at %s" $net \
        [expr {1e3 * $worst}] [expr {100 * $worst / 0.7}] [expr {100 * $worst / 0.7 / $scale}] $where]
}
close $summary
puts [exec cat $build/ir_grid.rpt]
