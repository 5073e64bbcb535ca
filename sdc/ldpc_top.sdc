set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
}
if {$mode ni {func sleep shift}} {
    error "ldpc_top.sdc: unknown mode $mode"
}

set period 888.8
if {$mode eq "shift"} {
    set period 10000.0
}

# core clock
create_clock -name clk -period $period [get_ports clk]

# configuration clock
set cfg_clock_pin [get_pins -quiet {u_clock_mux.u_cell/Y u_clock_mux/u_cell/Y}]
if {$mode ne "shift"} {
    # cfg_clk is created on the bypass mux after the divider register, because a generated clock on the register's
    # own output stops the tree builder. In shift the mux passes clk, so cfg_clk is not created there.
    create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 $cfg_clock_pin
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# macros with a typical view only
foreach master {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells]} {
        set_timing_derate -cell_delay -early 0.90 $cells
        set_timing_derate -cell_delay -late 1.10 $cells
    }
}

# test mode by case analysis
if {$mode eq "shift"} {
    # scan shift runs with the test-mode bypasses selected, which also holds clamps and gating off
    set_case_analysis 1 [get_ports test_mode]
    # shift paths only, capture is timed in func
    set_case_analysis 1 [get_ports scan_en]
} else {
    # test_mode is static and 0 in mission mode, so cfg_clk comes from the divider
    set_case_analysis 0 [get_ports test_mode]
    # mission mode times capture, never shift
    set_case_analysis 0 [get_ports scan_en]
}

# scan data into the engines
# With scan_en at 0 the engines' scan flops take their functional inputs, but the engine's view puts no condition
# on its scan_in checks, so the shift paths through the lockup latches are cut in func and sleep and timed in shift.
# Proof: the port scan_en is 0 in func and sleep, and check-clamps shows on the netlist that each engine's scan_en
# pin is that port through its gating gate, which gives 0 for a 0 whatever the clamps do.
if {$mode ne "shift"} {
    set_false_path -to [get_pins u_engine_*/scan_in*]
}

# clamp registers in sleep
# In func the clamp registers are timed as data. In sleep VDD_DEC is cut, so every station's clamp register is fixed
# at 1 (its QN at 0) and no path through an engine pin is timed.
if {$mode eq "sleep"} {
    set clamp_registers {}
    foreach register [all_registers -cells] {
        if {[string match {*u_station*clamp*} [get_full_name $register]]} {
            lappend clamp_registers $register
        }
    }
    if {[llength $clamp_registers] != 4} {
        error "ldpc_top.sdc: found [llength $clamp_registers] station clamp registers, not 4"
    }
    foreach register $clamp_registers {
        foreach pin [get_pins -of_objects $register -filter "direction == output"] {
            if {[get_property $pin lib_pin_name] eq "QN"} {
                # clamp register set, engines off
                set_case_analysis 0 $pin
            } else {
                # clamp register set, engines off
                set_case_analysis 1 $pin
            }
        }
    }
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# port reference
# Port budgets count from the mean clock arrival at the top's own registers, which at_mean_arrival finds where the
# engines are read as macros. Flat timing reads them as netlists, so it sets port_reference_command to a command that
# returns the clock pin of the reference register chosen from the top's registers alone.
proc port_reference {clock} {
    if {[info exists ::port_reference_command]} {
        return [list -clock $clock -reference_pin [{*}$::port_reference_command $clock]]
    }
    return [at_mean_arrival $clock]
}

set asynchronous [get_ports {rst_n s_axil_aresetn dec_pgood}]
set llr_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set llr_outputs [get_ports s_axis_tready]
set result_inputs [get_ports m_axis_tready]
set result_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set config_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready
    s_axil_araddr* s_axil_arvalid s_axil_rready}]
set config_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
    s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set other_inputs [get_ports {test_mode scan_en scan_in*}]
set other_outputs [get_ports {cfg_phase dec_pwr_req scan_out*}]

# port budgets in shift
if {$mode eq "shift"} {
    set outside [port_reference clk]
    set inputs [concat $llr_inputs $result_inputs $config_inputs $other_inputs]
    set outputs [concat $llr_outputs $result_outputs $config_outputs $other_outputs]
    set_input_delay {*}$outside -min 0 $inputs
    set_input_delay {*}$outside -max 3000 $inputs
    set_output_delay {*}$outside -min 0 $outputs
    set_output_delay {*}$outside -max 3000 $outputs
}

# port budgets in func and sleep
if {$mode ne "shift"} {
    set outside [port_reference clk]
    set config_outside [port_reference cfg_clk]

    # llr input
    set_input_delay {*}$outside -min 0 $llr_inputs
    set_input_delay {*}$outside -max 578 $llr_inputs
    set_output_delay {*}$outside -min 0 $llr_outputs
    set_output_delay {*}$outside -max 578 $llr_outputs

    # result output
    set_input_delay {*}$outside -min 0 $result_inputs
    set_input_delay {*}$outside -max 400 $result_inputs
    set_output_delay {*}$outside -min 0 $result_outputs
    set_output_delay {*}$outside -max 400 $result_outputs

    # configuration
    set_input_delay {*}$config_outside -min 0 $config_inputs
    set_input_delay {*}$config_outside -max 889 $config_inputs
    set_output_delay {*}$config_outside -min 0 $config_outputs
    set_output_delay {*}$config_outside -max 889 $config_outputs

    # phase, power request and test
    set_input_delay {*}$outside -min 0 $other_inputs
    set_input_delay {*}$outside -max 444 $other_inputs
    set_output_delay {*}$outside -min 0 $other_outputs
    set_output_delay {*}$outside -max 444 $other_outputs
}

# asynchronous inputs
# rst_n and s_axil_aresetn assert the reset synchronizers asynchronously and dec_pgood enters a two-stage
# synchronizer, so none of them has a clock edge to meet. Each gets a zero delay on the clock of the logic it
# reaches, and its wires are bounded to one period instead of a budget.
set config_clock [expr {$mode eq "shift" ? "clk" : "cfg_clk"}]
set_input_delay 0 -clock clk [get_ports {rst_n dec_pgood}]
set_input_delay 0 -clock $config_clock [get_ports s_axil_aresetn]
set_max_delay 888.8 -ignore_clock_latency -from $asynchronous
# no asynchronous source can honour a hold check against clk or cfg_clk
set_false_path -hold -from $asynchronous
