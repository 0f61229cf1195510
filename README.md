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

**Revision A is signed off at every level in development runs; revision B and one clean run are not.** The floorplan moved to a 1.49:1 die on a 6 um supply pitch
(record 17 in [runs/index.rst](runs/index.rst)), and every level was rebuilt in development runs
(runs 27 to 39, records 17 to 22). The lane is signed off at the new outline: `SIGNOFF PASS dcmp_lane:
28 passed` (run 29), and again from a clean clone of commit `3dc2a5f` (record 19). The decoder is
signed off: `SIGNOFF PASS dcmp_decoder: 27 passed` (run 35, recorded in `runs/signoff.csv`). The top
of run 37 (run 34 after four more mend rounds, record 22) meets setup and hold in both modes at every
corner in its sign-off, with the clocks, max slew, IR drop (1.89% VDD, 1.96% VSS against 2%), LVS,
routing, equivalence, the RTL comparison, the bench, gate-level simulation and the mutants passing.
DRC, the levels check (against the lane of run 29 and the decoder of run 35) and the die goals pass
as well, and so do flat timing (setup +16.1 ps at SS, hold +1.9 ps at FF), the scan shift simulation
and the target script. That run failed only on two pending rows that it found nothing left under. With them removed, a
whole run with `--record` at commit `19d9d0f` reads `SIGNOFF PASS dcmp_engine: 29 passed`, and the
top's figures are in `runs/signoff.csv`. Every level of revision A is therefore signed off, at
development runs 29, 35 and 37 built stage by stage, not yet in one clean `make signoff`.
Revision B's lane has a new patch with a depth limit and sized new cells (record 21): on the
placement estimate setup is -3.1 ps at SS with 182 cells added, 0 moved, 48 resized in place and
155 removed. Its first route (run 38) stopped on a pin without an access point. The second (run 39,
record 21) reads `SIGNOFF OPEN dcmp_lane_b: 28 passed; open: slack, record`: equivalence with B's
synthesized netlist, the frozen check against run 29 (48 cells of A resized at their origins), DRC,
LVS, IR and the cell budget (182 of 250) pass, and setup misses by 11.3 ps at SS on 15 endpoints
into the SRAMs' write data. B's top is built, with a partial sign-off only, and the hand-off and one clean `make signoff` have not been run.

The partitions of runs 29 and 30 were built from their tree stage with the scripts of commit `4d7e4c9`,
and the top of run 31 to its tree stage at `4d7e4c9` and routed at `f49e29f`. The ECO stage's mends of
runs 33 and 34 ran with the scripts of `e236fe4`, run 35's with those of `82eecae`, and their final
stages, views and sign-off at `82eecae` to `bf54f9e`, where these stages did not change. Run 37's
mend rounds 2 and 3 ran with the parasitics source of `732b1ff` before its slew sizing, round 4 with
`732b1ff` and round 5 with `5496f27`; its final stage and first sign-off ran at `5496f27`, and the passing sign-off at `19d9d0f`. Revision B's lane
of run 39 was built at `b4789fd`.

| Target | Specification | Measured | State |
|---|---|---|---|
| core clock `clk` | 1.111 ns, 30 ps setup, 8 ps hold uncertainty | setup slack at SS: lane +43.6 ps, decoder +17.4 ps, top +10.4 ps; hold at FF: lane +5.3 ps, decoder +8.7 ps, top +1.9 ps (sign-off, runs 29, 35, 37) | met at every level |
| `axil_clk` | 2.222 ns, synchronous, clk/2 | port registers within 1.2 ps of their mean at SS; no `axil_clk` path misses in the top's sign-off or flat timing (runs 34 and 37) | met in the checks run |
| throughput | at least 1,000 bytes per 1,000 cycles | `FIGURE bytes_per_kcycle 1352` (workload run, RTL), the same on revision B's RTL | met on RTL |
| port budgets | 445, 555, 390 ps and 1.0 ns | met in the partitions' sign-off (runs 27 to 33) and in the top's (run 34) | met |
| cells | synthesized lane 24,262, decoder 23,802, top 22,102, engine 142,952 (the requirements' estimates 20,000, 20,000, 11,000 and 111,000) | synthesized as planned | met on the synthesized plan, 29% over the estimate |
| starting utilization | lane 52%, decoder 54%, within half a point | lane 51.9%, decoder 53.9% at the floorplan | met |
| die | about 1.5:1, at most 83,100 um2 (the specification's goals) | 348.624 x 234.000 um, 1.490:1, 81,578 um2 (floorplan check) | met |
| channels between partitions | at most 12 um | 10.03 um at the top's floorplan | met |
| SLVT share | at most 28% of cells a level | top 17.3% (run 34); lane 22.3%, decoder 18.6% (runs 24, 25) | met |
| routing layers | partitions M1-M6, top M1-M7 | no signal wire above M6 in the partitions (runs 27 to 30) or above M7 at the top (run 34) | met |
| static IR drop | 3% per rail (1% each partition, 2% top) | lane 0.39% VSS and 0.33% VDD, decoder 0.25% and 0.23% (runs 29, 35), top 1.96% VSS and 1.89% VDD (run 37; 1.87% and 1.75% in run 34); drop maps in `runs/img` | met |
| clock-pin slew | 60 ps at TT (sign-off's limit) | lane 54.7 ps, decoder 52.2 ps, top 43.7 ps (runs 29, 30, 34; the clocks pass again in run 37); port skew at the top 50.2 ps at SS against 55.6 ps | met |
| keep-out | 20 x 30 um, no cells, no M1-M4 | at x 262 to 282, y 102 to 132 um; no cell and no M1-M4 wire in it (target script, run 34) | met |
| scan | full scan, four chains a level, each a quarter of the level's flops (lane 1,294, decoder 1,110, top 1,391), balanced to within one flop | lane 1,294/1,293/1,294/1,293, decoder 1,110/1,109/1,110/1,109, top 1,391/1,391/1,390/1,391 flops | met; shift simulation passes on the final netlists of runs 29, 35 and 37 |

## What is closed and what is open

Closed at this commit: the specification with the 1.49:1 floorplan, the grid sized from the partition
currents and the top's clock plan, all reviewed before the rebuild (design review, section Review of
the closure plan); the reference model; the Murphi models of pass two for both revisions; the full RTL
of every level; the self-checking testbench with all eleven runs passing and the deferral statistics
defined exactly enough to catch their two mutants (record 14); coverage; the four-state reset check;
the constraints by mode and level; the flow of every level to GDS, with an ECO stage that mends a
routed database in sessions of its own (specification, section Timing ECO), which closed the top's
hold and slews (run 37, record 22); and the top's timing, IR drop, clocks, LVS and target script at the
new outline. Revision B of the lane's bank-port arbiter (the functional ECO) is specified, reviewed
(design review, section Review of the functional ECO), model-checked, written as patches in `eco/`
that pass revision A's bench and their own twelve runs (records 13, 15 and 16), and patched into run
29's routed lane by a script whose every changed sink is proven against B's netlist (records 18 and
21). B's lane checker is instantiated in B's lane, so every simulation of B runs it, and it fails on a
planted fault (record 20). `make signoff` now builds and signs off revision B as well, and `make
handoff` and `make release` are written; none of the three has run to its end.

Open, each listed in `signoff/pending` with its figure where sign-off reports it:

- one clean `make signoff` at one commit (the run of `3dc2a5f` was stopped in the top's tree stage);
  at about eight to nine hours for both revisions it no longer fits in one working day on this
  machine as it stands;
- the engine at 142,952 synthesized cells against the requirements' estimate of about 111,000;
- revision B's lane: setup -11.3 ps at SS on 15 endpoints into the SRAMs' write data (run 39), whose
  last drivers (A's OAI21x1 cells at the macro pins) are to be sized in place;
- revision B's top with four B lanes: built (`make eco-top`), and a partial sign-off passes its
  frozen check against A's top, equivalence, timing and clocks with B's lane views (record 21); its
  whole sign-off was not run, and the hand-off views were collected once by `flow/handoff.py` on
  these layouts but not through `make handoff`.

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
| `make signoff` | every level of both revisions to GDS, the whole sign-off of every level and the project's own checks, each after what it reads (under `make -j` the partitions are signed off while the top is built), with each exit status in `build/results/`; it fails at the end if any failed |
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
| `make eco-checker-bad-input` | revision B's engine bench, built with Verilator from a copy of B's sources whose hold is released at 5 entries, which must fail on the lane checker's hold rule |
| `signoff run signoff/dcmp_lane_b.toml` | revision B's lane sign-off, on `build/eco/dcmp_lane/` with revision A's `build/dcmp_lane/final.odb` as the start of its frozen check; `make eco-lane` also streams B's GDS |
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

The test command is `make ci`. On commit `3fffab1`, `.ci/run` passed on a clean clone with an empty
HOME in 16.5 minutes (991 s): model self-test, every level's function checks with the top's mutants,
`--early` at every level, and the lane through placement with the floorplan check. The commits after
it change only the README, the records and `runs/signoff.csv`.
