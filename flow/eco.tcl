# Timing ECO on the routed database, with extracted parasitics at both corners.
# The first session extracts the routed database, measures and decides; where
# a mend is needed it starts others, which read the parasitics of the session
# before, edit and route again, and never extract before their detailed route:
# extraction in a session drops the router's patches from the database in
# memory, and a detailed route after it did not stay incremental (run 28's
# decoder: 320,311 violations at 40% of the first pass, where the same edit
# without extraction had none).
source flow/common.tcl
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "measure"}]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
# a later round starts from the round before, and the swap session from the
# measure session's copy of the route
load_stage_corners [expr {$round > 1 || $phase == "swap" ? "eco" : "route"}]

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

# The constraints come after the parasitics: the port delays count from the
# register nearest the mean clock arrival, which is picked when the SDC is
# read. Read before, it was picked without wires, and the decoder's input hold
# read 8.4 ps better here than in sign-off (+6.5 against -1.9 ps at
# token_ready, 3dc2a5f).
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use

set setup_target 0.0
# A partition is held to 6 ps, since flat timing read hold inside a block 4 to
# 6 ps worse than the block alone.
set hold_target [expr {$level == "dcmp_engine" ? 0.0 : 6.0}]
set hold_margin 3
set mend_allowed 1
source_level_settings eco

set report $reports_dir/eco_${phase}_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
puts [exec cat $report]
proc measure_timing {} {
  global setup hold slews
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  set slews [sta::max_slew_violation_count]
}
measure_timing
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d slew violations on extracted parasitics" $setup $hold $slews]

# Leaves that the tree stage left wider than 50 um, which broke the 60 ps
# clock-pin slew at TT (run 28's decoder: 8 flops over 13 x 101 um on one
# BUFx8, 64.8 ps), are split here as the tree stage now does.
set wide [llength [wide_leaves 50]]
puts "eco: $wide clock leaves wider than 50 um"

# The partitions' trees are left as they are, since the top is balanced
# against their views.
set long_wires [expr {$level == "dcmp_engine" ? [long_clock_wires] : {}}]
foreach wire $long_wires {
  puts [format "eco: long clock wire %s to %s, %.1f um" {*}[lrange $wire 0 1] [lindex $wire 4]]
}

# what a mend session leaves for the first one
proc write_status {text} {
  global build_dir
  set file [open $build_dir/eco_status.txt w]
  puts $file $text
  close $file
}

proc mend {} {
  global setup hold slews setup_target hold_target hold_margin wide build_dir long_wires
  set state [eco_begin]
  # The routed nets keep the extracted parasitics, and the nets that an edit
  # makes or changes are estimated on Steiner trees. Without a parasitics
  # source the resizer cannot buffer a net, only resize its driver, and gives
  # a new net no wire (EST-0027): run 34's mend resized 5 of 24 slew violators
  # and left two at 327.8 and 321.6 ps, and its clock repeaters' nets had no
  # wire until the hold repair named a source, so the drain buffer's first
  # entry, behind a repeater, read 9 ps better hold than on the wires. The
  # global routes are no source here, since a routed database does not keep
  # them whole (RSZ-0074 on a net of the register file in a second round).
  set_wire_parasitics
  est::set_parasitics_src placement
  # Sign-off read slews of 322 and 329 ps against 320 ps at SS on two of the
  # top's nets where the repair stage saw none (run 31), so every mend
  # repairs slew with a margin.
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  size_up_slew_drivers 0.9 eco
  # A repeater whose midpoint falls on a partition is legalized far from it,
  # and the hold repair had timed the clock with the repeater at the midpoint:
  # in the top's first round from run 31's route, the input port's first clock
  # gate got its repeater 32 um east of the midpoint, at 83 um from the gate,
  # hold read -12.2 ps after the round, and the next round put a repeater on
  # that wire again. The repeaters are legalized before any timing repair, and
  # a wire still too long after legalization gets its repeater in the same
  # round, three passes at most.
  set long_wires [add_clock_repeaters $long_wires clkrepeat [list eco_legalize $state]]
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

  measure_timing
  if {$setup < $setup_target || $hold < $hold_target || $slews > 0} {
    write_status [format "missed: setup %.1f ps, hold %.1f ps, %d slew violations" $setup $hold $slews]
  } else {
    write_status met
  }
}

# Hold misses alone are first mended by threshold-voltage swaps in place, in
# a session of its own, since a mend round costs a detailed route of the whole
# level. A cell on the worst hold path gets the master of its own size with the
# next slower threshold (SLVT to LVT, LVT to RVT), which has the same footprint
# and pins, so no cell moves, no wire changes and the extraction stays valid.
# The path's data cells are taken from the endpoint back, then its launching
# flop. A swap that takes setup under its target or the worst hold lower,
# breaks a slew limit, or leaves its endpoint no better, is undone.
proc slower_master {master} {
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

# The worst hold path over every path group, its endpoint pin and its cells
proc worst_hold_path {} {
  set pathend [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 1] 0]
  return [list [lindex [[$pathend path] pins] 0] [data_path_cells $pathend 1]]
}

proc swap_for_hold {} {
  global setup hold slews setup_target hold_target hold_margin reports_dir build_dir
  set file [open $reports_dir/eco_swaps.txt w]
  set tried [dict create]
  for {set step 0} {$step < 200 && $hold < $hold_target + $hold_margin} {incr step} {
    set candidate NULL
    lassign [worst_hold_path] endpoint cells
    set endpoint_before [get_property $endpoint slack_min]
    foreach inst $cells {
      if {![dict exists $tried [$inst getName]] && [slower_master [$inst getMaster]] != "NULL"} {
        set candidate $inst
        break
      }
    }
    if {$candidate == "NULL"} {
      break
    }
    dict set tried [$candidate getName] 1
    set old [$candidate getMaster]
    $candidate swapMaster [slower_master $old]
    set before $hold
    measure_timing
    if {$setup < $setup_target || $hold < $before || $slews > 0 || [get_property $endpoint slack_min] <= $endpoint_before} {
      $candidate swapMaster $old
      measure_timing
      puts $file [format "undone %s %s, setup %.2f ps, hold %.2f ps" [$candidate getName] [$old getName] $setup $hold]
      continue
    }
    puts $file [format "swapped %s %s to %s, setup %.2f ps, hold %.2f ps" [$candidate getName] [$old getName] \
      [[$candidate getMaster] getName] $setup $hold]
  }
  close $file
  puts [exec cat $reports_dir/eco_swaps.txt]
  puts [format "eco: after the swaps, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
  write_db $build_dir/eco.odb
  write_status [expr {$hold < $hold_target ? [format "missed: hold %.1f ps" $hold] : "met"}]
}

proc start_swap {} {
  global build_dir env
  set env(ECO_PHASE) swap
  file delete $build_dir/eco_status.txt
  set log $build_dir/logs/eco_swap.log
  puts "eco: threshold-voltage swaps for hold ($log)"
  if {[catch {exec openroad -no_init -exit -threads $env(THREADS) -log $log flow/eco.tcl >@ stdout 2>@ stderr} error]} {
    puts "eco: the swap session failed: $error"
    exit 1
  }
  set status [string trim [exec cat $build_dir/eco_status.txt]]
  puts "eco: after the swaps: $status"
  return [expr {$status == "met"}]
}

# The mend runs in sessions of its own, in rounds: a round's repairs see the
# incremental global route's estimate on the nets they make, and not the
# wires, so a round that still misses a target is followed by another on its
# own extraction, three at most. A detailed
# route can also stop on a pin that it finds no access to (DRT-1231, on nets
# that no edit touched), and the session then runs again with that pin's net
# routed again as well.
proc start_mend {} {
  global build_dir env
  set env(ECO_PHASE) mend
  for {set round 1} {$round <= 3} {incr round} {
    set env(ECO_ROUND) $round
    set env(ECO_ACCESS_PINS) {}
    file delete $build_dir/eco_status.txt
    set done 0
    for {set attempt 1} {$attempt <= 3 && !$done} {incr attempt} {
      # a log for each attempt: run 43's lane lost the first attempt's reason to the second's log
      set log $build_dir/logs/eco_mend_${round}_$attempt.log
      puts "eco: round $round, attempt $attempt ($log)"
      if {![catch {exec openroad -no_init -exit -threads $env(THREADS) -log $log flow/eco.tcl >@ stdout 2>@ stderr} error]} {
        set done 1
        break
      }
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]]
      if {$pins == {}} {
        break
      }
      foreach {match pin} $pins {
        lappend env(ECO_ACCESS_PINS) $pin
      }
      puts "eco: no access point on $env(ECO_ACCESS_PINS)"
    }
    if {!$done} {
      puts "eco: the mend session failed: $error"
      exit 1
    }
    set status [string trim [exec cat $build_dir/eco_status.txt]]
    puts "eco: after round $round: $status"
    if {$status == "met"} {
      exit 0
    }
  }
  puts "eco: targets still missed after three rounds"
  exit 0
}

set other_misses [expr {$setup < $setup_target || $wide > 0 || $slews > 0 || [llength $long_wires] > 0}]
if {!($other_misses || $hold < $hold_target)} {
  puts "eco: nothing to mend"
  if {$phase == "mend" || $phase == "swap"} {
    write_status met
  }
} elseif {$phase == "swap"} {
  swap_for_hold
} elseif {!$mend_allowed} {
  puts "eco: a mend is needed but not allowed at this level; the routed database is kept"
} elseif {$phase == "measure"} {
  if {!$other_misses && [start_swap]} {
    exit 0
  }
  start_mend
} else {
  mend
}

report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
count_report $reports_dir/eco_cells.txt
check_antennas -report_file $reports_dir/eco_antennas.rpt
# Drawing ended every mend session so far after its database and SPEF were
# written (RSZ-0074 in run 33's, no message in runs 34 and 35, also with the
# placement estimate in place of the global route's), so only the first
# session draws, and the final stage draws the mended layout.
if {$phase == "measure"} {
  save_picture eco
}
