# Holds a placed level to its floorplan and scan targets; exits 1 on a miss
source flow/common.tcl

# check_targets.tcl sources this file for the final layout
if {![info exists checked_stage]} {
  set checked_stage place
}
set checked_db $build_dir/$checked_stage.odb
if {[info exists ::env(CHECK_DB)]} {
  set checked_db $::env(CHECK_DB)
}
set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Routed shapes of one net, from its wire and its special wires, as
# {lowest highest x0 y0 x1 y1}: the routing levels that the shape touches and
# its box in database units. A via touches the layers on both sides of its cut.
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc net_shapes {net} {
  global wire_paths wire_path path_shape
  set shapes {}
  set wire [$net getWire]
  if {$wire != "NULL"} {
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $wire_path]} {
      while {[$wire_paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via == "NULL"} {
            set via [$shape getVia]
          }
          set lowest [[$via getBottomLayer] getRoutingLevel]
          set highest [[$via getTopLayer] getRoutingLevel]
        } else {
          set lowest [[$shape getTechLayer] getRoutingLevel]
          set highest $lowest
        }
        lappend shapes [list $lowest $highest [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        set lowest [[$via getBottomLayer] getRoutingLevel]
        set highest [[$via getTopLayer] getRoutingLevel]
      } else {
        set lowest [[$box getTechLayer] getRoutingLevel]
        set highest $lowest
      }
      lappend shapes [list $lowest $highest [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc is_supply {net} {
  return [expr {[lsearch {POWER GROUND} [$net getSigType]] >= 0}]
}

read_db $checked_db
set block [ord::get_db_block]
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
puts "check: $checked_db, die $die"

# Starting utilization, on the floorplan database: cells and macros over the core
set targets [dict create dcmp_lane 52.0 dcmp_decoder 54.0]
set tolerance 0.5
if {[dict exists $targets $level]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $build_dir/floorplan.odb
  set block [[$floorplan_db getChip] getBlock]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "CORE_WELLTAP"} {
      set used [expr {$used + [master_area [$inst getMaster]]}]
    }
  }
  lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
  set utilization [expr {100.0 * $used / (($x1 - $x0) * ($y1 - $y0))}]
  set target [dict get $targets $level]
  verdict utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% at the floorplan, target %.0f%% within %.1f points" $utilization $target $tolerance]
  odb::dbDatabase_destroy $floorplan_db
  set block [ord::get_db_block]
}

# Macros: inside the die, on the manufacturing grid, apart, and fixed
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set legal 1
set problems {}
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  lassign [$inst getOrigin] origin_x origin_y
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    lappend problems "[$inst getName] outside the die"
  }
  if {$origin_x % $grid != 0 || $origin_y % $grid != 0} {
    lappend problems "[$inst getName] off the manufacturing grid"
  }
  if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    if {$other != $inst && [overlaps $box [box_um [$other getBBox]]]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $problems] == 0}] "[llength $macros] placed [join $problems {, }]"

# Macro orientations; lane banks are listed west to east
proc orientations_by_x {master_name} {
  set places {}
  foreach inst [macros_of $master_name] {
    lappend places [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] [$inst getOrient]]
  }
  return [lmap place [lsort -real -index 0 [lsort -real -index 1 $places]] {lindex $place 2}]
}
switch $level {
  dcmp_lane {
    set expected [dict create fakeram_256x64 {MY R0 MY R0}]
  }
  dcmp_decoder {
    set expected [dict create fakeram_256x64 {R0 R0 R0 R0} fakeram7_128x64 {R0 R0}]
  }
  dcmp_engine {
    set expected [dict create decoder R0 lane0 MX lane1 R180 lane2 R0 lane3 MY]
  }
}
dict for {name want} $expected {
  if {$level == "dcmp_engine" && $name == "decoder"} {
    set have [[lindex [macros_of dcmp_decoder] 0] getOrient]
  } elseif {$level == "dcmp_engine"} {
    set have {}
    foreach lane [macros_of dcmp_lane] {
      if {"lane[lane_number $lane]" == $name} {
        set have [$lane getOrient]
      }
    }
  } else {
    set have [orientations_by_x $name]
  }
  verdict orientation:$name [expr {$have == $want}] "$have, expected $want"
}

# Pin sides
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set box [box_um [$bterm getBBox]]
  lassign $box x0 y0 x1 y1
  if {abs($y1 - $die_y1) < 0.001} { return north }
  if {abs($y0 - $die_y0) < 0.001} { return south }
  if {abs($x1 - $die_x1) < 0.001} { return east }
  if {abs($x0 - $die_x0) < 0.001} { return west }
  return inside
}
switch $level {
  dcmp_lane {
    set sides [dict create * north]
  }
  dcmp_decoder {
    set sides [dict create in_* west clk west scan_* west rst_n north token_* east busy east]
  }
  dcmp_engine {
    set sides [dict create s_axis_* west s_axil_* west irq west clk west axil_clk west \
      rst_n west axil_rst_n west scan_* west m_axis_* east]
  }
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] != "SIGNAL"} {
    continue
  }
  set want ""
  dict for {pattern side} $sides {
    if {[string match $pattern [$bterm getName]]} {
      set want $side
    }
  }
  incr counted
  if {$want == "" || [pin_side $bterm] != $want} {
    lappend misplaced "[$bterm getName] on [pin_side $bterm], expected $want"
  }
}
verdict pins [expr {[llength $misplaced] == 0}] "$counted signal pins [join [lrange $misplaced 0 4] {, }]"

# The lane's crossbar group lies east of every other pin
if {$level == "dcmp_lane"} {
  set crossbar_west $die_x1
  set others_east $die_x0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] != "SIGNAL"} {
      continue
    }
    set x [um [[$bterm getBBox] xMin]]
    if {[string match read_* [$bterm getName]] || [string match serve_* [$bterm getName]]} {
      set crossbar_west [expr {min($crossbar_west, $x)}]
    } else {
      set others_east [expr {max($others_east, $x)}]
    }
  }
  verdict crossbar_pins [expr {$crossbar_west > $others_east}] \
    [format "crossbar group from x %.2f, other pins end at x %.2f" $crossbar_west $others_east]
}

# Scan: every flop is a scan flop
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan
  } else {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {[llength $plain] == 0}] "$scan scan flops, [llength $plain] others [lrange $plain 0 4]"

# Routing layers: the setting and every signal pin within it
set tech [ord::get_db_tech]
set top_index [[$tech findLayer $top_routing_layer] getRoutingLevel]
set max_layer [$block getMaxRoutingLayer]
verdict routing_layers [expr {$max_layer == $top_index}] "maximum routing level $max_layer, expected $top_index ($top_routing_layer)"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set routing_level [[$box getTechLayer] getRoutingLevel]
      if {$routing_level > $top_index && [[$bterm getNet] getSigType] == "SIGNAL"} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {[llength $high] == 0}] "signal pins above $top_routing_layer: [llength $high]"

# Routed layers: signal and clock wires up to the top routing layer. A
# partition keeps its supply there too, and the top's M8 and M9 carry only VDD
# and VSS, which follows once no signal wire lies above M7.
if {$level == "dcmp_engine"} {
  set supply_index [[$tech findLayer M9] getRoutingLevel]
} else {
  set supply_index $top_index
}
set routed 0
set high_signal {}
set high_supply {}
foreach net [$block getNets] {
  set highest 0
  foreach shape [net_shapes $net] {
    set highest [expr {max($highest, [lindex $shape 1])}]
  }
  if {[is_supply $net]} {
    if {$highest > $supply_index} {
      lappend high_supply [$net getName]
    }
  } elseif {$highest > 0} {
    incr routed
    if {$highest > $top_index} {
      lappend high_signal [$net getName]
    }
  }
}
set supply_layer [[$tech findRoutingLayer $supply_index] getName]
verdict routed_layers [expr {[llength $high_signal] + [llength $high_supply] == 0}] \
  [concat "[llength $high_signal] of $routed routed signal nets above $top_routing_layer," \
    "[llength $high_supply] supply nets above $supply_layer" [lrange [concat $high_signal $high_supply] 0 4]]

# Partition supply pins: the M6 set is the same after a mirror about the
# horizontal centre line, and the height is a whole number of strap pitches
proc strap_centres {shapes net} {
  set centres {}
  foreach shape $shapes {
    if {[lindex $shape 0] == $net} {
      lappend centres [format %.3f [expr {([lindex $shape 2] + [lindex $shape 4]) / 2}]]
    }
  }
  return [lsort -real -unique $centres]
}
if {$level != "dcmp_engine"} {
  set shapes [supply_shapes M6]
  set height [expr {$die_y1 - $die_y0}]
  set pitches [expr {$height / $strap_pitch}]
  verdict strap_pitch [expr {abs($pitches - round($pitches)) < 1e-6}] \
    [format "height %.3f um is %.3f strap pitches of %.1f um" $height $pitches $strap_pitch]
  foreach net {VDD VSS} {
    set centres [strap_centres $shapes $net]
    set mirrored [lsort -real -unique [lmap y $centres {format %.3f [expr {$die_y0 + $die_y1 - $y}]}]]
    verdict symmetry:$net [expr {[llength $centres] > 0 && $centres == $mirrored}] "M6 centres $centres"
  }
}

# Engine: plain channels, keep-out, and an M8 strap over every partition M6 pin
if {$level == "dcmp_engine"} {
  set boxes [lmap inst $macros {box_um [$inst getBBox]}]
  set widest 0.0
  foreach a $boxes {
    foreach b $boxes {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      if {$bx0 >= $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        set nearest 1e9
        foreach c $boxes {
          lassign $c cx0 cy0 cx1 cy1
          if {$cx0 >= $ax1 && $ay0 < $cy1 && $cy0 < $ay1} {
            set nearest [expr {min($nearest, $cx0)}]
          }
        }
        if {$bx0 == $nearest} {
          set widest [expr {max($widest, $bx0 - $ax1)}]
        }
      }
    }
  }
  verdict channels [expr {$widest <= 12.0}] [format "widest plain channel %.2f um, limit 12 um" $widest]

  set keepouts {}
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    if {abs($x1 - $x0 - 20.0) < 0.01 && abs($y1 - $y0 - 30.0) < 0.01} {
      lappend keepouts [list $x0 $y0 $x1 $y1]
    }
  }
  verdict keepout_blockage [expr {[llength $keepouts] == 1}] "20 x 30 um placement blockage: $keepouts"
  # the cells, blockages and wires are checked against the one keep-out found
  if {[llength $keepouts] == 1} {
    set keepout [lindex $keepouts 0]
    set inside {}
    foreach inst [$block getInsts] {
      if {[overlaps $keepout [box_um [$inst getBBox]]]} {
        lappend inside [$inst getName]
      }
    }
    verdict keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] instances in the keep-out [lrange $inside 0 4]"
    set blocked {}
    foreach layer_name {M1 M2 M3 M4} {
      set found 0
      foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] == $layer_name && \
            [box_um [$obstruction getBBox]] == $keepout} {
          set found 1
        }
      }
      if {!$found} {
        lappend blocked "$layer_name has no routing blockage"
      }
    }
    verdict keepout_blockages [expr {[llength $blocked] == 0}] "M1 to M4 [join $blocked {, }]"

    # every wire and via of every net, supplies included, that reaches M1 to M4
    set keepout_dbu [lmap value $keepout {ord::microns_to_dbu $value}]
    set m4_index [[$tech findLayer M4] getRoutingLevel]
    set intruders {}
    foreach net [$block getNets] {
      foreach shape [net_shapes $net] {
        if {[lindex $shape 0] <= $m4_index && [overlaps $keepout_dbu [lrange $shape 2 5]]} {
          lappend intruders [$net getName]
          break
        }
      }
    }
    verdict keepout_wires [expr {[llength $intruders] == 0}] \
      "[llength $intruders] nets with wires or vias on M1 to M4 in the keep-out [lrange $intruders 0 4]"
  } else {
    foreach name {keepout_cells keepout_blockages keepout_wires} {
      verdict $name 0 "no single keep-out blockage to check against"
    }
  }

  # R7: every partition M6 supply pin, in the orientation that it is placed in,
  # has an M8 strap of its own net over its whole length
  set m8 [supply_shapes M8]
  set uncovered {}
  set pins 0
  foreach inst $macros {
    set master [$inst getMaster]
    if {[lsearch $partitions [$master getName]] < 0} {
      continue
    }
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set orientation [$inst getOrient]
    foreach mterm [$master getMTerms] {
      if {[lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] != "M6"} {
            continue
          }
          lassign [box_um $box] px0 py0 px1 py1
          if {$orientation == "MY" || $orientation == "R180"} {
            lassign [list [expr {$width - $px1}] [expr {$width - $px0}]] px0 px1
          }
          if {$orientation == "MX" || $orientation == "R180"} {
            lassign [list [expr {$height - $py1}] [expr {$height - $py0}]] py0 py1
          }
          set centre [expr {$y0 + ($py0 + $py1) / 2}]
          set left [expr {$x0 + $px0}]
          set right [expr {$x0 + $px1}]
          incr pins
          set covered 0
          foreach shape $m8 {
            lassign $shape net sx0 sy0 sx1 sy1
            if {$net == [$mterm getName] && $sy0 <= $centre && $centre <= $sy1 && $sx0 <= $left && $right <= $sx1} {
              set covered 1
            }
          }
          if {!$covered} {
            lappend uncovered [format "%s %s y %.3f" [$inst getName] [$mterm getName] $centre]
          }
        }
      }
    }
  }
  verdict m8_over_m6 [expr {$pins > 0 && [llength $uncovered] == 0}] \
    "$pins partition M6 pins, [llength $uncovered] without an M8 strap [lrange $uncovered 0 3]"

  # Outline goals, as the locked limits give them
  set input [open signoff/dcmp_engine.limits.toml]
  set limits [read $input]
  close $input
  set width [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  set figures [dict create die_area_um2 [expr {$width * $height}] die_aspect [expr {$width / $height}]]
  dict for {figure value} $figures {
    set bounds {}
    foreach goal [regexp -all -inline {\[\[goal\]\][^\[]*} $limits] {
      if {[regexp "figure = \"$figure\"" $goal]} {
        foreach side {min max} {
          if {[regexp "\n$side = (\[0-9.\]+)" $goal -> bound]} {
            dict set bounds $side $bound
          }
        }
      }
    }
    set passed [expr {[dict size $bounds] > 0}]
    if {[dict exists $bounds min] && $value < [dict get $bounds min]} {
      set passed 0
    }
    if {[dict exists $bounds max] && $value > [dict get $bounds max]} {
      set passed 0
    }
    verdict $figure $passed [format "%.3f (%.3f x %.3f um), limits %s" $value $width $height $bounds]
  }

  # Every supply source of the IR run on an M9 and an M8 strap of its net,
  # and no two sources of a net closer than 30 um
  set input [open signoff/dcmp_engine.common.toml]
  set config [read $input]
  close $input
  set m9 [supply_shapes M9]
  foreach net {VDD VSS} {
    set points {}
    if {[regexp "sources.$net = \\\[(\[^=\]*)\n\\\]" $config -> list]} {
      foreach {match x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
        lappend points [list $x $y]
      }
    }
    set off {}
    foreach point $points {
      lassign $point x y
      set on_m9 0
      set on_m8 0
      foreach shape $m9 {
        lassign $shape shape_net sx0 sy0 sx1 sy1
        if {$shape_net == $net && $sx0 <= $x && $x <= $sx1 && $sy0 <= $y && $y <= $sy1} {
          set on_m9 1
        }
      }
      foreach shape $m8 {
        lassign $shape shape_net sx0 sy0 sx1 sy1
        if {$shape_net == $net && $sx0 <= $x && $x <= $sx1 && $sy0 <= $y && $y <= $sy1} {
          set on_m8 1
        }
      }
      if {!$on_m9 || !$on_m8} {
        lappend off "($x, $y)"
      }
    }
    set nearest 1e9
    foreach a $points {
      foreach b $points {
        if {$a != $b} {
          set nearest [expr {min($nearest, hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]))}]
        }
      }
    }
    verdict sources:$net [expr {[llength $points] > 0 && [llength $off] == 0 && $nearest >= 30.0 - 1e-6}] \
      [format "%d sources, %d off a strap crossing of the net %s, nearest two %.1f um apart" \
        [llength $points] [llength $off] [lrange $off 0 3] $nearest]
  }
}

if {$checked_stage == "final"} {
  return
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
