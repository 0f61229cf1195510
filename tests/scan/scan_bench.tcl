# Level-specific part of the scan shift testbench, from the netlists and the chain reports

array set option $argv
set level $option(level)
set work $option(work)

proc fail {message} {
  puts stderr "scan_bench: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Flops of every chain in one report, in chain order. Positions must run from 0
# without a gap. The report escapes brackets, the netlist does not.
proc chain_flops {path} {
  set chains [dict create]
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\d+)\s+(\d+)\s+(\S+)} $line -> chain position name]} {
      fail "$path: cannot parse \"$line\""
    }
    set expected [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
    if {$position != $expected} {
      fail "$path: chain $chain has position $position where $expected was expected"
    }
    dict lappend chains $chain [string map {\\ {}} $name]
  }
  return $chains
}

# Instance names of every module in one netlist
proc netlist_instances {path} {
  global instances cell_types
  set module ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)} $line -> module]} {
      continue
    }
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$} $line -> master name rest]} {
      continue
    }
    if {$master in {module input output inout wire assign}} {
      continue
    }
    dict set instances $module [string trimleft $name \\] $master
    if {![dict exists $cell_types $master]} {
      dict set cell_types $master 0
    }
    if {![regexp {^\s*\)\s*;} $rest]} {
      dict set cell_types $master 1
    }
  }
}

# Verilog name of an instance, escaped unless it is a plain identifier
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

set instances [dict create]
set cell_types [dict create]
foreach name [array names option netlist.*] {
  netlist_instances $option($name)
}

# Chains of the level, each with its label, the instance path of its partition and its flops
set partitions {dcmp_decoder dcmp_lane}
set plan {}
if {$level in $partitions} {
  set sources [list $level {} $level 0]
} elseif {$level eq "dcmp_engine"} {
  set sources {
    dcmp_decoder u_decoder u_decoder 0
    dcmp_lane u_lane0 u_lane0 0
    dcmp_lane u_lane1 u_lane1 0
    dcmp_lane u_lane2 u_lane2 0
    dcmp_lane u_lane3 u_lane3 0
    dcmp_engine {} dcmp_engine 20
  }
} else {
  fail "unknown level $level"
}
foreach {module path label first} $sources {
  set report $option(report.$module)
  set flops [chain_flops $report]
  if {[dict size $flops] != 4} {
    fail "$report lists [dict size $flops] chains where 4 were expected"
  }
  if {![dict exists $instances $module]} {
    fail "no netlist defines module $module"
  }
  # the partitions number their chains from 0, the top by its own scan ports
  for {set chain $first} {$chain < $first + 4} {incr chain} {
    if {![dict exists $flops $chain]} {
      fail "$report has no chain $chain"
    }
    foreach name [dict get $flops $chain] {
      if {![dict exists $instances $module $name]} {
        fail "$report names $name, which is not an instance of $module"
      }
    }
    lappend plan [list "$label chain $chain" $path [dict get $flops $chain]]
  }
}
set chains [llength $plan]
set longest 0
foreach entry $plan {
  set longest [expr {max($longest, [llength [lindex $entry 2]])}]
}

# Level ports, from the module header of its netlist
set level_text [read_text $option(netlist.$level)]
if {![regexp -indices "(^|\n)module $level\\s*\\(" $level_text header]} {
  fail "$option(netlist.$level) does not define module $level"
}
set body [string range $level_text [lindex $header 1] [expr {[lindex $header 1] + 200000}]]
set inputs {}
foreach {match direction range name} [regexp -all -inline {\n\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $body] {
  if {$direction eq "input"} {
    lappend inputs $name
  }
  set port($name) $range
}
foreach name {clk scan_en scan_in scan_out} {
  if {![info exists port($name)]} {
    fail "module $level has no port $name"
  }
}
foreach name {scan_in scan_out} {
  if {$port($name) ne "\[[expr {$chains - 1}]:0\]"} {
    fail "module $level has $name$port($name) where $chains chains were expected"
  }
}

# Clock gates get the hand-written model, physical-only cells an empty module
set known_modules [dict create]
foreach path $option(models) {
  foreach {match name} [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)} [read_text $path]] {
    dict set known_modules $name 1
  }
}
foreach module [dict keys $instances] {
  dict set known_modules $module 1
}
set wrappers [open [file join $work cell_wrappers.v] w]
puts $wrappers "// Generated by tests/scan/scan_bench.tcl"
set missing {}
dict for {master connected} $cell_types {
  if {[dict exists $known_modules $master]} {
    continue
  }
  if {[regexp {^ICGx[0-9a-zA-Z]+_ASAP7_75t_(R|L|SL)$} $master]} {
    puts $wrappers "module $master (input CLK, input ENA, input SE, output GCLK);"
    puts $wrappers "  scan_clock_gate_model gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
    puts $wrappers "endmodule"
  } elseif {!$connected} {
    puts $wrappers "module $master ();"
    puts $wrappers "endmodule"
  } else {
    lappend missing $master
  }
}
close $wrappers
if {[llength $missing]} {
  fail "no model for [join $missing {, }]"
}

# Testbench part: the instance, the chain lengths and labels, and the flop states in report order
set svh [open [file join $work scan_dut.svh] w]
puts $svh "// Generated by tests/scan/scan_bench.tcl for $level"
puts $svh ""
puts $svh "$level dut ("
set connections [list "    .clk(clk)" "    .scan_en(scan_en)" "    .scan_in(scan_in)" "    .scan_out(scan_out)"]
foreach name $inputs {
  if {$name in {clk scan_en scan_in}} {
    continue
  }
  # both clocks shift together
  if {$name eq "axil_clk"} {
    lappend connections "    .$name\(clk)"
  } else {
    lappend connections "    .$name\('0)"
  }
}
puts $svh [join $connections ",\n"]
puts $svh ");"

set index 0
foreach entry $plan {
  lassign $entry label path flops
  set length [llength $flops]
  puts $svh ""
  puts $svh "wire \[LONGEST-1:0\] flop_state_$index;"
  if {$length < $longest} {
    puts $svh "assign flop_state_$index\[LONGEST-1:$length\] = '0;"
  }
  set prefix "dut."
  if {$path ne ""} {
    append prefix "$path."
  }
  set position 0
  foreach name $flops {
    puts $svh "assign flop_state_$index\[$position\] = $prefix[verilog_name $name].QN;"
    incr position
  }
  incr index
}

puts $svh ""
puts $svh "function automatic int chain_length(int chain);"
puts $svh "  case (chain)"
set index 0
foreach entry $plan {
  puts $svh "    $index: return [llength [lindex $entry 2]];"
  incr index
}
puts $svh "    default: return 0;"
puts $svh "  endcase"
puts $svh "endfunction"
puts $svh ""
puts $svh "function automatic string chain_label(int chain);"
puts $svh "  case (chain)"
set index 0
foreach entry $plan {
  puts $svh "    $index: return \"[lindex $entry 0]\";"
  incr index
}
puts $svh "    default: return \"\";"
puts $svh "  endcase"
puts $svh "endfunction"
puts $svh ""
puts $svh "function automatic logic \[LONGEST-1:0\] flop_state(int chain);"
puts $svh "  case (chain)"
for {set index 0} {$index < $chains} {incr index} {
  puts $svh "    $index: return flop_state_$index;"
}
puts $svh "    default: return '0;"
puts $svh "  endcase"
puts $svh "endfunction"
close $svh

set sizes [open [file join $work bench.env] w]
puts $sizes "chains=$chains"
puts $sizes "longest=$longest"
close $sizes
puts "scan_bench: $level, $chains chains, longest $longest flops, [dict size $cell_types] cell types"
