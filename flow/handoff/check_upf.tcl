read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set failures 0
set clamps 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc scoped {scope name} {
    expr {$scope eq "" ? $name : "$scope/$name"}
}

# an instance by its path in the RTL, which the flat layout holds as one name, the levels below the top joined by
# dots and the brackets escaped
proc layout_instance {path} {
    set instance [$::block findInst $path]
    if {$instance eq "NULL"} {
        set instance [$::block findInst [string map {/ . [ \\[ ] \\]} $path]]
    }
    return $instance
}

# options of a command as a dictionary, with flags at 1
proc options {arguments} {
    set found {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        set next [lindex $arguments $at+1]
        if {[string match -* $word] && ($at + 1 == [llength $arguments] || [string match -* $next])} {
            dict set found $word 1
        } elseif {[string match -* $word]} {
            dict lappend found $word [lindex $arguments [incr at]]
        } else {
            dict lappend found {} $word
        }
    }
    return $found
}

proc known {kind scope name} {
    if {![info exists ::objects($kind,[scoped $scope $name])]} {
        fail "[scoped $scope $name] is no $kind"
        return 0
    }
    return 1
}

proc upf_version {scope version} {
    if {$version ni {2.0 2.1}} {
        fail "upf_version $version"
    }
}

# a supply port is a supply pin of the layout
proc create_supply_port {scope name args} {
    if {$scope eq ""} {
        set pin [$::block findBTerm $name]
    } else {
        set pin [[[layout_instance $scope] getMaster] findMTerm $name]
    }
    if {$pin eq "NULL" || [$pin getSigType] ni {POWER GROUND}} {
        fail "supply port [scoped $scope $name] is no supply pin of the layout"
    }
    set ::objects(port,[scoped $scope $name]) 1
}

proc create_supply_net {scope name args} {
    set ::objects(net,[scoped $scope $name]) 1
}

# the layout joins the port to a net of the same name, inside the hard engine as seen from its own database
proc connect_supply_net {scope net args} {
    known net $scope $net
    foreach port [dict get [options $args] -ports] {
        known port $scope $port
        if {[string first / $port] >= 0} {
            set split [string last / $port]
            set instance [layout_instance [scoped $scope [string range $port 0 [expr {$split - 1}]]]]
            set pin [$instance findITerm [string range $port [expr {$split + 1}] end]]
        } elseif {$scope eq ""} {
            set pin [$::block findBTerm $port]
        } else {
            continue
        }
        if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $net} {
            fail "[scoped $scope $port] is not on the net $net in the layout"
        }
    }
}

proc create_supply_set {scope name args} {
    foreach function [dict get [options $args] -function] {
        known net $scope [lindex $function 1]
    }
    set ::objects(set,[scoped $scope $name]) 1
}

proc create_power_domain {scope name args} {
    set settings [options $args]
    if {[dict exists $settings -elements]} {
        foreach element [join [dict get $settings -elements]] {
            if {[layout_instance [scoped $scope $element]] eq "NULL"} {
                fail "element [scoped $scope $element] of $name is not in the layout"
            }
        }
    }
    foreach {role supply} [join [dict get $settings -supply]] {
        known set $scope $supply
    }
    set ::objects(domain,[scoped $scope $name]) 1
}

proc add_power_state {scope object args} {
    if {![info exists ::objects(set,[scoped $scope $object])]} {
        known domain $scope $object
    }
}

# the engine's file is read from the folder of the file that loads it, in the scope of its instance
proc load_upf {scope folder file args} {
    set instance [dict get [options $args] -scope]
    if {[layout_instance [scoped $scope $instance]] eq "NULL"} {
        fail "scope [scoped $scope $instance] is not in the layout"
        return
    }
    read_intent [file join $folder $file] [scoped $scope $instance]
}

# Every output of the domain's instance passes exactly one of the named gates, through buffers at most. A clamp to 0
# under a signal that is active low is an AND gate.
proc set_isolation {scope name args} {
    set settings [options $args]
    if {[dict get $settings -clamp_value] ne 0 || [dict get $settings -isolation_sense] ne "low"} {
        fail "$name: only a clamp to 0 under an active-low signal is built"
    }
    set domain [scoped $scope [dict get $settings -domain]]
    known domain "" $domain
    foreach supply [dict get $settings -isolation_supply] {
        known set $scope $supply
    }
    set engine [layout_instance [file dirname $domain]]
    set covered {}
    foreach pair [join [dict get $settings -instance]] {
        lassign $pair gate port
        set pin [$engine findITerm [file tail $port]]
        set cell [layout_instance [scoped $scope $gate]]
        if {$cell eq "NULL" || $pin eq "NULL" || [$pin isOutputSignal] == 0} {
            fail "$name: $gate or $port is missing"
            continue
        }
        set reached 0
        set nets [list [$pin getNet]]
        while {[llength $nets] && !$reached} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst eq $cell} {
                    set reached 1
                } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$load isInputSignal]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        if {!$reached} {
            fail "$name: $port does not reach [$cell getName]"
        }
        if {![string match AND* [[$cell getMaster] getName]]} {
            fail "$name: [$cell getName] is no AND gate"
        }
        lappend covered [file tail $port]
    }
    foreach pin [[$engine getMaster] getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND} && [$pin getIoType] eq "OUTPUT"} {
            set count [llength [lsearch -all -exact $covered [$pin getName]]]
            if {$count != 1} {
                fail "$name: [$engine getName]/[$pin getName] is named $count times"
            }
        }
    }
    incr ::clamps [llength $covered]
    puts "$name: [llength $covered] clamps on [$engine getName]; the isolation signal\
        [dict get $settings -isolation_signal] is a net of the RTL and not checked in the layout"
}

# each file runs in an interpreter of its own, where only the power intent's commands reach the layout
proc read_intent {file scope} {
    set reader [interp create]
    foreach command {upf_version create_supply_port create_supply_net connect_supply_net create_supply_set
                     create_power_domain add_power_state set_isolation} {
        $reader alias $command $command $scope
    }
    $reader alias load_upf load_upf $scope [file dirname $file]
    set source [open $file]
    set text [read $source]
    close $source
    if {[catch {$reader eval $text} message]} {
        fail "$file: $message"
    }
    interp delete $reader
}

read_intent $::env(HANDOFF_UPF) ""
set domains [llength [array names objects domain,*]]
set ports [llength [array names objects port,*]]
puts "$domains domains, $ports supply ports, $clamps clamps"
if {$failures} {
    puts "UPF FAIL $::env(HANDOFF_UPF)"
    exit 1
}
puts "UPF PASS $::env(HANDOFF_UPF)"
