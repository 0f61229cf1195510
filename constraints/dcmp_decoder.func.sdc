# Decoder partition, functional mode (times in ps, loads in fF)

# Clock
set clk_period 1111

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The token and table SRAMs have only a typical view, so they carry 10% on each side instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
# The same typical-only views, late side.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports *]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# Every decoder port is registered at its pin, and so is its partner in the top. We give each side half
# the period (555.5 ps), so the top has room for about 100 um of wiring after its clock-to-Q and the
# decoder keeps 555.5 - 30 = 525.5 ps for its pin buffer and setup.
set band_budget [expr {0.5 * $clk_period}]

# Compressed beats
set_input_delay {*}$clk_reference -max $band_budget [get_ports {in_valid in_data[*] in_keep[*] in_last}]
set_input_delay {*}$clk_reference -min 0 [get_ports {in_valid in_data[*] in_keep[*] in_last}]
set_output_delay {*}$clk_reference -max $band_budget [get_ports in_ready]
set_output_delay {*}$clk_reference -min 0 [get_ports in_ready]

# Tokens
set_output_delay {*}$clk_reference -max $band_budget [get_ports {token_valid token_data[*]}]
set_output_delay {*}$clk_reference -min 0 [get_ports {token_valid token_data[*]}]
set_input_delay {*}$clk_reference -max $band_budget [get_ports token_ready]
set_input_delay {*}$clk_reference -min 0 [get_ports token_ready]

# Status
set_output_delay {*}$clk_reference -max $band_budget [get_ports busy]
set_output_delay {*}$clk_reference -min 0 [get_ports busy]

# Reset
# rst_n comes from a reset register in the top and is registered again at this pin, so it is timed like
# the other ports.
set_input_delay {*}$clk_reference -max $band_budget [get_ports rst_n]
set_input_delay {*}$clk_reference -min 0 [get_ports rst_n]

# Scan
# scan_en is held low in functional operation, so its paths are timed only in the shift mode at 100 MHz.
set_case_analysis 0 [get_ports scan_en]
# The chains run straight from the engine's scan pins to this partition's pins.
set_input_delay {*}$clk_reference -max $band_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_reference -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$clk_reference -max $band_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_reference -min 0 [get_ports {scan_out[*]}]
