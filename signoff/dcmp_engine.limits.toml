# Tongariro-DCMP engine, top level
kind = "block"
kit = "asap7"
cells = 22000                  # ceiling: twice the planned 11,000 cells of the top's own logic
related_clocks = [["clk", "axil_clk"]]

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; each partition holds 1.0

[timing]
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Compressed stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Decompressed stream
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Interrupt
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite, on the divided clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every other port, and every port in scan shift: clocks, resets and scan
# in functional mode, all ports at 100 MHz in shift (20% of 10 ns)
[[timing.port]]
name = "*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_bytes_per_kcycle"
min = 1000

# Outline from RTL freeze: 52% lane and 54% decoder starting utilization with
# the band, strips and channels give 83,008.8 um2; a rectangle about 1.5:1
[[goal]]
figure = "die_area_um2"
max = 83100

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.45
max = 1.55
