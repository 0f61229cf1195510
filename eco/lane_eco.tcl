# Revision B of the lane on revision A's routed database
source flow/common.tcl

set base_dir $::env(ECO_BASE)
set edits_file $::env(ECO_EDITS)
read_db $base_dir/final.odb
read_corners

# The constraints go ahead of any timing: once the graph is built, the SDC's
# set_load on every port stops OpenSTA at the supply ports
# (delaysInvalidFromFanin).
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set state [eco_begin]

# edit list
proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_pin {name pin} {
  set iterm [[find_instance $name] findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco: no pin $pin on $name"
  }
  return $iterm
}

set new_nets [dict create]
proc net_of {reference} {
  global new_nets
  switch [lindex $reference 0] {
    new { return [dict get $new_nets [lindex $reference 1]] }
    pin { return [[find_pin [lindex $reference 1] [lindex $reference 2]] getNet] }
    port { return [[[ord::get_db_block] findBTerm [lindex $reference 1]] getNet] }
  }
  error "eco: bad net reference $reference"
}

proc attach {iterm net} {
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set added {}
set removed {}
set channel [open $edits_file]
set lines [split [string trim [read $channel]] "\n"]
close $channel
foreach line $lines {
  if {[string match "#*" $line]} {
    continue
  }
  switch [lindex $line 0] {
    add {
      set master [$db findMaster [lindex $line 2]]
      if {$master == "NULL"} {
        error "eco: no master [lindex $line 2]"
      }
      lappend added [odb::dbInst_create $block $master [lindex $line 1]]
    }
    output {
      set net [odb::dbNet_create $block "eco_[lindex $line 3]"]
      dict set new_nets [lindex $line 3] $net
      attach [find_pin [lindex $line 1] [lindex $line 2]] $net
    }
    connect {
      set net [net_of [lrange $line 3 end]]
      attach [find_pin [lindex $line 1] [lindex $line 2]] $net
    }
    remove {
      lappend removed [lindex $line 1]
    }
    default {
      error "eco: cannot read \"$line\""
    }
  }
}

# Dead cells go last, once every pin that they fed has moved, and with them
# any net left without a pin.
foreach name $removed {
  set inst [find_instance $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "eco: [llength $added] cells added and [llength $removed] removed from $edits_file"

# The new flop takes op_ready's clock leaf and scan-enable branch and follows
# op_ready in its chain. On the scan_en port's own net it missed hold by
# 27.6 ps at FF, ahead of the buffers that the other flops sit behind.
set neighbour [find_instance {op_ready$_SDFF_PN0_}]
set flop [find_instance {defer_hold$_SDFF_PN0_}]
attach [$flop findITerm CLK] [[$neighbour findITerm CLK] getNet]
attach [$flop findITerm SE] [[$neighbour findITerm SE] getNet]

set link [[$neighbour findITerm QN] getNet]
set next_pins {}
foreach iterm [$link getITerms] {
  if {[[$iterm getMTerm] getName] == "SI"} {
    lappend next_pins $iterm
  }
}
set next_ports [$link getBTerms]
if {[llength $next_pins] + [llength $next_ports] != 1} {
  error "eco: op_ready's scan output reaches [llength $next_pins] flops and [llength $next_ports] ports"
}
set flop_out [[$flop findITerm QN] getNet]
attach [$flop findITerm SI] $link
foreach iterm $next_pins {
  attach $iterm $flop_out
}
foreach bterm $next_ports {
  $bterm disconnect
  $bterm connect $flop_out
}

# New cells start at the mean of the pins they connect to, new neighbours
# included, so a few passes settle them; eco_end then legalizes them.
proc pin_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [$net getSigType] == "CLOCK" || [[$iterm getMTerm] getName] == "SE"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] == $inst} {
        continue
      }
      lassign [[$other getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set core [$block getCoreArea]
foreach inst $added {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set centre [pin_centre $inst]
    if {$centre != ""} {
      $inst setLocation {*}$centre
    }
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}

# Sizing of the new cells
# The patch copies B's masters, which synthesis picked for B's own loads, so
# the new cells are sized and their nets buffered on the placement estimate.
# The nets of A are held for repair_design and the cells of A for
# repair_timing, but for the loads of new nets.
set_wire_parasitics
estimate_parasitics -placement

set own [dict create]
foreach inst $added {
  dict set own [$inst getName] [[$inst getMaster] getName]
}
set own_loads [dict create]
set held_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver != "NULL" && [dict exists $own [[$driver getInst] getName]]} {
    foreach iterm [$net getITerms] {
      dict set own_loads [[$iterm getInst] getName] 1
    }
    continue
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# A buffer cannot go ahead of a held load, so the loads of new nets stay free
# and are settled below.
set held_insts {}
set masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $own $name] || [$inst isDoNotTouch]} {
    continue
  }
  if {[dict exists $own_loads $name]} {
    dict set masters $name [$inst getMaster]
  } else {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
puts [format "eco: before sizing, setup %.1f ps at slow" [sta::worst_slack -max -corner slow]]
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 > $reports_dir/eco_unsized_setup.txt

# The unbuffer move took out buffers of A that load new nets, so it is left
# out. Unbounded, the buffers took the ECO to 265 cells added, and
# -max_buffer_percent did not bound them, so the repair runs in short rounds
# until it meets its margin or the budget has 10 cells left.
proc repair_in_rounds {state margin} {
  set before [dict get $state cells]
  repair_timing -setup -setup_margin $margin -sequence "sizeup,swap"
  for {set round 0} {$round < 40 && [sta::worst_slack -max -corner slow] < $margin} {incr round} {
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![dict exists $before [$inst getName]]} {
        incr added
      }
    }
    if {$added >= 240} {
      break
    }
    repair_timing -setup -setup_margin $margin -sequence "sizeup,swap,buffer" -max_iterations 10
  }
}

# The placement estimate read revision A 11.8 ps better than its extraction
# (+55.4 against +43.6 ps at SS), and B's run 39 22.7 ps better (+11.4 ps
# after sizing, -11.3 ps routed, of which 14.5 ps at legalization), so the
# repair aims 25 ps above zero.
set setup_margin 25
# ECO_SIZE=0 leaves the patch's masters as they are, to time the patch alone
if {![info exists ::env(ECO_SIZE)] || $::env(ECO_SIZE)} {
  repair_design -slew_margin 10 -cap_margin 10
  # A held net also holds the pins on it, so repair_timing could not size a
  # new cell that reads one of A's nets, and only the cells are held for it.
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  repair_in_rounds $state $setup_margin
  puts [format "eco: after the first repair, setup %.1f ps at slow" [sta::worst_slack -max -corner slow]]
}

# A cell of A that the repair resized is locked where it is if its new
# footprint, at the same origin, keeps the legalizer's padding of one site on
# each side to every other cell (the fillers are out). Any other is given its
# master back, since the legalizer could move it, and every cell of A is then
# held for a second repair of the new cells alone. A footprint that only
# missed the padding passed here once and failed the final placement check
# after the route (place1156, a BUFx2 grown into its neighbour's padding).
proc fits_in_place {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    return 0
  }
  set gap [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  foreach other [$block getInsts] {
    if {$other == $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] + $gap && [$other_box xMax] + $gap > [$box xMin] \
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 0
    }
  }
  return 1
}

proc settle_resized {masters} {
  set kept {}
  set restored {}
  dict for {name master} $masters {
    set inst [[ord::get_db_block] findInst $name]
    if {[$inst getMaster] == $master} {
      continue
    }
    if {[fits_in_place $inst]} {
      $inst setPlacementStatus LOCKED
      lappend kept $name
      continue
    }
    # the old size at a lower threshold voltage has the old footprint
    set low [[ord::get_db] findMaster [regsub {_ASAP7_75t_[RL]$} [$master getName] _ASAP7_75t_L]]
    if {$low != "NULL" && $low != $master} {
      $inst swapMaster $low
      $inst setPlacementStatus LOCKED
      lappend kept $name
    } else {
      $inst swapMaster $master
      lappend restored $name
    }
  }
  return [list $kept $restored]
}

lassign [settle_resized $masters] kept restored
dict for {name master} $masters {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  lappend held_insts $inst
}
if {[sta::worst_slack -max -corner slow] < $setup_margin} {
  repair_in_rounds $state $setup_margin
}
# The legalizer moves the new cells and buffers off the spots that the repair
# timed them at (run 39: +11.4 ps after sizing, -3.1 ps legalized, -11.3 ps
# routed), so they are legalized and timed again, and the paths still under
# the margin are repaired again. These paths run through cells of A between
# the new cells and the macro pins (run 39's worst: an OAI21x1 of A at 257 ps
# slew into wd_in behind a held buffer of fanout 26), so their combinational
# cells of A are freed for that repair and settled like the first ones. The
# legalized estimate is held 10 ps above zero, since run 39 routed 8.2 ps
# below it.
proc path_cells_of_A {margin held} {
  set found [dict create]
  foreach pathend [find_timing_paths -path_delay max -corner slow -slack_max $margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    foreach inst [data_path_cells $pathend] {
      if {[dict exists $held [$inst getName]]} {
        dict set found [$inst getName] [$inst getMaster]
      }
    }
  }
  return $found
}

set legal_margin 10
set passes 4
for {set pass 1} {$pass <= $passes} {incr pass} {
  eco_legalize $state
  # eco_legalize frees the cells that it did not lock itself
  foreach name $kept {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  estimate_parasitics -placement
  set worst [sta::worst_slack -max -corner slow]
  puts [format "eco: legalized, pass %d: setup %.1f ps at slow" $pass $worst]
  if {$worst >= $legal_margin || $pass == $passes} {
    break
  }
  set held_names [dict create]
  foreach inst $held_insts {
    dict set held_names [$inst getName] 1
  }
  set path_masters [path_cells_of_A $setup_margin $held_names]
  puts "eco: cells of A freed on the paths under the margin: [dict size $path_masters]"
  dict for {name master} $path_masters {
    [$block findInst $name] setDoNotTouch 0
  }
  repair_in_rounds $state $setup_margin
  lassign [settle_resized $path_masters] kept_on_paths restored_on_paths
  dict for {name master} $path_masters {
    [$block findInst $name] setDoNotTouch 1
  }
  set kept [lsort -unique [concat $kept $kept_on_paths]]
  set restored [lsort -unique [concat $restored $restored_on_paths]]
}
puts "eco: cells of A resized in place: $kept"
puts "eco: cells of A given their masters back: $restored"
foreach inst $held_insts {
  $inst setDoNotTouch 0
}

set resized 0
dict for {name master} $own {
  if {[[[$block findInst $name] getMaster] getName] != $master} {
    incr resized
  }
}
set buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $own [$inst getName]] && ![dict exists [dict get $state cells] [$inst getName]]} {
    incr buffers
  }
}
puts "eco: sizing resized $resized new cells and [llength $kept] of A and added $buffers buffers"
puts [format "eco: after sizing, setup %.1f ps at slow" [sta::worst_slack -max -corner slow]]

# ECO_ROUTE=0 stops before detailed routing and writes placed.* instead of final.*
set route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : 1}]
set product [expr {$route ? "final" : "placed"}]
set counts [eco_end $state $route]
set file [open $reports_dir/eco_counts.txt w]
puts $file "# Generated by eco/lane_eco.tcl: cells of the lane's ECO against [file normalize $base_dir/final.odb]"
dict for {kind count} $counts {
  puts $file "$kind $count"
}
close $file

# The database and DEF go out ahead of extraction, which drops the router's patches
write_db $build_dir/$product.odb
write_def $build_dir/$product.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/$product.v

# B's chain report: revision A's with the new flop after op_ready
set chains_in [open $base_dir/reports/chains.txt]
set chains_out [open $reports_dir/chains.txt w]
puts $chains_out "# Generated by eco/lane_eco.tcl: revision A's chain report with defer_hold after op_ready"
set inserted 0
set shift 0
set current -1
foreach line [split [string trimright [read $chains_in] "\n"] "\n"] {
  if {[string match "#*" $line]} {
    puts $chains_out $line
    continue
  }
  regexp {^(\d+) (\d+) (\S+) (.*)$} $line -> chain position name rest
  if {$chain != $current} {
    set shift 0
    set current $chain
  }
  puts $chains_out "$chain [expr {$position + $shift}] $name $rest"
  if {[string map {\\ {}} $name] == {op_ready$_SDFF_PN0_}} {
    lassign [$flop getLocation] fx fy
    puts $chains_out [format "%d %d %s %.3f %.3f" $chain [expr {$position + 1}] {defer_hold$_SDFF_PN0_} [um $fx] [um $fy]]
    set shift 1
    incr inserted
  }
}
close $chains_in
close $chains_out
if {$inserted != 1} {
  error "eco: op_ready found $inserted times in the chain report"
}

count_report $reports_dir/eco_cells.txt
if {!$route} {
  exit
}
check_antennas -report_file $reports_dir/eco_antennas.rpt
save_picture eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
