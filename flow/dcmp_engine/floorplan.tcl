# Engine floorplan: decoder, four lanes round the band, and the top's own regions
source flow/common.tcl

read_physical
read_timing
read_verilog $build_dir/synth.v
link_design $level
read_sdc $sdc_file

# The lanes' pins lie on M5 tracks (0.048 um pitch) of their own frame. A lane
# in R0 or MX stays on the top's tracks at a multiple of the pitch, one in MY
# or R180 at an odd multiple of half the pitch.
proc snap_up {value pitch offset} {
  return [expr {$offset + $pitch * ceil(($value - $offset) / $pitch - 1e-9)}]
}

# Place a block at the lower-left corner of its placed outline
proc place_partition {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts "partition: [$inst getName] $orientation at [box_text [$inst getBBox]]"
}

proc box_text {box} {
  return [format "(%.3f, %.3f) (%.3f, %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Outline from the partitions, west to east in data-flow order: a 6 um strip
# for the input port registers, the decoder, then two lane columns with 10 um
# plain channels and a 10 um strip at the east edge. The band between the lane
# rows is seven strap pitches (42 um), so the upper lanes also start on a pitch.
set decoder [lindex [macros_of dcmp_decoder] 0]
set lanes [macros_of dcmp_lane]
set decoder_width [um [[$decoder getMaster] getWidth]]
set decoder_height [um [[$decoder getMaster] getHeight]]
set lane_width [um [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [um [[[lindex $lanes 0] getMaster] getHeight]]
set west_strip 6.0
set channel 10.0
set band $band_height
set decoder_x $west_strip
set west_lane_x [snap_up [expr {$decoder_x + $decoder_width + $channel}] 0.048 0.0]
set east_lane_x [snap_up [expr {$west_lane_x + $lane_width + $channel}] 0.048 0.024]
set band_y0 $lane_height
set band_y1 [expr {$lane_height + $band}]
set die_width [expr {0.432 * ceil(($east_lane_x + $lane_width + $channel) / 0.432)}]
set die_height [expr {2 * $lane_height + $band}]
puts [format "outline: %.1f + decoder %.3f + %.0f + lane %.3f + %.0f + lane %.3f + %.0f = %.3f um wide" \
  $west_strip $decoder_width $channel $lane_width $channel $lane_width $channel $die_width]
puts [format "outline: lane %.1f + band %.1f + lane %.1f = %.1f um tall, aspect %.2f, north-west region %.1f um tall" \
  $lane_height $band $lane_height $die_height [expr {$die_width / $die_height}] [expr {$die_height - $decoder_height}]]

set core_height [expr {0.27 * floor(($die_height - 1.08) / 0.27 + 1e-6)}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.54 0.54 [expr {$die_width - 0.54}] [expr {0.54 + $core_height}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Partitions, on the die's edges. Every lane orientation puts its pins on the
# band and its crossbar group next to the hub between the lane columns.
place_partition $decoder $decoder_x 0 R0
set lane_places [dict create \
  0 [list $west_lane_x $band_y1 MX] \
  1 [list $east_lane_x $band_y1 R180] \
  2 [list $west_lane_x 0 R0] \
  3 [list $east_lane_x 0 MY]]
foreach lane $lanes {
  lassign [dict get $lane_places [lane_number $lane]] x y orientation
  place_partition $lane $x $y $orientation
}

# Keep-out for the voltage and process monitor, centred in the band between
# the hub and the drain: no cells, and no wires on M1 to M4. It starts east of
# the crossbar pins of lanes 1 and 3 (x 214.2 to 257.4 um), which would
# otherwise enter the 6 um strips beside it.
set keepout [list 262.0 [expr {$band_y0 + ($band - 30.0) / 2}] 282.0 [expr {$band_y0 + ($band + 30.0) / 2}]]
set block [ord::get_db_block]
set keepout_dbu [lmap value $keepout {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout_dbu
}
puts "keep-out: $keepout"

# Rows are split round the keep-out by hand, as tapcell cuts them only round
# blocks and would otherwise put taps and end caps inside it.
lassign $keepout_dbu keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 || [$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($keep_x0 - $row_x0) / $site_width}]
  set east_x [expr {$row_x0 + $site_width * int(ceil(double($keep_x1 - $row_x0) / $site_width))}]
  set east_sites [expr {($row_x1 - $east_x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
  }
}

# Pins. West: every west port in the north-west region above the decoder,
# since the decoder's abstract blocks M1 to M6 over its whole outline and no
# top wire can cross it. From south to north: the compressed stream (its
# port logic then stands next to the region's other logic, and only the
# decoder's input bus runs down the west strip), scan, clk, then AXI4-Lite,
# interrupt and resets beside the slave. East: the decompressed stream round
# the band.
set north_west_ports [concat [ports_matching {s_axis_*}] [ports_matching {scan_*}] {clk} \
  [ports_matching {s_axil_* irq axil_clk axil_rst_n rst_n}]]
place_edge_pins $north_west_ports west M4 [expr {$decoder_height + 1.0}] [expr {$die_height - 1.0}]
set clock_y [expr {($band_y0 + $band_y1) / 2}]
set output_ports [ports_matching {m_axis_*}]
set output_span [expr {0.36 * [llength $output_ports]}]
place_edge_pins $output_ports east M4 [expr {$clock_y - $output_span / 2}] [expr {$clock_y + $output_span / 2}]

# taps, with a 1 um row halo round the partitions
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1 -halo_width_y 1

report_design_area
save_stage floorplan
