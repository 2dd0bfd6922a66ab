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

# reserved bits by name, since * is the only wildcard and a pattern such as tl_data[5*] would take
# live bits 5 and 50 to 53 as well
[[allow]]
what = "constant_output"
names = [
    "fetch_data[38]", "fetch_data[39]", "fetch_data[40]", "fetch_data[41]", "fetch_data[42]", "fetch_data[43]", "fetch_data[44]",
    "fetch_data[45]", "fetch_data[46]", "fetch_data[47]", "fetch_data[48]", "fetch_data[49]", "fetch_data[50]", "fetch_data[51]",
    "fetch_data[52]", "fetch_data[53]", "fetch_data[54]", "fetch_data[55]", "fetch_data[56]", "fetch_data[57]", "fetch_data[58]",
    "fetch_data[59]", "fetch_data[60]", "fetch_data[61]", "fetch_data[62]", "fetch_data[63]",
]
reason = "a fetch request keeps bits 63 to 38 at zero"

[[allow]]
what = "unread_input"
names = [
    "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
    "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
    "tl_data[54]", "tl_data[55]", "tl_data[56]", "tl_data[57]", "tl_data[58]", "tl_data[59]", "tl_data[60]", "tl_data[61]",
    "tl_data[62]", "tl_data[63]",
]
reason = "every register is 16 bits wide or read-only, so write data bits 31 to 16 are not used, and tile-list bits 63 to 54 are reserved"

# resets and the register port
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.meta_q", "u_rst_core.sync_q"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_rst_reg.meta_q", "u_rst_reg.sync_q", "u_rst_reg_core.meta_q", "u_rst_reg_core.sync_q"]
modes = ["func"]
reason = "the register-port reset is released through one synchronizer in clk_reg and one in clk_core, the second for the quiet-time register"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode takes both resets around their synchronizers in shift, so the tester drives them as inputs timed against the clocks, and rst_reg_n reaches the core's quiet-time register that way, a path that the shift constraints bound like the register port's own crossings"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.xreq", "u_regs.xack"]
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.xwdata", "u_reg_if.xaddr", "u_reg_if.xwrite", "u_regs.xrdata"]
reason = "address, write data and the write flag are held while the request is high, and read data while the acknowledge is high, so each side loads them only after the synchronized handshake"

# partition outputs with no arc
[[crossing]]
scheme = "static"
from = [
    "u_unpack*.po_data[210]", "u_unpack*.po_data[211]", "u_unpack*.po_data[212]", "u_unpack*.po_data[213]",
    "u_unpack*.po_data[214]", "u_unpack*.po_data[215]", "u_unpack*.po_data[216]", "u_unpack*.po_data[217]",
    "u_unpack*.po_data[218]", "u_unpack*.po_data[219]", "u_unpack*.po_data[220]", "u_unpack*.po_data[221]",
    "u_unpack*.po_data[222]", "u_unpack*.po_data[223]", "u_unpack*.po_data[224]", "u_unpack*.po_data[225]",
    "u_unpack*.po_data[226]", "u_unpack*.po_data[227]", "u_unpack*.po_data[228]", "u_unpack*.po_data[229]",
    "u_unpack*.po_data[230]", "u_unpack*.po_data[231]", "u_unpack*.po_data[232]", "u_unpack*.po_data[233]",
    "u_unpack*.po_data[234]", "u_unpack*.po_data[235]", "u_unpack*.po_data[236]", "u_unpack*.po_data[237]",
    "u_unpack*.po_data[238]", "u_unpack*.po_data[239]", "u_unpack*.po_data[240]", "u_unpack*.po_data[241]",
    "u_unpack*.po_data[242]", "u_unpack*.po_data[243]", "u_unpack*.po_data[244]", "u_unpack*.po_data[245]",
    "u_unpack*.po_data[246]", "u_unpack*.po_data[247]", "u_unpack*.po_data[248]", "u_unpack*.po_data[249]",
    "u_unpack*.po_data[250]", "u_unpack*.po_data[251]", "u_unpack*.po_data[252]", "u_unpack*.po_data[253]",
    "u_unpack*.po_data[254]", "u_unpack*.po_data[255]",
]
reason = "primitive bits 255 to 210 are tied to zero inside the partition, so its timing view gives them no clock"
