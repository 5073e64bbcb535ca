include = "signoff/ldpc_top.limits.toml"
design = "$eco/design.json"

# eight engines and the top's own logic, so every tool gets twice its time
patience = 2

# builds of both levels and of the ECO, where make puts them unless given with -D
[vars]
eco = "build/ldpc_top_eco"
top = "build/ldpc_top"
engine = "build/ldpc_engine"
engine_report = "build/signoff/ldpc_engine/report.json"

[files]
synth = "$eco/synth/1_synth.v"
odb = "$eco/final/6_final.odb"
gds = "$eco/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ldpc_top.sdc"]

[[mode]]
name = "sleep"
sdc = ["sdc/ldpc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ldpc_top.sdc"]

[[macro]]
name = "ldpc_engine"
lef = "$engine/views/ldpc_engine.lef"
gds = "$engine/final/6_final.gds"
lib = { slow = "$engine/views/ldpc_engine_SS.lib", typical = "$engine/views/ldpc_engine_TT.lib", fast = "$engine/views/ldpc_engine_FF.lib" }
report = "$engine_report"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func", "sleep"]
reason = "block and configuration resets from outside pins, asserted asynchronously and released through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["dec_pgood"]
reason = "supply-good of the board's regulator, asynchronous"

[[allow]]
what = "latch"
names = ["*.u_lockup.u_cell", "scan_lockup_*"]
reason = "lockup latches of the scan chains, after each engine's chain and where a chain of the top's flops changes clock branch"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "bit 0 of both responses, which carry only OKAY and SLVERR"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[power]
workload = "test=workload"

# the ECO's own targets, derived from the patch's cones in the specification (Release 1.2 ECO)
[[goal]]
figure = "cells_added"
max = 740

[[goal]]
figure = "cells_removed"
max = 220

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1125

# release 1.1's routed top, which the ECO changes only where its cones join
[frozen]
start = "$top/eco2/final/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "cells of release 1.1's read path that the ECO removes, and the new flops with their clock leaf buffers"
