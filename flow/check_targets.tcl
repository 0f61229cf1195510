# Holds the final layout of a level to the targets that sign-off does not measure; exits 1 on a miss
set checked_stage final
source flow/check_floorplan.tcl

proc is_fill_or_tap {master} {
  return [expr {[lsearch {CORE_SPACER CORE_WELLTAP} [$master getType]] >= 0}]
}

# Final utilization: standard cells without fill and taps, and macros, over the core
set cell_area 0.0
set macro_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {![is_fill_or_tap $master]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
verdict final_utilization [expr {[llength $unplaced] == 0 && $core_area > 0}] \
  [concat [format "%.1f%% of the core (cells %.1f um2, macros %.1f um2, core %.1f um2)," \
    [expr {100.0 * ($cell_area + $macro_area) / max($core_area, 1e-9)}] $cell_area $macro_area $core_area] \
    "[llength $unplaced] instances not placed" [join [lrange $unplaced 0 4] {, }]]

# Cell count of the synthesized netlist against the planned sizes of the
# specification, section Cell counts, within 5% either way. The final count
# adds the clock tree and repair, so it is only reported.
set planned [dict create dcmp_lane 24262 dcmp_decoder 23802 dcmp_engine 22102]
set count_tolerance 5.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill_or_tap $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set plan [dict get $planned $level]
set count_file $reports_dir/synth_cells.txt
set synthesized ""
if {[file exists $count_file] && [file exists $build_dir/synth.v] && \
    [file mtime $count_file] >= [file mtime $build_dir/synth.v]} {
  set file [open $count_file]
  regexp -line {^standard cells\s+([0-9]+)} [read $file] -> synthesized
  close $file
}
if {$synthesized == ""} {
  verdict cell_count 0 "no count of $build_dir/synth.v in $count_file, plan $plan"
} else {
  set deviation [expr {100.0 * ($synthesized - $plan) / $plan}]
  verdict cell_count [expr {abs($deviation) <= $count_tolerance}] \
    [format "%d standard cells synthesized, plan %d within %.0f%% (%+.1f%%), %d in the final layout" \
      $synthesized $plan $count_tolerance $deviation $cells]
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
verdict slvt_share [expr {$cells > 0 && $share <= 28.0}] [format "%d of %d standard cells SLVT (%.1f%%), limit 28%%" $slvt $cells $share]

# Scan chains, traced through the netlist. A link may pass buffers and
# inverters; only SI pins, partition scan inputs and scan_out ports end it.
proc is_scan_buffer {master} {
  return [regexp {^(BUFx|HB[0-9]|INVx)} [$master getName]]
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend loads [list block $inst $pin]
      }
    } elseif {[string match SDFH* [$master getName]]} {
      if {$pin == "SI"} {
        lappend loads [list flop $inst $pin]
      }
    } elseif {[is_scan_buffer $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output != "NULL"} {
        lappend loads {*}[scan_loads $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName] {}]
    }
  }
  return $loads
}

# The instance and pin that drive a net, back through buffers and inverters
proc scan_source {net} {
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_scan_buffer [$inst getMaster]]} {
      return [list $inst [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# chains.txt: chain position instance x y
set listed [dict create]
set chains_file $reports_dir/chains.txt
if {[file exists $chains_file]} {
  set file [open $chains_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^([0-9]+) [0-9]+ (\S+) } $line -> bit name]} {
      dict lappend listed $bit $name
    }
  }
  close $file
}

set on_chain [dict create]
set twice {}
set own [dict create]
set through {}
set broken {}
foreach port [ports_matching {scan_in*}] {
  regexp {\[([0-9]+)\]} $port -> bit
  set net [[$block findBTerm $port] getNet]
  set order {}
  set in_chain [dict create]
  set end ""
  while {$end == ""} {
    if {$net == "NULL"} {
      set end "open after [llength $order] flops"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after [llength $order] flops"
      break
    }
    lassign [lindex $loads 0] kind object pin
    switch $kind {
      flop {
        set name [$object getName]
        if {[dict exists $in_chain $name]} {
          set end "loops back to $name"
          break
        }
        dict set in_chain $name 1
        if {[dict exists $on_chain $name]} {
          lappend twice $name
        }
        dict lappend on_chain $name $bit
        lappend order $name
        set net [[$object findITerm QN] getNet]
      }
      port {
        if {$object == "scan_out\[$bit\]"} {
          set end done
          dict set own $bit $order
        } else {
          set end "reaches $object"
        }
      }
      block {
        set want [list $object [string map {scan_in scan_out} $pin]]
        set source [scan_source [[$block findBTerm "scan_out\[$bit\]"] getNet]]
        if {[llength $order] == 0 && $source == $want} {
          set end done
          lappend through $bit
        } else {
          set end "enters [$object getName]/$pin after [llength $order] flops"
        }
      }
    }
  }
  if {$end != "done"} {
    lappend broken "chain $bit $end"
  }
}

set expected_through [expr {$level == "dcmp_engine" ? 20 : 0}]
set mismatched {}
if {![file exists $chains_file]} {
  lappend mismatched "no $chains_file"
} elseif {[lsort -integer [dict keys $listed]] != [lsort -integer [dict keys $own]]} {
  lappend mismatched "chains.txt lists chains [lsort -integer [dict keys $listed]]"
} else {
  dict for {bit order} $own {
    if {[dict get $listed $bit] != $order} {
      lappend mismatched "chain $bit differs from chains.txt"
    }
  }
}
set lengths {}
foreach bit [lsort -integer [dict keys $own]] {
  lappend lengths "$bit: [llength [dict get $own $bit]]"
}
set passed [expr {[dict size $own] == 4 && [llength $through] == $expected_through && \
  [llength $broken] == 0 && [llength $mismatched] == 0}]
verdict scan_chains $passed [concat "[dict size $own] own chains of 4 traced scan_in to scan_out (flops [join $lengths {, }])," \
  "[llength $through] of $expected_through through partitions" [join [concat $broken $mismatched] {, }]]

# every scan flop on exactly one chain
set missing {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
}
verdict scan_coverage [expr {[llength $missing] == 0 && [llength $twice] == 0}] \
  [concat "$scan_flops scan flops, [llength $missing] on no chain, [llength $twice] on two" \
    [join [lrange [concat $missing $twice] 0 4] {, }]]

# No chain ends on a synchronizer's first stage: the flop of a dcmp_sync
# instance whose D does not come from another flop of the same synchronizer
set sync_names {}
foreach source [glob rtl/*.sv] {
  if {[file tail $source] == "dcmp_sync.sv"} {
    continue
  }
  set file [open $source]
  set text [read $file]
  close $file
  foreach {match name} [regexp -all -inline {(?w)^\s*dcmp_sync\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend sync_names $name
  }
}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name $sync_names {
    if {![regexp "(^|\[./\])${name}\[./\]" [$inst getName]]} {
      continue
    }
    set source [lindex [scan_source [[$inst findITerm D] getNet]] 0]
    if {$source == "" || ![regexp "(^|\[./\])${name}\[./\]" [$source getName]]} {
      lappend first_stages [$inst getName]
    }
  }
}
set sync_ends {}
dict for {bit order} $own {
  if {[lsearch -exact $first_stages [lindex $order end]] >= 0} {
    lappend sync_ends "chain $bit on [lindex $order end]"
  }
}
verdict scan_sync_end [expr {[llength $sync_ends] == 0}] \
  [concat "[llength $sync_ends] chain ends on one of [llength $first_stages] synchronizer first stages" \
    [join [concat $first_stages $sync_ends] {, }]]

# Chain length and balance against the specification, section Scan chains:
# a quarter of the level's scan flops rounded up, and the chains within one
# flop of each other, with one flop of allowance on each
set chain_limit [expr {($scan_flops + 3) / 4 + 1}]
set longest 0
set longest_bit ""
set shortest ""
dict for {bit order} $own {
  set length [llength $order]
  if {$length > $longest} {
    set longest $length
    set longest_bit $bit
  }
  if {$shortest == "" || $length < $shortest} {
    set shortest $length
  }
}
if {$shortest == ""} {
  set shortest 0
}
set four_chains [expr {[dict size $own] == 4}]
verdict scan_chain_length [expr {$four_chains && $longest <= $chain_limit}] \
  "longest chain $longest_bit with $longest flops, limit $chain_limit for $scan_flops scan flops on four chains"
verdict scan_chain_balance [expr {$four_chains && $longest - $shortest <= 2}] \
  "chains of $shortest to $longest flops, [expr {$longest - $shortest}] apart, limit 2"

# Clock-path slew needs a measurement of our own only where an SDC limits it
set limiting {}
foreach sdc [glob $::env(FLOW_SDC_DIR)/*.sdc] {
  set file [open $sdc]
  set text [string map {"\\\n" " "} [read $file]]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\M.*-clock_path} $line]} {
      lappend limiting [file tail $sdc]
    }
  }
}
if {[llength $limiting] == 0} {
  verdict clock_path_slew 1 "no SDC in $::env(FLOW_SDC_DIR) sets set_max_transition -clock_path, so the item does not apply"
} else {
  verdict clock_path_slew 0 "[join [lsort -unique $limiting] {, }] limit clock-path slew, and no measurement of every clock-tree pin is made"
}

# Clock tree at both corners, with the final parasitics. Derates are removed
# so that latency and skew are the tree's own.
read_corners
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate
set spef_file [file rootname $checked_db].spef
if {[file exists $spef_file]} {
  read_spef $spef_file
  set parasitics [file tail $spef_file]
} else {
  set_wire_parasitics
  estimate_parasitics -placement
  set parasitics "no $spef_file, placement estimate"
}

# Latency of each register clock pin at each corner, in ps, from the late
# paths of the clock's rising edge. Partition clock pins at the top are kept
# apart, since their registers lie inside the partition.
proc clock_latencies {clock_name} {
  global partitions
  set latencies [dict create]
  foreach pin [all_registers -clock_pins -rise_clock $clock_name] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set group [expr {[lsearch $partitions [$master getName]] >= 0 ? "partitions" : "registers"}]
    set pin_latency [dict create]
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock] && $clock == $clock_name} {
        set arrival [expr {1e12 * [$path arrival]}]
        if {![dict exists $pin_latency $corner] || $arrival > [dict get $pin_latency $corner]} {
          dict set pin_latency $corner $arrival
        }
      }
    }
    $paths finish
    dict for {corner arrival} $pin_latency {
      dict lappend latencies $group,$corner $arrival
    }
  }
  return $latencies
}

sta::find_timing
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set latencies [clock_latencies $clock_name]
  foreach corner {slow fast} {
    set values {}
    if {[dict exists $latencies registers,$corner]} {
      set values [dict get $latencies registers,$corner]
    }
    set detail [format "%d register clock pins" [llength $values]]
    if {[llength $values] > 0} {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      append detail [format ", latency min %.1f mean %.1f max %.1f ps, skew %.1f ps" $low $mean $high [expr {$high - $low}]]
    }
    if {[dict exists $latencies partitions,$corner]} {
      set blocks [dict get $latencies partitions,$corner]
      append detail [format ", %d partition clock pins at %.1f to %.1f ps" [llength $blocks] \
        [tcl::mathfunc::min {*}$blocks] [tcl::mathfunc::max {*}$blocks]]
    }
    verdict clock_tree:$corner:$clock_name [expr {[llength $values] > 0 && [file exists $spef_file]}] \
      "$detail, $parasitics, propagated, no limit"
  }
}

if {$failures > 0} {
  puts "check_targets: $failures failed"
  exit 1
}
puts "check_targets: all passed"
