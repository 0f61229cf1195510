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

## State at this commit

This commit's layout is run 70: `make -j4 signoff THREADS=4 SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=7
SIGNOFF_FLAGS=--record` from a clean clone of `f710a17` with an empty `build/` (record 33); the commits
after `f710a17` change documents only. When this commit was made, run 70 had signed off the lane, the
decoder and B's lane, and its top was in its ECO stage.

- Signed off at this commit, in run 70: the lane, the decoder and revision B's lane (table below).
  The project's own checks that ran in run 70 passed: scan shift of both partitions, four-state of the
  engine and the decoder, and on B's lane `eco-budget`, `eco-budget-bad-input` (failing on 251 cells as it
  must), `eco-check` and `eco-checker-bad-input`.
- Not signed off at this commit: revision A's top and revision B's top. Run 70's top reached its ECO
  stage, after a tree stage that brought the 376 port registers it balances within 35.0 ps of their
  mean on the global route and a detailed route with 0 violations; its final stage, both tops' whole
  sign-off, `make eco-top`, `eco-top-check`, flat timing, the top's scan shift and the targets did not
  run at this commit.
- The last layout of the tops that finished and passed its whole sign-off is run 66's, at `f240653`:
  `SIGNOFF PASS dcmp_engine: 29 passed` and `SIGNOFF PASS dcmp_engine_b: 30 passed`. Its tree stage did
  not balance the port registers (port skew, under Open below).
- `runs/signoff.csv` holds run 70's rows for the lane, the decoder and B's lane, and none for the tops.

| Level | Layout | Sign-off |
|---|---|---|
| lane | run 70: route 6,359 s, nothing left for the ECO stage | `SIGNOFF PASS dcmp_lane: 27 passed` at `f710a17`: setup +48.2 ps at SS, hold +10.0 ps at FF; in shift, `scan_en` +4.363 ns at SS against 5.0 ns outside the pin; port skew 21.8 ps at SS |
| decoder | run 70: route 4,518 s, nothing left for the ECO stage | `SIGNOFF PASS dcmp_decoder: 27 passed` at `f710a17`: setup +23.9 ps at SS, hold +6.6 ps at FF; in shift, `scan_en` +4.445 ns; port skew 36.6 ps at SS |
| B's lane | run 70: ECO on run 70's lane, one route (7,053 s), 240 cells added and 0 moved of 250, 23 resized, 158 removed, two LVT swaps | `SIGNOFF PASS dcmp_lane_b: 29 passed` at `f710a17`, its frozen check against run 70's lane included: setup +5.7 ps at SS, hold +10.3 ps at FF; in shift, `scan_en` +4.363 ns; port skew 22.8 ps at SS |
| top | run 70: tree stage 3,846 s (port registers within 35.0 ps of their mean on the global route), global-route stage 719 s, route 7,192 s with 0 violations; in its ECO stage at this commit | not signed off at this commit; run 66's top at `f240653`: `SIGNOFF PASS dcmp_engine: 29 passed`, setup +31.3 ps at SS, hold +4.0 ps at FF, `scan_en` +6.669 ns at SS |
| B's top | not built at this commit | not signed off at this commit; run 66's at `f240653`: `SIGNOFF PASS dcmp_engine_b: 30 passed`, the same slacks, `scan_en` +6.670 ns |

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
| core clock `clk` | 1.111 ns, 30 ps setup, 8 ps hold uncertainty | sign-off at this commit (run 70): setup at SS lane +48.2 ps, decoder +23.9 ps, B's lane +5.7 ps; hold at FF lane +10.0 ps, decoder +6.6 ps, B's lane +10.3 ps. Tops: run 66 at `f240653`, setup +31.3 ps and hold +4.0 ps in both revisions, not this commit's layout | met at the partitions and B's lane; the tops open |
| `axil_clk` | 2.222 ns, synchronous, clk/2 | port registers within 1.2 ps of their mean at SS; no `axil_clk` path misses in the top's sign-off or flat timing (runs 34 and 37) | met in the checks run |
| throughput | at least 1,000 bytes per 1,000 cycles | `FIGURE bytes_per_kcycle 1352` (workload run, RTL), the same on revision B's RTL, whose bench now also runs the hold and ECO runs in B's lane sign-off (run 40) | met on RTL |
| port budgets | 445, 555, 390 ps and 1.0 ns | met in the partitions' sign-off (runs 27 to 33) and in the top's (run 34) | met |
| `scan_en` in shift | timed as data at 100 MHz, 2.0 ns outside the engine's pin and 5.0 ns outside a partition's | setup slack at SS in sign-off: lane +4.363 ns, decoder +4.445 ns, B's lane +4.363 ns (run 70); top +6.669 ns to `u_lane3`'s pin and hold +45.8 ps at FF, B's top +6.670 ns and +45.8 ps (run 66, not this commit's layout) | met at the partitions and B's lane; the tops open |
| cells | synthesized lane 24,262, decoder 23,802, top 22,102, engine 142,952 (the requirements' estimates 20,000, 20,000, 11,000 and 111,000) | synthesized as planned | met on the synthesized plan, 29% over the estimate |
| starting utilization | lane 52%, decoder 54%, within half a point | lane 51.9%, decoder 53.9% at the floorplan | met |
| die | about 1.5:1, at most 83,100 um2 (the specification's goals) | 348.624 x 234.000 um, 1.490:1, 81,578 um2 (floorplan check) | met |
| channels between partitions | at most 12 um | 10.03 um at the top's floorplan | met |
| SLVT share | at most 28% of cells a level | top 17.3% (run 34); lane 22.3%, decoder 18.6% (runs 24, 25) | met |
| routing layers | partitions M1-M6, top M1-M7 | no signal wire above M6 in the partitions (runs 27 to 30) or above M7 at the top (run 34) | met |
| static IR drop | 3% per rail (1% each partition, 2% top) | lane 0.38% VSS and 0.34% VDD, decoder 0.25% and 0.23%, B's lane 0.38% and 0.34% (sign-off, run 70); top 1.628% on the worse rail and B's top 1.629% (run 66, not this commit's layout); drop maps in `runs/img` | met at the partitions and B's lane; the tops open |
| clock-pin slew and port skew | 60 ps at TT; port registers within 55.6 ps of their mean (sign-off's limits) | slew at TT lane 39.0 ps, decoder 53.9 ps; port skew at SS lane 21.8 ps, decoder 36.6 ps (sign-off, run 70). Top: 57.0 ps of port skew at SS in a clean `make signoff` of `f5cade3`; on run 67's top, built with the port-register balance, 37.4 ps at SS and 37.6 ps at FF and slew 45.7 ps, in sign-off's clock check alone | met at the partitions; the tops open |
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
hold and slews (run 37, record 22); and the sign-off of the lane, the decoder and B's lane at this
commit, with `scan_en` timed in shift (run 70, record 33). The tops are open (below). Revision B of the lane's bank-port arbiter (the functional ECO) is specified, reviewed
(design review, section Review of the functional ECO), model-checked, written as patches in `eco/`
that pass revision A's bench and their own twelve runs (records 13, 15 and 16), and patched into run
29's routed lane by a script whose every changed sink is proven against B's netlist (records 18 and
21 and 23), sized and legalized within its budget and closed by threshold-voltage swaps in place
(run 40, signed off). B's lane checker is instantiated in B's lane, so every simulation of B runs it,
and it fails on two planted faults, the hold released at 5 and survivor 98's (records 20 and 24). `make signoff` builds and signs off revision B as well,
and `make handoff` and `make release` are written; none of the three has run to its end.

Open, each a row of `signoff/pending` under the key given first:

- `dcmp_engine:clocks:port_skew/func/SS/clk` and `dcmp_engine_b:clocks:port_skew/func/SS/clk`: 57.0 ps
  of port skew at SS against 55.6 ps at both tops in a clean `make signoff` of `f5cade3` (25 of 382
  port registers over), the last whole sign-off that ran the check on a clean build. The tree stage now
  balances the port registers to their own mean on global routes with the entrance feeds' repeaters in
  place (specification, section Cells, layers and clock tree); this commit's tops have not been signed
  off with it, and the row stays until a whole sign-off of both tops built with it passes. The balance
  takes 376 registers on `clk` where sign-off counts 382: the first and last registers of three of the
  top's own chains, which the chains stage picks after the tree stage, are likely the six (record 33);
- `clean_signoff`: no `make signoff` has run to its end at one commit, so neither has the release run;
  what did not run at this commit is listed under State at this commit, above;
- `view_input_load`: the partitions' timing views give every input pin the 10 fF that each partition's
  SDC puts on every port (`set_load 10 [get_ports *]`), so the top's repairs and sign-off time a weak
  driver into a partition as slower than it is, which hides hold there. The top's final stage swaps
  four input-port registers to RVT for it (flat timing of run 65's top read -1.9 ps of hold at SS at
  `u_decoder/in_data_q[10]` before the swaps, where sign-off read +53.8 ps at its pin; record 31).
  Writing the views without the load changes both partitions' views and rebuilds the top;
- `cell_counts`: the engine at 142,952 synthesized cells against the requirements' estimate of about
  111,000;
- `scan_chains`: met on run 66's tops; the row stays until every level passes in one clean run;
- `survivor_98`: mutant 98 of B's lane sign-off (`dcmp_lane_bank_arbiter.sv:24`, a dispatcher write
  held through the whole hold at an idle bank) survives sign-off's mutant check. Its only effect is the
  cycle of that write inside the lane; no lane or engine port shows it. The better test is a rule of
  B's lane checker that compares every grant of the bank ports with the order of the specification's
  section Bank ports in revision B; it fails on that mutant (`make eco-checker-bad-input`). Sign-off's
  mutant runs simulate Yosys's reading of the lane, flattened and without assertions, so the checker is
  not in them (record 24);
- `handoff_views`: the hand-off views were collected by `flow/handoff.py` from runs 29, 35, 37 and 40
  (66 files with their manifest, at `60a3047`), not through `make handoff`.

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

The test command is `make ci`. On commit `7bcb1bb`, `.ci/run` passed on a clean clone with an empty
HOME in 14.6 minutes at nice 19 beside run 70's top route: model self-test, every level's function
checks with the top's mutants, `--early` at every level, and the lane through placement with the
floorplan check. The commits after it change only documents.
