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
set input [open $sdc_file]
set constraints [read $input]
close $input
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set model_sdc $build_dir/${level}_$corner.model.sdc
set output [open $model_sdc w]
puts -nonewline $output $constraints
close $output

# The top's synthesis reads a view of the placed block, which needs only its pins
if {$source == "place"} {
  read_sdc $model_sdc
  set_wire_parasitics
  estimate_parasitics -placement
  file mkdir $build_dir/views_place
  write_timing_model -library_name ${level}_$corner $build_dir/views_place/${level}_$corner.lib
  write_abstract_lef -bloat_occupied_layers $build_dir/views_place/$level.lef
  exit
}

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

file mkdir $build_dir/views
set model_lib $build_dir/views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $model_lib
report_clock_latency > $reports_dir/abstract_${corner}_latency.txt
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
}
