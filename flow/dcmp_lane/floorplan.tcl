# Copy lane floorplan, drawn in the lane's own R0 frame with the band to the north
source flow/common.tcl

read_physical
read_timing
read_verilog $build_dir/synth.v
link_design $level
read_sdc $sdc_file

# outline: the plan's height, the width from 52%
set outline [derive_outline 0.52 [expr {125.0 / 96.0}] $lane_height]
lassign $outline die_x0 die_y0 die_x1 die_y1 core_x0 core_y0 core_x1 core_y1
initialize_floorplan -die_area [lrange $outline 0 3] -core_area [lrange $outline 4 7] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Banks stand on the south edge as two facing pairs. The west bank of a pair is
# mirrored, so that both face the 18 um bank channel with their pins.
set banks [macros_of fakeram_256x64]
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set channel 18.0
set pair_width [expr {2 * $bank_width + $channel}]
set bank_x [list $core_x0 [expr {$core_x0 + $bank_width + $channel}] \
  [expr {$core_x1 - $pair_width}] [expr {$core_x1 - $bank_width}]]
foreach bank $banks x $bank_x orientation {MY R0 MY R0} {
  place_block $bank $x $core_y0 $orientation
}

# Pins, all on the band edge. The crossbar group takes the east end, next to
# the hub in R0; the other orientations carry it there too.
set crossbar_ports [ports_matching {read_* serve_*}]
set other_ports [centre_in [ports_matching * {read_* serve_*}] clk]
set crossbar_start [expr {$die_x1 - 0.192 * [llength $crossbar_ports] - 1.0}]
place_edge_pins $crossbar_ports north M5 $crossbar_start [expr {$die_x1 - 1.0}]
place_edge_pins $other_ports north M5 1.0 [expr {$crossbar_start - 1.0}]

# taps, with a 2 um row halo round the banks
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

report_design_area
save_stage floorplan
