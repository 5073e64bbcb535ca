read_db $::env(ENGINE_INPUT)
set corner [lindex $::env(ENGINE_SETTINGS) 0]
set ideal [expr {[lindex $::env(ENGINE_SETTINGS) 1] eq "ideal"}]
set stem [file rootname $::env(ENGINE_INPUT)]

# this corner alone, since with several loaded every view gets the slow clock-to-output
set platform $::env(ENGINE_PLATFORM)
source $platform/liberty_suppressions.tcl
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT}_${corner}_nldm_2\[12\]*.lib*]] {
    read_liberty $library
}
foreach memory {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# the constraints without their input driver, which write_timing_model would count into every arc
set source [open $::env(ENGINE_SDC)]
set constraints [open $stem.$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $constraints $line
    }
}
close $source
close $constraints
# a view of the placed engine, for the top's synthesis and early checks, has ideal clocks and no parasitics
set ::clock_tree_built [expr {!$ideal}]
read_sdc $stem.$corner.sdc
if {!$ideal} {
    read_spef $stem.spef
}

# the top's tree gives the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ldpc_engine_$corner -cell_name ldpc_engine $::env(ENGINE_OUTPUT)

# clock arrival at the port registers
# The top clocks its station registers with these registers, not with the engine's latest one, so the view
# carries their arrival, midway between early and late, as a comment that the top's tree stage reads.
set arrivals {}
if {!$ideal} {
    set data_ports [get_ports -quiet {ld_* res_* eng_idle rst_n}]
    foreach pin [concat [get_fanout -from $data_ports -endpoints_only -flat] \
            [get_fanin -to $data_ports -startpoints_only -flat]] {
        if {[get_property $pin is_port]} {
            continue
        }
        set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"] 0]
        if {$clock_pin eq ""} {
            continue
        }
        set early [get_property $clock_pin arrival_min_rise]
        set late [get_property $clock_pin arrival_max_rise]
        dict set arrivals [get_full_name $clock_pin] [expr {($early + $late) / 2.0}]
    }
    if {[dict size $arrivals] < 200} {
        error "timing_model: only [dict size $arrivals] port registers found"
    }
    set times [dict values $arrivals]
    set view [open $::env(ENGINE_OUTPUT) a]
    puts $view [format "/* port_register_arrival_ps count %d mean %.1f min %.1f max %.1f */" [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times]]
    close $view
}

# early clock-to-output arcs in the fast view
# write_timing_model gives each output one clock-to-output arc, from the late path, and the top times its hold with
# the fast view. Even without derates the late path takes the upper end of the Liberty's pin capacitance ranges,
# about 4% slower than the early one (7 ps on res_parity_ok), so the fast view's arcs are moved to the early path.
if {$corner eq "FF"} {
    unset_timing_derate
    set shifts {}
    foreach port [get_ports -filter "direction == output"] {
        foreach edge {rise fall} {
            set ends {}
            foreach side {min max} {
                set path [lindex [find_timing_paths -path_delay $side -${edge}_to $port] 0]
                if {$path ne ""} {
                    lappend ends [get_property [lindex [get_property $path points] end] arrival]
                }
            }
            if {[llength $ends] == 2} {
                dict set shifts [get_name $port] $edge [expr {[lindex $ends 1] - [lindex $ends 0]}]
            }
        }
    }

    set handle [open $::env(ENGINE_OUTPUT)]
    set lines [split [read $handle] \n]
    close $handle
    set pin ""
    set clocked 0
    set table ""
    set moved 0
    set edited {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set clocked 0
        }
        if {[regexp {timing_type : (\w+);} $line -> type]} {
            set clocked [expr {$type eq "rising_edge"}]
        }
        if {$clocked && [regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
            if {![dict exists $shifts $pin $table]} {
                error "timing_model: no clock-to-output path to $pin ($table)"
            }
        }
        if {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
            set shift [dict get $shifts $pin $table]
            set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $shift}]}]
            set line $head[join $values ,]$tail
            set table ""
            incr moved
        }
        lappend edited $line
    }
    set expected 0
    dict for {port edges} $shifts {
        incr expected [dict size $edges]
    }
    if {$moved == 0 || $moved != $expected} {
        error "timing_model: moved $moved clock-to-output tables, but found $expected clock-to-output paths"
    }
    set handle [open $::env(ENGINE_OUTPUT) w]
    puts -nonewline $handle [join $edited \n]
    close $handle
}
