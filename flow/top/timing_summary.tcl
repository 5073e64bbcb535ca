# worst slack at each corner of the session, then the totals and the area
proc timing_summary {file} {
    global corners
    set report [open $file w]
    foreach corner $corners {
        foreach {side delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
            set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
            puts $report "$corner $side worst slack $slack ps"
        }
    }
    close $report
    report_tns -max >> $file
    report_tns -min >> $file
    report_design_area >> $file
}
