# CI gate on a placed level: constrained endpoints, legal macros, connected supplies
source flow/common.tcl
load_stage place
read_sdc $sdc_file
set failures 0

# unconstrained endpoints
set_wire_parasitics
estimate_parasitics -placement
sta::with_output_to_variable report {
  check_setup -unconstrained_endpoints -verbose
}
# The timer writes "There is 1 unconstrained endpoint." for one and "There are N
# unconstrained endpoints." for more, so both forms count.
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $report -> count] && $count > 0} {
  puts "ci: $count unconstrained endpoints"
  puts $report
  incr failures
} else {
  puts "ci: no unconstrained endpoints"
}

# legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  puts "ci: check_placement failed: $message"
  incr failures
}

# every supply pin on a net, and every supply net one connected grid
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      if {$loose < 5} {
        puts "ci: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
      incr loose
    }
  }
}
puts "ci: $loose supply pins without a net"
if {$loose > 0} {
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "ci: check_power_grid $net failed: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "ci: $failures checks failed"
  exit 1
}
puts "ci: all checks passed"
