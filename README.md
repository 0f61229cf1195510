# Tongariro-DCMP

Tongariro-DCMP is a two-pass DEFLATE (RFC 1951) decompression engine for a storage offload controller,
built in ASAP7 for a 900 MHz core clock. Pass one, in the decoder partition, turns a 64-bit AXI4-Stream
of compressed records into 64-bit tokens at one Huffman symbol every two cycles. Pass two, in four copy
lanes, turns the tokens into bytes at up to 32 bytes a cycle in the lanes' 16 SRAMs, and the top drains
each record in order onto a 256-bit AXI4-Stream. Configuration and status are on AXI4-Lite, with one
interrupt. The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and how to integrate it in
[doc/integration.rst](doc/integration.rst).

<img src="runs/img/dcmp_lane_final.png" width="420" alt="routed copy lane">

*The routed copy lane (run 11): the four bank SRAMs on the south edge, the lane's logic above them and
its pins on the band edge to the north.*

**The design is not signed off.** The lane's figures are from its whole sign-off run (run 11, flow of
commit `0192545`) and the decoder's from its rebuild with flat synthesis (run 18, RTL and flow of commit
`b31ec7a`), both in [runs/index.rst](runs/index.rst). The top was rebuilt on those final views with all
west pins in the north-west region and hand-laid partition clock feeds (run 19, commit `5cdb7f8`); its
figures below are from global routing, whose repair was stopped in its second round (record 9). `make signoff` has not been run to its end from a clean checkout:
a clean run of commit `b447c56` reproduced the lane's routed database byte for byte and was then
stopped.

| Target | Specification | Measured | State |
|---|---|---|---|
| core clock `clk` | 1.111 ns, 30 ps setup, 8 ps hold uncertainty | signed-off setup slack at SS: lane +33.5 ps, decoder +37.3 ps; hold at FF +6.5 and +5.6 ps; top at global route -14.3 / -35.8 ps before that stage's repair | met in the partitions, top open |
| `axil_clk` | 2.222 ns, synchronous, clk/2 | top's tree balanced against `clk` at the slow corner (run 19) | top open |
| throughput | at least 1,000 bytes per 1,000 cycles | `FIGURE bytes_per_kcycle 1352` (workload run, RTL) | met on RTL |
| port budgets | 445, 555, 390 ps and 1.0 ns | met in the partitions' sign-off; top not run | top open |
| cells | lane 20,000, decoder 20,000, top 11,000 | final lane 26,122, decoder 24,357; top's own logic 22,029 at placement | over plan |
| starting utilization | lane 52%, decoder 54% | lane 51.9%, decoder 53.7% (final 58.4% and 57.1%) | met |
| die | about 1.5:1 | 368.9 x 225.0 um, 1.64:1 | open |
| channels between partitions | at most 12 um | 10 um | met at floorplan |
| SLVT share | at most 28% of cells a level | final lane 22.3%, decoder 18.6%; top 19.9% at placement | met in the partitions |
| routing layers | partitions M1-M6, top M1-M7 | partitions: no signal wire above M6 | met in the partitions |
| static IR drop | 3% per rail (1% each partition, 2% top) | lane 0.71%, decoder 1.115% | decoder over its share |
| clock-pin slew | 60 ps at TT (sign-off's limit) | lane 69.0 ps on 4 pins, decoder 93.1 ps on 9 pins | open in both partitions |
| keep-out | 20 x 30 um, no cells, no M1-M4 | placement and routing blockages, checked at placement | top not routed |
| scan | full scan, four chains a level | every flop on a chain; chains of 1,104 to 1,299 flops shift correctly in the final netlists | chains longer than planned |

## What is closed and what is open

Closed at this commit: the specification, the reference model (`model/dcmp_model.py`, checked against
zlib), both Murphi models of pass two (`make model`), the full RTL of every level, the self-checking
testbench with all eleven runs passing on the RTL, coverage of 99.5% or more of lines and branches at
every level, the four-state reset check, the constraints by mode and level, and the flow of both
partitions to GDS with their sign-off runs. Gate-level simulation, equivalence, the RTL comparison,
mutants, DRC, LVS and timing pass in both partitions' sign-off. The flow has stages for the clock tree,
scan stitching, repair, routing, GDS and views, and the project's own checks are in `make signoff`: the
scan shift simulation, the four-state check, flat timing across the hierarchy and the target script.

Open, each listed in `signoff/pending` with its figure:

- the top: global routing now ends without overflow, but the top has no GDS and no sign-off run yet,
  and flat timing has no input;
- the clock-pin slew at TT in both partitions (one leaf of wide spread in each), three M4 spacing
  markers at decoder SRAM pins, and the decoder's IR drop of 1.115% against its 1% share;
- cell counts and scan chain lengths over plan at every level, and the die at 1.64:1.

A scripted ECO on the routed lane, to split its slow clock leaf, was tried and stopped: detailed
routing of the routed database did not stay incremental (run 15).

## RTL freeze

The RTL was frozen at commit `6f6d61a`. One change followed, with the decoder's RTL comparison as its
reason (record 10): `lit_symbols`, `total_symbols` and `close_kind` are reset, so that synthesis keeps
their always-set bits (commit `78cdfab`). The starting utilizations of 52% for the lane and 54% for the
decoder, with the floorplan's 45 um band, strips and 10 um channels, give a die of 368.928 um by
225.000 um, 83,008.8 um2. The decoder's outline is held at its freeze size, 65.664 by 195 um.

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
| `make signoff` | `make layout`, the whole sign-off of every level, and the project's own checks; it fails at the end if any failed |
| `make scan-shift-dcmp_lane` (or another level) | scan shift simulation through every chain of the level's final netlist |
| `make flat-timing` | the whole engine in sta, each partition copy with its own SPEF, both modes, slow and fast |
| `make targets` | the final layout of each level held to the targets that sign-off does not measure |
| `make cases` | regenerate `tests/cases/` from `model/gen_cases.py` |
| `make model` | the Murphi models and their planted faults (outside CI) |
| `bash tests/fourstate/run.sh` | four-state Icarus run: no control output unknown after each reset |

The test command is `make ci`. On commit `bc08da9`, `.ci/run` passed on a clean clone with an empty HOME
in 15.5 minutes (model self-test 1656 passed, every level's function checks, `--early` at every level,
and the lane through placement with the floorplan check). Later commits change only documents.
