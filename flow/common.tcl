# Common setup for our OpenROAD stages

set level $::env(LEVEL)
set build_dir $::env(FLOW_BUILD_DIR)/$level
set reports_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file $::env(FLOW_SDC_DIR)/$level.func.sdc
file mkdir $reports_dir

set partitions {dcmp_lane dcmp_decoder}
set macro_masters [dict create \
  dcmp_lane {fakeram_256x64} \
  dcmp_decoder {fakeram_256x64 fakeram7_128x64} \
  dcmp_engine {dcmp_lane dcmp_decoder}]

# routing layers
if {$level == "dcmp_engine"} {
  set top_routing_layer M7
} else {
  set top_routing_layer M6
}

# Via arrays above M6 need a wider cut pitch than pdngen's default: 0.078 um
# for V6 and 0.114 um for V8 pass the deck. Stacks through both take 0.114.
set stack_cut_pitch {0.114 0.114}

# The supply strap pitch of every partition. Its M6 straps lie at the same
# offsets in every orientation, and the top's M8 mesh repeats them die-wide, so
# partitions must sit at multiples of it in y. 6 um divides the 30 um of the
# supply sources, so an M9 strap of each net lies under every source, and it
# feeds each partition M6 pin from a stack at most 3 um away.
set strap_pitch 6.0

# The engine's plan in y: two lane rows of 16 pitches (96 um) with a band of 7
# (42 um) between them, 234 um in all, and the decoder up to a north-west
# region of 30 um that holds every west pin, so the decoder is 204 um tall
# (34 pitches). With the widths that 52% and 54% give, the die is about
# 348.6 x 234 um, 1.49:1.
set lane_height [expr {16 * $strap_pitch}]
set band_height [expr {7 * $strap_pitch}]
set north_west_height 30.0
set decoder_height [expr {2 * $lane_height + $band_height - $north_west_height}]

# Vt flavours as in ASAP7_USE_VT of common.mk; the first gives taps and ties
set vt_tags {L R SL}

# Partition views: the final ones, or with partition_views set to views_place
# the placed ones, which the top's synthesis reads
set partition_views ""

# A level's own settings for a shared stage, where it has any: the stage sets
# its defaults, then flow/LEVEL/STAGE_settings.tcl may replace them.
proc source_level_settings {stage} {
  global level
  set file flow/$level/${stage}_settings.tcl
  if {[file exists $file]} {
    puts "$stage: settings of $level from $file"
    uplevel #0 [list source $file]
  }
}

proc macro_view {master kind} {
  global platform_dir partitions partition_views
  set build $::env(FLOW_BUILD_DIR)
  if {[lsearch $partitions $master] >= 0} {
    set folder [file join $build $master {*}$partition_views]
    if {$kind == "lef"} {
      return $folder/$master.lef
    }
    return $folder/${master}_$kind.lib
  }
  if {$kind == "lef"} {
    return $platform_dir/lef/$master.lef
  }
  return $platform_dir/lib/NLDM/$master.lib
}

proc read_physical {} {
  global platform_dir level macro_masters vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master [dict get $macro_masters $level] {
    read_lef [macro_view $master lef]
  }
}

# The cell libraries that the flow reads at a corner, in reading order
proc corner_libraries {corner} {
  global platform_dir vt_tags
  set code [dict get {slow SS typical TT fast FF} $corner]
  set libraries {}
  foreach tag $vt_tags {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend libraries {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${code}_nldm_2\[0-2\]*.lib*]
    }
  }
  return $libraries
}

# The slew limit of the cells at a corner: the smallest default_max_transition
# of its libraries, in ps (320 in every corner; the SIMPLE libraries give 4,000)
proc cell_slew_limit {corner} {
  set limits {}
  foreach lib [corner_libraries $corner] {
    set channel [open $lib rb]
    if {[string match *.gz $lib]} {
      zlib push gunzip $channel
    }
    set header [read $channel 20000]
    close $channel
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $header -> limit]} {
      error "no default_max_transition in $lib"
    }
    lappend limits $limit
  }
  return [lindex [lsort -real $limits] 0]
}

# Liberty at one corner: slow is SS 0.63 V 100 C, fast is FF 0.77 V 25 C
proc read_timing {{corner slow}} {
  global platform_dir level macro_masters
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  foreach master [dict get $macro_masters $level] {
    read_liberty [macro_view $master $corner]
  }
}

proc load_stage {stage {corner slow}} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_timing $corner
}

# Slow and fast corners in one session, for repair. Views of one corner are
# written in a session of their own (abstract.tcl).
proc read_corners {{corners {slow fast}}} {
  global platform_dir level macro_masters
  define_corners {*}$corners
  source $platform_dir/liberty_suppressions.tcl
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
    foreach master [dict get $macro_masters $level] {
      read_liberty -corner $corner [macro_view $master $corner]
    }
  }
}

proc load_stage_corners {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_corners
}

# Repair cells: the platform's bars, no flop without a scan twin, and no new
# SLVT cell, since synthesis already brings each level close to the 28% limit.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# The flow times shift paths as well as functional ones: scan_en is left free
# so that the chains and scan_en itself get hold repair. scan_en's setup is
# not judged here but at 100 MHz, in the shift mode of sign-off and of flat
# timing, where scan_en is timed as data.
proc read_flow_constraints {{file ""}} {
  global sdc_file
  read_sdc [expr {$file == "" ? $sdc_file : $file}]
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# A copy of the level's SDC at the given path without the lines of the given
# commands (abstract.tcl, reread_flow_constraints)
proc sdc_without {commands path} {
  global sdc_file
  set input [open $sdc_file]
  set constraints [read $input]
  close $input
  regsub -all -line "^([join $commands |]) .*\$" $constraints {} constraints
  set output [open $path w]
  puts -nonewline $output $constraints
  close $output
  return $path
}

# The constraints again, once the session has parasitics: the port delays count
# from the register nearest the mean clock arrival, which is picked when the
# SDC is read, and picked without wires the decoder's token_ready read 8.4 ps
# better hold than in sign-off. The driving cells and loads stay from the first
# read and are left out here: applied again after the parasitics, set_load
# stopped the session with a segmentation fault.
proc reread_flow_constraints {} {
  global sdc_file build_dir
  read_flow_constraints [sdc_without {set_driving_cell set_load} \
    $build_dir/[file rootname [file tail $sdc_file]].again.sdc]
  set_propagated_clock [all_clocks]
}

proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform's clock RC is 51 ohm/um; the tree will run on M5 (19 ohm/um).
  set_wire_rc -clock -layer M5
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  save_picture $stage
}

# Layout picture of the stage; the GUI renders offscreen.
proc save_picture {stage} {
  global reports_dir
  if {[catch {
    gui::show "save_image -resolution 0.1 $reports_dir/$stage.png" false
  } message]} {
    puts "picture: $message"
  }
}

# Floorplan procedures

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Die and core from the synthesized area. The height is a whole number of
# strap pitches, the core starts and ends on rows, and the width is a multiple
# of 0.432 um, which holds both the 0.054 um site and the 0.048 um M5 pitch.
# A fixed height (a whole number of strap pitches) replaces the one from the
# aspect, where the top's plan sets it.
proc derive_outline {utilization aspect {fixed_height {}}} {
  global strap_pitch
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set height [expr {$strap_pitch * max(1, round(sqrt($core_area / $aspect) / $strap_pitch))}]
  if {$fixed_height != ""} {
    set height $fixed_height
  }
  set margin 0.54
  set rows [expr {int(floor(($height - 2 * $margin) / 0.27 + 1e-6))}]
  set core_height [expr {$rows * 0.27}]
  set core_width [expr {$core_area / $core_height}]
  set width [expr {0.432 * ceil(($core_width + 2 * $margin) / 0.432)}]
  set core [list $margin $margin [expr {$width - $margin}] [expr {$margin + $core_height}]]
  set result [expr {100.0 * ($cell_area + $macro_area) / (($width - 2 * $margin) * $core_height)}]
  puts [format "outline: cells %.1f um2 + macros %.1f um2 = %.1f um2, at %.0f%% a core of %.1f um2" \
    $cell_area $macro_area [expr {$cell_area + $macro_area}] [expr {100 * $utilization}] $core_area]
  puts [format "outline: sqrt(%.1f / %.3f) = %.1f um, height %.0f um (%d strap pitches%s)" \
    $core_area $aspect [expr {sqrt($core_area / $aspect)}] $height [expr {round($height / $strap_pitch)}] \
    [expr {$fixed_height != "" ? ", fixed" : ""}]]
  puts [format "outline: core height %.2f um (%d rows), core width %.1f um, die %.3f x %.2f um, utilization %.1f%%" \
    $core_height $rows $core_width $width $height $result]
  return [list 0 0 $width $height {*}$core]
}

# Signal ports by name pattern, buses in bit order
proc ports_matching {patterns {exclude {}}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] != "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set hit 0
      }
    }
    if {$hit} {
      lappend names $name
    }
  }
  return [lsort -command compare_port_names $names]
}

proc compare_port_names {a b} {
  regexp {^([^\[]*)(\[([0-9]+)\])?$} $a -> base_a - bit_a
  regexp {^([^\[]*)(\[([0-9]+)\])?$} $b -> base_b - bit_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  return [expr {[scan "0$bit_a" %d] - [scan "0$bit_b" %d]}]
}

# Moves one name to the middle of a list
proc centre_in {names name} {
  set rest [lsearch -all -inline -not -exact $names $name]
  set middle [expr {[llength $rest] / 2}]
  return [linsert $rest $middle $name]
}

# Spreads ports evenly along one die edge between two coordinates, each on a
# track of the layer.
proc place_edge_pins {names edge layer from to} {
  suppress_message PPL 70
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set width [um [$tech_layer getWidth]]
  if {$edge == "north" || $edge == "south"} {
    set tracks [$grid getGridX]
    set size [list $width 0.24]
  } else {
    set tracks [$grid getGridY]
    set size [list 0.24 $width]
  }
  set origin [um [lindex $tracks 0]]
  set pitch [expr {[um [lindex $tracks 1]] - $origin}]
  set step [expr {($to - $from) / max(1, [llength $names])}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    set position [expr {$origin + $pitch * round(($position - $origin) / $pitch)}]
    switch $edge {
      north { set location [list $position [um [$die yMax]]] }
      south { set location [list $position [um [$die yMin]]] }
      east { set location [list [um [$die xMax]] $position] }
      west { set location [list [um [$die xMin]] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Macros by master name, sorted by instance name
proc macros_of {master_name} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set insts {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend insts [dict get $found $name]
  }
  return $insts
}

# Lane number from the instance name (u_lane2 or g_lane[2].u_lane)
proc lane_number {inst} {
  regexp {([0-3])} [$inst getName] -> number
  return $number
}

proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Supply wires of one layer: {net x0 y0 x1 y1} in um
proc supply_shapes {layer_name} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] != $layer_name} {
          continue
        }
        lappend shapes [list [$net getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return $shapes
}

proc report_supply_straps {file_name {layer_name M6}} {
  set file [open $file_name w]
  foreach shape [lsort -real -index 2 [supply_shapes $layer_name]] {
    lassign $shape net x0 y0 x1 y1
    puts $file [format "%s %s centre y %.3f x %.3f to %.3f" $layer_name $net [expr {($y0 + $y1) / 2}] $x0 $x1]
  }
  close $file
}

# Cell count, area and Vt mix of the standard cells
proc count_report {file_name} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set flops 0
  set macros 0
  set vt_count [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[$master getType] == "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      incr flops
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {
      dict incr vt_count $tag
    }
  }
  set file [open $file_name w]
  puts $file [format "standard cells  %d" $cells]
  puts $file [format "cell area       %.1f um2" $area]
  puts $file [format "flops           %d" $flops]
  puts $file [format "macros          %d" $macros]
  foreach tag {L R SL} name {LVT RVT SLVT} {
    set count [dict get $vt_count $tag]
    puts $file [format "%-15s %d (%.1f%%)" $name $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  close $file
}

# Tie cells whose load went away (a scan output once tied low) are removed,
# since the router stops at a pin that no guide reaches.
proc remove_dangling_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        if {$net != "NULL"} {
          odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "ties: $removed without a load removed"
}

# The clock gates drive whole register arrays (146 flops in a FIFO entry), and
# the RTL's ICGx1 gave branches of very different delay. Each gate becomes an
# LVT ICGx4 with the same pins.
proc resize_clock_gates {} {
  set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr gates
    }
  }
  puts "cts: $gates clock gates resized to ICGx4"
}

# The tree of every level: clustered LVT buffers
proc build_clock_tree {} {
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 50 \
    -balance_levels -repair_clock_nets
  set_propagated_clock [all_clocks]
}

# Routing layers and global-route room of every level. Detailed routing in
# the partitions met 7,600 to 10,000 violations after its first pass with a
# flat 0.25, so their lower layers keep more room. The top routes in the
# channels between partitions and overflowed with that setting.
proc set_global_routing_layers {} {
  global level top_routing_layer
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  if {$level == "dcmp_engine"} {
    set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
  } else {
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-$top_routing_layer 0.2
  }
}

# Plain fillers only, of every Vt: decap cells put in after routing can break
# spacing to the wires already there, and the placer wants a filler of each
# row's implant.
proc fill_rows {} {
  filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL \
    FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  global_connect
}

# The builder's own buffers, and the delay buffers of the balance
proc tree_buffer {inst} {
  return [expr {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]}]
}

# A dummy load that the tree builder hangs on a leaf to balance it drives
# nothing and has no clock pin to keep under the slew limit
proc dummy_load {inst} {
  if {![string match clkload* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return 0
    }
  }
  return 1
}

# Leaves that the builder left wider than its 50 um cluster diameter, mostly
# behind clock gates, broke sign-off's 60 ps clock-pin slew at TT after routing
# (lane 69.0 ps, run 11: 7 flops over 31 x 27 um; decoder 93.1 ps, run 18: 24
# flops over 24 x 64 um). Each such leaf's sinks are cut in two along its
# longer side, and the half farther from the leaf's buffer gets a buffer of the
# same size at its centre, fed from the same net; the tree's other levels stay
# as built.

# The sinks of a leaf net, without the builder's dummy loads, which it places
# beside the leaf buffer: with them, two defer-queue leaves of the lane read
# 51 um wide, and the ECO stage split them after the route (run 43)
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
    if {[dummy_load $inst]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

# A half that is still too wide is cut again, up to three times.
set split_count 0
proc wide_leaves {limit_um} {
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
  return $wide
}

proc split_wide_leaves {limit_um {passes 3}} {
  global split_count
  set block [ord::get_db_block]
  set wide [wide_leaves $limit_um]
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
    while {[$block findInst clkbuf_split_$split_count] != "NULL" || [$block findNet clknet_split_$split_count] != "NULL"} {
      incr split_count
    }
    set name "clkbuf_split_$split_count"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set split_net [odb::dbNet_create $block "clknet_split_$split_count"]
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
    incr split_count
  }
  puts "cts: $count leaves wider than $limit_um um split"
  if {$count > 0 && $passes > 1} {
    split_wide_leaves $limit_um [expr {$passes - 1}]
  }
}

# The flops that a net reaches through buffers: in, the flops whose D it
# feeds; out, the flop that drives it
proc through_buffers {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction == "in" && [$iterm isInputSignal]} {
      if {[string match BUF* $master]} {
        set found [concat $found [through_buffers [[$inst findITerm Y] getNet] in]]
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] == "D"} {
        lappend found $inst
      }
    } elseif {$direction == "out" && [$iterm isOutputSignal]} {
      if {[string match BUF* $master]} {
        set found [concat $found [through_buffers [[$inst findITerm A] getNet] out]]
      } elseif {[string match SDFH* $master]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# An edit of a routed database, in two halves around the edit: eco_begin
# records every cell and the pins of every net, takes the fillers out and
# opens an incremental global route; eco_end legalizes with only new and
# resized cells free, routes again every net with a new, resized or moved pin
# or with pins added or taken off (the wires of the rest stay), fills, and
# returns the counts of added, resized, moved and removed cells (fillers not
# counted). Its route can be left out.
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

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $cells
}

proc eco_begin {} {
  set state [dict create cells [cell_snapshot] pins [net_pins]]
  remove_fillers
  global_route -start_incremental
  return $state
}

# Legalizes the new and resized cells of an edit with every other cell where
# it was, and returns the changed cells.
proc eco_legalize {state} {
  set block [ord::get_db_block]
  set before [dict get $state cells]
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
  return $changed
}

proc eco_end {state {route 1}} {
  global top_routing_layer reports_dir
  set block [ord::get_db_block]
  set before [dict get $state cells]
  set changed [eco_legalize $state]

  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set pins_before [dict get $state pins]
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  set after [cell_snapshot]
  set counts [dict create added 0 resized 0 moved 0 removed 0]
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      dict incr counts added
      continue
    }
    # a cell that is resized and moved counts as both
    if {[lindex [dict get $before $name] 1] != [lindex $cell 1]} {
      dict incr counts resized
    }
    if {[lindex [dict get $before $name] 0] != [lindex $cell 0]} {
      dict incr counts moved
    }
  }
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      dict incr counts removed
    }
  }
  # A cell put next to an untouched one can take away its pin access
  # (DRT-1231 on a scan enable pin beside a decoder hold buffer), so the
  # signal nets of every cell within a row and 2 um of a changed one are
  # routed again as well.
  set halo_x [ord::microns_to_dbu 2.0]
  set halo_y [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $halo_y}]
    foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      dict lappend boxes $r [list [expr {[$box xMin] - $halo_x}] [expr {[$box xMax] + $halo_x}]]
    }
  }
  # Untouched scan-enable pins also lost their access in the decoder's and
  # the lane's ECO routes (DRT-1231 at entry[189] and serve_rdata[10]), so
  # every scan-enable net is routed again as well.
  set neighbours 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $halo_y}]
    if {![dict exists $boxes $row]} {
      continue
    }
    foreach span [dict get $boxes $row] {
      if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
        incr neighbours
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] == "SIGNAL"} {
            dict set touched [$net getName] $net
          }
        }
        break
      }
    }
  }
  if {[info exists ::env(ECO_ACCESS_PINS)]} {
    foreach name $::env(ECO_ACCESS_PINS) {
      # the router prints bus bits escaped, and a list in the environment may have lost the escapes
      set path [file dirname $name]
      set inst NULL
      foreach form [list $path [string map {\\[ [ \\] ]} $path] [string map {[ \\[ ] \\]} $path]] {
        if {$inst == "NULL"} {
          set inst [$block findInst $form]
        }
      }
      if {$inst == "NULL"} {
        puts "eco: no instance for the pin $name"
        continue
      }
      set net [[$inst findITerm [file tail $name]] getNet]
      dict set touched [$net getName] $net
    }
  }
  puts "eco: $counts; $neighbours cells beside them; [dict size $touched] nets routed again"
  if {[dict size $touched] == 0} {
    fill_rows
    return $counts
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # With route 0 the touched nets are left without wires, to check an edit
  # before the hour that detailed routing of a whole partition takes.
  if {$route} {
    global_route -end_incremental
    set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
    detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter 20 -verbose 1
  }
  fill_rows
  return $counts
}

# Long clock wires. The top's tree of run 31 fed its two north strip buffers
# over 203 and 233 um, which put the input port's registers 59.9 ps after the
# port registers' mean at SS (limit 55.6 ps), and reached one output port flop
# over 90 um on a level-4 net (99 ps clock-pin slew at TT). A wire from a tree
# buffer to a lone buffer longer than 150 um, or to a flop or clock gate longer
# than 80 um, gets a repeater at its midpoint.
proc long_clock_wires {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set long {}
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set length [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}]
      set sequential [expr {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]}]
      if {($sequential && $length > 80) || (!$sequential && [llength $loads] <= 2 && $length > 150)} {
        lappend long [list [$net getName] [$inst getName]/[[$iterm getMTerm] getName] \
          [expr {($x + $dx) / 2.0 / $dbu}] [expr {($y + $dy) / 2.0 / $dbu}] $length]
      }
    }
  }
  return $long
}

# Repeaters at the midpoints of the given long clock wires, named from the
# prefix and legalized by the given script; a wire still too long after
# legalization gets its own repeater, three passes at most. Returns the wires
# still too long.
proc add_clock_repeaters {wires prefix legalize} {
  set block [ord::get_db_block]
  set count 0
  for {set pass 1} {$pass <= 3 && [llength $wires] > 0} {incr pass} {
    foreach wire $wires {
      lassign $wire net pin x y
      while {[$block findInst ${prefix}_$count] != "NULL" || [$block findNet ${prefix}net_$count] != "NULL"} {
        incr count
      }
      insert_buffer -net [get_nets $net] -load_pins [get_pins $pin] -buffer_cell BUFx12f_ASAP7_75t_L \
        -location [list $x $y] -buffer_name ${prefix}_$count -net_name ${prefix}net_$count
      incr count
    }
    uplevel #0 $legalize
    set wires [long_clock_wires]
    foreach wire $wires {
      puts [format "%s: after legalization, long clock wire %s to %s, %.1f um" $prefix {*}[lrange $wire 0 1] [lindex $wire 4]]
    }
  }
  return $wires
}

# The combinational cells of a timing path's data part, endpoint first, and
# with launch set the launching flop after them. The path's pins run from the
# endpoint back to the clock source, so the data part is what lies between the
# endpoint and the first sequential cell, macro or port before it.
proc data_path_cells {pathend {launch 0}} {
  set cells {}
  set first 1
  foreach pin [[$pathend path] pins] {
    if {$first} {
      set first 0
      continue
    }
    if {[$pin is_top_level_port]} {
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      if {$launch && ![$master isBlock]} {
        lappend cells $inst
      }
      break
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# Drivers near the slew limit on the wires after the resizer are sized up
# within their own cell family until they are under a fraction of the limit,
# the cells' slew limit at the slow corner. The resizer left one INVx6
# at 327.8 ps, driving lane_drain_index[3] to all four lanes over 250 um (run
# 34), and once it was sized up a BUFx3 beside it went over the limit on its
# rerouted wire, so a driver close to the limit counts too. repair_design's
# slew margin does not do this: on run 50's top at global route with a margin
# of 25%, it left 24 drivers over 80% of the limit, two NAND2x1 at 313 ps.
proc size_up_slew_drivers {fraction tag} {
  global repair_dont_use
  set slew_limit [cell_slew_limit slow]
  set block [ord::get_db_block]
  set resized 0
  foreach pass {1 2} {
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
      set before [get_property $pin slew_max]
      if {$before <= $fraction * $slew_limit} {
        continue
      }
      set name [get_full_name [$pin instance]]
      set inst [$block findInst $name]
      if {$inst == "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.+)x[^_x]+_(ASAP7_75t_\w+)$} $master -> function suffix]} {
        continue
      }
      set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      set larger {}
      foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
          set candidate_name [$candidate getName]
          set candidate_area [expr {[$candidate getWidth] * [$candidate getHeight]}]
          if {![regexp "^${function}x\[^_x\]+_${suffix}\$" $candidate_name] || $candidate_area <= $area} {
            continue
          }
          set barred 0
          foreach pattern $repair_dont_use {
            if {[string match $pattern $candidate_name]} {
              set barred 1
            }
          }
          if {!$barred} {
            lappend larger [list $candidate_area $candidate_name]
          }
        }
      }
      foreach candidate [lsort -integer -index 0 $larger] {
        replace_cell $name [lindex $candidate 1]
        if {[get_property $pin slew_max] <= $fraction * $slew_limit} {
          break
        }
      }
      puts [format "%s: slew %.1f ps at %s, %s to %s (%.1f ps)" $tag $before [get_full_name $pin] $master \
        [[$inst getMaster] getName] [get_property $pin slew_max]]
      incr resized
    }
  }
  return $resized
}
