# Decoder floorplan: input stream from the west, tokens out to the band on the east
source flow/common.tcl

read_physical
read_timing
read_verilog $build_dir/synth.v
link_design $level
read_sdc $sdc_file

# Outline: the plan's height, from the lanes and the band less the north-west
# region, and the width from 54%
set outline [derive_outline 0.54 [expr {62.0 / $decoder_height}] $decoder_height]
lassign $outline die_x0 die_y0 die_x1 die_y1 core_x0 core_y0 core_x1 core_y1
initialize_floorplan -die_area [lrange $outline 0 3] -core_area [lrange $outline 4 7] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Token SRAMs in a column on the east edge, pins facing west, two below and two
# above a gap that carries the token port into the logic. SRAMs that stand one
# above the other keep a gap of 2 um: stacked directly, the upper one's
# rd_out[0] pin, 48 nm above its lower edge, ends next to the lower one's
# obstruction and breaks M4 spacing.
set stack_gap 2.0
set token_srams [macros_of fakeram_256x64]
set sram_width [um [[[lindex $token_srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $token_srams 0] getMaster] getHeight]]
set column_x [expr {$core_x1 - $sram_width}]
set gap_bottom [expr {$core_y0 + 2 * $sram_height + $stack_gap}]
set gap_top [expr {$core_y1 - 2 * $sram_height - $stack_gap}]
set token_y [list $core_y0 [expr {$core_y0 + $sram_height + $stack_gap}] $gap_top \
  [expr {$gap_top + $sram_height + $stack_gap}]]
foreach sram $token_srams y $token_y {
  place_block $sram $column_x $y R0
}

# Table SRAMs one above the other at mid height, the same gap between them,
# pins facing the bit aligner to their west, with the token writer between
# them and the token column.
set table_srams [macros_of fakeram7_128x64]
set table_width [um [[[lindex $table_srams 0] getMaster] getWidth]]
set table_height [um [[[lindex $table_srams 0] getMaster] getHeight]]
set middle_y [expr {($die_y0 + $die_y1) / 2}]
set table_x [expr {($core_x0 + $column_x - $table_width) / 2}]
foreach sram $table_srams y [list [expr {$middle_y - $table_height - $stack_gap / 2}] [expr {$middle_y + $stack_gap / 2}]] {
  place_block $sram $table_x $y R0
}

# Pins: input stream, clock and scan west at mid height, reset north towards
# the reset synchronizers above the decoder, token port east in the gap.
set west_ports [centre_in [ports_matching {in_* clk scan_*} {in_ready}] clk]
lappend west_ports in_ready
set west_span [expr {0.384 * [llength $west_ports]}]
place_edge_pins $west_ports west M4 [expr {$middle_y - $west_span / 2}] [expr {$middle_y + $west_span / 2}]
place_edge_pins {rst_n} north M5 [expr {$die_x1 / 2 - 1}] [expr {$die_x1 / 2 + 1}]
place_edge_pins [ports_matching {token_* busy}] east M4 [expr {$gap_bottom + 1.5}] [expr {$gap_top - 1.5}]

# taps, with a 2 um row halo round the SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

report_design_area
save_stage floorplan
