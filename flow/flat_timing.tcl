# Flat timing of the engine, one mode and corner a session (run by sta from the repository root)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set run ${mode}_$corner
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set inputs [expr {[info exists ::env(FLAT_INPUTS)] ? $::env(FLAT_INPUTS) : "build"}]
set stage [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "final"}]
set sdc_dir [expr {[info exists ::env(FLOW_SDC_DIR)] ? $::env(FLOW_SDC_DIR) : "constraints"}]
set report_dir [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/flat_timing"}]
file mkdir $report_dir
set report $report_dir/$run.rpt
set report_file [open $report w]
puts $report_file "Flat timing of dcmp_engine, mode $mode, corner $corner"
close $report_file

proc note {text} {
  global report
  set report_file [open $report a]
  puts $report_file $text
  close $report_file
}

# Input files
set code [dict get {slow SS fast FF} $corner]
set libraries {}
set missing {}
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${code}_nldm_2\[0-2\]*.lib*]
    if {[llength $found] == 0} {
      lappend missing "$group ${tag}VT $code Liberty"
    }
    lappend libraries {*}$found
  }
}
lappend libraries $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeram7_128x64.lib

set netlists {}
set parasitics {}
foreach level {dcmp_lane dcmp_decoder dcmp_engine} {
  lappend netlists $inputs/$level/$stage.v
  dict set parasitics $level $inputs/$level/$stage.spef
}
set sdc_file $sdc_dir/dcmp_engine.$mode.sdc

foreach file [concat $libraries $netlists [dict values $parasitics] $sdc_file] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
note "\nInputs"
foreach file [concat $netlists [dict values $parasitics] $sdc_file] {
  note "  $file"
}
if {[llength $missing]} {
  note "  missing: [join $missing {, }]"
  error "flat timing $run: missing input [join $missing {, }]"
}

# Libraries and netlists
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design dcmp_engine

# Parasitics
# Each SPEF names only the nets of its own level. A net that crosses a partition pin is joined from the
# top's part and the partition's part at that pin.
read_spef [dict get $parasitics dcmp_engine]
read_spef -path u_decoder [dict get $parasitics dcmp_decoder]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane [dict get $parasitics dcmp_lane]
}

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The top has no SRAM of its own, so its SDC leaves out the 10% derate that the partitions' SDCs give
# their typical-only SRAM views. It is repeated here for the SRAMs inside the partitions.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Annotation
# A driver without a load (an unread input port, a dangling output) has no parasitics in the SPEF, so
# it is listed but not counted. A partially annotated driver always has a load that the SPEF misses.
set annotation_file $report_dir/$run.annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation_input [open $annotation_file]
set annotation_text [read $annotation_input]
close $annotation_input
set section ""
set unannotated 0
set partial 0
set unloaded 0
foreach line [split $annotation_text \n] {
  set name [string trim $line]
  if {[regexp {^Found [0-9]+ (partially )?unannotated} $name -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    continue
  }
  if {$name eq ""} {
    continue
  }
  if {$section eq "partial"} {
    incr partial
    continue
  }
  set pin [sta::get_port_pin_error driver $name]
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loaded [$edges has_next]
  $edges finish
  if {$loaded} {
    incr unannotated
  } else {
    incr unloaded
  }
}
set missed [expr {$unannotated + $partial}]
note "\nParasitic annotation (drivers, listed in $annotation_file)"
note "  unannotated with a load     $unannotated"
note "  partially annotated         $partial"
note "  unannotated without a load  $unloaded (not counted)"

# Slack
proc ps {value} {
  if {abs($value) > 1e20} {
    return "none"
  }
  return [format "%.1f ps" $value]
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
note "\nSlack"
note [format "  %-6s %12s %14s" check worst total]
note [format "  %-6s %12s %14s" setup [ps $setup_wns] [ps $setup_tns]]
note [format "  %-6s %12s %14s" hold [ps $hold_wns] [ps $hold_tns]]

# Clock arrival at the register clock pins
# The figure is the late arrival of the rising edge, derated, at each flop and SRAM clock pin. Clock gates
# are not registers here. Spread is the largest less the smallest arrival.
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival < -1e20} {
    lappend unclocked $name
    continue
  }
  set region top
  regexp {^(u_decoder|u_lane[0-3])/} $name -> region
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    append region " SRAM"
  }
  foreach clock [get_property $pin clocks] {
    set clock_name [get_full_name $clock]
    dict lappend arrivals [list $clock_name engine] $arrival
    dict lappend arrivals [list $clock_name $region] $arrival
  }
}
note "\nClock arrival at register clock pins (ps)"
note [format "  %-10s %-16s %8s %10s %10s %10s %10s" clock region pins min mean max spread]
set clk_figures "no clk register"
foreach key [lsort -dictionary [dict keys $arrivals]] {
  lassign $key clock_name region
  set values [dict get $arrivals $key]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  note [format "  %-10s %-16s %8d %10.1f %10.1f %10.1f %10.1f" \
    $clock_name $region [llength $values] $least $mean $most [expr {$most - $least}]]
  if {$key eq "clk engine"} {
    set clk_figures [format "clk arrival %.0f/%.0f/%.0f ps, spread %.1f ps" $least $mean $most [expr {$most - $least}]]
  }
}
note "  registers that no clock edge reaches: [llength $unclocked]"
foreach name [lrange $unclocked 0 19] {
  note "    $name"
}

note "\nClock latency and skew between launch and capture"
report_clock_latency -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report

# Worst paths
note "\nWorst setup endpoints"
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -fields {slew capacitance fanout input_pin} -digits 1 >> $report
note "\nWorst hold endpoints"
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -fields {slew capacitance fanout input_pin} -digits 1 >> $report

# Verdict
# Setup is judged at the slow corner only, hold at both.
set faults {}
if {$corner eq "slow" && $setup_wns < 0} {
  lappend faults setup
}
if {$hold_wns < 0} {
  lappend faults hold
}
if {$missed > 0} {
  lappend faults annotation
}
if {[llength $unclocked] > 0} {
  lappend faults "unclocked registers"
}
set verdict [expr {[llength $faults] ? "FAIL ([join $faults {, }])" : "PASS"}]
set line [format "flat %s %s: setup WNS %s TNS %s, hold WNS %s, %s, unannotated %d: %s" \
  $mode $corner [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] $clk_figures $missed $verdict]
note "\n$line"
puts $line
