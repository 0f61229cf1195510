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

# partition clock buffers, beside each pin, on the clock port's net
set clock_net [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set partition_buffers {}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set name [regsub -all {[^A-Za-z0-9]} [$inst getName] {}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {$x - 3000}] $y
  $buffer setPlacementStatus PLACED
  lappend partition_buffers $buffer
}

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
proc delay_loads {net loads} {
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
  if {$driver != "NULL"} {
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

# Balance: the top's flops against the partitions' flops, one delay buffer a
# step ahead of whichever side is early. Both sides hang on the port's net.
set partition_heads $partition_buffers
set register_heads {}
for {set step 0} {$step < 60} {incr step} {
  update_clock_timing
  set top [flop_latency clk]
  set inside [partition_latency $partition_pins]
  puts [format "cts: top flops %.1f ps, partition flops %.1f ps" $top $inside]
  if {abs($top - $inside) < 8.0} {
    break
  }
  if {$top < $inside} {
    set moved [loads_except $clock_net $partition_heads]
    set register_heads [list [delay_loads $clock_net $moved]]
  } else {
    set moved {}
    foreach head $partition_heads {
      lappend moved [$head findITerm A]
    }
    set partition_heads [list [delay_loads $clock_net $moved]]
  }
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
