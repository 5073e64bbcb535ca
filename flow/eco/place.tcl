source [file join [file dirname [info script]] .. top setup.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $build/7_1_netlist.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set new {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend new $inst
    }
}

# each new cell starts at the mean of the pins that it shares a net with, over nets of up to 40 pins, so that the
# clock and scan enable nets pull nothing; cells joined only to new cells take their places from the passes before
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set pins [concat [$net getITerms] [$net getBTerms]]
            if {[llength $pins] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || ([$cell getPlacementStatus] in {NONE UNPLACED} && ![info exists target($cell)])} {
                    continue
                }
                if {[info exists target($cell)]} {
                    lassign $target($cell) x y
                } else {
                    lassign [pin_point $other] x y
                }
                incr xs $x
                incr ys $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
                incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            set next($inst) [list [expr {$xs / $count}] [expr {$ys / $count}]]
        }
    }
    array set target [array get next]
}
foreach inst $new {
    if {![info exists target($inst)]} {
        error "place: [$inst getName] shares no net with a placed cell"
    }
}

clear_fill $new target $build/fill_removed_place.txt
legalize $new target

set worst 0
set record [open $build/placed.tsv w]
puts $record "cell\tmaster\tx_um\ty_um\tdisplacement_um"
foreach inst $new {
    lassign $target($inst) x y
    set box [$inst getBBox]
    set moved [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    set worst [expr {max($worst, $moved)}]
    puts $record [format "%s\t%s\t%.3f\t%.3f\t%.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $moved]
}
close $record
puts [format "place: %d new cells placed, largest move from the target %.2f um" [llength $new] $worst]

write_db $build/7_2_place.odb
