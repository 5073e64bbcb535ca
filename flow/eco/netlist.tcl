source [file join [file dirname [info script]] .. top setup.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $::env(TOP_ECO_START)
source $build/cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]
}

# the net that a port's logic sees, behind the port's buffers
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "netlist: no port $name"
    }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        while {1} {
            set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
            if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
                return $net
            }
            set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
    }
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [$net getITerms]] != 1} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# a net for each reference of the plan: a new net, a register's pin, a port or a constant
set ties 0
set opened 0
proc plan_net {ref} {
    global block db ties opened
    switch [lindex $ref 0] {
        net {
            if {[info exists ::alias([lindex $ref 1])]} {
                return $::alias([lindex $ref 1])
            }
            set net [$block findNet [lindex $ref 1]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $ref 1]]
            }
            return $net
        }
        reg {
            lassign $ref kind name pin
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} {
                error "netlist: no register $name in the database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "netlist: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_open_$opened]
                incr opened
                $iterm connect $net
            }
            return $net
        }
        port {
            if {[info exists ::port_ref([lindex $ref 1])]} {
                return [plan_net $::port_ref([lindex $ref 1])]
            }
            return [port_net [lindex $ref 1]]
        }
        const {
            set high [lindex $ref 1]
            set master [$db findMaster [expr {$high ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
            set inst [odb::dbInst_create $block $master eco_tie_$ties]
            set net [odb::dbNet_create $block eco_tie_net_$ties]
            [$inst findITerm [expr {$high ? "H" : "L"}]] connect $net
            incr ties
            return $net
        }
    }
    error "netlist: reference $ref"
}

# an output port that the plan drives anew reads, inside the cones, as the plan's driver
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin ref
    if {$name eq ""} {
        set port_ref($pin) $ref
    }
}

# new registers as scan flops, each shifting its own output until the chains are stitched
set scan_enable [[[$block findInst [db_name [lindex $eco_changed_registers 0 0]]] findITerm SE] getNet]
foreach register $eco_new_registers {
    lassign $register name master
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive threshold]} {
        error "netlist: new register $name of $master has no scan twin"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${threshold}] [db_name $name]]
    set output [odb::dbNet_create $block [db_name $name].QN]
    [$flop findITerm QN] connect $output
    [$flop findITerm SI] connect $output
    [$flop findITerm SE] connect $scan_enable
}

# A port whose new driver is the same cell on the same nets as the one that drives it now, behind any buffers,
# keeps its driver, and the plan's net of that cell stands for the driver's output.
proc unbuffered_driver {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
foreach gate $eco_gates {
    lassign $gate name master origin connections outputs
    foreach connection $connections {
        lassign $connection pin ref
        if {$pin in $outputs && [lindex $ref 0] eq "net"} {
            set output_of([lindex $ref 1]) $gate
        }
    }
}
set kept_ports {}
set reused {}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin ref
    if {$name ne "" || [lindex $ref 0] ne "net" || ![info exists output_of([lindex $ref 1])]} {
        continue
    }
    lassign $output_of([lindex $ref 1]) gate_name master origin connections
    set driver [unbuffered_driver [[$block findBTerm $pin] getNet]]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} {
        continue
    }
    set same 1
    foreach connection $connections {
        lassign $connection gate_pin gate_ref
        set iterm [[$driver getInst] findITerm $gate_pin]
        if {[lindex $gate_ref 0] eq "net" && $gate_ref eq $ref} {
            continue
        }
        if {[lindex $gate_ref 0] ni {reg port} || [$iterm getNet] ne [plan_net $gate_ref]} {
            set same 0
        }
    }
    if {$same} {
        set alias([lindex $ref 1]) [$driver getNet]
        lappend kept_ports $pin
        lappend reused $gate_name
    }
}
puts "netlist: [llength $kept_ports] ports keep their drivers"

# the cones' gates
foreach gate $eco_gates {
    lassign $gate name master origin connections
    if {$name in $reused} {
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "netlist: $master for $origin"
    }
    foreach connection $connections {
        lassign $connection pin ref
        if {[lindex $ref 0] ne "open"} {
            [$inst findITerm $pin] connect [plan_net $ref]
        }
    }
}

# each changed register input and port takes its new cone, and its old cone is left without loads
set old_nets {}
set joined 0
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin ref
    set net [plan_net $ref]
    if {$name ne ""} {
        set iterm [[$block findInst [db_name $name]] findITerm $pin]
        set old [$iterm getNet]
        if {$old eq $net} {
            continue
        }
        if {$old ne "NULL"} {
            lappend old_nets [$old getName]
            $iterm disconnect
        }
        $iterm connect $net
        incr joined
        continue
    }

    # a port keeps its output buffer, whose input moves; a port without one moves itself
    if {$pin in $kept_ports} {
        continue
    }
    set bterm [$block findBTerm $pin]
    set port_net [$bterm getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [$port_net getITerms]] == 1} {
        set iterm [[$driver getInst] findITerm A]
        set old [$iterm getNet]
        if {$old eq $net} {
            continue
        }
        lappend old_nets [$old getName]
        $iterm disconnect
        $iterm connect $net
    } else {
        if {$port_net eq $net} {
            continue
        }
        lappend old_nets [$port_net getName]
        $bterm disconnect
        $bterm connect $net
    }
    incr joined
}

# gates that drive nothing any more go, back through their inputs; registers and blocks stay
set removed [open $build/removed.tsv w]
puts $removed "cell\tmaster\tx_um\ty_um"
set dbu [$block getDbUnitsPerMicron]
set swept 0
set touched {}
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        lappend touched [$net getName]
        continue
    }
    set kept 0
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} [$master getName]] || [$master isBlock]} {
            puts "netlist: [$inst getName] ([$master getName]) drives nothing now and is kept"
            incr kept
            continue
        }
        set live 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$iterm isSpecial] || [$other getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal] && $other ne $net && [llength [$other getITerms]] > 1} {
                set live 1
            }
            if {[$iterm isInputSignal]} {
                lappend inputs [$other getName]
            }
        }
        if {$live} {
            incr kept
            continue
        }
        lassign [$inst getLocation] x y
        puts $removed [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [$master getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other ne "NULL" && [$iterm isOutputSignal] && $other ne $net} {
                $iterm disconnect
                if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
                    odb::dbNet_destroy $other
                }
            }
        }
        odb::dbInst_destroy $inst
        incr swept
        set old_nets [concat $old_nets $inputs]
    }
    if {!$kept} {
        odb::dbNet_destroy $net
    }
}
close $removed

# plan nets that a kept driver stands for are left empty
foreach net [$block getNets] {
    if {[string match eco_net_* [$net getName]] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# the nets whose pins changed, for the routing stage
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched [$net getName]
            }
        }
    }
}
set output [open $build/touched_nets.txt w]
puts $output [join [lsort -unique $touched] \n]
close $output

puts "netlist: [llength $eco_new_registers] new registers, [expr {[llength $eco_gates] - [llength $reused]}] gates, $ties tie cells,\
      $joined inputs and ports joined to their new cones, $swept cells of the old cones removed"

write_db $build/7_1_netlist.odb
