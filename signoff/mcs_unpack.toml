include = "signoff/mcs_unpack.limits.toml"
design = "designs/mcs_unpack.json"
patience = 2

[files]
synth = "build/mcs_unpack/synth/mcs_unpack.v"
def = "build/mcs_unpack/final/mcs_unpack.def"
gds = "build/mcs_unpack/final/mcs_unpack.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcs_unpack.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_unpack.shift.sdc"]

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
input_ns = [0.02, 0.5625]
output_ns = [-0.02, 0.5625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 6.0]
output_ns = [-0.02, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# reserved bits by name, since * is the only wildcard and a pattern such as po_data[21*] would take
# live bit 21 as well
[[allow]]
what = "constant_output"
names = [
    "po_data[210]", "po_data[211]", "po_data[212]", "po_data[213]", "po_data[214]", "po_data[215]", "po_data[216]", "po_data[217]",
    "po_data[218]", "po_data[219]", "po_data[220]", "po_data[221]", "po_data[222]", "po_data[223]", "po_data[224]", "po_data[225]",
    "po_data[226]", "po_data[227]", "po_data[228]", "po_data[229]", "po_data[230]", "po_data[231]", "po_data[232]", "po_data[233]",
    "po_data[234]", "po_data[235]", "po_data[236]", "po_data[237]", "po_data[238]", "po_data[239]", "po_data[240]", "po_data[241]",
    "po_data[242]", "po_data[243]", "po_data[244]", "po_data[245]", "po_data[246]", "po_data[247]", "po_data[248]", "po_data[249]",
    "po_data[250]", "po_data[251]", "po_data[252]", "po_data[253]", "po_data[254]", "po_data[255]",
]
reason = "the primitive format keeps bits 255 to 210 at zero"

[[allow]]
what = "unread_input"
names = [
    "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]",
    "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]",
]
reason = "bits 63 to 50 of a command are reserved"
