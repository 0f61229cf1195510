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

# The builder's own buffers, and the delay buffers of the balance
proc tree_buffer {inst} {
  return [expr {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]}]
}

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

# Leaves that the builder left wider than its 50 um cluster diameter, mostly
# behind clock gates, broke sign-off's 60 ps clock-pin slew at TT after routing
# (lane 69.0 ps, run 11: 7 flops over 31 x 27 um; decoder 93.1 ps, run 18: 24
# flops over 24 x 64 um). Each such leaf's sinks are cut in two along its
# longer side, and the half farther from the leaf's buffer gets a buffer of the
# same size at its centre, fed from the same net; the tree's other levels stay
# as built.
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[tree_buffer $inst] || [string match ICG* $master]} {
      return {}
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

proc split_wide_leaves {limit_um} {
  set block [ord::get_db_block]
  set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      continue
    }
    set sinks [leaf_sinks $net]
    if {[llength $sinks] < 4} {
      continue
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$width + $height > $limit} {
      lappend wide [list $net $sinks [expr {$width >= $height ? 1 : 2}]]
    }
  }
  set count 0
  foreach entry $wide {
    lassign $entry net sinks axis
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    # the half farther from the driver moves to the new buffer
    set low_mid [lindex $low [expr {[llength $low] / 2}] $axis]
    set high_mid [lindex $high [expr {[llength $high] / 2}] $axis]
    set driver_at [expr {$axis == 1 ? $dx : $dy}]
    set far [expr {abs($high_mid - $driver_at) >= abs($low_mid - $driver_at) ? $high : $low}]
    set sx 0
    set sy 0
    foreach sink $far {
      set sx [expr {$sx + [lindex $sink 1]}]
      set sy [expr {$sy + [lindex $sink 2]}]
    }
    set name "clkbuf_split_$count"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set split_net [odb::dbNet_create $block "clknet_split_$count"]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s split, %d of %d sinks on %s" [$net getName] [llength $far] [llength $sinks] $name]
    incr count
  }
  puts "cts: $count leaves wider than $limit_um um split"
}
split_wide_leaves 50

estimate_parasitics -placement
set_placement_padding -global -left 1 -right 1
detailed_placement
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
