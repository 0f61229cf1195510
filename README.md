# Tongariro-DCMP

Tongariro-DCMP is a two-pass DEFLATE (RFC 1951) decompression engine for a storage offload controller,
built in ASAP7 for a 900 MHz core clock. Pass one, in the decoder partition, turns a 64-bit AXI4-Stream
of compressed records into 64-bit tokens at one Huffman symbol every two cycles. Pass two, in four copy
lanes, turns the tokens into bytes at up to 32 bytes a cycle in the lanes' 16 SRAMs, and the top drains
each record in order onto a 256-bit AXI4-Stream. Configuration and status are on AXI4-Lite, with one
interrupt. The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and how to integrate it in
[doc/integration.rst](doc/integration.rst).

<img src="runs/img/dcmp_lane_place.png" width="360" alt="placed copy lane">

*The copy lane after placement: four 256x64 banks along the south edge, ports on the north (band) edge.*

**The design is not signed off.** The figures below are from commit `01619f3` (runs 3, 5, 6 and 7 in
[runs/index.rst](runs/index.rst)). No level has a clock tree, routing or GDS yet, so every timing figure
is at placement with ideal clocks at the slow corner.

| Target | Specification | Measured | State |
|---|---|---|---|
| core clock `clk` | 1.111 ns, 30 ps setup, 8 ps hold uncertainty | decoder +25.9 ps, lane +51.1 ps WNS at placement | placement only |
| `axil_clk` | 2.222 ns, synchronous, clk/2 | constrained; top timing not trusted yet | open |
| throughput | at least 1,000 bytes per 1,000 cycles | `FIGURE bytes_per_kcycle 1352` (workload run, RTL) | met on RTL |
| port budgets | 445, 555, 390 ps and 1.0 ns | in the SDC; checked by `signoff --early` | placement only |
| cells | lane 20,000, decoder 20,000, top 11,000 | lane 23,765, decoder 24,408 placed; top own logic 22,389 synthesized | over plan |
| starting utilization | lane 52%, decoder 54% | lane 51.9%, decoder 53.7% | met |
| die | about 1.5:1 | about 369 x 225 um, 1.64:1 | open |
| channels between partitions | at most 12 um | 10 um | met at floorplan |
| SLVT share | at most 28% of cells a level | lane 24.9%, decoder 20.3%, top 14.0% (placed) | met at placement |
| routing layers | partitions M1-M6, top M1-M7 | set in the flow | not routed |
| static IR drop | 3% per rail (1% each partition, 2% top) | not run | open |
| keep-out | 20 x 30 um, no cells, no M1-M4 | placement blockage and routing blockages, checked | met at placement |

## What is closed and what is open

Closed at this commit: the specification, the reference model (`model/dcmp_model.py`, checked against
zlib), both Murphi models of pass two (`make model`), the full RTL of every level, the self-checking
testbench with all twelve runs passing on the RTL, the constraints by mode and level, and the flow
through placement of every level on its designed floorplan.

Open, each listed in `signoff/pending` or `tb/pending` with its figure:

- clock trees, routing, GDS, abstracts for hand-off and the whole sign-off at every level;
- timing of the top level: the partition timing views gave negative required times at the partition
  pins, so the top's placed figures are not trusted yet (run 6);
- cell counts over plan at every level, and the die at 1.64:1 instead of 1.5:1, because the lane's
  outline grew with its cell area (run 1);
- scan chains are not stitched yet (flops are scan flops, scan-in pins are placeholders);
- coverage, gate simulation and equivalence have not been run.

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

The test command is `make ci`.
