# The combinational cells of a timing path's data part, endpoint first. The
# path's pins run from the endpoint back to the clock source, so the data part
# is what lies between the endpoint and the first sequential cell, macro or
# port before it.
proc data_path_cells {pathend} {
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
      break
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}
