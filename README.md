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

*The routed top of run 31 at the 1.49:1 outline: the decoder at the west, the four copy lanes in two
rows, the band between them with the top's logic, and the input port at the north-west corner.*

**The design is not signed off.** The floorplan moved to a 1.49:1 die on a 6 um supply pitch
(record 17 in [runs/index.rst](runs/index.rst)), and every level was rebuilt from synthesis in
development runs (runs 27 to 31, not one clean `make signoff` at one commit). The lane is signed off at the new outline: `SIGNOFF PASS dcmp_lane: 28 passed` (run 29). The decoder misses one hold endpoint at FF by 1.4 ps (run 30) and passes every other check, its IR drop and clock-pin slew included. The top was routed at the new outline with no router violation (run 31), and its ECO stage measured setup +11.3 ps and hold -15.0 ps on its own extraction; it has no GDS check or sign-off at 1.49:1 yet. The top's last sign-off (run 26) was at the earlier 1.64:1 outline. The partitions of runs 29 and 30 were built from their tree stage with the scripts of commit `4d7e4c9` (synthesis to placement as in runs 27 and 28, commit `e4b8001` with the scripts up to `9f9a673`); the lane's ECO and final stages ran at `f49e29f`, the decoder's at `06e020d`, where neither had anything to mend. The top of run 31 was built to its tree stage at `4d7e4c9` and routed, measured and finished at `f49e29f`. Later commits move one proc into `flow/common.tcl` and restate one condition of the ECO stage: the view stage and the ECO stage, run again on them, gave the same port-register latency and a byte-identical `eco.odb`; the top's tree stage was not run again.

| Target | Specification | Measured | State |
|---|---|---|---|
| core clock `clk` | 1.111 ns, 30 ps setup, 8 ps hold uncertainty | setup slack at SS: lane +43.6 ps, decoder +11.9 ps (runs 29, 30); hold at FF +5.3 and -1.4 ps (one decoder input port endpoint); top routed, on the flow's extraction +11.3 ps setup and -15.0 ps hold (run 31, not signed off) | lane met; decoder hold and top open |
| `axil_clk` | 2.222 ns, synchronous, clk/2 | run 26 at the earlier outline: 67 register clock pins within 2.5 ps at SS, register read path 8.7 ps short of hold at SS; the new top not yet signed off | top open |
| throughput | at least 1,000 bytes per 1,000 cycles | `FIGURE bytes_per_kcycle 1352` (workload run, RTL), the same on revision B's RTL | met on RTL |
| port budgets | 445, 555, 390 ps and 1.0 ns | met in the partitions' sign-off (runs 27 to 30); the new top not yet signed off | partitions met, top open |
| cells | synthesized lane 24,262, decoder 23,802, top 22,102, engine 142,952 (the requirements' estimates 20,000, 20,000, 11,000 and 111,000) | synthesized as planned | met on the synthesized plan, 29% over the estimate |
| starting utilization | lane 52%, decoder 54%, within half a point | lane 51.9%, decoder 53.9% at the floorplan | met |
| die | about 1.5:1, at most 83,100 um2 (the specification's goals) | 348.624 x 234.000 um, 1.490:1, 81,578 um2 (floorplan check) | met |
| channels between partitions | at most 12 um | 10.03 um at the top's floorplan | met |
| SLVT share | at most 28% of cells a level | top 18.0% after repair; partitions as before (lane 22.3%, decoder 18.6%, run 24/25) | met |
| routing layers | partitions M1-M6, top M1-M7 | no signal wire above M6 in the partitions (runs 27 to 30) | met in the partitions |
| static IR drop | 3% per rail (1% each partition, 2% top) | lane 0.39% VSS and 0.33% VDD, decoder 0.25% and 0.23% (runs 29, 30, drop maps in `runs/img`); top not measured at the new outline (5.82% VSS at the 15 um grid, run 26) | partitions met, top open |
| clock-pin slew | 60 ps at TT (sign-off's limit) | lane 54.7 ps, decoder 52.2 ps (runs 29, 30); top not measured at the new outline (68.2 ps, run 26) | partitions met, top open |
| keep-out | 20 x 30 um, no cells, no M1-M4 | at x 262 to 282, y 102 to 132 um; no cell and no M1-M4 wire in it at the top's placement | met at placement |
| scan | full scan, four chains a level, each a quarter of the level's flops (lane 1,294, decoder 1,110, top 1,391), balanced to within one flop | lane 1,294/1,293/1,294/1,293, decoder 1,110/1,109/1,110/1,109, top 1,391/1,391/1,390/1,391 flops (chains stage of runs 29 to 31) | met at the chains stage; shift simulation passes on the lane's and decoder's final netlists (runs 29, 30) |

## What is closed and what is open

Closed at this commit: the specification with the 1.49:1 floorplan, the grid sized from the partition
currents and the top's clock plan, all reviewed before the rebuild (design review, section Review of
the closure plan); the reference model; the Murphi models of pass two for both revisions; the full RTL
of every level; the self-checking testbench with all eleven runs passing and the deferral statistics
defined exactly enough to catch their two mutants (record 14); coverage; the four-state reset check;
the constraints by mode and level; and the flow of both partitions to GDS and of the top through detailed
routing. Revision B of the
lane's bank-port arbiter (the functional ECO) is specified, reviewed (design review, section Review of
the functional ECO), model-checked, and written as patches in `eco/` that pass revision A's bench and
their own twelve runs (records 13, 15 and 16).

Open, each listed in `signoff/pending` with its figure:

- the top at the new outline: its whole sign-off, so its IR drop with the 6 um grid, its hold (-15.0 ps
  on the flow's extraction after routing), port skew (the global route put `u_input_port/beat[15]` 59.1 ps from the port registers'
  mean, against 55.6 ps), flat timing and the target script;
- the decoder's hold at FF, -1.4 ps on `token_ready` to `token_ready_q`;
- the ECO stage's mend (`flow/eco.tcl`): detailed routing of a routed database after an edit did not
  stay incremental (320,311 violations at 40% of its first pass on the decoder), so the stage measures
  and reports at every level and mends nothing;
- one clean `make signoff` at one commit, and `signoff run --record` for the decoder and the top;
- the engine at 142,952 synthesized cells against the requirements' estimate of about 111,000;
- revision B's routed lane: the ECO's patch, edit, cell budget (74 of 250), scan shift and
  side-by-side simulation pass on the legalized lane (record 18), but the detailed route after the
  edit stopped at 90% of its first pass on a pin without access (`DRT-1231`), so B's routed database,
  SPEF and timing are missing;
- revision B's sign-off configurations' `[files]` and `[frozen]` tables, the lane checker's instance,
  and the hand-off views (`make handoff`).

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
| `make signoff` | every level to GDS, the whole sign-off of every level and the project's own checks, each after what it reads (under `make -j` the partitions are signed off while the top is built), with each exit status in `build/results/`; it fails at the end if any failed |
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
| `python3 flow/drop_map.py NET.voltage.csv 0.7 OUT.png 0.5` | a drop map (PNG) from sign-off's IR report; `flow/ir_sources.py` writes the top's supply sources into its sign-off configuration |

A stage is redone when the content of one of its inputs changes, not its date. Every stage depends on
a sha256 stamp of each source it reads (in `build/stamps/`) and on a hash of the product before it, and
both are rewritten only when the content changes. A `build/` restored into a new checkout is therefore
reused as far as its inputs still match, as long as the copy keeps the files' dates (`cp -a`, `tar` or
`rsync -a`). Because `touch` no longer redoes a stage, we remove its product instead (for example
`build/dcmp_lane/place.odb`).

The test command is `make ci`. On commit `284cc78`, `.ci/run` passed on a clean clone with an empty
HOME in 14.3 minutes on ten free cores: model self-test, every level's function checks with the top's
mutants, `--early` at every level, and the lane through placement with the floorplan check. The
commits after it change only this README.
