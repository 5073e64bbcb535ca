source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_4_pdn.odb

# bump grid
# Bumps stand on a 50 um grid whose middle column lies on the spine's centre line. Over the engine columns they
# alternate between VDD_DEC and VSS in both directions, and down the spine between VDD and VSS.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $micron}]
set height [expr {double([$die dy]) / $micron}]
set pitch 50.0
# pads 25 um across, half the bump pitch
set pad 25.0
set columns [expr {int(floor(($width / 2 - $pad / 2) / $pitch))}]
set rows [expr {int(floor(($height / 2 - $pitch / 2 - $pad / 2) / $pitch))}]
set bumps {}
for {set column -$columns} {$column <= $columns} {incr column} {
    set x [expr {$width / 2 + $column * $pitch}]
    for {set row 0} {$row < 2 * ($rows + 1)} {incr row} {
        set y [expr {$height / 2 + ($row - $rows - 0.5) * $pitch}]
        if {$column == 0} {
            set net [expr {$row % 2 ? "VSS" : "VDD"}]
        } else {
            set net [expr {($row + abs($column)) % 2 ? "VSS" : "VDD_DEC"}]
        }
        lappend bumps [list $net $x $y]
    }
}

# supply pins under each pad
# Each bump feeds the M9 straps of its own net under its whole pad, so those pieces of strap become the pins of
# the net and the drop analysis takes them as its sources.
set top_layer [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VDD_DEC VSS} {
    set net [$block findNet $net_name]
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
    $port setIoType INOUT
    $port setSpecial
    set straps($net_name) {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
                lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set sites [open $build/bumps.csv w]
puts $sites "net,x_um,y_um,pin_shapes"
foreach bump $bumps {
    lassign $bump net_name x y
    set left [expr {round(($x - $pad / 2) * $micron)}]
    set bottom [expr {round(($y - $pad / 2) * $micron)}]
    set right [expr {round(($x + $pad / 2) * $micron)}]
    set top [expr {round(($y + $pad / 2) * $micron)}]
    set shapes 0
    foreach strap $straps($net_name) {
        lassign $strap x_min y_min x_max y_max
        set x_min [expr {max($x_min, $left)}]
        set y_min [expr {max($y_min, $bottom)}]
        set x_max [expr {min($x_max, $right)}]
        set y_max [expr {min($y_max, $top)}]
        if {$x_min >= $x_max || $y_min >= $y_max} continue
        set pin [odb::dbBPin_create [$block findBTerm $net_name]]
        odb::dbBox_create $pin $top_layer $x_min $y_min $x_max $y_max
        $pin setPlacementStatus FIRM
        incr shapes
    }
    if {!$shapes} {
        error "bumps.tcl: the $net_name bump at ($x, $y) covers no $net_name strap"
    }
    puts $sites [format "%s,%.3f,%.3f,%d" $net_name $x $y $shapes]
    incr count($net_name)
}
close $sites
foreach net_name {VDD VDD_DEC VSS} {
    puts "bumps: $count($net_name) on $net_name"
    check_power_grid -net $net_name
}

write_db $build/2_5_bumps.odb
