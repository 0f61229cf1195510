# Partition views for the top: abstract LEF and a timing model, one corner a session
source flow/common.tcl
set corner $::env(ABSTRACT_CORNER)
load_stage place $corner

# The model is written from the SDC without its driving cell. Left in, the
# BUFx4 is counted into every input arc and, driving the bare clock net, into
# the clock tree path (580 ps at the slow corner), which the top then takes
# off every arc at the pins. set_drive 0 does not override a driving cell.
set input [open $sdc_file]
set constraints [read $input]
close $input
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set model_sdc $build_dir/${level}_$corner.model.sdc
set output [open $model_sdc w]
puts -nonewline $output $constraints
close $output
read_sdc $model_sdc
set_wire_parasitics

estimate_parasitics -placement
set model_lib $build_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $model_lib

# The placed block has no clock tree, so the arcs above are taken against an
# ideal clock, but the clock tree path comes from the bare gated clock nets
# (3.7 ns in the decoder). The top shifts every arc at the pins by that path,
# so it is set to zero here to match the arcs. Views written after the tree
# need propagated clocks and the real path instead.
set input [open $model_lib]
set model [read $input]
close $input
set tree_path {(_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
regsub -all $tree_path $model {\10.0\20.0} model
set output [open $model_lib w]
puts -nonewline $output $model
close $output
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
