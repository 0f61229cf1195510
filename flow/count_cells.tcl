# Cell count of the synthesized netlist, for the plan's per-level figures
source flow/common.tcl
set partition_views views_place

read_physical
read_timing
read_verilog $build_dir/synth.v
link_design $level

count_report $reports_dir/synth_cells.txt
puts [exec cat $reports_dir/synth_cells.txt]
