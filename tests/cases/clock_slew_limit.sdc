# the engine's constraints with a clock-path slew limit below what its tree gives, on which the clock tree check
# must fail (make check-clock-tree-engine TREE_ENGINE_SDC=tests/cases/clock_slew_limit.sdc)
source sdc/ldpc_engine.sdc
set_max_transition -clock_path 60 [get_clocks clk]
