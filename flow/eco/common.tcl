# instance names as the database keeps them, with escaped brackets
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# fill and decap go only where new cells go: a window of 3 um to each side of a cell's target and two rows up and
# down, whose names go to the record
proc clear_fill {cells targets record} {
    upvar $targets target
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [expr {round(0.27 * $dbu)}]
    foreach other [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} {
            set box [$other getBBox]
            lappend fill([expr {[$box yMin] / $row_height}]) [list [$box xMin] [$box xMax] [$other getName]]
        }
    }
    set output [open $record w]
    set cleared 0
    foreach inst $cells {
        lassign $target($inst) x y
        set half [expr {3 * $dbu + [[$inst getMaster] getWidth] / 2}]
        set row [expr {$y / $row_height}]
        for {set index [expr {$row - 2}]} {$index <= $row + 2} {incr index} {
            if {![info exists fill($index)]} {
                continue
            }
            set kept {}
            foreach entry $fill($index) {
                lassign $entry x0 x1 name
                if {$x1 > $x - $half && $x0 < $x + $half} {
                    puts $output $name
                    odb::dbInst_destroy [$block findInst $name]
                    incr cleared
                } else {
                    lappend kept $entry
                }
            }
            set fill($index) $kept
        }
    }
    close $output
    puts "clear_fill: $cleared fill cells cleared for [llength $cells] new cells"
}

# the new cells from their targets into legal sites, with every other cell locked where it stands
proc legalize {cells targets} {
    upvar $targets target
    set block [ord::get_db_block]
    foreach inst $cells {
        lassign $target($inst) x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    foreach inst $cells {
        set moving($inst) 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![info exists moving($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
