if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts "utilization: cannot run: database '[expr {[info exists ::env(DB)] ? $::env(DB) : ""}]' is missing"
    exit 2
}
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

# cells, taps and macros over the core, filler and decap cells aside
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$cells == 0 || $core_area == 0} {
    puts "utilization: cannot run: no cells or no core in $::env(DB)"
    exit 2
}

# the rows hold the standard cells, so their own share is measured against the rows alone
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] / $dbu * [$box dy] / $dbu}]
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set row_utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
puts [format "utilization %s cells %d cell_area_um2 %.1f macros %d macro_area_um2 %.1f core_area_um2 %.1f utilization_pct %.2f row_area_um2 %.1f row_utilization_pct %.2f" \
    $::env(LEVEL) $cells $cell_area $macros $macro_area $core_area $utilization $row_area $row_utilization]

if {[info exists ::env(UTILIZATION_PCT)] && $::env(UTILIZATION_PCT) ne ""} {
    lassign $::env(UTILIZATION_PCT) low high
    if {$utilization < $low || $utilization > $high} {
        puts [format "utilization: FAIL, %.2f%% outside %s to %s%%" $utilization $low $high]
        exit 1
    }
    puts "utilization: PASS, within $low to $high%"
} else {
    puts "utilization: no target for $::env(LEVEL), figures only"
}
