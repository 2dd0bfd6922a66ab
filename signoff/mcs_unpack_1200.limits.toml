kind = "block"
kit = "asap7"
cells = 21000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.5
macro_mw.fakeregfile_128x64 = 2.25

[[goal]]
figure = "die_area_um2"
min = 16550
max = 16950
