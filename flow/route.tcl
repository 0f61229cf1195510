# Detailed route and fill
source flow/common.tcl
load_stage grt

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
detailed_route -output_drc $reports_dir/route_drc.rpt -droute_end_iter 40 -save_guide_updates -verbose 1

write_db $build_dir/route_unfilled.odb

fill_rows

check_antennas -report_file $reports_dir/route_antennas.rpt
save_stage route
