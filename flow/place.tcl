# Global placement, repair and legalization, with a first look at timing
source flow/common.tcl
load_stage scan
read_sdc $sdc_file
set_wire_parasitics

# Repair may not add SLVT cells: synthesis already takes the level close to
# the specification's 28%.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# one tie cell for each constant pin
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 [get_lib_pins $tie]
}

# Global placement. The resizer strings a net as wide as scan_en through a
# chain of buffers (17 deep, 940 ps, in a first run), so it is kept off that
# net here and the net gets a two-level tree by tiles below.
set scan_enable [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]
set_dont_touch $scan_enable
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
unset_dont_touch $scan_enable

# One buffer for the loads of each square tile, placed at their centre
proc buffer_by_tiles {net tile buffer_cell} {
  set groups [dict create]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set key [list [expr {int([um $x] / $tile)}] [expr {int([um $y] / $tile)}]]
    dict lappend groups $key $pin
  }
  dict for {key pins} $groups {
    lassign $key column row
    set centre [list [expr {($column + 0.5) * $tile}] [expr {($row + 0.5) * $tile}]]
    set name scan_en_${tile}_${column}_$row
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins -location $centre \
      -buffer_name ${name}_buffer -net_name $name
  }
  puts "scan_en: [dict size $groups] buffers for tiles of $tile um"
}
buffer_by_tiles $scan_enable 10 BUFx6f_ASAP7_75t_L
buffer_by_tiles $scan_enable 40 BUFx12f_ASAP7_75t_L

# electrical repair and legalization
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# congestion estimate from a global route, with the platform's 25% adjustment
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/place_congestion.rpt

# timing at the slow corner with ideal clocks and placement parasitics
estimate_parasitics -placement
set report $reports_dir/place_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} >> $report
set registers [all_registers -edge_triggered]
set file [open $report a]
puts $file "\nRegister to register"
close $file
report_checks -path_delay max -from $registers -to $registers -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -from $registers -to $registers -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [exec head -4 $report]
count_report $reports_dir/place_cells.txt

# supplies of the buffers and ties added here
global_connect
save_stage place
