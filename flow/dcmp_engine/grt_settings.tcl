# Global-route stage settings of the top
#
# Two rounds with hold repair, as in the partitions. Run 46 had one round
# without hold repair and missed after its route: hold -5.3 ps at the drain
# buffer's first entry, whose scan links lost up to 14.9 ps between this
# estimate and the extraction, and one INVx1 at 321.8 ps against the 320 ps
# slew limit, which this estimate read at 284 ps only after the round's last
# incremental route, so no repair had seen it. The margin covers that loss,
# but the loss moves with the route: in run 49 the input port's first entry
# lost up to 19.6 ps, and the ECO stage's threshold swaps closed the rest.
# (In runs 19 and 20, before the repair stage's hold margin, hold repair here
# took over an hour for 800 to 1,224 buffers.)
set rounds {1 2}
set hold_repair 1
# The margin is the repair stage's. At 16 ps, 478 of the 858 endpoints that
# this estimate put under the margin on run 50's repair database sat between
# 15 and 16 ps, mostly where the repair stage had left them; at 15 ps, 380 are
# under it. The input port's first entry still loses most between this
# estimate and the extraction (over 21 ps in run 53): its clock gate hangs
# 100.8 um from the feed chain behind the repair stage's clock repeaters.
# Run 55 (15 ps) routed to -6.8 ps there and the ECO stage's swaps closed it
# without a mend; run 58 (16 ps, and 12 ps more on the 437 registers behind a
# clock repeater) put 1,865 more hold buffers in and still routed to -11.3 ps
# with setup +6.9 ps, and went to a mend round (record 27).
set hold_margin 15

# Slews after the route: run 50's top had four pins over 320 ps on the
# extraction (place1451/Y 327 ps, _2025_/Y 325 ps), which a global route of
# its global-route database read at 280 to 299 ps, and on the top's drivers
# over 150 ps the extraction read up to 1.32 times that estimate (99th
# percentile 1.20). Drivers over 80% of the limit (256 ps) are sized up here,
# ahead of the hold repair.
set slew_size_fraction 0.8

# The hold repair times the global routes annotated from a file (grt.tcl),
# and the second round's repairs run without the legalization's padding:
# with it, the second round of run 50 legalized the whole design after every
# 24 hold buffers on average (15 times for 357 buffers, 46 of the stage's 77
# minutes when replayed alone), against every 230 in the first.
set annotate_routes 1
set repair_padding 0

# The legalizer's default reach is 27 um. A repair buffer (wire2959) found no
# site within it and stopped the repair stage on DPL-0036 twice in run 26.
set placement_options {-max_displacement {100 100}}

# The west strip's north end is the only way into the strip and the top's
# tightest routing spot (run 60's one overflow at global route was there).
# The design repair places buffers on its Steiner estimate, which runs straight
# across the decoder, and left seven in the strip on nets from the north-west
# pins to the channel east of the decoder (scan_in[8] to [11] among them), so
# each of those nets passes the strip's north end twice. In runs 61 and 62 the
# first global route sent those seven nets across the decoder, where no layer
# runs east-west, and the stage's first incremental route spent over an hour
# on them. A cell in the strip whose signal nets have no other pin in the
# strip is moved to the strip's north end, above the decoder, and legalized.
proc move_strip_strays {} {
  global placement_options
  set block [ord::get_db_block]
  set decoder_box [[lindex [macros_of dcmp_decoder] 0] getBBox]
  set x1 [$decoder_box xMin]
  set y1 [$decoder_box yMax]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] != "CORE" || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x1 || $y >= $y1} {
      continue
    }
    set signals 0
    set inside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
        continue
      }
      incr signals
      foreach other [$net getITerms] {
        if {[$other getInst] == $inst} {
          continue
        }
        lassign [$other getAvgXY] found ox oy
        if {$ox < $x1 + [ord::microns_to_dbu 1.0] && $oy < $y1} {
          set inside 1
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found ox oy
        if {$oy < $y1} {
          set inside 1
        }
      }
    }
    if {$signals > 0 && !$inside} {
      puts [format "grt: %s moved from the strip at y %.1f to its north end" [$inst getName] [um $y]]
      $inst setLocation $x [expr {$y1 + [ord::microns_to_dbu 1.0]}]
      incr moved
    }
  }
  puts "grt: $moved cells moved out of the west strip"
  set_placement_padding -global -left 1 -right 1
  detailed_placement {*}$placement_options
  check_placement
}
move_strip_strays

# The tree stage feeds each entrance buffer over at most 150 um, through a
# repeater at the channel's north end where its feed point lies farther. A
# builder's buffer whose every load the tree stage moved to an entrance buffer
# drives nothing; it kept 18 global-route guides that do not reach its pin,
# and the detailed route stopped on it (DRT-0222 on clkbuf_split_2/Y, run 62).
# So does a feed repeater whose loads the port registers' balance fed from
# elsewhere (DRT-0222 on six clkrepeat_feed outputs, run 67). Such buffers are
# removed.
proc remove_empty_buffers {} {
  global placement_options
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clkrepeat_feed_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output == "NULL" || [set net [$output getNet]] == "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    puts "grt: [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  puts "grt: $removed buffers that drive nothing removed"
  set_placement_padding -global -left 1 -right 1
  detailed_placement {*}$placement_options
  check_placement
}
remove_empty_buffers
