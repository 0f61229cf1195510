# Scan chains stitched by location on the database with its clock tree
source flow/common.tcl
load_stage cts
read_sdc $sdc_file

set block [ord::get_db_block]

# The cell that drives a net, looking back through buffers and inverters
# (cells of one input); empty for a port or an undriven net
proc source_through_buffers {net} {
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return $inst
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Chains of this level: every scan_out bit that no hardened block drives,
# looking back through the buffers that repair put on the way
proc driven_by_block {net} {
  set source [source_through_buffers $net]
  return [expr {$source != "" && [[$source getMaster] isBlock]}]
}

set chain_ports {}
foreach name [ports_matching {scan_out*}] {
  if {![driven_by_block [[$block findBTerm $name] getNet]]} {
    regexp {\[([0-9]+)\]} $name -> bit
    lappend chain_ports $bit
  }
}
set chain_count [llength $chain_ports]
puts "chains: $chain_count chains on scan ports [join $chain_ports {, }]"

# Flops of the AXI4-Lite clock go last on the last chain, so that the chains
# cross from clk to axil_clk once.
set axil_flops {}
if {[llength [get_clocks -quiet axil_clk]]} {
  foreach cell [all_registers -clock axil_clk -cells] {
    lappend axil_flops [[sta::sta_to_db_inst $cell] getName]
  }
}

set flops {}
set late_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list [$inst getName] [um $x] [um $y] [[[$inst findITerm CLK] getNet] getName]]
  if {[lsearch -exact $axil_flops [$inst getName]] >= 0} {
    lappend late_flops $entry
  } else {
    lappend flops $entry
  }
}
set total [expr {[llength $flops] + [llength $late_flops]}]
puts "chains: $total flops, [llength $late_flops] of them on axil_clk"

# Order by location, a clock leaf at a time: the flops of one leaf share
# their clock path, so a link inside a leaf needs no hold buffer. Leaves go
# into strips in x, one strip a chain, each walked in 20 um rows that turn at
# the strip's ends.
set leaves [dict create]
foreach entry $flops {
  dict lappend leaves [lindex $entry 3] $entry
}
set groups {}
dict for {net members} $leaves {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $members {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set count [llength $members]
  lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lsort -real -index 1 $members]]
}
set groups [lsort -real -index 0 $groups]
set per_chain [expr {double($total) / $chain_count}]
set chains {}
set placed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip {}
  set target [expr {int(round(($chain + 1) * $per_chain))}]
  while {[llength $groups] > 0 && ($chain == $chain_count - 1 || $placed < $target)} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]

    # the leaf that crosses a chain's share is split, so the chains differ by
    # at most one flop
    set members [lindex $group 2]
    set room [expr {$target - $placed}]
    if {$chain < $chain_count - 1 && [llength $members] > $room} {
      set groups [linsert $groups 0 [lreplace $group 2 2 [lrange $members $room end]]]
      set group [lreplace $group 2 2 [lrange $members 0 [expr {$room - 1}]]]
    }
    lappend strip $group
    incr placed [llength [lindex $group 2]]
  }
  set rows [dict create]
  foreach group $strip {
    dict lappend rows [expr {int([lindex $group 1] / 20.0)}] $group
  }
  set ordered {}
  set turn 0
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -real -index 0 [dict get $rows $row]]
    if {$turn} {
      set members [lreverse $members]
    }
    foreach group $members {
      set flops_in_group [lindex $group 2]
      if {$turn} {
        set flops_in_group [lreverse $flops_in_group]
      }
      lappend ordered {*}$flops_in_group
    }
    set turn [expr {!$turn}]
  }
  if {$chain == $chain_count - 1} {
    lappend ordered {*}[lsort -real -index 2 $late_flops]
  }
  lappend chains $ordered
}

# A chain may not end on the first stage of a synchronizer, whose output is
# not meant to be read directly. A synchronizer flop is a first stage when its
# D does not come from another flop of the same synchronizer.
proc first_sync_stage {name} {
  if {![regexp {^(.*sync[^./]*)[./]} $name -> prefix]} {
    return 0
  }
  set flop [[ord::get_db_block] findInst $name]
  set source [source_through_buffers [[$flop findITerm D] getNet]]
  if {$source == "" || ![string match SDFH* [[$source getMaster] getName]]} {
    return 1
  }
  return [expr {![string match "$prefix*" [$source getName]]}]
}

set report [open $reports_dir/chains.txt w]
puts $report "# chain position instance x_um y_um (SDFH flops have only QN, so every link inverts)"
foreach ordered $chains bit $chain_ports {
  set last [lindex $ordered end]
  if {[first_sync_stage [lindex $last 0]]} {
    set ordered [lreplace $ordered end-1 end $last [lindex $ordered end-1]]
  }

  # the scan input net, taken off a pass-through to scan_out if there is one
  set in_term [$block findBTerm "scan_in\[$bit\]"]
  set out_term [$block findBTerm "scan_out\[$bit\]"]
  set old_out [$out_term getNet]
  if {$old_out != "NULL"} {
    $out_term disconnect
  }
  set link [$in_term getNet]
  if {$link == "NULL"} {
    set link [odb::dbNet_create $block "scan_in_$bit"]
    $in_term connect $link
  }

  set position 0
  foreach entry $ordered {
    set flop [$block findInst [lindex $entry 0]]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $link
    set qn [$flop findITerm QN]
    set link [$qn getNet]
    if {$link == "NULL"} {
      set link [odb::dbNet_create $block "scan_link_${bit}_$position"]
      $qn connect $link
    }
    puts $report [format "%d %d %s %.3f %.3f" $bit $position {*}[lrange $entry 0 2]]
    incr position
  }
  $out_term connect $link

  # the tie cell that held the output low, if nothing else needs it
  if {$old_out != "NULL" && [llength [$old_out getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_out getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_out getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_out
    }
  }
  puts "chains: scan_in\[$bit\] to scan_out\[$bit\], [llength $ordered] flops"
}
close $report

# every scan flop on exactly one chain: no SI may still read its own QN
set loops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] == [[$inst findITerm QN] getNet]} {
      incr loops
    }
  }
}
if {$loops > 0} {
  puts "chains: $loops flops left out of every chain"
  exit 1
}

save_stage chains
