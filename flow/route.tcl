# Detailed route and fill
source flow/common.tcl
load_stage grt

detailed_route -output_drc $reports_dir/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -droute_end_iter 64 -save_guide_updates -verbose 1

# Plain fillers only: decap cells put in after routing can break spacing to
# the wires already there.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

check_antennas -report_file $reports_dir/route_antennas.rpt
save_stage route
