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

[[allow]]
what = "constant_output"
names = ["fetch_data[38]", "fetch_data[39]", "fetch_data[4*]", "fetch_data[5*]", "fetch_data[6*]"]
reason = "a fetch request keeps bits 63 to 38 at zero"

[[allow]]
what = "unread_input"
names = ["reg_wdata[1*]", "reg_wdata[2*]", "reg_wdata[3*]", "tl_data[5*]", "tl_data[6*]"]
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
from = ["u_unpack*.po_data[21*]", "u_unpack*.po_data[22*]", "u_unpack*.po_data[23*]", "u_unpack*.po_data[24*]", "u_unpack*.po_data[25*]"]
reason = "primitive bits 255 to 210 are tied to zero inside the partition, so its timing view gives them no clock"
