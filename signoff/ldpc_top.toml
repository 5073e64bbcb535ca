include = "signoff/ldpc_top.limits.toml"
design = "design.json"

# eight engines and the top's own logic, so every tool gets twice its time
patience = 2

# builds of both levels, where make puts them unless given with -D
[vars]
top = "build/ldpc_top"
engine = "build/ldpc_engine"
engine_report = "build/signoff/ldpc_engine/report.json"

[files]
synth = "$top/synth/1_synth.v"
odb = "$top/final/6_final.odb"
gds = "$top/final/6_final.gds"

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
names = ["s_axil_bresp[0]", "s_axil_rresp[0]", "s_axil_rdata[5]", "s_axil_rdata[6]", "s_axil_rdata[7]",
         "s_axil_rdata[16]", "s_axil_rdata[17]", "s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[20]",
         "s_axil_rdata[21]", "s_axil_rdata[22]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]",
         "s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]",
         "s_axil_rdata[31]"]
reason = "bit 0 of both responses, which carry only OKAY and SLVERR, and the read data bits that no register has"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[power]
workload = "test=workload"
