include = "signoff/ldpc_engine.limits.toml"
design = "designs/ldpc_engine.json"

[files]
synth = "build/ldpc_engine/synth/1_synth.v"
odb = "build/ldpc_engine/final/6_final.odb"
gds = "build/ldpc_engine/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ldpc_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ldpc_engine.sdc"]

# engine ports: 55% of the period outside the pin on each side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[power]
workload = "test=workload"

# the engine's own bench, which checks the result pins while res_valid is 0, where the top's stations mask them
[[extra_bench]]
top = "engine_tb"
files = ["tests/unit/engine_tb.sv"]
plusargs = ["+vectors=tests/cases"]
