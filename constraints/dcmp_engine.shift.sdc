# Tongariro-DCMP engine, scan shift (times in ps, loads in fF)

# Clocks
# Both clocks shift at 100 MHz from their own ports, in phase.
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name axil_clk -period $shift_period [get_ports axil_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is not held by case analysis: it is timed as data at 100 MHz, against its 2000 ps budget below, to
# the SE pin of every scan flop and the test enable of every clock gate, and so are the chains and the capture paths.

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports *]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set axil_reference [at_mean_arrival axil_clk]
set port_budget [expr {0.2 * $shift_period}]

# Scan
# The tester takes 20% of the shift period on each side, 2000 ps, which leaves 7970 ps inside.
set_input_delay {*}$clk_reference -max $port_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_reference -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$clk_reference -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_reference -min 0 [get_ports {scan_out[*]}]

# Streams and interrupt
# Functional ports carry the same 2000 ps as the scan ports while shifting.
set_input_delay {*}$clk_reference -max $port_budget [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set_input_delay {*}$clk_reference -min 0 [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set_output_delay {*}$clk_reference -max $port_budget [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid irq}]
set_output_delay {*}$clk_reference -min 0 [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid irq}]

# AXI4-Lite slave
set_input_delay {*}$axil_reference -max $port_budget [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$axil_reference -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$axil_reference -max $port_budget [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$axil_reference -min 0 [get_ports -filter "direction == output" s_axil_*]

# Resets
# rst_n and axil_rst_n are asynchronous and feed only the first stage of their two-flop synchronizers, so
# they get no input delay and no clock check. The bounds start at the pins.

# Bound rst_n to 1 ns from its pin to the core reset synchronizer, which keeps that synchronizer near the pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check on rst_n, because it has no timing relation to clk and the synchronizer takes either edge.
set_false_path -hold -from [get_ports rst_n]

# Bound axil_rst_n to 1 ns from its pin to the AXI4-Lite reset synchronizer, for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_ports axil_rst_n]
# Drop the hold check on axil_rst_n, because it has no timing relation to axil_clk.
set_false_path -hold -from [get_ports axil_rst_n]
