# Copy lane, placed four times in the engine
kind = "block"
kit = "asap7"
cells = 40000                  # ceiling: twice the planned 20,000

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% per rail

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.5 }
