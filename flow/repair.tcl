# Timing repair after the tree, with the constraints read again, at both corners
source flow/common.tcl
load_stage_corners chains

# The port delays now count from the registers' mean clock arrival, which is
# measured when the constraints are read
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $repair_dont_use
remove_dangling_ties
set hold_margin 8
set placement_options {}
source_level_settings repair
estimate_parasitics -placement
# ... and read again with the parasitics (common.tcl)
reread_flow_constraints

set report $reports_dir/repair_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
puts [exec cat $report]

# The top's long clock wires get their repeaters here, before its timing
# repair, and again after the design repair, which buffers long nets: the ECO
# stage found six on run 31's route and mended them with a
# detailed route of the whole top (64 minutes in run 41), and the hold
# repair after a repeater needs its delay (common.tcl).
proc legalize_repeaters {} {
  global placement_options
  set_placement_padding -global -left 1 -right 1
  detailed_placement {*}$placement_options
}
proc top_clock_repeaters {when} {
  global level
  if {$level != "dcmp_engine"} {
    return
  }
  set wires [long_clock_wires]
  foreach wire $wires {
    puts [format "repair: %s, long clock wire %s to %s, %.1f um" $when {*}[lrange $wire 0 1] [lindex $wire 4]]
  }
  set left [add_clock_repeaters $wires clkrepeat_repair legalize_repeaters]
  puts "repair: $when, [llength $wires] long clock wires, [llength $left] still long"
  estimate_parasitics -placement
}
top_clock_repeaters "before the design repair"

# a buffer at every switching port, which also gives hold repair a net to work on
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design -slew_margin 10 -cap_margin 10
top_clock_repeaters "after the design repair"
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 40 -verbose

set_placement_padding -global -left 1 -right 1
detailed_placement {*}$placement_options
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
# The head of the report, read here: a head in a pipe stops tail with a
# broken pipe once the report outgrows the pipe's buffer
set input [open $report]
puts [join [lrange [split [read $input] "\n"] 4 23] "\n"]
close $input
count_report $reports_dir/repair_cells.txt

global_connect
save_stage repair
