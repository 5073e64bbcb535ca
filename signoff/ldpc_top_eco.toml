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

# release 1.1's routed top, which the ECO changes only where its cones join: the cells of release 1.1's read path
# that the netlist stage removes (its removed.tsv), and on the clock tree the new flops and their leaf buffers. The
# patterns take brackets as a set and have no single-character wildcard, so a bit number stands between two *, and
# the pattern of bit 5 also covers bit 15, which the ECO keeps
[frozen]
start = "$top/eco2/final/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_29118_", "_29121_", "_29122_", "_29123_", "_29124_", "_29125_",
    "_29126_", "_29127_", "_29129_", "_29130_", "_29131_", "_29132_",
    "_29133_", "_29134_", "_29135_", "_29136_", "_29138_", "_29139_",
    "_29140_", "_29141_", "_29142_", "_29143_", "_29144_", "_29145_",
    "_29146_", "_29147_", "_29148_", "_29149_", "_29150_", "_29151_",
    "_29152_", "_29153_", "_29154_", "_29155_", "_29156_", "_29157_",
    "_29158_", "_29159_", "_29160_", "_29161_", "_29162_", "_29163_",
    "_29164_", "_29165_", "_29166_", "_29167_", "_29168_", "_29169_",
    "_29170_", "_29171_", "_29174_", "_29175_", "_29176_", "_29177_",
    "_29178_", "_29179_", "_29180_", "_29181_", "_29182_", "_29183_",
    "_29184_", "_29185_", "_29186_", "_29187_", "_29188_", "_29189_",
    "_29190_", "_29191_", "_29192_", "_31126_", "_31127_", "_31128_",
    "_31129_", "_31130_", "_31191_", "_31192_", "_31659_", "_31660_",
    "_31661_", "_31662_", "_31663_", "configuration_hold_26316685", "configuration_hold_26616688", "configuration_hold_27316695",
    "configuration_hold_28216704", "configuration_hold_29716719", "configuration_hold_29816720", "configuration_hold_29916721", "configuration_hold_30116723", "configuration_hold_30616728",
    "configuration_hold_31816740", "eco_hold_11517183", "eco_hold_11617184", "load_slew5171", "place5199", "place5439",
    "place5651", "place5695", "place5696", "place5787", "place5788", "place5789",
    "place6503", "place6504", "place6682", "place8347", "wire16388", "wire16389",
    "wire5170", "wire5172", "wire5173",
    "eco_clock_*", "u_stats.*",
    "u_regs.count_clear$_SDFF_PN0_", "u_regs.s_axil_rdata*16*$_SDFFE_PN0P_", "u_regs.s_axil_rdata*17*$_SDFFE_PN0P_",
    "u_regs.s_axil_rdata*18*$_SDFFE_PN0P_", "u_regs.s_axil_rdata*19*$_SDFFE_PN0P_", "u_regs.s_axil_rdata*20*$_SDFFE_PN0P_",
    "u_regs.s_axil_rdata*21*$_SDFFE_PN0P_", "u_regs.s_axil_rdata*22*$_SDFFE_PN0P_", "u_regs.s_axil_rdata*23*$_SDFFE_PN0P_",
    "u_regs.s_axil_rdata*24*$_SDFFE_PN0P_", "u_regs.s_axil_rdata*25*$_SDFFE_PN0P_", "u_regs.s_axil_rdata*26*$_SDFFE_PN0P_",
    "u_regs.s_axil_rdata*27*$_SDFFE_PN0P_", "u_regs.s_axil_rdata*28*$_SDFFE_PN0P_", "u_regs.s_axil_rdata*29*$_SDFFE_PN0P_",
    "u_regs.s_axil_rdata*30*$_SDFFE_PN0P_", "u_regs.s_axil_rdata*31*$_SDFFE_PN0P_", "u_regs.s_axil_rdata*5*$_SDFFE_PN0P_",
    "u_regs.s_axil_rdata*6*$_SDFFE_PN0P_", "u_regs.s_axil_rdata*7*$_SDFFE_PN0P_",
]
reason = "the ECO replaces the cones of release 1.1's read data and response registers, whose cells that drive nothing else are removed, and adds the counters' 90 flops on 14 leaf buffers cloned from their units' leaves"
