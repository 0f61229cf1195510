# Copy lane, functional mode (times in ps, loads in fF)

# Clock
set clk_period 1111

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The bank SRAMs have only a typical view, so they carry 10% on each side instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
# The same typical-only view, late side.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports *]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# Every lane port is registered at its pin, and so is its partner in the top. We give each side half the
# period (555.5 ps), so the top has room for about 100 um of band wiring after its clock-to-Q and the lane
# keeps 555.5 - 30 = 525.5 ps for its pin buffer and setup.
set band_budget [expr {0.5 * $clk_period}]

# Granule ops
set_input_delay {*}$clk_reference -max $band_budget [get_ports {op_valid op_data[*]}]
set_input_delay {*}$clk_reference -min 0 [get_ports {op_valid op_data[*]}]
set_output_delay {*}$clk_reference -max $band_budget [get_ports op_ready]
set_output_delay {*}$clk_reference -min 0 [get_ports op_ready]

# Watermark and oldest op
set_input_delay {*}$clk_reference -max $band_budget [get_ports {frontier[*]}]
set_input_delay {*}$clk_reference -min 0 [get_ports {frontier[*]}]
set_output_delay {*}$clk_reference -max $band_budget [get_ports {low_valid low_byte[*]}]
set_output_delay {*}$clk_reference -min 0 [get_ports {low_valid low_byte[*]}]

# Source reads
set_output_delay {*}$clk_reference -max $band_budget [get_ports {read_valid read_granule[*] read_slot}]
set_output_delay {*}$clk_reference -min 0 [get_ports {read_valid read_granule[*] read_slot}]
set_input_delay {*}$clk_reference -max $band_budget [get_ports {read_rvalid0 read_rdata0[*] read_rvalid1 read_rdata1[*]}]
set_input_delay {*}$clk_reference -min 0 [get_ports {read_rvalid0 read_rdata0[*] read_rvalid1 read_rdata1[*]}]

# Served reads
set_input_delay {*}$clk_reference -max $band_budget [get_ports {serve_valid serve_index[*] serve_tag[*]}]
set_input_delay {*}$clk_reference -min 0 [get_ports {serve_valid serve_index[*] serve_tag[*]}]
set_output_delay {*}$clk_reference -max $band_budget [get_ports {serve_rvalid serve_rtag[*] serve_rdata[*]}]
set_output_delay {*}$clk_reference -min 0 [get_ports {serve_rvalid serve_rtag[*] serve_rdata[*]}]

# Drain
set_input_delay {*}$clk_reference -max $band_budget [get_ports {drain_valid drain_index[*]}]
set_input_delay {*}$clk_reference -min 0 [get_ports {drain_valid drain_index[*]}]
set_output_delay {*}$clk_reference -max $band_budget [get_ports {drain_rvalid drain_rdata[*]}]
set_output_delay {*}$clk_reference -min 0 [get_ports {drain_rvalid drain_rdata[*]}]

# Statistics
set_output_delay {*}$clk_reference -max $band_budget [get_ports {defer_count[*] defer_event}]
set_output_delay {*}$clk_reference -min 0 [get_ports {defer_count[*] defer_event}]

# Reset
# rst_n comes from a reset register in the top and is registered again at this pin, so it is timed like
# the band ports.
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
