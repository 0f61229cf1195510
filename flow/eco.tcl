# Timing ECO on the routed database, with extracted parasitics at both corners.
# The stage runs in two sessions. The first extracts the routed database,
# measures and decides; where a mend is needed it starts the second, which
# reads the first's parasitics, edits and routes again, and never extracts
# before its detailed route: extraction in a session drops the router's
# patches from the database in memory, and a detailed route after it did not
# stay incremental (run 28's decoder: 320,311 violations at 40% of the first
# pass, where the same edit without extraction had none).
source flow/common.tcl
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "measure"}]
load_stage_corners route

set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use

proc read_spef_corners {} {
  global build_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco.spef
  }
}
proc read_extracted {} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  read_spef_corners
}
if {$phase == "measure"} {
  # the database goes out ahead of extraction, as in the final stage
  write_db $build_dir/eco.odb
  read_extracted
} else {
  read_spef_corners
}

set setup_target 0.0
# A partition is held to 6 ps: flat timing read hold inside a block 4 to 6 ps
# worse than the block alone, and run 30's decoder read -1.4 ps in sign-off
# where this stage's extraction read +4.3 ps on the same database.
set hold_target [expr {$level == "dcmp_engine" ? 0.0 : 6.0}]
set hold_margin 3
set mend_allowed 1
source_level_settings eco

set report $reports_dir/eco_${phase}_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
puts [exec cat $report]
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps on extracted parasitics" $setup $hold]

# Leaves that the tree stage left wider than 50 um, which broke the 60 ps
# clock-pin slew at TT (run 28's decoder: 8 flops over 13 x 101 um on one
# BUFx8, 64.8 ps), are split here as the tree stage now does.
set wide [llength [wide_leaves 50]]
puts "eco: $wide clock leaves wider than 50 um"

proc mend {} {
  global setup hold setup_target hold_target hold_margin wide build_dir
  set state [eco_begin]
  if {$wide > 0} {
    split_wide_leaves 50
  }
  if {$setup < $setup_target} {
    repair_timing -setup -setup_margin 0 -verbose
  }
  if {$hold < $hold_target} {
    repair_timing -hold -hold_margin [expr {$hold_target + $hold_margin}] -setup_margin 0 -verbose
  }
  eco_end $state
  write_db $build_dir/eco.odb
  read_extracted
}

# The second session: the same settings, the first session's parasitics
proc start_mend {} {
  global build_dir env
  set log $build_dir/logs/eco_mend.log
  puts "eco: mending in a second session ($log)"
  set env(ECO_PHASE) mend
  if {[catch {exec openroad -no_init -exit -threads $env(THREADS) -log $log flow/eco.tcl >@ stdout 2>@ stderr} error]} {
    puts "eco: the mend session failed: $error"
    exit 1
  }
  exit 0
}

if {!($setup < $setup_target || $hold < $hold_target || $wide > 0)} {
  puts "eco: nothing to mend"
} elseif {!$mend_allowed} {
  puts "eco: a mend is needed but not allowed at this level; the routed database is kept"
} elseif {$phase == "measure"} {
  start_mend
} else {
  mend
}

report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
count_report $reports_dir/eco_cells.txt
check_antennas -report_file $reports_dir/eco_antennas.rpt
save_picture eco
