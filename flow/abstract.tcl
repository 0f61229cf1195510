# Partition views for the top: abstract LEF and a timing model, one corner a session
source flow/common.tcl
set corner $::env(ABSTRACT_CORNER)
load_stage place $corner
read_sdc $sdc_file
set_wire_parasitics

# The model must not carry the input driver into its arcs, or the top reads
# hold through this block about 25 ps too well. Ideal drive replaces the SDC's.
set_drive 0 [all_inputs]

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
