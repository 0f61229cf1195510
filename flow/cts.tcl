# Clock tree, with the SRAM clock pins moved onto the register tree
source flow/common.tcl
load_stage place
read_sdc $sdc_file
set_wire_parasitics
set_dont_use $repair_dont_use

# SRAM clock pins off the tree while it is built. The builder would put them
# on a macro tree of their own, clocked well ahead of the flops.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch $partitions [$master getName]] >= 0} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

resize_clock_gates
build_clock_tree

# Trees are walked up through the builder's own buffers
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return $net
    }
    set source [$driver getInst]
    if {![tree_buffer $source]} {
      return $net
    }
    set net [[$source findITerm A] getNet]
  }
}

proc tree_root_net {inst} {
  return [tree_root [[$inst findITerm A] getNet]]
}

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the
# net that feeds the nearest register leaf of its clock. On that leaf itself the
# SRAM's clock pin came out 70 ps after the flops, which doubles the hold
# repair at its inputs, and on the leaf's input net it slowed the leaf.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_nets {}
# Leaves that clock flops, not the clock gates' own tree
proc clocks_flops {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]] && [clocks_flops $inst]} {
    lappend leaves $inst
  }
}
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found px py
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    if {[tree_root_net $leaf] != $root} {
      continue
    }
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best == ""} {
    $iterm connect $root
    puts "cts: no leaf found for [[$iterm getInst] getName], left on [$root getName]"
    continue
  }
  set sram [$iterm getInst]
  set driver [odb::dbInst_create $block $sram_buffer "clkbuf_sram_[llength $sram_nets]"]
  set sram_net [odb::dbNet_create $block "clknet_sram_[llength $sram_nets]"]
  $sram_net setSigType CLOCK
  [$driver findITerm A] connect [[$best findITerm A] getNet]
  [$driver findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $driver setLocation [expr {$px - 2000}] $py
  $driver setPlacementStatus PLACED
  lappend sram_nets $sram_net
  puts [format "cts: %s on a buffer beside it, fed with %s's input, %.1f um away" [$sram getName] [$best getName] [um $best_distance]]
}

split_wide_leaves 50

estimate_parasitics -placement
set_placement_padding -global -left 1 -right 1
detailed_placement

# A leaf buffer that the legalizer moved away from its flops gives them a
# long net: run 27's lane had a BUFx12f 23 um from its 14 defer-queue flops in
# the bank channel, 72.5 ps of clock-pin slew at TT. Each leaf buffer more than
# 10 um outside its flops' box goes back to their centre and is legalized again.
proc distance_to_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}
proc far_leaf_buffers {limit_um} {
  set far {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] != "CLOCK" || $driver == "NULL" || ![tree_buffer [$driver getInst]]} {
      continue
    }
    set sinks [leaf_sinks $net]
    if {$sinks == {}} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    lassign [[$driver getInst] getLocation] x y
    set distance [um [distance_to_box $x $y $box]]
    if {$distance > $limit_um} {
      set centre_x [expr {round(([lindex $box 0] + [lindex $box 2]) / 2)}]
      set centre_y [expr {round(([lindex $box 1] + [lindex $box 3]) / 2)}]
      lappend far [list [$driver getInst] $distance $centre_x $centre_y]
    }
  }
  return $far
}
# The builder's dummy loads on a leaf go with its buffer
set far [far_leaf_buffers 10.0]
foreach entry $far {
  lassign $entry inst distance x y
  $inst setLocation $x $y
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[dummy_load [$iterm getInst]]} {
      [$iterm getInst] setLocation $x $y
    }
  }
  puts [format "cts: %s was %.1f um from its flops" [$inst getName] $distance]
}
detailed_placement
puts "cts: [llength $far] leaf buffers moved back to their flops, [llength [far_leaf_buffers 10.0]] still over 10 um away"
check_placement -verbose

# tree report
set report $reports_dir/cts_clocks.txt
report_clock_skew > $report
report_clock_latency >> $report
report_clock_properties >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
puts [exec cat $report]
count_report $reports_dir/cts_cells.txt

global_connect
save_stage cts
