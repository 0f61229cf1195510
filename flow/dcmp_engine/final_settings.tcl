# The top's final stage: M8 bridges across the partitions' halos.
#
# The power stage draws the core grid's M8 straps outside the partitions and
# the straps over each partition on the same centre lines, but pdngen ends the
# core grid's straps short of each partition's halo: a gap of 1.4 to 4.0 um
# (2.4 um between the west strip and the decoder). The strip's M8 pieces then
# meet no M9 strap, and the strip's cells draw their current along its M5
# straps from the north end: sign-off read 2.075% of VSS drop at
# clkbuf_leaf_144_clk_regs (4.4, 92.3 um) on run 65's first ECO round, against
# 2% allowed, with the whole strip below y = 110 um at 14.0 mV. Each gap
# between two M8 straps of one net on the same centre line, up to 5 um, gets
# an M8 box of the straps' width; the top routes no signal above M7, so the
# boxes cross no signal wire. This mends the routed database; the power stage
# still leaves the gaps.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set bridge_limit [ord::microns_to_dbu 5.0]
set bridges 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $m8 && [$box getWireShapeType] == "STRIPE"} {
        lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  set straps [lsort -integer -index 2 $straps]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach west $straps {
    lassign $west y0 y1 west_x0 west_x1
    # the nearest strap east of this one on its centre line
    set gap_end {}
    foreach east $straps {
      lassign $east e_y0 e_y1 east_x0
      if {$e_y0 == $y0 && $e_y1 == $y1 && $east_x0 > $west_x1} {
        set gap_end $east_x0
        break
      }
    }
    if {$gap_end != {} && $gap_end - $west_x1 <= $bridge_limit} {
      odb::dbSBox_create $wire $m8 $west_x1 $y0 $gap_end $y1 STRIPE
      incr bridges
    }
  }
}
puts "final: $bridges M8 bridges across the partitions' halos"
