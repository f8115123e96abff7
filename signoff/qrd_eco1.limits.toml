# Denbigh-QRD sign-off limits, functional ECO 1 on the 1.0 GHz block
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0

# compute clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

# register ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# input and output streams
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# upstream and downstream peer links
[[timing.port]]
name = ["up_*", "dn_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# local triangularization throughput
[[goal]]
figure = "local_cycle_budget"
value = "bench_local_cycles * bench_rotation_cells"
max = 14800

# eight 256x64 banks
[[goal]]
figure = "macro_area_um2"
min = 5617
max = 5619

# outline at 48% starting utilization of the frozen netlist, about 40,900 um2,
# with room for the core's snap to the site and row grid
[[goal]]
figure = "die_area_um2"
min = 40300
max = 41500
