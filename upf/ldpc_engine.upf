upf_version 2.1

# supplies
create_supply_port VDD_DEC -direction in
create_supply_port VSS -direction in
create_supply_net VDD_DEC
create_supply_net VSS
connect_supply_net VDD_DEC -ports VDD_DEC
connect_supply_net VSS -ports VSS
create_supply_set decoder -function {power VDD_DEC} -function {ground VSS}

# domain
create_power_domain ENGINE -include_scope -supply {primary decoder}

# power states
# VDD_DEC is switched on the board, so the engine has no switch of its own and follows the rail. Its outputs are
# clamped in the parent, which its own power intent does not describe.
add_power_state decoder \
    -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}} \
    -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}} -simstate CORRUPT}
