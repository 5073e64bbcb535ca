upf_version 2.1

# supplies
create_supply_port VDD -direction in
create_supply_port VDD_DEC -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_DEC
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_DEC -ports VDD_DEC
connect_supply_net VSS -ports VSS

create_supply_set always_on -function {power VDD} -function {ground VSS}
create_supply_set decoder -function {power VDD_DEC} -function {ground VSS}

# domains
create_power_domain TOP -include_scope -supply {primary always_on}

# engines
# Each engine brings the domain ENGINE of its own power intent, which is loaded from the folder of this file, and the
# top joins VDD_DEC and the shared VSS to its supply pins.
foreach index {0 1 2 3 4 5 6 7} {
    load_upf ldpc_engine.upf -scope u_engine_$index
    connect_supply_net VDD_DEC -ports u_engine_$index/VDD_DEC
    connect_supply_net VSS -ports u_engine_$index/VSS
}

# power states
add_power_state always_on \
    -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}}
add_power_state decoder \
    -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}} \
    -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}} -simstate CORRUPT}
add_power_state TOP \
    -state RUN {-logic_expr {always_on == ON && decoder == ON}} \
    -state SLEEP {-logic_expr {always_on == ON && decoder == OFF}}

# clamps
# The library has no isolation cells, so the clamps are AND gates of the top on VDD, instantiated in the RTL beside
# each engine's pins, one for each engine output in the order below. Station s serves engines 2s and 2s + 1, and its
# net open is 0 while its clamp register is set and test_mode is 0. Each strategy names the existing gates, so no
# cell is inserted. The station's gates that drive the engine's data inputs low while clamped need no strategy.
set outputs {res_valid}
for {set bit 0} {$bit < 81} {incr bit} {
    lappend outputs res_data\[$bit\]
}
lappend outputs res_last res_parity_ok
for {set bit 0} {$bit < 4} {incr bit} {
    lappend outputs res_iters\[$bit\]
}
lappend outputs eng_idle
for {set bit 0} {$bit < 8} {incr bit} {
    lappend outputs scan_out\[$bit\]
}

foreach index {0 1 2 3 4 5 6 7} {
    set station u_station_[expr {$index / 2}]
    set iso $station/g_engine\[[expr {$index % 2}]\]/u_iso
    set gates {}
    set position 0
    foreach output $outputs {
        lappend gates [list $iso/g_output\[$position\]/u_and u_engine_$index/$output]
        incr position
    }
    set_isolation engine_${index}_clamps -domain u_engine_$index/ENGINE -applies_to outputs -location parent \
        -isolation_supply always_on -clamp_value 0 -isolation_signal $station/open -isolation_sense low \
        -instance $gates
}
