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

# Leaves wider than the cluster diameter are split as in the partitions: run
# 26 had 24 crossbar flops over 81 x 6 um on one BUFx8, 68.2 ps of clock-pin
# slew at TT against 60 ps.
split_wide_leaves 50

# The west strip beside the decoder is reached only from the north-west
# region: the decoder blocks M1 to M6 and the top's one layer above them (M7)
# runs north-south. The builder balances by distance and hung four of the
# strip's leaf buffers on a net driven from the channel east of the decoder;
# routed round the decoder it carried 40 fF and 222 ps of slew, and the
# strip's registers were clocked up to 81 ps after the port registers' mean
# (u_input_port/in_data[11], run 20). Each tree net driven from below the
# decoder's top edge outside the strip hands its strip loads to a buffer at the
# strip's north end, and that buffer is fed from the point of the tree above
# it that brings the strip's flops nearest the mean of the top's flops on a
# global route.
#
# The north-west region above the decoder, west of the lanes, holds the input
# port beside the clk pin, but the register tree's root sits at the die's
# centre, and the builder fed the region's leaves from the channel east of the
# decoder: in run 60 the leaf of u_input_port/beat[15] hung 115 um from its
# driver at the end of a 160 um branch back west from the root, its flops
# clocked about 100 ps after the register nearest the mean, and the hold
# repair put up to 18 buffers behind each s_axis input (-80.5 ps of setup at
# global route). The region's loads on a net driven from outside it get a
# buffer of their own among them, fed from the point found as for the strip.
# The input port's buffer entries sit behind clock gates in the strip that the
# builder hung on its delay buffers: in run 61 the first gate hung on one in
# the channel, 99 um away, and the entries were clocked about 100 ps before
# the port's beat registers, whose scan and data inputs then needed 35 to 72
# ps of hold delay at FF. The builder's delay buffers count as its tree
# buffers here, so a gate behind a delay chain that enters the region or the
# strip from outside gets an entrance too, and where its entries come early
# even from that entrance's own feed, delay buffers go ahead of them. In run
# 62 this served gates 1 to 3; gate 0, on the chain in the channel, was left
# where it was, for a reason not traced.
set decoder_box [[lindex [macros_of dcmp_decoder] 0] getBBox]
set lane_x0 [tcl::mathfunc::min {*}[lmap lane [macros_of dcmp_lane] {[$lane getBBox] xMin}]]

# Tree nets driven by the builder's buffers (its tree buffers and the delay
# buffers that it puts ahead of clock gates) where reach is false, with loads
# where inside is true (both of x and y in dbu), but not the given instances,
# hand those loads to a new buffer named PREFIX_N; place gives its location
# from the loads' points, and only nets that accept takes are served. Returns
# the new buffers.
proc region_entrances {prefix reach inside place {exclude {}} {accept {{net} {expr 1}}}} {
  global block
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set moves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] != "CLOCK" || $driver == "NULL" || ![regexp {^clkbuf|(^|/)delaybuf_} [[$driver getInst] getName]]} {
      continue
    }
    if {![apply $accept $net]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    if {[apply $reach $x $y]} {
      continue
    }
    set far {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {[$iterm isInputSignal] && [apply $inside $x $y] && [lsearch $exclude [$iterm getInst]] < 0} {
        lappend far $iterm
      }
    }
    if {$far != {}} {
      lappend moves $net $far
    }
  }
  set buffers {}
  foreach {net far} $moves {
    set name ${prefix}_[llength $buffers]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $output setSigType CLOCK
    set points {}
    foreach iterm $far {
      lappend points {*}[[$iterm getInst] getLocation]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[apply $place $points]
    $buffer setPlacementStatus PLACED
    puts "cts: [llength $far] loads of [$net getName] behind $name"
    lappend buffers $buffer
  }
  return $buffers
}

# the strip: loads west of the decoder and below its top edge, from drivers
# below that edge outside the strip; the buffer at the strip's north end
proc strip_entrances {} {
  global decoder_box
  set x1 [$decoder_box xMin]
  set y1 [$decoder_box yMax]
  return [region_entrances clkbuf_strip \
    [list {x y} "expr {\$y >= $y1 || \$x < $x1}"] \
    [list {x y} "expr {\$x < $x1 && \$y < $y1}"] \
    [list {points} "list [expr {$x1 / 2}] [expr {$y1 + [ord::microns_to_dbu 2.0]}]"]]
}

# the north-west region: loads above the decoder's top edge and west of the
# lanes, from drivers outside it, but not the strip's own entrance buffers,
# on nets that reach the clk port through buffers alone (a gate's own tree
# has no feed point to choose); the buffer at the centre of its loads
proc northwest_entrances {strip_buffers} {
  global decoder_box lane_x0
  set y1 [$decoder_box yMax]
  set x1 $lane_x0
  return [region_entrances clkbuf_northwest \
    [list {x y} "expr {\$y >= $y1 && \$x < $x1}"] \
    [list {x y} "expr {\$y >= $y1 && \$x < $x1}"] \
    {{points} {
      set xs {}
      set ys {}
      foreach {x y} $points {
        lappend xs $x
        lappend ys $y
      }
      list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    }} $strip_buffers {{net} {
      while {[set parent [parent_net $net]] != ""} {
        set net $parent
      }
      expr {[lsearch [lmap bterm [$net getBTerms] {$bterm getName}] clk] >= 0}
    }}]
}

# The net that feeds the buffer that drives a net, or "" at the port or a gate
proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  return [expr {$parent == "NULL" ? "" : $parent}]
}

# The flops below a net, through tree buffers
proc flops_below {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    } else {
      set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
      if {$output != "NULL" && [$output getNet] != "NULL"} {
        set flops [concat $flops [flops_below [$output getNet]]]
      }
    }
  }
  return $flops
}

# Mean clock arrival of the given flops, in ps at the slow corner
# A clock's arrival at a flop, in ps at the slow corner, or "" if it has none
proc flop_arrival {name clock} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name/CLK] vertices] 0] rise]
  if {![dict exists $arrivals $clock]} {
    return ""
  }
  return [expr {1e12 * [lindex [dict values [dict get $arrivals $clock]] 0]}]
}

proc mean_arrival {flops clock} {
  set sum 0.0
  set count 0
  foreach inst $flops {
    set arrival [flop_arrival [$inst getName] $clock]
    if {$arrival != ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Mean arrival of a clock at the top's flops, in ps at the slow corner
proc flop_latency {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return [mean_arrival $flops $clock]
}

# Parasitics and arrivals again, after the tree has changed
proc update_clock_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# A global route of the placement as it stands, its parasitics and the
# worst slack. The global router can stop with GRT-0228 or GRT-0229 on an
# edge usage that has wrapped below zero (a usage near 65,535). Such a stop
# has not repeated on a second run of the same stage on the same placement,
# and the router's source is not at hand to find why the count wraps, so
# every global route of this stage that stops on it is routed once more; a
# second stop, or any other error, ends the stage.
proc global_route_once_more {} {
  if {[catch {global_route -allow_congestion -congestion_iterations 2} message]} {
    if {![regexp {GRT-022[89]} $message]} {
      error $message
    }
    puts "cts: the global route stopped ($message); routing once more"
    global_route -allow_congestion -congestion_iterations 2
  }
}

proc routed_estimate {} {
  set_global_routing_layers
  global_route_once_more
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

# The same for one trial of a feed search, except that a trial whose global
# route stops twice on the wrapped usage returns 0 and is dropped: the search
# keeps the best feed tried before it.
proc trial_estimate {what} {
  if {[catch {routed_estimate} message]} {
    if {![regexp {GRT-022[89]} $message]} {
      error $message
    }
    puts "cts: the global route of $what stopped twice ($message); the trial is dropped"
    return 0
  }
  return 1
}

set strip_buffers [strip_entrances]
puts "cts: [llength $strip_buffers] tree nets enter the west strip through a buffer at its north end"
set northwest_buffers [northwest_entrances $strip_buffers]
puts "cts: [llength $northwest_buffers] tree nets enter the north-west region through a buffer among their loads"
update_clock_timing

# A delay buffer between an entrance buffer and its loads
set entrance_delay_count 0
proc entrance_delay {buffer} {
  global block entrance_delay_count
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set name clkbuf_entrance_delay_$entrance_delay_count
  incr entrance_delay_count
  set delay [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $delayed setSigType CLOCK
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$delay findITerm A] connect $output
  [$delay findITerm Y] connect $delayed
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
  return $delay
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

# An entrance fed over more than 150 um, which for some is the register
# tree's root or its first level about 230 um away, gets a BUFx12f repeater
# at the channel's north end, between the decoder and the lanes, where the
# route from the band to the north-west region passes. Without it, run 62's
# entrance inputs read 352 to 375 ps of slew at SS on the global route (limit
# 320 ps). The repeater goes in with every trial of the feed search, so that
# the search and the balances after it time the feed as it is built. Returns
# the repeater, or "" for a shorter feed. The clock input is the buffer's A
# unless given.
set feed_repeat_count 0
proc repeat_long_feed {buffer {input ""}} {
  global block decoder_box lane_x0 feed_repeat_count
  if {$input == ""} {
    set input [$buffer findITerm A]
  }
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    return ""
  }
  lassign [[$driver getInst] getLocation] dx dy
  lassign [$buffer getLocation] bx by
  if {[um [expr {abs($dx - $bx) + abs($dy - $by)}]] <= 150.0} {
    return ""
  }
  set name clkrepeat_feed_$feed_repeat_count
  incr feed_repeat_count
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block [string map {clkrepeat_feed clkrepeat_feednet} $name]]
  $output setSigType CLOCK
  $input disconnect
  $input connect $output
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $output
  $repeater setLocation [expr {([$decoder_box xMax] + $lane_x0) / 2}] [expr {[$decoder_box yMax] - [ord::microns_to_dbu 4.0]}]
  $repeater setPlacementStatus PLACED
  return $repeater
}

# The feed: one of the ancestors of the buffer's net up to the port, through
# the tree's buffers and the tree builder's delay buffers. The buffer's flops
# come earlier the higher the feed, so the search halves the list.
proc strip_gap {buffer net flops} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  set repeater [repeat_long_feed $buffer]
  if {![trial_estimate "[$buffer getName] fed from [$net getName]"]} {
    if {$repeater != ""} {
      remove_delay $repeater
    }
    return ""
  }
  set gap [expr {[mean_arrival $flops clk] - [flop_latency clk]}]
  puts [format "cts: [$buffer getName] fed from %s%s: its %d flops %.1f ps from the top's mean (global route)" \
    [$net getName] [expr {$repeater == "" ? "" : " through a repeater"}] [llength $flops] $gap]
  if {$repeater != ""} {
    remove_delay $repeater
  }
  return $gap
}
foreach buffer [concat $strip_buffers $northwest_buffers] {
  set flops [flops_below [[$buffer findITerm Y] getNet]]
  if {[mean_arrival $flops clk] == ""} {
    puts "cts: [$buffer getName] drives no clk flop and stays where it is"
    continue
  }
  set candidates [list [[$buffer findITerm A] getNet]]
  while {[set parent [parent_net [lindex $candidates end]]] != ""} {
    lappend candidates $parent
  }
  set low 0
  set high [expr {[llength $candidates] - 1}]
  # A dropped trial ends the search at the best feed tried so far.
  set gaps [dict create]
  set gap [strip_gap $buffer [lindex $candidates $low] $flops]
  if {$gap == ""} {
    error "cts: no global route of [$buffer getName] fed from its own net"
  }
  dict set gaps $low $gap
  if {$gap > 0 && [set gap [strip_gap $buffer [lindex $candidates $high] $flops]] != ""} {
    dict set gaps $high $gap
    while {$high - $low > 1 && [dict get $gaps $high] < 0} {
      set middle [expr {($low + $high) / 2}]
      set gap [strip_gap $buffer [lindex $candidates $middle] $flops]
      if {$gap == ""} {
        break
      }
      dict set gaps $middle $gap
      if {$gap > 0} {
        set low $middle
      } else {
        set high $middle
      }
    }
  }
  set best $low
  dict for {index gap} $gaps {
    if {abs($gap) < abs([dict get $gaps $best])} {
      set best $index
    }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $candidates $best]
  set repeater [repeat_long_feed $buffer]
  puts [format "cts: [$buffer getName] fed from %s%s, %.1f ps from the top's mean" \
    [[lindex $candidates $best] getName] [expr {$repeater == "" ? "" : " through [$repeater getName]"}] [dict get $gaps $best]]
  # Flops that come early even from the buffer's own net get delay buffers
  # ahead of them, one at a time while each brings them closer to the mean.
  set gap [dict get $gaps $best]
  for {set step 0} {$step < 6 && $gap < -8.0} {incr step} {
    set delay [entrance_delay $buffer]
    routed_estimate
    set next [expr {[mean_arrival $flops clk] - [flop_latency clk]}]
    if {abs($next) >= abs($gap)} {
      remove_delay $delay
      puts [format "cts: [$buffer getName]: a delay buffer would leave its flops %.1f ps from the mean; undone" $next]
      break
    }
    set gap $next
    puts [format "cts: [$buffer getName]: [$delay getName] ahead of its loads, its flops %.1f ps from the mean" $gap]
  }
}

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
# A point is kept out of the placement blockages (the keep-out): a piece
# that would put a buffer there is cut into more, shorter pieces.
set blockage_boxes [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
proc blocked {x y} {
  global blockage_boxes
  foreach box $blockage_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - 1.0 && $x <= $x1 + 1.0 && $y >= $y0 - 1.0 && $y <= $y1 + 1.0} {
      return 1
    }
  }
  return 0
}

proc path_points {path} {
  global feed_step
  set points {}
  lassign $path x0 y0
  foreach {x1 y1} [lrange $path 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {max(1, int(ceil($length / $feed_step - 1e-9)))}]
    for {set extra 0} {$extra < 4} {incr extra} {
      set piece_points {}
      set clear 1
      for {set k 1} {$k <= $pieces} {incr k} {
        set x [expr {$x0 + ($x1 - $x0) * $k / $pieces}]
        set y [expr {$y0 + ($y1 - $y0) * $k / $pieces}]
        if {[blocked $x $y]} {
          set clear 0
        }
        lappend piece_points $x $y
      }
      if {$clear} {
        break
      }
      incr pieces
    }
    lappend points {*}$piece_points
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
  set edge [ord::microns_to_dbu 0.5]
  if {$x <= [$box xMin] + $edge} {
    set x [expr {$x - 3000}]
  } elseif {$y >= [$box yMax] - $edge} {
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


# A partition's insertion delay: the mean clock arrival at its port registers
# on its routed database at the slow corner, which its view stage writes
# beside the view
proc view_insertion {master} {
  set file [file rootname [macro_view $master slow]]_latency.txt
  if {![file exists $file]} {
    error "cts: no insertion delay for $master ($file)"
  }
  set input [open $file]
  set line [read $input]
  close $input
  if {![regexp {mean_ps ([0-9.]+)} $line -> value]} {
    error "cts: no mean_ps in $file"
  }
  return $value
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

proc latency_difference {{update 1}} {
  global partition_pins
  if {$update} {
    update_clock_timing
  }
  set top [flop_latency clk]
  set inside [partition_latency $partition_pins]
  puts [format "cts: top flops %.1f ps, partition flops %.1f ps" $top $inside]
  return [expr {$top - $inside}]
}

# Partitions against each other first, each against the latest. An early
# partition gets a delay buffer ahead of its partition buffer, sized to land
# nearest the latest, and is undone if no size brings it nearer; then the
# partition buffer's own size trims what is left. A delay buffer is about
# 15 to 25 ps, so sizes are what lands within a few ps. Each pin's latency is
# the placement estimate's plus an offset that the global route measures
# below (0 on the first pass), since the feeds run round the partitions.
set delay_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set partition_masters {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set partition_offsets [lrepeat [llength $fed_pins] 0.0]
set partition_delays [lrepeat [llength $fed_pins] {}]
proc pin_latency {index {update 1}} {
  global fed_pins partition_offsets
  if {$update} {
    update_clock_timing
  }
  return [expr {[partition_latency [list [lindex $fed_pins $index]]] + [lindex $partition_offsets $index]}]
}
proc partition_latencies {{update 1}} {
  global fed_pins
  if {$update} {
    update_clock_timing
  }
  set latencies {}
  for {set index 0} {$index < [llength $fed_pins]} {incr index} {
    lappend latencies [pin_latency $index 0]
  }
  return $latencies
}

# The size of one buffer that brings a pin nearest the target without
# passing it by more than 2 ps, which would make this pin the new latest;
# returns how far from the target it lands, or a large value if no size does
proc best_size {buffer masters index target} {
  set best_master ""
  set best 1e9
  foreach master $masters {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set latency [pin_latency $index]
    if {$latency <= $target + 2.0 && abs($latency - $target) < $best} {
      set best [expr {abs($latency - $target)}]
      set best_master $master
    }
  }
  if {$best_master == ""} {
    set best_master [lindex $masters 0]
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_master]
  return $best
}

proc spread {latencies} {
  return [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
}

proc balance_partitions {} {
  global partition_buffers partition_delays delay_masters partition_masters
  set latencies [partition_latencies]

  # A partition that the global route's offset made the latest by a wide
  # margin gives back its last delay buffer, if the spread shrinks.
  set order [lsort -real -decreasing $latencies]
  set last [lsearch -exact $latencies [lindex $order 0]]
  if {[lindex $order 0] - [lindex $order 1] > 8.0 && [lindex $partition_delays $last] != {}} {
    set buffer [lindex $partition_delays $last end]
    set master [[$buffer getMaster] getName]
    set before [spread $latencies]
    remove_delay $buffer
    set trial [partition_latencies]
    if {[spread $trial] < $before} {
      lset partition_delays $last [lrange [lindex $partition_delays $last] 0 end-1]
      set latencies $trial
      puts "cts: [[lindex $partition_buffers $last] getName] gives back a delay buffer"
    } else {
      set input [[lindex $partition_buffers $last] findITerm A]
      set again [delay_loads [$input getNet] [list $input] [lindex $partition_buffers $last]]
      $again swapMaster [[ord::get_db] findMaster $master]
      lset partition_delays $last [lreplace [lindex $partition_delays $last] end end $again]
      set latencies [partition_latencies]
    }
  }

  for {set step 0} {$step < 12} {incr step} {
    puts "cts: partition flops [join [lmap value $latencies {format %.1f $value}] { }] ps"
    set latest [tcl::mathfunc::max {*}$latencies]
    set changed 0
    for {set index 0} {$index < [llength $latencies]} {incr index} {
      set buffer [lindex $partition_buffers $index]
      set gap [expr {$latest - [lindex $latencies $index]}]
      if {$gap <= 4.0} {
        continue
      }
      set input [$buffer findITerm A]
      set delay [delay_loads [$input getNet] [list $input] $buffer]
      set left [best_size $delay $delay_masters $index $latest]
      if {$left < $gap} {
        lset partition_delays $index [concat [lindex $partition_delays $index] [list $delay]]
        incr changed
      } else {
        remove_delay $delay
      }
    }
    if {$changed == 0} {
      break
    }
    set latencies [partition_latencies]
  }

  # what is left, by the partition buffers' sizes
  set latencies [partition_latencies]
  set latest [tcl::mathfunc::max {*}$latencies]
  for {set index 0} {$index < [llength $latencies]} {incr index} {
    if {$latest - [lindex $latencies $index] > 2.0} {
      set buffer [lindex $partition_buffers $index]
      set kept [[$buffer getMaster] getName]
      if {[best_size $buffer $partition_masters $index $latest] > $latest - [lindex $latencies $index]} {
        $buffer swapMaster [[ord::get_db] findMaster $kept]
      }
    }
  }
  set latencies [partition_latencies]
  puts "cts: partition flops [join [lmap value $latencies {format %.1f $value}] { }] ps, spread [format %.1f [spread $latencies]] ps"
}
balance_partitions

# Balance: the top's flops against the partitions' flops, one delay buffer a
# step ahead of whichever side is early. Both sides hang on the port's net.
# A step is about 24 ps, three times the aim, so the step that crosses over
# tries each delay cell and keeps the closest, or is undone if none is closer.
# A jump of over 40 ps is no crossing: a buffer ahead of the partitions
# changes the port's load, which moved the top's tree by up to 200 ps.
# The difference is the placement estimate's plus an offset that the global
# route measures below (0 on the first pass).
set partition_heads [list $decoder_head $lanes_head]
set balance_offset 0.0
proc balanced_difference {} {
  global balance_offset
  return [expr {[latency_difference] + $balance_offset}]
}
proc balance_top {} {
  global clock_net partition_heads delay_masters
  set difference [balanced_difference]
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
    set difference [balanced_difference]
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
      set trial [balanced_difference]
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
      set difference [balanced_difference]
      puts [format "cts: crossed over, %.1f ps left with %s" $difference $best_master]
    } else {
      remove_delay $buffer
      set difference [balanced_difference]
      puts [format "cts: crossed over, last buffer undone, %.1f ps left" $difference]
    }
    break
  }
}

# axil_clk against clk at the AXI4-Lite handshake. Delay on the axil_clk
# tree leaves the clk flops where they are, so they are measured once a pass.
set axil_net [[$block findBTerm axil_clk] getNet]
set axil_offset 0.0
set axil_delays {}
proc axil_step {direction} {
  global axil_net axil_delays
  if {$direction == "out"} {
    set last [lindex $axil_delays end]
    set axil_delays [lrange $axil_delays 0 end-1]
    set axil_net [[$last findITerm A] getNet]
    remove_delay $last
  } else {
    set head [delay_loads $axil_net [loads_except $axil_net {}]]
    lappend axil_delays $head
    set axil_net [[$head findITerm Y] getNet]
  }
}

proc balance_axil {} {
  global axil_offset axil_delays
  update_clock_timing
  set core [flop_latency clk]
  set removed 0
  for {set step 0} {$step < 30} {incr step} {
    update_clock_timing
    set axil [expr {[flop_latency axil_clk] + $axil_offset}]
    puts [format "cts: clk flops %.1f ps, axil_clk flops %.1f ps" $core $axil]
    if {$axil > $core + 16.0 && $axil_delays != {}} {
      # late with the global route's offset: the last delay buffer goes
      axil_step out
      incr removed
    } elseif {$axil < $core - 8.0 && $removed == 0} {
      axil_step in
    } else {
      break
    }
  }
}

# The figures that the balance reads, on the estimate in use: the top
# against the partitions, axil_clk against clk, and each partition pin's
# latency without its offset
proc balance_figures {{update 1}} {
  global fed_pins
  set difference [latency_difference $update]
  set axil [expr {[flop_latency axil_clk] - [flop_latency clk]}]
  set pins [lmap iterm $fed_pins {partition_latency [list $iterm]}]
  return [list $difference $axil $pins]
}

# The same figures on placement parasitics and on a global route, once the
# placement is legal
proc estimate_figures {} {
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set placed [balance_figures]
  routed_estimate
  set routed [balance_figures 0]
  puts [format "cts: top minus partitions %.1f ps placed, %.1f ps routed; axil_clk minus clk %.1f ps placed, %.1f ps routed" \
    [lindex $placed 0] [lindex $routed 0] [lindex $placed 1] [lindex $routed 1]]
  puts "cts: partition flops [join [lmap value [lindex $placed 2] {format %.1f $value}] { }] ps placed,\
    [join [lmap value [lindex $routed 2] {format %.1f $value}] { }] ps routed"
  return [concat $placed $routed]
}

balance_top
balance_axil

# The routes round the partitions are longer than the placement estimate's
# Steiner trees, so we balance again with the difference between the two
# estimates as an offset.
lassign [estimate_figures] placed_difference placed_axil placed_pins routed_difference routed_axil routed_pins
set partition_offsets [lmap placed $placed_pins routed $routed_pins {expr {$routed - $placed}}]
balance_partitions
lassign [estimate_figures] placed_difference placed_axil placed_pins routed_difference routed_axil routed_pins
set balance_offset [expr {$routed_difference - $placed_difference}]
set axil_offset [expr {$routed_axil - $placed_axil}]
balance_top
balance_axil

# The axil_clk tree is small and its offset moves with its own delay buffers,
# so it is trimmed a buffer at a time on the global route. A step that brings
# it no closer is undone.
set last_step ""
set last_axil ""
for {set trim 0} {$trim < 4} {incr trim} {
  set routed_axil [lindex [estimate_figures] 4]
  if {$last_step != "" && abs($routed_axil) >= abs($last_axil)} {
    axil_step [expr {$last_step == "out" ? "in" : "out"}]
    puts [format "cts: axil_clk step undone, %.1f ps before it" $last_axil]
    break
  }
  if {$routed_axil > 12.0 && $axil_delays != {}} {
    set last_step out
  } elseif {$routed_axil < -12.0} {
    set last_step in
  } else {
    break
  }
  set last_axil $routed_axil
  axil_step $last_step
}
estimate_figures

# The engine's own port registers, as the port skew of sign-off's clock
# check counts them: every register that a data input port reaches, or that
# reaches a data output port, through any logic, the clock, reset and scan
# ports aside. Sign-off holds each of them within 5% of the period (55.6 ps)
# of their mean clock arrival, at every corner. The balance above serves the
# top's flops as a whole and each entrance's flops as a whole, so one leaf of
# port registers can still sit far from the port registers' own mean. Each
# leaf whose port registers lie more than the aim from that mean on a global
# route is therefore moved as a whole: an early one gets a delay buffer ahead
# of the cell that drives it (a tree buffer or a clock gate), sized on the
# placement estimate to land nearest the mean, and a late one is fed from the
# point of the tree above it that brings it nearest, found on a global route
# as the entrances' feeds are. The leaf's other
# flops move with it, so their skew to their neighbours stays as built. Up
# to six passes run, each on a fresh global route, until every port register
# lies within 20 ps of the mean or no leaf can be moved nearer.
proc port_path_registers {} {
  global block
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net == "NULL" || [lsearch {clk axil_clk rst_n axil_rst_n scan_en} $name] >= 0 || [string match scan_* $name]} {
      continue
    }
    set visited [dict create]
    set registers [port_path_walk $net [expr {[$bterm getIoType] == "INPUT" ? "in" : "out"}] visited $registers]
  }
  return [dict keys $registers]
}

# The registers that a net reaches (in) or that reach it (out) through
# combinational cells; partitions and clock gates end the walk
proc port_path_walk {net direction visited_name registers} {
  upvar $visited_name visited
  if {[dict exists $visited [$net getName]]} {
    return $registers
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set flop [string match SDFH* [$master getName]]
    if {$direction == "in" && [$iterm isInputSignal]} {
      if {$flop} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
          set registers [port_path_walk [$other getNet] in visited $registers]
        }
      }
    } elseif {$direction == "out" && [$iterm isOutputSignal]} {
      if {$flop} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] != "NULL" && [[$other getNet] getSigType] == "SIGNAL"} {
          set registers [port_path_walk [$other getNet] out visited $registers]
        }
      }
    }
  }
  return $registers
}

# clk arrivals of the given registers: a dict of name to ps, at the slow corner
proc port_arrivals {registers} {
  set arrivals [dict create]
  foreach name $registers {
    set arrival [flop_arrival $name clk]
    if {$arrival != ""} {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}

proc dict_mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / max(1, [llength $values])}]
}

# The mean of the arrivals, and the register farthest from it with its distance
proc port_spread {arrivals} {
  set mean [dict_mean [dict values $arrivals]]
  set worst ""
  set distance 0.0
  dict for {name arrival} $arrivals {
    if {abs($arrival - $mean) > $distance} {
      set distance [expr {abs($arrival - $mean)}]
      set worst $name
    }
  }
  return [list $mean $worst $distance]
}

# The cell that drives a register's clock pin, and that cell's clock input
proc clock_driver {name} {
  global block
  set net [[[$block findInst $name] findITerm CLK] getNet]
  return [[$net getFirstOutput] getInst]
}
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# Registers grouped by the cell that drives their clock pins
proc port_groups {arrivals} {
  set groups [dict create]
  foreach name [dict keys $arrivals] {
    dict lappend groups [[clock_driver $name] getName] $name
  }
  return $groups
}

proc group_mean {names} {
  return [dict_mean [lmap name $names {flop_arrival $name clk}]]
}

# An early leaf: a delay buffer ahead of its driver, of the size whose shift
# of the leaf on the placement estimate comes nearest the wanted one without
# passing it by more than 4 ps; undone if no size shifts it by at least a third
# of it
proc delay_port_leaf {driver names wanted} {
  global delay_masters
  update_clock_timing
  set before [group_mean $names]
  set input [clock_input $driver]
  if {$input == ""} {
    puts "cts: [$driver getName] has no clock input to delay"
    return 0
  }
  set buffer [delay_loads [$input getNet] [list $input] $driver]
  set best_master ""
  set best_shift 0.0
  foreach master $delay_masters {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    update_clock_timing
    set shift [expr {[group_mean $names] - $before}]
    if {$shift <= $wanted + 4.0 && abs($wanted - $shift) < abs($wanted - $best_shift)} {
      set best_master $master
      set best_shift $shift
    }
  }
  if {$best_master == "" || $best_shift < $wanted / 3.0} {
    remove_delay $buffer
    puts [format "cts: no delay buffer ahead of %s shifts its port registers by a third of %.1f ps" [$driver getName] $wanted]
    return 0
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_master]
  puts [format "cts: %s (%s) ahead of %s: its %d port registers %.1f ps later, %.1f ps wanted (placement estimate)" \
    [$buffer getName] $best_master [$driver getName] [llength $names] $best_shift $wanted]
  return 1
}

# A late leaf: its driver fed from one of the ancestors of its clock net up
# to the port, through buffers (entrances and repeaters included), chosen on a
# global route as the entrances' feeds are, to bring its port registers
# nearest the port registers' mean. A feed of a driver in the west strip or
# the north-west region that runs over 150 um gets a repeater as an
# entrance's does; elsewhere such a feed is not tried.
proc in_west_regions {inst} {
  global decoder_box lane_x0
  lassign [$inst getLocation] x y
  return [expr {$x < $lane_x0 && ($y >= [$decoder_box yMax] || $x < [$decoder_box xMin])}]
}
proc feed_length {inst net} {
  set feeder [$net getFirstOutput]
  if {$feeder != "NULL"} {
    lassign [[$feeder getInst] getLocation] px py
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found px py
  }
  lassign [$inst getLocation] x y
  return [um [expr {abs($px - $x) + abs($py - $y)}]]
}
# The leaf's port registers from the given net, in ps from the port
# registers' mean on a global route, or "" where that feed is not tried
proc port_leaf_gap {driver input net names} {
  global port_registers
  $input disconnect
  $input connect $net
  set repeater ""
  if {[feed_length $driver $net] > 150.0} {
    if {![in_west_regions $driver]} {
      return ""
    }
    set repeater [repeat_long_feed $driver $input]
  }
  if {![trial_estimate "[$driver getName] fed from [$net getName]"]} {
    if {$repeater != ""} {
      remove_delay $repeater
    }
    return ""
  }
  set mean [lindex [port_spread [port_arrivals $port_registers]] 0]
  set gap [expr {[group_mean $names] - $mean}]
  puts [format "cts: %s fed from %s%s: its %d port registers %.1f ps from their mean (global route)" \
    [$driver getName] [$net getName] [expr {$repeater == "" ? "" : " through a repeater"}] [llength $names] $gap]
  if {$repeater != ""} {
    remove_delay $repeater
  }
  return $gap
}
proc refeed_port_leaf {driver names wanted} {
  set input [clock_input $driver]
  if {$input == ""} {
    puts "cts: [$driver getName] has no clock input to feed from higher"
    return 0
  }
  set candidates [list [$input getNet]]
  while {[set parent [parent_net [lindex $candidates end]]] != ""} {
    lappend candidates $parent
  }
  set gaps [dict create 0 [expr {-$wanted}]]
  set low 0
  set high [expr {[llength $candidates] - 1}]
  # the highest feed that is tried
  while {$high > 0 && [set gap [port_leaf_gap $driver $input [lindex $candidates $high] $names]] == ""} {
    incr high -1
  }
  if {$high > 0} {
    dict set gaps $high $gap
    while {$high - $low > 1 && $gap < 0} {
      set middle [expr {($low + $high) / 2}]
      set trial [port_leaf_gap $driver $input [lindex $candidates $middle] $names]
      if {$trial == ""} {
        # not tried, and so taken as too high
        set high $middle
        continue
      }
      dict set gaps $middle $trial
      if {$trial > 0} {
        set low $middle
      } else {
        set high $middle
        set gap $trial
      }
    }
  }
  set best 0
  dict for {index gap} $gaps {
    if {abs($gap) < abs([dict get $gaps $best])} {
      set best $index
    }
  }
  $input disconnect
  $input connect [lindex $candidates $best]
  if {$best == 0} {
    puts [format "cts: no feed brings %s's port registers nearer than %.1f ps" [$driver getName] [expr {-$wanted}]]
    return 0
  }
  set repeater ""
  if {[feed_length $driver [lindex $candidates $best]] > 150.0} {
    set repeater [repeat_long_feed $driver $input]
  }
  puts [format "cts: %s fed from %s%s: its %d port registers %.1f ps from their mean, %.1f ps before (global route)" \
    [$driver getName] [[lindex $candidates $best] getName] [expr {$repeater == "" ? "" : " through [$repeater getName]"}] \
    [llength $names] [dict get $gaps $best] [expr {-$wanted}]]
  return 1
}

set port_registers [port_path_registers]
set port_aim 20.0
proc balance_port_registers {} {
  global port_registers port_aim
  for {set pass 0} {$pass < 6} {incr pass} {
    routed_estimate
    set arrivals [port_arrivals $port_registers]
    lassign [port_spread $arrivals] mean worst distance
    puts [format "cts: %d port registers on clk, mean %.1f ps, farthest %s %.1f ps from it (global route, pass %d)" \
      [dict size $arrivals] $mean $worst $distance $pass]
    if {$distance <= $port_aim} {
      return
    }
    set changed 0
    dict for {driver names} [port_groups $arrivals] {
      set values [lmap name $names {dict get $arrivals $name}]
      set earliest [expr {[tcl::mathfunc::min {*}$values] - $mean}]
      set latest [expr {[tcl::mathfunc::max {*}$values] - $mean}]
      set wanted [expr {$mean - [dict_mean $values]}]
      set inst [[ord::get_db_block] findInst $driver]
      if {$earliest < -$port_aim && $wanted > 0} {
        incr changed [delay_port_leaf $inst $names $wanted]
      } elseif {$latest > $port_aim && $wanted < 0} {
        incr changed [refeed_port_leaf $inst $names $wanted]
      }
    }
    if {$changed == 0} {
      puts "cts: no port register leaf could be moved nearer"
      break
    }
  }
  routed_estimate
  lassign [port_spread [port_arrivals $port_registers]] mean worst distance
  puts [format "cts: port registers on clk after the balance: mean %.1f ps, farthest %s %.1f ps from it (global route)" \
    $mean $worst $distance]
}
balance_port_registers

# Port registers on the global route: the flops that a port or a partition's
# output reaches through buffers, or that reach a port or a partition's input
# through buffers, and their clock's spread
proc port_register_spread {} {
  global block
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net getSigType] == "CLOCK"} {
      continue
    }
    set direction [expr {[$bterm getIoType] == "INPUT" ? "in" : "out"}]
    foreach inst [through_buffers $net $direction] {
      dict set registers [$inst getName] 1
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
        continue
      }
      set direction [expr {[$iterm isInputSignal] ? "out" : "in"}]
      foreach flop [through_buffers $net $direction] {
        dict set registers [$flop getName] 1
      }
    }
  }
  foreach clock {clk axil_clk} {
    set arrivals {}
    foreach name [dict keys $registers] {
      set arrival [flop_arrival $name $clock]
      if {$arrival != ""} {
        lappend arrivals [list $name $arrival]
      }
    }
    if {$arrivals == {}} {
      puts "cts: no port registers on $clock"
      continue
    }
    set values [lmap item $arrivals {lindex $item 1}]
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    set mean [expr {$total / max(1, [llength $values])}]
    set worst [lindex [lsort -real -decreasing -index 1 [lmap item $arrivals {list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}]}]] 0]
    puts [format "cts: %d port registers on %s, mean %.1f ps, farthest %s %.1f ps from it (global route)" \
      [llength $values] $clock $mean [lindex $worst 0] [lindex $worst 1]]
  }
}
port_register_spread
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
