# Detailed route and fill
source flow/common.tcl
load_stage grt

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
detailed_route -output_drc $reports_dir/route_drc.rpt -droute_end_iter 40 -save_guide_updates -verbose 1

write_db $build_dir/route_unfilled.odb

# Plain fillers only, of every Vt: decap cells put in after routing can break
# spacing to the wires already there, and the placer wants a filler of each
# row's implant.
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL \
  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

check_antennas -report_file $reports_dir/route_antennas.rpt
save_stage route
