31. Flat timing of the top, hold at the decoder's input, run 66
-----------------------------------------------------------------

Run 66 takes run 65's final layout (record 30) in the same build through the checks that run 65 left
out, and through sign-off of both tops.

**Flat timing of run 65's final layout** (``make flat-timing`` at ``c801bd9``, whose flow is that of
``fa9a51b``): ``FLAT FAIL``. Setup WNS +12.2 ps at SS, hold WNS -1.9 ps at SS in both modes (+3.4 ps
at FF), every driver annotated. The worst endpoints at SS were ``u_decoder/in_data_q[10]`` (-1.9 ps),
``[6]`` (+1.6), ``[9]`` (+3.9) and ``[14]`` (+5.4), the decoder's input registers behind the input
port's ``in_data`` registers; at FF the same four read +3.4 to +5.9 ps. Sign-off of that layout had
read +53.8 ps at the pin ``u_decoder/in_data[10]`` at SS, and OpenROAD with the views the same.

Cause, read with ``report_checks`` on both sides. The path leaves ``u_input_port/in_data[10]``
(clocked at 457.6 ps at SS from the north-west entrance) through an ``INVx1`` to the decoder's pin,
then through two hold buffers and an input buffer to ``in_data_q[10]`` (clocked at 609.3 ps). The
``INVx1`` takes 17.8 ps in flat timing and 64.7 ps with the views: each partition's SDC puts
``set_load 10`` on every port, inputs included, the views are written from that SDC, and so the
slow view gives ``in_data[10]`` a capacitance of 11.19 fF, where the decoder's SPEF has 0.69 fF of
wire ahead of one ``BUFx2``. Every input pin of both partitions' views carries the same 10 fF, so the
top's repairs and sign-off time a weak driver into a partition as slower than it is, which hides
hold there. The view's hold constraint at that pin (165.3 ps) is also about 16 ps under what the
decoder alone reads from its pin (its clock pin and data pin without slew); that part was not traced
further.

**Mend** (``f240653``): the top's final stage swaps the four launching registers to
``SDFHx1_ASAP7_75t_R``, the same footprint and pins, so no cell moves and no wire changes. Tried
first in ``sta`` with ``replace_cell`` on run 65's layout: the four read +19.1 to +27.3 ps at SS and
+10.0 to +12.7 ps at FF, setup at the registers' own inputs kept at least 419 ps. The stage's first
attempt, with the names unescaped, stopped with exit 1 right after the bridges (its log ends there,
and the error text reached neither the log nor make's output): in a session of its own afterwards,
``findInst`` gave NULL for the unescaped name and the swapped register for the escaped one, since the
database keeps the netlist's escaped brackets in instance names; with the escaped names it ran in 46 s and the GDS in 29 s, ``make final-dcmp_engine THREADS=4``. The views still carry the 10 fF; mending that
cause changes both partitions' views and so rebuilds the top.

**Checks on the new final layout** (``f240653``, main build):

- ``make flat-timing``: ``FLAT PASS``; func and shift at SS setup +12.2 ps (shift +914.5 ps), hold
  +7.0 ps; at FF hold +4.0 ps;
- ``make scan-shift-dcmp_engine``: 24 chains, ``SCAN PASS``; ``make fourstate-dcmp_engine``: 30
  passed; ``make targets``: all passed at every level (the top: SLVT 16.4% of 26,677 cells, 80.0% of
  the core);
- ``make eco-top`` then ``make eco-top-check``: B's top's scan shift passes on 24 chains, and its flat
  timing reads setup +5.7 ps at SS, hold +7.0 ps at SS and +4.0 ps at FF.

**Sign-off of revision A's top** (``make signoff-dcmp_engine SIGNOFF_FLAGS=--record
TOP_SIGNOFF_CORES=6`` at ``f240653``, DRC 6,897 s beside B's sign-off): ``SIGNOFF PASS dcmp_engine:
29 passed; not applicable: frozen, antenna, rebuilt, faults, record``. Setup +31.3 ps at SS, hold
+4.0 ps at FF (+7.3 ps at SS), 31,073 timed endpoints, cell area 3,976.2 um2, IR drop 1.628% on the
worse rail. In shift, ``scan_en`` reads +6.669 ns of setup at SS, to ``u_lane3``'s pin, and +45.8 ps
of hold at FF, at an input-port entry's SE pin. The recorded rows of ``runs/signoff.csv`` came out
as run 65's, figure for figure.

**Sign-off of revision B's top** (``make eco-top THREADS=2``, then ``make signoff-dcmp_engine_b
SIGNOFF_FLAGS=--record TOP_SIGNOFF_CORES=6``, DRC 6,828 s): ``SIGNOFF PASS dcmp_engine_b: 30 passed;
not applicable: antenna, rebuilt, faults, record``, its frozen check against A's top among them.
Setup +31.3 ps at SS, hold +4.0 ps at FF, IR drop 1.629%; in shift, ``scan_en`` +6.670 ns at SS and
+45.8 ps of hold at FF. Its rows of ``runs/signoff.csv`` replace run 42's (cell area 3,976.24 against
3,872.24 um2, 9 exceptions against 10). A sign-off of B's top on run 65's layout, started before the
mend, was stopped in its DRC when the mend was made, after 27 of its checks had passed.

In flat timing of A's top (shift, the flat timing session's setup with ``report_checks -from
scan_en``, not a committed script) ``scan_en`` reads +6.606 ns at SS to
``u_lane3/u_defer_queue/g_entry[0].u_gate.u_icg/SE`` and +49.0 ps of hold at FF.

The layout picture of run 65 (``runs/img/dcmp_engine_run65_final.png``) stands for this one: the
placement and the wires are the same.
