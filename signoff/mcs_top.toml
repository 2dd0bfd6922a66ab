include = ["signoff/mcs_top.limits.toml", "flow/mcs_top/power_sources.toml"]
design = "designs/mcs_top.json"
patience = 3

[files]
synth = "build/mcs_top/synth/mcs_top.v"
def = "build/mcs_top/final/mcs_top.def"
gds = "build/mcs_top/final/mcs_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "mcs_unpack"
lef = "build/mcs_unpack/final/mcs_unpack.lef"
gds = "build/mcs_unpack/final/mcs_unpack.gds"
lib = { slow = "build/mcs_unpack/final/mcs_unpack_SS.lib", typical = "build/mcs_unpack/final/mcs_unpack_TT.lib", fast = "build/mcs_unpack/final/mcs_unpack_FF.lib" }
report = "build/signoff/mcs_unpack/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# ports that the specification's limits leave to the implementation
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
