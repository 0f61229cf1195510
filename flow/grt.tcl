# Global route, then repair with global-route parasitics
source flow/common.tcl
load_stage_corners repair

set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $repair_dont_use

set_global_routing_layers
global_route -allow_congestion -congestion_report_file $reports_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
# the port delays' reference on the global route (common.tcl)
reread_flow_constraints

set report $reports_dir/grt_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
puts [exec cat $report]

# Repair on the routed estimate, twice: the first round's new routes lengthen
# some nets again (slews of 420 ps on a 47-pin net in the lane).
set rounds {1 2}
set hold_repair 1
# The partitions' hold target after the route is 6 ps (ECO stage). Between this
# estimate and the extraction, endpoints under 20 ps lost up to 7.9 ps in the
# lane and 10.6 ps in the decoder (runs 44 and 45), so the margin is 15 ps.
set hold_margin 15
set placement_options {}
source_level_settings grt
foreach round $rounds {
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
  if {$hold_repair} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20 -verbose
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement {*}$placement_options
  global_route -end_incremental -congestion_report_file $reports_dir/grt_congestion_$round.rpt -verbose
  estimate_parasitics -global_routing
}
check_placement -verbose

report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes fast -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
count_report $reports_dir/grt_cells.txt

global_connect
save_stage grt
