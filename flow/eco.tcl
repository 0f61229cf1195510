# Timing ECO on the routed database, with extracted parasitics at both corners
source flow/common.tcl
load_stage_corners route

set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use

# Extraction drops the router's patches from the database in memory (run
# 28's decoder read 7,069 M2 min-area markers from an eco.odb saved after it),
# so the database is written before every extraction.
write_db $build_dir/eco.odb

proc read_extracted {} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco.spef
  }
}
read_extracted

set setup_target 0.0
set hold_target 0.0
set hold_margin 3
# The mend stays off at every level for now: detailed routing of a routed
# database after an edit did not stay incremental (run 28's decoder: 12 split
# buffers, 320,311 violations at 40% of the first pass), so the stage only
# measures and reports what it would mend.
set mend_allowed 0
source_level_settings eco

set report $reports_dir/eco_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
puts [exec cat $report]
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps on extracted parasitics" $setup $hold]

# The pins on each signal and clock net, to find the nets that an edit rewires
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# Leaves that the tree stage left wider than 50 um, which broke the 60 ps
# clock-pin slew at TT (run 28's decoder: 8 flops over 13 x 101 um on one
# BUFx8, 64.8 ps), are split here as the tree stage now does.
set wide [llength [wide_leaves 50]]
puts "eco: $wide clock leaves wider than 50 um"

proc mend {} {
  global setup hold setup_target hold_target hold_margin wide top_routing_layer reports_dir
  # Only new and resized cells may move: the rest are locked while the
  # legalizer runs, as are the wires of every net that no change touches.
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  set pins_before [net_pins]

  remove_fillers
  global_route -start_incremental
  if {$wide > 0} {
    split_wide_leaves 50
  }
  if {$setup < $setup_target} {
    repair_timing -setup -setup_margin 0 -verbose
  }
  if {$hold < $hold_target} {
    repair_timing -hold -hold_margin [expr {$hold_target + $hold_margin}] -setup_margin 0 -verbose
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] != [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] == "LOCKED" \
        && [lindex [dict get $before $name] 2] == "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # every net with a new, resized or moved pin, or with pins added or taken
  # off, loses its wire and is routed again
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
  if {[llength $changed] == 0} {
    return
  }
  global_route -end_incremental
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter 20 -verbose 1
  fill_rows
  global build_dir
  write_db $build_dir/eco.odb
  read_extracted
}

if {!($setup < $setup_target || $hold < $hold_target || $wide > 0)} {
  puts "eco: nothing to mend"
} elseif {!$mend_allowed} {
  puts "eco: a mend is needed but not allowed at this level; the routed database is kept"
} else {
  mend
}

report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
count_report $reports_dir/eco_cells.txt
check_antennas -report_file $reports_dir/eco_antennas.rpt
save_picture eco
