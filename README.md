# Tongariro-DCMP

Tongariro-DCMP is a two-pass DEFLATE (RFC 1951) decompression engine for a storage offload controller,
built in ASAP7 for a 900 MHz core clock. Pass one, in the decoder partition, turns a 64-bit AXI4-Stream
of compressed records into 64-bit tokens at one Huffman symbol every two cycles. Pass two, in four copy
lanes, turns the tokens into bytes at up to 32 bytes a cycle in the lanes' 16 SRAMs, and the top drains
each record in order onto a 256-bit AXI4-Stream. Configuration and status are on AXI4-Lite, with one
interrupt. The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and how to integrate it in
[doc/integration.rst](doc/integration.rst).

<img src="runs/img/dcmp_engine_final.png" width="480" alt="routed engine top">

*The routed top of run 37 (run 31 after five rounds of the ECO stage's mend) at the 1.49:1 outline: the
decoder at the west, the four copy lanes in two rows, the band between them with the top's logic, and
the input port at the north-west corner.*

**Open at this commit: port skew at the top.** A clean `make signoff` of `f5cade3` (`THREADS=4`) failed
sign-off's clock check at both tops: `port_skew/func/SS/clk` 57.0 ps against 55.6 ps,
`u_input_port/beat[50]` 57.1 ps before the port registers' mean, 25 of 382 over. The top's tree stage
now balances the engine's port registers to their own mean and repeats long entrance feeds inside its
feed search (`12b55bb`, `01eaecd`, record 32). Run 67 built every level again from a clean `build/` at
`THREADS=4`: the partitions and B's lane pass sign-off (`SIGNOFF PASS dcmp_lane: 28 passed`,
`dcmp_decoder: 28 passed`, `dcmp_lane_b: 30 passed`), and the top, built with the new tree stage, routed
with 0 violations and closed its ECO stage in one mend round. Sign-off's clock check alone on its final
layout (`signoff run signoff/dcmp_engine.toml --only clocks`, `SIGNOFF PARTIAL`, at `5d8343c`) passes:
`port_skew/func/SS/clk` 37.4 ps, FF 37.6 ps, TT 33.1 ps, 0 of 382 over, clock-pin slew 45.7 ps at TT.
On the same layout the project's own checks pass: flat timing (`FLAT PASS`: setup +19.9 ps and hold
+1.0 ps at SS, hold +7.4 ps at FF, both modes), scan shift through 24 chains and the targets. The new
top's whole sign-off and B's top (`make eco-top`) have not run to their end, so both tops stay unsigned
at this commit; the figures below for the tops are run 66's.

**Since `f27ec3d` the shift mode times `scan_en` as data, and every level of both revisions is signed
off with it: revision A's partitions at `f27ec3d` and B's lane at `2f9d004` (run 60, record 28), both
tops at `f240653` (run 66, record 31). Revision A's top: `SIGNOFF PASS dcmp_engine: 29 passed`, setup
+31.3 ps at SS, hold +4.0 ps at FF, `scan_en` +6.669 ns at SS in shift. Revision B's top:
`SIGNOFF PASS dcmp_engine_b: 30 passed`, the same slacks, `scan_en` +6.670 ns. The project's own checks pass on that layout: flat timing (hold +7.0 ps at SS and
+4.0 ps at FF in both modes), scan shift through 24 chains, four-state, targets, and B's top's scan
shift and flat timing. The levels were built and checked by separate `make` runs in one build, not
by one `make signoff` (below, Open). Layout: `runs/img/dcmp_engine_run65_final.png`; run 66 changed
only the threshold voltage of four cells.**

Until `f27ec3d` the shift constraints of every level held `scan_en` at 1. A constant port launches no
path, so no mode timed `scan_en` to the scan flops' SE pins or the clock gates' test enables, and its
2.0 ns budget at the engine's pin constrained nothing. The shift mode now leaves `scan_en` free, and
the partitions' timing views carry its checks, so that the top times it into each partition. That
needs every level signed off again. Run 60 is `make -k -j3 signoff SIGNOFF_FLAGS=--record THREADS=7
SIGNOFF_CORES=3 TOP_SIGNOFF_CORES=7` from a clean clone of `f27ec3d` with an empty `build/`,
continued as separate `make` runs in the same build after the top's chain had waited 45 minutes for
a job slot.

| Level | Layout | Sign-off |
|---|---|---|
| lane | run 60: route 4,709 s, nothing left for the ECO stage | `SIGNOFF PASS dcmp_lane: 27 passed` at `f27ec3d`: setup +48.2 ps at SS, hold +10.0 ps at FF; in shift, `scan_en` +4.363 ns at SS against 5.0 ns outside the pin |
| decoder | run 60: route 3,575 s, ECO stage: one threshold swap for hold | `SIGNOFF PASS dcmp_decoder: 27 passed` at `f27ec3d`: setup +20.6 ps, hold +9.4 ps; in shift, `scan_en` +4.440 ns |
| B's lane | ECO on run 60's lane: one route, 240 cells added and 0 moved of 250, 23 resized, 158 removed, two LVT swaps | `SIGNOFF PASS dcmp_lane_b: 29 passed` at `2f9d004`, whose frozen exceptions follow run 60's lane: setup +5.7 ps, hold +10.3 ps; in shift, `scan_en` +4.363 ns |
| top | runs 62 and 64 from run 60's placement (tree stage at `aa6f2a6`, entrance feeds at `3a5f29b`): route 3,131 s, 0 violations; run 65: ECO stage in two mend rounds (79 hold and 5 slew buffers), final stage with 382 M8 bridges (`fa9a51b`); run 66: four input-port registers swapped to RVT in the final stage for hold at the decoder's input (`f240653`) | `SIGNOFF PASS dcmp_engine: 29 passed` at `f240653`: setup +31.3 ps at SS, hold +4.0 ps at FF; in shift, `scan_en` +6.669 ns at SS against 2.0 ns outside the pin |
| B's top | run 66: A's final top with B's lanes (`make eco-top`) | `SIGNOFF PASS dcmp_engine_b: 30 passed` at `f240653`, its frozen check against A's top included: setup +31.3 ps at SS, hold +4.0 ps at FF; in shift, `scan_en` +6.670 ns at SS |

Before `f27ec3d`, every level of both revisions passed sign-off in development runs built stage by
stage with earlier scripts: the lane in run 29, the decoder in run 35, the top in run 37, B's lane in
run 40 and B's top in run 42 (records 17 to 23). Their figures below stand for the functional mode
and for the chains; their shift mode did not time `scan_en`.

The development runs were built stage by stage, not by one `make`. The partitions of runs 29 and 30
were built from their tree stage with the scripts of `4d7e4c9`, and the top of run 31 to its tree stage
at `4d7e4c9` and routed at `f49e29f`. The mends of runs 33 to 35 ran with the scripts of `e236fe4` and
`82eecae`. Run 37's mend rounds 2 to 5 ran with `732b1ff` and `5496f27`, and its passing sign-off at
`19d9d0f`. Run 40's edit and route ran with `eco/lane_eco.tcl` of `f88af90` and its swaps with
`eco/lane_vt.tcl` of `675866a`. Run 41's ECO stage and final stage ran at `675866a`.

| Target | Specification | Measured | State |
|---|---|---|---|
| core clock `clk` | 1.111 ns, 30 ps setup, 8 ps hold uncertainty | setup slack at SS: lane +48.2 ps, decoder +20.6 ps (run 60), top +31.3 ps (run 66); hold at FF: lane +10.0 ps, decoder +9.4 ps, top +4.0 ps; revision B: lane +5.7 ps and +10.3 ps (run 60), top +31.3 ps and +4.0 ps (run 66); all sign-off | met at every level |
| `axil_clk` | 2.222 ns, synchronous, clk/2 | port registers within 1.2 ps of their mean at SS; no `axil_clk` path misses in the top's sign-off or flat timing (runs 34 and 37) | met in the checks run |
| throughput | at least 1,000 bytes per 1,000 cycles | `FIGURE bytes_per_kcycle 1352` (workload run, RTL), the same on revision B's RTL, whose bench now also runs the hold and ECO runs in B's lane sign-off (run 40) | met on RTL |
| port budgets | 445, 555, 390 ps and 1.0 ns | met in the partitions' sign-off (runs 27 to 33) and in the top's (run 34) | met |
| `scan_en` in shift | timed as data at 100 MHz, 2.0 ns outside the engine's pin and 5.0 ns outside a partition's | setup slack at SS: lane +4.363 ns, decoder +4.440 ns (sign-off, run 60); top +6.669 ns to `u_lane3`'s pin and hold +45.8 ps at FF (sign-off, run 66), B's top +6.670 ns and +45.8 ps; in flat timing of run 66's top +6.606 ns at SS to a clock gate in `u_lane3` and +49.0 ps of hold at FF | met at every level of both revisions |
| cells | synthesized lane 24,262, decoder 23,802, top 22,102, engine 142,952 (the requirements' estimates 20,000, 20,000, 11,000 and 111,000) | synthesized as planned | met on the synthesized plan, 29% over the estimate |
| starting utilization | lane 52%, decoder 54%, within half a point | lane 51.9%, decoder 53.9% at the floorplan | met |
| die | about 1.5:1, at most 83,100 um2 (the specification's goals) | 348.624 x 234.000 um, 1.490:1, 81,578 um2 (floorplan check) | met |
| channels between partitions | at most 12 um | 10.03 um at the top's floorplan | met |
| SLVT share | at most 28% of cells a level | top 17.3% (run 34); lane 22.3%, decoder 18.6% (runs 24, 25) | met |
| routing layers | partitions M1-M6, top M1-M7 | no signal wire above M6 in the partitions (runs 27 to 30) or above M7 at the top (run 34) | met |
| static IR drop | 3% per rail (1% each partition, 2% top) | lane 0.39% VSS and 0.33% VDD, decoder 0.25% and 0.23% (runs 29, 35), top 1.628% on the worse rail (run 66; VSS 1.628% and VDD 1.563% in run 65); drop maps in `runs/img`; revision B: lane 0.39% VSS and 0.33% VDD (run 40), top 1.629% (run 66) | met |
| clock-pin slew | 60 ps at TT (sign-off's limit) | lane 54.7 ps, decoder 52.2 ps, top 43.7 ps (runs 29, 30, 34; the clocks pass again in run 37); port skew at the top 50.2 ps at SS against 55.6 ps (run 34); 57.0 ps in a clean `make signoff` of `f5cade3`; run 67's final top 37.4 ps at SS and 37.6 ps at FF in sign-off's clock check alone (record 32) | met in the clock check; the tops' whole sign-off open |
| keep-out | 20 x 30 um, no cells, no M1-M4 | at x 262 to 282, y 102 to 132 um; no cell and no M1-M4 wire in it (target script, run 34) | met |
| scan | full scan, four chains a level, each a quarter of the level's flops (lane 1,294, decoder 1,110, top 1,391), balanced to within one flop | lane 1,294/1,293/1,294/1,293, decoder 1,110/1,109/1,110/1,109, top 1,391/1,391/1,390/1,391 flops; revision B: the new flop after `op_ready` in chain 3 of each lane, shift simulation passes on B's lane (4 chains) and B's top (24 chains, run 40) | met; shift simulation passes on the final netlists of runs 29, 35 and 37 |

## What is closed and what is open

Closed at this commit: the specification with the 1.49:1 floorplan, the grid sized from the partition
currents and the top's clock plan, all reviewed before the rebuild (design review, section Review of
the closure plan); the reference model; the Murphi models of pass two for both revisions; the full RTL
of every level; the self-checking testbench with all eleven runs passing and the deferral statistics
defined exactly enough to catch their two mutants (record 14); coverage; the four-state reset check;
the constraints by mode and level; the flow of every level to GDS, with an ECO stage that mends a
routed database in sessions of its own (specification, section Timing ECO), which closed the top's
hold and slews (run 37, record 22); the top's timing, IR drop, clocks, LVS and target script at the
new outline; and the sign-off of every level of both revisions with `scan_en` timed in shift, with
flat timing, scan shift and the targets passing on both tops (runs 60 and 66, records 28 and 31). Revision B of the lane's bank-port arbiter (the functional ECO) is specified, reviewed
(design review, section Review of the functional ECO), model-checked, written as patches in `eco/`
that pass revision A's bench and their own twelve runs (records 13, 15 and 16), and patched into run
29's routed lane by a script whose every changed sink is proven against B's netlist (records 18 and
21 and 23), sized and legalized within its budget and closed by threshold-voltage swaps in place
(run 40, signed off). B's lane checker is instantiated in B's lane, so every simulation of B runs it,
and it fails on two planted faults, the hold released at 5 and survivor 98's (records 20 and 24). `make signoff` builds and signs off revision B as well,
and `make handoff` and `make release` are written; none of the three has run to its end.

Open, each listed in `signoff/pending` with its figure where sign-off reports it:

- both tops' whole sign-off on run 67's layout: a clean `make signoff` of `f5cade3` failed port skew
  (57.0 ps at SS against 55.6 ps); on run 67's top, built with the tree stage's port-register balance
  (`01eaecd`), only sign-off's clock check has run (37.4 ps at SS, pass), and B's top was not built
  (record 32). No pending row covers port skew, since it passes where it was last measured;

- the partitions' timing views give every input pin the 10 fF that each partition's SDC puts on
  every port (`set_load 10 [get_ports *]`), so the top's repairs and sign-off time a weak driver into
  a partition as slower than it is, which hides hold there. Flat timing of run 65's top read -1.9 ps
  of hold at SS at `u_decoder/in_data_q[10]` where sign-off read +53.8 ps at its pin; run 66 mended
  that layout with four threshold-voltage swaps in the top's final stage (record 31), and flat timing
  now passes. The views are still written with the load; leaving it out changes both partitions'
  views and rebuilds the top;
- one clean `make signoff` at one commit and the release run. No whole `make signoff` has run to its
  end: run 50 (`d31c378`) was stopped at its session's end with the top in a mend round (record 26),
  and run 60 (`f27ec3d`) went on as separate `make` runs in its build after the top's chain had waited
  45 minutes for a job slot (record 28). Under `make -j3` the checks that wait for the top's floorplan
  take every slot that ends before the top's next stage starts. A release compares its figures with
  `runs/signoff.csv` within 2%, whose rows are those of runs 60 (partitions, B's lane) and 66 (both tops);
- the engine at 142,952 synthesized cells against the requirements' estimate of about 111,000;
- survivor 98 of B's lane sign-off (`dcmp_lane_bank_arbiter.sv:24`, a dispatcher write held through
  the whole hold at an idle bank) stays a survivor in sign-off's mutant check. Its only effect is the
  cycle of that write inside the lane; no lane or engine port shows it. The better test is a rule of B's
  lane checker that compares every grant of the bank ports with the order of the specification's
  section Bank ports in revision B; it fails on that mutant (`make eco-checker-bad-input`). Sign-off's
  mutant runs simulate Yosys's reading of the lane, flattened and without assertions, so the checker is
  not in them (record 24);
- the hand-off views were collected by `flow/handoff.py` from runs 29, 35, 37 and 40 (66 files with
  their manifest, at `60a3047`), not through `make handoff`.

## RTL freeze

The RTL was frozen at commit `6f6d61a`. Two changes followed: `lit_symbols`, `total_symbols` and
`close_kind` are reset, so that the decoder's RTL comparison can pair their always-set bits (commit
`78cdfab`, record 10), and five package constants that no RTL read were removed (commit `1f569a9`),
which leaves both partitions' netlists at the same cell areas. The outline is derived again from the
synthesized areas at the starting utilizations: lanes of 125.28 by 96 um, a decoder of 61.776 by
204 um, and a die of 348.624 by 234 um (specification, section Outlines and utilization).

## Running it

The project needs the tools of this machine on PATH: the `signoff` command (the project's sign-off),
OpenROAD with ORFS in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3,
KLayout, and rumur for `make model` (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make test` | model self-test, and `signoff run --only lock,design,bench,coverage` at every level (mutants at the top) |
| `make ci` | `make test`, `signoff run --early` at every level, and the lane through placement with the floorplan check; `.ci/run` calls this with three jobs |
| `make final-dcmp_lane` (or `dcmp_decoder`, `dcmp_engine`) | one level through synthesis, floorplan, power grid, scan flops, placement, clock tree, chains, repair, global and detailed routing, the final database, netlist, SPEF and GDS, in `build/` |
| `make layout` | every level to GDS, partitions first, with the partitions' LEF and Liberty views for the top |
| `make signoff` | every level of both revisions to GDS, the whole sign-off of every level and the project's own checks, each after what it reads (under `make -j` the partitions are signed off while the top is built), with each exit status in `build/results/`; it fails at the end if any failed. `THREADS` sets the stages' threads (pin it: a route repeats exactly only at the same count), `SIGNOFF_CORES` sign-off's cores and `TOP_SIGNOFF_CORES` those of the two top levels' sign-offs, whose DRC checks 168 windows one core each |
| `make scan-shift-dcmp_lane` (or another level) | scan shift simulation through every chain of the level's final netlist |
| `make flat-timing` | the whole engine in sta, each partition copy with its own SPEF, both modes, slow and fast |
| `make targets` | the final layout of each level held to the targets that sign-off does not measure |
| `make cases` | regenerate `tests/cases/` from `model/gen_cases.py` |
| `make model` | the Murphi models and their planted faults (outside CI) |
| `bash tests/fourstate/run.sh` | four-state Icarus run: no control output unknown after each reset |
| `make eco-sources` | revision B's sources: a copy of `rtl/`, `tb/`, `tests/` and `designs/` in `build/eco/src/` with every patch of `eco/` applied; `signoff run signoff/dcmp_engine_b.toml --only design,bench` then runs its bench |
| `make eco-lane` | revision B's lane on revision A's routed lane (`ECO_BASE`, by default `build/dcmp_lane`): B's synthesis with A's settings (`make eco-synth`), the patch from both netlists (`eco/lane_patch.py`), the scripted edit and route (`eco/lane_eco.tcl`) into `build/eco/dcmp_lane/`, and the cell budget (`eco/lane_budget.py`); with `ECO_ROUTE=0` it stops before the detailed route and writes `placed.*` in place of `final.*` |
| `make eco-check` | scan shift through B's lane netlist with its chain report, and a side-by-side random simulation against B's synthesized netlist (`eco/lane_compare.py`); `ECO_ROUTE=0` as above |
| `make eco-budget-bad-input` | the budget on revision A's DEF with 251 copied cells, which must fail |
| `make eco-checker-bad-input` | revision B's engine bench, built with Verilator from two faulty copies of B's sources, which must fail on the lane checker: the hold released at 5 entries (its hold rule, in the hold run) and survivor 98, the dispatcher's grant in a hold with its term for other requests stuck at 1 (its bank-order rule, in the eco run) |
| `signoff run signoff/dcmp_lane_b.toml` | revision B's lane sign-off, on `build/eco/dcmp_lane/` with revision A's `build/dcmp_lane/final.odb` as the start of its frozen check; `make eco-lane` also streams B's GDS, and `python3 eco/frozen_except.py build/dcmp_lane/final.def build/eco/dcmp_lane/final.def` writes the frozen check's exceptions into the configuration when A's lane is built anew |
| `make eco-top` | revision B's top: B's lane views from its ECO layout (`make eco-views`), revision A's routed top copied into `build/eco/dcmp_engine/`, and its GDS streamed again around B's lane; `signoff run signoff/dcmp_engine_b.toml` signs it off, with a frozen check against A's top |
| `make eco-top-check` | scan shift through B's top with B's lane netlist, and flat timing with B's lane in every lane place |
| `make handoff` | GDS, netlists, SPEF, SDC by mode, LEF and Liberty at three corners of every level of both revisions in `build/handoff/`, with `manifest.tsv` (`HANDOFF_RUNS` names the runs); `make engine-views` writes the engine's own abstract and models |
| `make release` | `make signoff` under sign-off's release bars (`--release`), then `make handoff` |
| `python3 flow/drop_map.py NET.voltage.csv 0.7 OUT.png 0.5` | a drop map (PNG) from sign-off's IR report; `flow/ir_sources.py` writes the top's supply sources into its sign-off configuration |

A stage is redone when the content of one of its inputs changes, not its date. Every stage depends on
a sha256 stamp of each source it reads (in `build/stamps/`) and on a hash of the product before it, and
both are rewritten only when the content changes. A `build/` restored into a new checkout is therefore
reused as far as its inputs still match, as long as the copy keeps the files' dates (`cp -a`, `tar` or
`rsync -a`). Because `touch` no longer redoes a stage, we remove its product instead (for example
`build/dcmp_lane/place.odb`).

The test command is `make ci`. On commit `7402c51`, `.ci/run` passed on a clean clone with an empty
HOME in 10.7 minutes at nice 19 beside the top's checks: model self-test, every level's function checks
with the top's mutants, `--early` at every level, and the lane through placement with the floorplan
check. The commits after it change only documents and a picture.
