# Scan flop swap: every DFFHQNx* becomes the SDFHx* of the same drive and Vt.
# Both have D, CLK and QN, so only SE and SI are new. The pin counts differ,
# which swapMaster refuses, so each flop is made again under its own name.
# SE goes to scan_en. SI is held on the flop's own QN, the load that a chain
# will put there, until the chains are stitched by location after placement.
source flow/common.tcl
load_stage pdn

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive tag]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$tag]
  set inst_name [$inst getName]
  set nets [dict create]
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {term net} $nets {
    if {$net != "NULL"} {
      [$flop findITerm $term] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] != "NULL"} {
    [$flop findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# anything left that cannot join a chain
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* $name] && ![string match ICG* $name]} {
    puts "scan: no scan twin for [$inst getName] ($name)"
    incr plain
  }
}
puts "scan: $plain flops without a scan twin"

global_connect
save_stage scan
