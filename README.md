# Tongariro-DCMP

Tongariro-DCMP is a two-pass DEFLATE (RFC 1951) decompression engine for a storage offload controller,
built in ASAP7 for a 900 MHz core clock. Pass one, in the decoder partition, turns a 64-bit AXI4-Stream
of compressed records into 64-bit tokens at one Huffman symbol every two cycles. Pass two, in four copy
lanes, turns the tokens into bytes at up to 32 bytes a cycle in the lanes' 16 SRAMs, and the top drains
each record in order onto a 256-bit AXI4-Stream. Configuration and status are on AXI4-Lite, with one
interrupt. The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and how to integrate it in
[doc/integration.rst](doc/integration.rst).

<img src="runs/img/dcmp_engine_place.png" width="420" alt="placed engine">

*The engine after placement (run 8): the decoder at the west, lanes 2 and 3 below and lanes 0 and 1
above the band that holds the top's logic, and the keep-out in the band east of centre.*

**The design is not signed off.** The figures below are from commit `8795180` (runs 7 to 10 in
[runs/index.rst](runs/index.rst)). No level has a clock tree, routing or GDS yet, so every timing figure
is at placement with ideal clocks at the slow corner.

| Target | Specification | Measured | State |
|---|---|---|---|
| core clock `clk` | 1.111 ns, 30 ps setup, 8 ps hold uncertainty | WNS at placement: top +76.1 ps, lane +82.4 ps, decoder -45.1 ps (two endpoints); hold +10.3 ps or more | placement only |
| `axil_clk` | 2.222 ns, synchronous, clk/2 | worst AXI4-Lite path +370 ps at placement | placement only |
| throughput | at least 1,000 bytes per 1,000 cycles | `FIGURE bytes_per_kcycle 1352` (workload run, RTL) | met on RTL |
| port budgets | 445, 555, 390 ps and 1.0 ns | in the SDC; checked by `signoff --early` | placement only |
| cells | lane 20,000, decoder 20,000, top 11,000 | placed: lane 23,566, decoder 24,147, top own logic 22,029 | over plan |
| starting utilization | lane 52%, decoder 54% | lane 51.9%, decoder 53.7% | met |
| die | about 1.5:1 | about 369 x 225 um, 1.64:1 | open |
| channels between partitions | at most 12 um | 10 um | met at floorplan |
| SLVT share | at most 28% of cells a level | placed: lane 24.7%, decoder 21.8%, top 19.9% | met at placement |
| routing layers | partitions M1-M6, top M1-M7 | set in the flow | not routed |
| static IR drop | 3% per rail (1% each partition, 2% top) | not run | open |
| keep-out | 20 x 30 um, no cells, no M1-M4 | placement blockage and routing blockages, checked | met at placement |

## What is closed and what is open

Closed at this commit: the specification, the reference model (`model/dcmp_model.py`, checked against
zlib), both Murphi models of pass two (`make model`), the full RTL of every level, the self-checking
testbench with all eleven runs passing on the RTL, the four-state reset check, the constraints by mode and level, and the flow
through placement of every level on its designed floorplan.

Open, each listed in `signoff/pending` with its figure:

- clock trees, routing, GDS, abstracts for hand-off and the whole sign-off at every level;
- the decoder misses by 45.1 ps at placement on two endpoints of the symbol loop's second cycle (run 10);
- cell counts over plan at every level, and the die at 1.64:1 instead of 1.5:1, because the lane's
  outline grew with its cell area (run 1);
- scan chains are not stitched yet (flops are scan flops, scan-in pins are placeholders);
- coverage, gate simulation and equivalence have not been run; the partitions' timing views are written
  from placed databases with an ideal clock.

## Running it

The project needs the tools of this machine on PATH: the `signoff` command (the project's sign-off),
OpenROAD with ORFS in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and
rumur for `make model` (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make test` | model self-test, and `signoff run --only lock,design,bench` at every level (mutants at the top) |
| `make ci` | `make test`, `signoff run --early` at every level, and the lane through placement with the floorplan check; `.ci/run` calls this |
| `make place-dcmp_lane` (or `dcmp_decoder`, `dcmp_engine`) | synthesis, floorplan, power grid, scan flop swap and placement of one level, in `build/` |
| `make cases` | regenerate `tests/cases/` from `model/gen_cases.py` |
| `make model` | the Murphi models and their planted faults (outside CI) |
| `bash tests/fourstate/run.sh` | four-state Icarus run: no control output unknown after each reset |

The test command is `make ci`. On commit `8795180`, `.ci/run` passed from a clean checkout with an empty
HOME in 26.5 minutes on this machine: every function check, mutants at the top (five survivors, see
[runs/index.rst](runs/index.rst), record 5), the early checks of all three levels and the lane's
floorplan check.
