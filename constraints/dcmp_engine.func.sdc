# Tongariro-DCMP engine, functional mode (times in ps, loads in fF)

# Clocks
set clk_period 1111
set axil_period 2222

create_clock -name clk -period $clk_period [get_ports clk]

# axil_clk is clk divided by two in the controller, so both clocks start at zero and every axil_clk rising edge
# meets a clk rising edge. They stay in one timing group, and a path between them gets one clk period.
create_clock -name axil_clk -period $axil_period -waveform [list 0 [expr {$axil_period / 2}]] [get_ports axil_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Compressed stream
# The DMA fabric takes 445 ps in each direction, which leaves 1111 - 445 - 30 = 636 ps between the pins
# and the port registers on the west edge.
set_input_delay {*}$clk_reference -max 445 [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$clk_reference -min 0 [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$clk_reference -max 445 [get_ports s_axis_tready]
set_output_delay {*}$clk_reference -min 0 [get_ports s_axis_tready]

# Decompressed stream
# The output buffer takes 555 ps in each direction, which leaves 1111 - 555 - 30 = 526 ps between the pins
# and the port registers on the east edge.
set_output_delay {*}$clk_reference -max 555 [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$clk_reference -min 0 [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$clk_reference -max 555 [get_ports m_axis_tready]
set_input_delay {*}$clk_reference -min 0 [get_ports m_axis_tready]

# Interrupt
# 390 ps outside leaves 1111 - 390 - 30 = 691 ps from the irq register to the pin.
set_output_delay {*}$clk_reference -max 390 [get_ports irq]
set_output_delay {*}$clk_reference -min 0 [get_ports irq]

# AXI4-Lite slave
# The interconnect takes 1000 ps of the 2222 ps axil_clk cycle in each direction, which leaves
# 2222 - 1000 - 30 = 1192 ps between the pins and the slave's port registers.
set_input_delay {*}$axil_reference -max 1000 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$axil_reference -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$axil_reference -max 1000 [get_ports -filter "direction == output" s_axil_*]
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

# Scan
# scan_en is held low in functional operation, so its paths are timed only in the shift mode at 100 MHz.
set_case_analysis 0 [get_ports scan_en]
# Every scan port carries 20% of the clk period outside, which leaves 1111 - 222 - 30 = 859 ps inside.
set_input_delay {*}$clk_reference -max [expr {0.2 * $clk_period}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_reference -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$clk_reference -max [expr {0.2 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$clk_reference -min 0 [get_ports {scan_out[*]}]
