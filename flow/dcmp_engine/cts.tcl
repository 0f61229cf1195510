# Clock trees of the top, balanced by hand to the partitions' own trees
source flow/common.tcl
load_stage place
read_sdc $sdc_file
set_wire_parasitics
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# The tree builder takes the partitions' clock pins for macros and delays the
# register tree to meet them; with clock gates on the same macro tree this ran
# away to 2.6 ns of insertion. The partitions' pins are held off the tree and
# get buffers of their own, and the two sides are balanced below.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[lsearch $partitions [[$inst getMaster] getName]] >= 0} {
    set iterm [$inst findITerm clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $partition_pins] partition clock pins held off the tree"

resize_clock_gates
build_clock_tree

# Partition clock feeds. Every partition blocks M1 to M6, and with one
# buffer on the port's net for each partition pin, the router's detours round
# the blocks made the delay to a partition read 170 ps with placement
# parasitics and 66 ps at global route (or 137 ps more in one repeated
# segment), so a balance on the first estimate missed hold by over 100 ps.
# The feeds are therefore buffer chains laid along the free corridors, a
# buffer at most 45 um from the last: the decoder's down the west strip, and
# the lanes' along the north-west region, down the channel west of the lanes
# and along the band's centre to the hub between the lane columns, where it
# splits west and east in equal halves. Each partition pin gets a BUFx12f of
# its own beside it.
set clock_net [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set feed_step 45.0

# Buffer places along a path: the end of each piece of at most one step
proc path_points {path} {
  global feed_step
  set points {}
  lassign $path x0 y0
  foreach {x1 y1} [lrange $path 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {max(1, int(ceil($length / $feed_step - 1e-9)))}]
    for {set k 1} {$k <= $pieces} {incr k} {
      lappend points [expr {$x0 + ($x1 - $x0) * $k / $pieces}] [expr {$y0 + ($y1 - $y0) * $k / $pieces}]
    }
    set x0 $x1
    set y0 $y1
  }
  return $points
}

# A chain of buffers at the given places, from a net; returns the first
# buffer and the last net
set feed_count 0
proc clock_chain {net points} {
  global block buffer_master feed_count
  set first ""
  foreach {x y} $points {
    set buffer [odb::dbInst_create $block $buffer_master clkfeed_$feed_count]
    set output [odb::dbNet_create $block clkfeednet_$feed_count]
    incr feed_count
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    if {$first == ""} {
      set first $buffer
    }
    set net $output
  }
  return [list $first $net]
}

# The partition buffer beside a pin, 3 um from it towards the band or strip
proc partition_buffer {net iterm} {
  global block buffer_master
  set inst [$iterm getInst]
  set name [regsub -all {[^A-Za-z0-9]} [$inst getName] {}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  if {$x <= [$box xMin]} {
    set x [expr {$x - 3000}]
  } elseif {$y >= [$box yMax]} {
    set y [expr {$y + 3000}]
  } else {
    set y [expr {$y - 3000}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# corridors
lassign [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] found port_x port_y
set port_x [um $port_x]
set port_y [um $port_y]
set decoder_box [[lindex [macros_of dcmp_decoder] 0] getBBox]
set lane_x0 [tcl::mathfunc::min {*}[lmap lane [macros_of dcmp_lane] {[$lane getBBox] xMin}]]
set channel_x [expr {([um [$decoder_box xMax]] + [um $lane_x0]) / 2}]
set decoder_pin {}
set lane_pins {}
foreach iterm $partition_pins {
  if {[[[$iterm getInst] getMaster] getName] == "dcmp_decoder"} {
    set decoder_pin $iterm
  } else {
    lappend lane_pins $iterm
  }
}
set lane_xs [lmap iterm $lane_pins {um [lindex [$iterm getAvgXY] 1]}]
set lane_ys [lmap iterm $lane_pins {um [lindex [$iterm getAvgXY] 2]}]
set west_x [tcl::mathfunc::min {*}$lane_xs]
set east_x [tcl::mathfunc::max {*}$lane_xs]
set band_y [expr {([tcl::mathfunc::min {*}$lane_ys] + [tcl::mathfunc::max {*}$lane_ys]) / 2}]
set hub_x [expr {($west_x + $east_x) / 2}]
set strip_x [expr {$port_x + 3.0}]
set region_y [expr {$port_y - 8.0}]

# decoder feed
set decoder_y [um [lindex [$decoder_pin getAvgXY] 2]]
lassign [clock_chain $clock_net [path_points [list $port_x $port_y $strip_x [expr {$port_y - 4.0}] \
  $strip_x [expr {$decoder_y + 6.0}]]]] decoder_head decoder_net
set partition_buffers [list [partition_buffer $decoder_net $decoder_pin]]

# lane feed: trunk to the hub, then west and east halves
lassign [clock_chain $clock_net [path_points [list $port_x $port_y [expr {$port_x + 8.0}] $region_y \
  $channel_x $region_y $channel_x $band_y $hub_x $band_y]]] lanes_head hub_net
lassign [clock_chain $hub_net [path_points [list $hub_x $band_y $west_x $band_y]]] west_head west_net
lassign [clock_chain $hub_net [path_points [list $hub_x $band_y $east_x $band_y]]] east_head east_net
foreach iterm $lane_pins x $lane_xs {
  set net [expr {abs($x - $west_x) < abs($x - $east_x) ? $west_net : $east_net}]
  lappend partition_buffers [partition_buffer $net $iterm]
}
set fed_pins [concat [list $decoder_pin] $lane_pins]
puts "cts: $feed_count feed buffers to [llength $partition_buffers] partition buffers"

# Parasitics and arrivals again, after the tree has changed
proc update_clock_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Mean arrival of a clock at the top's flops, in ps at the slow corner
proc flop_latency {clock} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise]
    if {[dict exists $arrivals $clock]} {
      set sum [expr {$sum + [lindex [dict values [dict get $arrivals $clock]] 0]}]
      incr count
    }
  }
  return [expr {1e12 * $sum / max(1, $count)}]
}

# A partition's insertion delay from its slow view: the middle of its clock
# tree path's min and max
proc view_insertion {master} {
  set input [open [macro_view $master slow]]
  set view [read $input]
  close $input
  set values {}
  foreach {match value} [regexp -all -inline {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"} $view] {
    lappend values $value
  }
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $view]} {
    set scale 1000.0
  }
  return [expr {$scale * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}

# Mean arrival at the partitions' own flops: pin arrival plus insertion delay
proc partition_latency {pins} {
  set sum 0.0
  foreach iterm $pins {
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/clk]
    set arrival [lindex [dict values [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]] 0]
    set sum [expr {$sum + 1e12 * $arrival + [view_insertion [[$inst getMaster] getName]]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# One delay buffer ahead of the given loads of a net; returns the buffer
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_count 0
proc delay_loads {net loads {beside ""}} {
  global block delay_master delay_count
  set buffer [odb::dbInst_create $block $delay_master clkdelay_$delay_count]
  set delayed [odb::dbNet_create $block clkdelaynet_$delay_count]
  $delayed setSigType CLOCK
  incr delay_count
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  set driver [$net getFirstOutput]
  if {$beside != ""} {
    lassign [$beside getLocation] x y
  } elseif {$driver != "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# loads of a net, without the inputs of the given instances
proc loads_except {net insts} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch $insts [$iterm getInst]] < 0} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Undo one delay buffer: its loads go back to its input net
proc remove_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc latency_difference {} {
  global partition_pins
  update_clock_timing
  set top [flop_latency clk]
  set inside [partition_latency $partition_pins]
  puts [format "cts: top flops %.1f ps, partition flops %.1f ps" $top $inside]
  return [expr {$top - $inside}]
}

# Partitions against each other first: delay buffers beside the partition
# buffers of all that arrive more than half a step before the latest one.
proc partition_latencies {} {
  global fed_pins
  update_clock_timing
  return [lmap iterm $fed_pins {partition_latency [list $iterm]}]
}
set latencies [partition_latencies]
set latest [tcl::mathfunc::max {*}$latencies]
for {set step 0} {$step < 20} {incr step} {
  puts "cts: partition flops [join [lmap value $latencies {format %.1f $value}] { }] ps"
  set early 0
  foreach buffer $partition_buffers latency $latencies {
    if {$latest - $latency > 12.0} {
      set input [$buffer findITerm A]
      delay_loads [$input getNet] [list $input] $buffer
      incr early
    }
  }
  if {$early == 0} {
    break
  }
  set latencies [partition_latencies]
}

# Balance: the top's flops against the partitions' flops, one delay buffer a
# step ahead of whichever side is early. Both sides hang on the port's net.
# A step is about 24 ps, three times the aim, so the step that crosses over
# tries each delay cell and keeps the closest, or is undone if none is closer.
# A jump of over 40 ps is no crossing: a buffer ahead of the partitions
# changes the port's load, which moved the top's tree by up to 200 ps.
set delay_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set partition_heads [list $decoder_head $lanes_head]
set difference [latency_difference]
for {set step 0} {$step < 60 && abs($difference) >= 8.0} {incr step} {
  if {$difference < 0} {
    set moved [loads_except $clock_net $partition_heads]
    set buffer [delay_loads $clock_net $moved]
  } else {
    set moved {}
    foreach head $partition_heads {
      lappend moved [$head findITerm A]
    }
    set buffer [delay_loads $clock_net $moved]
  }
  set last $difference
  set difference [latency_difference]
  if {$difference * $last > 0 || abs($difference) > 40.0} {
    if {$last > 0} {
      set partition_heads [list $buffer]
    }
    continue
  }

  set best_master [[$buffer getMaster] getName]
  set best $difference
  foreach master $delay_masters {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set trial [latency_difference]
    if {abs($trial) < abs($best)} {
      set best $trial
      set best_master $master
    }
  }
  if {abs($best) < abs($last)} {
    $buffer swapMaster [[ord::get_db] findMaster $best_master]
    if {$last > 0} {
      set partition_heads [list $buffer]
    }
    set difference [latency_difference]
    puts [format "cts: crossed over, %.1f ps left with %s" $difference $best_master]
  } else {
    remove_delay $buffer
    set difference [latency_difference]
    puts [format "cts: crossed over, last buffer undone, %.1f ps left" $difference]
  }
  break
}

# axil_clk against clk at the AXI4-Lite handshake. Delay on the axil_clk
# tree leaves the clk flops where they are, so they are measured once.
set axil_net [[$block findBTerm axil_clk] getNet]
update_clock_timing
set core [flop_latency clk]
for {set step 0} {$step < 30} {incr step} {
  update_clock_timing
  set axil [flop_latency axil_clk]
  puts [format "cts: clk flops %.1f ps, axil_clk flops %.1f ps" $core $axil]
  if {$axil > $core - 8.0} {
    break
  }
  set head [delay_loads $axil_net [loads_except $axil_net {}]]
  set axil_net [[$head findITerm Y] getNet]
}

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $reports_dir/cts_clocks.txt
report_clock_skew > $report
report_clock_latency >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
puts [exec cat $report]
count_report $reports_dir/cts_cells.txt

global_connect
save_stage cts
