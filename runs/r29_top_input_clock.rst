29. The top's input port clocked at the mean, runs 61 to 64
------------------------------------------------------------

Run 60's top (record 28) ended its global-route stage at setup -32.6 ps and its route at -144.5 ps,
with 995 hold buffers in series behind its 138 functional inputs, up to 18 on ``s_axis_tdata[52]``
(counted on its global-route database along single-load buffer chains from each pin). This record
reads the cause on run 60's databases, changes the top's tree stage and global-route settings, and
judges the change at the global-route stage. Runs 61 to 64 are ``make build/dcmp_engine/grt.odb
THREADS=7`` in a copy of run 60's build, so they start from run 60's placement and partitions, and the
routes are ``make build/dcmp_engine/route.odb THREADS=14`` in the same build.

**The cause.** On run 60's chains database, the worst input hold path, ``s_axis_tdata[15]`` to
``u_input_port/beat[15]``, read -156.7 ps at FF before any hold repair. The input delays count from
the register nearest the mean clock arrival, then ``u_drain/u_buffer/count[2]`` at the die's
centre, clocked at 343.5 ps (FF, early); ``beat[15]`` was clocked at 495.0 ps (FF, late). The
register tree's root sits at the centre, and the builder fed the north-west region's leaves, where
the input port stands beside the clk pin, from the channel east of the decoder: the leaf of
``beat[15]`` hung 115 um from its driver at the end of a 160 um branch back west from the root. The
tree stage's own report put the port registers up to 117.0 ps from their mean on a global route
(``u_input_port/beat[55]``). About 100 ps of clock skew and the derates of two unshared clock paths
made the hold that each input path had to cover, and the buffers that covered it at FF cost the
paths their setup at SS (618.9 ps of setup slack on that path before the repair).

**Run 61** (``flow/dcmp_engine/cts.tcl`` with the north-west entrances alone, not committed in that
form). Each tree net driven from outside the north-west region hands its loads in the region to a
buffer among them, fed from the point of the tree that brings their flops nearest the top's mean on a
global route, as the west strip's entrances already were. Four such buffers; the tree stage (2,234 s)
put the port registers within 26.4 ps of their mean. The input hold at FF before repair improved to
-72 to -88 ps, and the repair stage ended at setup +17.3 ps (run 60: -110.1 ps) with 2,516 hold
buffers (2,812).

The input port's buffer entries, however, sit behind four clock gates in the west strip that the
builder had hung on chains of its delay buffers, and were clocked about 100 ps before the beat
registers (``u_buffer.g_entry[3].entry[10]`` at 307.5 ps against ``beat[3]`` at 412.2 ps, FF, launch
early and capture late, placement parasitics). Once the beat registers came forward, the paths from
the entries into them missed hold by up to 72.4 ps (``beat[3]/SI``), and the repair stage put 478 hold
buffers into the input port, 206 of them in the 6 um strip, which then held 1,216 cells (run 60: 941).
The global-route stage's first incremental route, after its first hold repair, ran for over an hour in
FastRoute's maze routing (read with gdb) and was stopped; a second session of the same stage, started
from the repair database, was in the same call after 11 minutes when it was stopped too.

**Run 62** (``aa6f2a6``). Two more changes:

- The tree stage counts the builder's delay buffers as tree buffers, so a gate that hangs on a delay
  chain entering the region gets an entrance buffer too, and where an entrance buffer's flops come
  early even from its own net, delay buffers go ahead of them one at a time while each brings them
  nearer the mean. The chain of gates 1 to 3 got one; their entries went from -52.8 to -2.9 ps of the
  mean with two delay buffers. Gate 0 hangs on ``delaybuf_32_clk`` in the channel, 99 um away; the
  strip's pass did not move it, although on the tree stage's final database the same pass finds it.
  Why was not traced, and its entries stay behind the repair stage's clock repeater on that wire.
- The global-route stage first moves out of the strip every cell whose signal nets have no other pin
  there. These were six buffers that the design repair had placed on its Steiner estimate, straight
  across the decoder (``wire140``, ``wire143``, ``wire174`` and ``wire177`` on ``scan_in[8]`` to
  ``[11]``, ``wire121`` and ``place3738``), so each of those nets ran down the strip and back up
  through its north end, and six hold buffers. They go to the strip's north end, above the decoder,
  and are legalized there (at most 9.8 um).

The tree stage took 2,339 s and put the port registers within 36.2 ps of their mean
(``u_input_port/beat[4]``). The repair stage ended at setup +14.6 ps with 2,241 hold buffers; 295 of
them are in the input port (128 in the strip, which held 1,070 cells). A first global-route session
without the strays' move wrote the same congestion report as run 61's and was stopped. With the move
the stage ran in 678 s:

::

    worst slack max 9.59
    tns max 0.00
    worst slack min 14.10
    u_output_port/u_load_gate.u_icg/ENA (ICGx4_ASAP7_75t_L) 1460.17 1450.57    9.59 (MET)
    u_crossbar/answer_tag[2][2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  411.16  425.26   14.10 (MET)
    Total          3026077        502286           16.60%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - Run 60
     - Run 62
   * - hold buffers, two rounds
     - 624 and 1,027
     - 344 and 15
   * - setup at its end (SS)
     - -32.6 ps (TNS -149 ps)
     - +9.6 ps (TNS 0)
   * - hold at its end (FF)
     - +14.5 ps
     - +14.1 ps
   * - hold buffers in series behind the 138 functional inputs
     - 995, at most 18
     - 514, at most 9 (``s_axis_tdata[25]``)
   * - overflow
     - 0
     - 0

**Slews left by the tree stage.** The stage's report ends with six pins over the 320 ps slew limit at
SS, each the input of an entrance buffer fed from the register tree's root or its first level over
about 230 um of unbuffered wire: ``clkbuf_northwest_0/A`` 375.2 ps, ``clkbuf_strip_1/A`` 374.9 ps,
``clkbuf_northwest_1/A`` 373.9 ps, ``clkbuf_strip_2/A`` 352.6 ps, ``clkbuf_strip_0/A`` 352.3 ps and
``clkbuf_strip_5/A`` 351.6 ps. The repair stage gives a clock wire over 150 um a repeater only on a net
of at most two loads, and these nets now have more. In run 60 the one such feed (``clk_regs`` to
``clkbuf_strip_1``, 238.7 um) was on a net of two loads and got its repeater there.

**Run 62's route** (``make build/dcmp_engine/route.odb THREADS=14``) stopped at once:

::

    [ERROR DRT-0222] Pin clkbuf_split_2/Y is not visited by any guide

``clkbuf_split_2`` is a leaf that the tree stage split off; the strip's entrance took its three loads
(as in run 60), so it drives nothing. In run 60's global-route database its net had no guide; in run
62's it has 18, none at the pin. Where they came from was not read.

**Run 63** (``cts.tcl`` with a repeater on every entrance feed over 150 um, measured in the feed
search; not committed) stopped in the tree stage's search: in a trial that had destroyed the previous
trial's repeater and its net, the next global route failed with ``[ERROR GRT-0228] Horizontal edge
usage exceeds the maximum allowed. (2, 308) usage=65534 limit=3300``.

**Run 64** (``3a5f29b``; its tree stage is run 62's, at ``aa6f2a6``, and ``7e82519`` later folds a
duplicated proc of that stage without changing a step): run 62's repair database through the global-route stage again, which now
puts a repeater at the channel's north end, between the decoder and the lanes, on each entrance feed
over 150 um (ten feeds, 162.9 to 239.7 um) and removes the builder's buffers that drive nothing
(``clkbuf_split_2``). The stage took 666 s and ended at setup +13.7 ps and hold +14.4 ps, with no slew,
capacitance or fanout violation and no overflow. Its two hold repairs put in 712 and 10 buffers (run
62: 344 and 15); which paths took the first round's buffers was not read. The hold buffers behind the
functional inputs are those of the repair stage (514, at most 9).

**Run 64's route** took 3,131 s at 14 threads and left no violation. The ECO stage's measurement on
its extraction (OpenROAD, both corners; read again in a session of its own on a copy of the database
and SPEF):

::

    worst slack max 29.47
    u_drain/reserved[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1555.2 1525.7   29.5 (MET)
    u_input_port/beat[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1524.3 1483.2   41.1 (MET)
    u_input_port/u_buffer.g_entry[1].entry[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  396.5  392.7   -3.8 (VIOLATED)
    u_round_control/_1675_/A              320.00  354.67  -34.67 (VIOLATED)

Setup is met by 29.5 ps at SS (run 60: -144.5 ps), and the s_axis inputs have 41 ps and more. At FF,
hold misses by up to 3.8 ps at six of the input port's entries (run 60: -48.0 ps at ``beat[20]``), and
six pins exceed the 320 ps slew limit at SS, up to 354.7 ps, on two nets of ``u_round_control`` and a
scan input of ``g_op_band[1]``. The worst hold of all, -33.2 ps, is at SS, on the crossing from
``clk`` to ``axil_clk``: ``u_registers/acknowledge_data[14]`` into ``u_axil_slave.s_axil_rdata[14]``,
with ``s_axil_rdata[3]`` and ``[15]`` next (-32.3 and -31.1 ps). At run 60's global-route stage
``acknowledge_data[14]`` was a setup endpoint at -20.5 ps; why the crossing now misses hold at SS was
not read. The stage went on to a mend round: its repairs put 5 buffers on 3 slew nets and 75 hold
buffers at 57 endpoints, and its detailed route of the whole top had 3,487 violations after its first
iteration when it was stopped, at the session's end, 27 minutes in. Its result is unknown, and the
stage left no database.

What is not explained: the global router's congestion report of the stage's first route lists 756
grid edges of zero capacity over the decoder, used by seven nets (``scan_en``, ``net139``, ``net142``,
``net173``, ``net176``, ``net3440``, ``net3737``), in run 61, in run 62's stopped session, in run
62's finished one and in run 64's alike, while its layer table shows no overflow; run 60's report lists one edge, at
the strip's north end. The strays' move coincides with the end of the long incremental routes, but
that it is their cause is not shown. The input hold that is left (514 buffers) was not read path by
path; the clock paths read above suggest the derates of the unshared clock paths between the input
registers and the register that the delays count from, and the 36.2 ps spread of the port registers.

Pictures: ``runs/img/dcmp_engine_run62_grt.png``, ``dcmp_engine_run64_grt.png`` and
``dcmp_engine_run64_route.png``, the stages' own pictures (``save_picture`` in ``flow/common.tcl``,
``build/dcmp_engine/reports/grt.png`` and ``route.png``) scaled by ImageMagick with ``convert IN
-resize 800x -colors 256 OUT``.
