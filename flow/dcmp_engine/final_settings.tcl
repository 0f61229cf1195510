# The top's final stage: M8 bridges across the partitions' halos, and four
# threshold-voltage swaps for hold at the decoder's input.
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

# Hold at the decoder's data input, read by flat timing and not by the views.
# Each partition's SDC puts set_load 10 on every port, inputs included, and the
# views are written from it, so each input pin of a view carries about 10 fF
# more than its net and buffer (u_decoder/in_data[10]: 11.19 fF in the slow
# view, 0.69 fF of wire and a BUFx2 in the decoder's SPEF). The top's repairs
# and sign-off time the weak drivers ahead of those pins as if loaded by the
# 10 fF: u_input_port/_1638_ (INVx1) 64.7 ps at SS there, 17.8 ps in flat
# timing. Flat timing of run 65's final layout read hold -1.9 ps at SS at
# u_decoder/in_data_q[10], 1.6 ps at [6], 3.9 ps at [9] and 5.4 ps at [14],
# and at FF 3.4 to 5.9 ps on the same four, where sign-off read +53.8 ps at
# in_data[10]. Each of the four launching registers in the input port goes
# from LVT to RVT: the same footprint and pins, so no cell moves and no wire
# changes. In flat timing with the swaps (sta's replace_cell on run 65's
# final layout) the four read 19.1 to 27.3 ps at SS and 10.0 to 12.7 ps at
# FF, the worst hold over the engine +7.0 ps at SS and +4.0 ps at FF, and
# setup at the registers' inputs kept at least 419 ps. This mends the routed
# database; the views still carry the load. The database keeps the netlist's
# escaped brackets in instance names.
set hold_swaps {
  {u_input_port/in_data\[6\]$_DFF_P_}
  {u_input_port/in_data\[9\]$_DFF_P_}
  {u_input_port/in_data\[10\]$_DFF_P_}
  {u_input_port/in_data\[14\]$_DFF_P_}
}
set slower [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
foreach name $hold_swaps {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "final: no instance $name for its hold swap"
  }
  set master [[$inst getMaster] getName]
  if {$master != "SDFHx1_ASAP7_75t_L"} {
    error "final: $name is $master, not SDFHx1_ASAP7_75t_L"
  }
  $inst swapMaster $slower
}
puts "final: [llength $hold_swaps] input-port registers swapped to SDFHx1_ASAP7_75t_R for hold at the decoder's input"
