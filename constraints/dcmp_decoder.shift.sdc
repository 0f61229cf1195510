# Decoder partition, scan shift (times in ps, loads in fF)

# Clock
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is not held by case analysis: it is timed as data at 100 MHz, against the port budget below, to
# the SE pin of every scan flop and the test enable of every clock gate, and so are the chains and the capture paths.

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The token and table SRAMs have only a typical view, so they carry 10% on each side instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
# The same typical-only view, late side.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports *]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# Ports
# As in functional mode, each side of every port gets half the period, 5000 ps while shifting.
set port_budget [expr {0.5 * $shift_period}]

set_input_delay {*}$clk_reference -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$clk_reference -min 0 [all_inputs -no_clocks]
set_output_delay {*}$clk_reference -max $port_budget [all_outputs]
set_output_delay {*}$clk_reference -min 0 [all_outputs]
