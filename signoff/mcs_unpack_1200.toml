include = "signoff/mcs_unpack_1200.limits.toml"
design = "designs/mcs_unpack_1200.json"
patience = 2

[files]
synth = "build/mcs_unpack_1200/synth/mcs_unpack.v"
def = "build/mcs_unpack_1200/final/mcs_unpack.def"
gds = "build/mcs_unpack_1200/final/mcs_unpack.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcs_unpack_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_unpack_1200.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# partition budgets: the top keeps 60% of the period on its side of every port path, and its
# side of a hold path is credited only with the cross-level clock skew at the fast corner
[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.5]
output_ns = [-0.02, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 6.0]
output_ns = [-0.02, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "constant_output"
names = ["po_data[21*]", "po_data[22*]", "po_data[23*]", "po_data[24*]", "po_data[25*]"]
reason = "the primitive format keeps bits 255 to 210 at zero"

[[allow]]
what = "unread_input"
names = ["cmd_data[5*]", "cmd_data[6*]"]
reason = "bits 63 to 50 of a command are reserved"
