proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database [setting RAILS_DB ""]
set netlist [setting RAILS_NETLIST ""]
set level [setting RAILS_LEVEL top]
set engines [setting RAILS_ENGINES {u_engine_*}]
set always_on [setting RAILS_ALWAYS_ON VDD]
set switched [setting RAILS_SWITCHED VDD_DEC]
set ground [setting RAILS_GROUND VSS]

if {$database eq "" || ![file exists $database]} {
    puts "check_rails: cannot run: database '$database' is missing"
    puts "RAILS FAIL"
    exit 2
}
if {$netlist ne "" && ![file exists $netlist]} {
    puts "check_rails: cannot run: netlist '$netlist' is missing"
    puts "RAILS FAIL"
    exit 2
}
if {$level ni {top engine}} {
    puts "check_rails: cannot run: RAILS_LEVEL is $level, not top or engine"
    puts "RAILS FAIL"
    exit 2
}

read_db $database
set block [ord::get_db_block]
puts "database $database ([$block getName], $level level)"

# global connections as the database keeps them
foreach rule [$block getGlobalConnects] {
    puts [format "global connection: net %s, instances %s, pins %s" \
        [[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern]]
}

foreach net [list $always_on $switched $ground] {
    if {$level eq "engine" && $net eq $always_on} {
        continue
    }
    set found [$block findNet $net]
    if {$found eq "NULL" || ![$found isSpecial]} {
        puts "check_rails: cannot run: no supply net $net"
        puts "RAILS FAIL"
        exit 2
    }
}

set failures {}
set failing {}

# the database holds the cells of the netlist, and the netlist every cell with a signal pin
if {$netlist ne ""} {
    set stream [open $netlist]
    set modules {}
    set netlist_cells [dict create]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*module\s+(\S+)} $line -> module]} {
            lappend modules $module
            continue
        }
        if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]} {
            if {$master ni {module input output inout wire assign}} {
                regsub {^\\} $name {} name
                dict set netlist_cells $name $master
            }
        }
    }
    close $stream
    if {$modules ne [list [$block getName]] || [dict size $netlist_cells] == 0} {
        puts "check_rails: cannot run: $netlist holds modules '$modules' and [dict size $netlist_cells] cells, not\
              the flat netlist of [$block getName]"
        puts "RAILS FAIL"
        exit 2
    }
    set netlist_count [dict size $netlist_cells]

    # the database escapes brackets in names, and the netlist writer drops those escapes
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[dict exists $netlist_cells $name]} {
            if {[dict get $netlist_cells $name] ne $master} {
                lappend failures "$name is $master in the database and [dict get $netlist_cells $name] in the netlist"
                dict set failing $name 1
            }
            dict unset netlist_cells $name
            continue
        }
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend failures "$name ($master) is not in the netlist"
                dict set failing $name 1
                break
            }
        }
    }
    dict for {name master} $netlist_cells {
        lappend failures "$name ($master) of the netlist is not in the database"
        dict set failing $name 1
    }
    puts "netlist $netlist: $netlist_count cells, [dict size $netlist_cells] of them not in the database"
}

# every instance on its own rail
set counts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set power $always_on
    set domain top
    if {$level eq "engine"} {
        set power $switched
        set domain engine
    } elseif {[string match $engines $name]} {
        set power $switched
        set domain engine
    }

    set supplies 0
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supplies
        set want [expr {$type eq "POWER" ? $power : $ground}]
        set net [$iterm getNet]
        set have [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
        if {$have ne $want} {
            lappend failures "$name ([[$inst getMaster] getName]) pin [[$iterm getMTerm] getName] on $have, not $want"
            dict set failing $name 1
        }
    }
    if {$supplies == 0} {
        lappend failures "$name ([[$inst getMaster] getName]) has no supply pin"
        dict set failing $name 1
    }
    dict incr counts $domain
}

dict for {domain count} $counts {
    puts "$domain: $count instances checked"
}
if {$level eq "top" && ![dict exists $counts engine]} {
    lappend failures "no instance matches $engines"
    dict set failing $engines 1
}

foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
}
if {[llength $failures] > 50} {
    puts "... [expr {[llength $failures] - 50}] more"
}
if {[llength $failures]} {
    puts "RAILS FAIL ([dict size $failing] instances, [llength $failures] faults)"
    exit 1
}
puts "RAILS PASS"
exit 0
