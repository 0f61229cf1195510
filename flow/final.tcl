# Hand-off views: database, DEF, netlist, parasitics and GDS
source flow/common.tcl
load_stage eco
source_level_settings final

# The database and DEF go out ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
save_picture final

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
