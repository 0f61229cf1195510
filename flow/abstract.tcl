# Partition views for the top: abstract LEF and a timing model, one corner a session
source flow/common.tcl
set corner $::env(ABSTRACT_CORNER)
set source final
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source $::env(ABSTRACT_SOURCE)
}
load_stage $source $corner
if {$source == "final"} {
  read_spef $build_dir/final.spef
}

# The model is written from the SDC without its driving cell. Left in, the
# BUFx4 is counted into every input arc and, driving the clock port, into the
# clock tree path, which the top then takes off every arc at the pins.
# set_drive 0 does not override a driving cell.
set model_sdc [sdc_without set_driving_cell $build_dir/${level}_$corner.model.sdc]

# The functional SDC holds scan_en at 0, which leaves its pin without checks in
# the model. Left free here, the pin gets its setup and hold checks, so that the
# top's shift mode times scan_en into the partition; in the top's functional
# mode the top's own case analysis holds the pin at 0.
proc read_model_constraints {path} {
  read_sdc $path
  unset_case_analysis [get_ports scan_en]
}

# The top's synthesis reads a view of the placed block, which needs only its pins
if {$source == "place"} {
  read_model_constraints $model_sdc
  set_wire_parasitics
  estimate_parasitics -placement
  file mkdir $build_dir/views_place
  write_timing_model -library_name ${level}_$corner $build_dir/views_place/${level}_$corner.lib
  write_abstract_lef -bloat_occupied_layers $build_dir/views_place/$level.lef
  exit
}

set ::clock_tree_built 1
read_model_constraints $model_sdc
set_propagated_clock [all_clocks]

file mkdir $build_dir/views
set model_lib $build_dir/views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $model_lib
report_clock_latency > $reports_dir/abstract_${corner}_latency.txt

# Each input pin of the model gets the slew limit of the cells behind it
# (cell_slew_limit, 320 ps in every corner). The model is written without one,
# so neither the top's repair nor sign-off held the partitions' inputs to any
# slew: in run 50's top, 1,194 ps at u_lane1/scan_in[0] and 426 ps at
# u_lane3/frontier[10] on the extraction after the route.
set input_slew_limit [cell_slew_limit $corner]
set channel [open $model_lib]
set text [read $channel]
close $channel
set pins [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $input_slew_limit;" text]
if {$pins == 0} {
  error "abstract: no input pin in $model_lib"
}
set channel [open $model_lib w]
puts -nonewline $channel $text
close $channel
puts "abstract: max_transition $input_slew_limit ps on $pins input pins ($corner)"

# Mean clock arrival at the port registers, which the top's tree balances
# against: the view's clock-tree path spans every sink, SRAMs included, and
# its midpoint put the decoder 37 ps late against the lanes (run 26)
set registers [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [string match scan_* $name] || [string match *rst_n* $name]} {
    continue
  }
  foreach inst [through_buffers $net [expr {[$bterm getIoType] == "INPUT" ? "in" : "out"}]] {
    dict set registers [$inst getName] 1
  }
}
set sum 0.0
set count 0
foreach cell [dict keys $registers] {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $cell/CLK] vertices] 0] rise]
  if {[dict exists $arrivals clk]} {
    set sum [expr {$sum + 1e12 * [lindex [dict values [dict get $arrivals clk]] 0]}]
    incr count
  }
}
if {$count == 0} {
  puts "abstract: no port register with a clk arrival"
  exit 1
}
set output [open $build_dir/views/${level}_${corner}_latency.txt w]
puts $output [format "port_registers %d mean_ps %.2f" $count [expr {$sum / $count}]]
close $output
puts [format "abstract: %d port registers, clk arrival mean %.1f ps (%s)" $count [expr {$sum / $count}] $corner]
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
}
