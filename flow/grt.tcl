# Global route, then repair with global-route parasitics
source flow/common.tcl
load_stage_corners repair

set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $repair_dont_use

# Repair on the routed estimate, twice: the first round's new routes lengthen
# some nets again (slews of 420 ps on a 47-pin net in the lane).
set rounds {1 2}
set hold_repair 1
# The partitions' hold target after the route is 6 ps (ECO stage). Between this
# estimate and the extraction, endpoints under 20 ps lost up to 7.9 ps in the
# lane and 10.6 ps in the decoder (runs 44 and 45), so the margin is 15 ps.
set hold_margin 15
set placement_options {}
# Drivers over this fraction of the slew limit are sized up after
# repair_design in each round (0: none)
set slew_size_fraction 0
# The hold repair times the global routes' parasitics annotated from a file
# (1), or the global routes themselves (0); see annotate_global_routes.
set annotate_routes 0
# The legalizer's padding stays set in the session after each round's
# legalization, and the resizer's own legalization honours it. A padding here
# is set for the repairs of the next round; empty leaves the legalization's.
set repair_padding {}
source_level_settings grt

set_global_routing_layers
global_route -allow_congestion -congestion_report_file $reports_dir/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
# the port delays' reference on the global route (common.tcl)
reread_flow_constraints

set report $reports_dir/grt_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
puts [exec cat $report]

# With annotate_routes, the hold repair times the parasitics of the global
# routes, written out and annotated, and estimates only the nets that it makes
# or changes, on Steiner trees; their routes are made at the end of the round.
# On the global routes themselves the resizer routes again after each buffer,
# and each of those updates runs FastRoute's passes over the whole routing grid
# (0.57 um cells on the top): 1 to 5 s a buffer, 66 minutes for the top's 1,529 hold buffers in run
# 50's stage replayed alone. The annotated delays read 1 to 3% under the
# global routes' own on the top's long paths and leave the port nets without
# wires, so the design and setup repairs keep the global routes (with every
# repair on the annotation, a global route of the result read setup -3.9 ps
# and three slews of 530 to 556 ps).
proc annotate_global_routes {} {
  global build_dir
  estimate_parasitics -global_routing -spef_file $build_dir/grt_estimate.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/grt_estimate_$corner.spef
  }
  est::set_parasitics_src placement
}
foreach round $rounds {
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 15
  if {$slew_size_fraction > 0} {
    size_up_slew_drivers $slew_size_fraction grt
  }
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
  if {$hold_repair} {
    if {$annotate_routes} {
      annotate_global_routes
    }
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20 -verbose
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement {*}$placement_options
  if {$repair_padding != ""} {
    set_placement_padding -global -left $repair_padding -right $repair_padding
  }
  global_route -end_incremental -congestion_report_file $reports_dir/grt_congestion_$round.rpt -verbose
  estimate_parasitics -global_routing
}
set_placement_padding -global -left 1 -right 1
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
