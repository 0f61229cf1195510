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

*The routed top (run 26): the decoder at the west, the four copy lanes in two rows, the band between
them with the top's logic, and the input port at the north-west corner.*

**The design is not signed off.** `make signoff` has run from a clean checkout to its end (runs 24 to
26, record 12 in [runs/index.rst](runs/index.rst)): the partitions at commit `d932807`, the top's layout
and checks at commit `7542556`. The commits between change the top's own stages and settings, and the
repair and global-route stages of every level only by settings whose defaults keep the partitions' commands. The
lane is signed off: `SIGNOFF PASS dcmp_lane: 27 passed` (run 24, the same netlist and DEF as run 21). The
decoder misses only its three M4 markers and its IR share (run 25). The top (run 26) passes setup at TT
and FF and every layout check but IR; it misses setup at SS by 31.4 ps on two endpoints, hold by 8.7 ps at SS and 9.2 ps at FF, the clock-pin slew at TT on 10 pins, and IR drop
(5.82% against 2%). Its `drc` and `electrical` checks found nothing and failed only on two stale rows
of `signoff/pending`, which are now removed.

| Target | Specification | Measured | State |
|---|---|---|---|
| core clock `clk` | 1.111 ns, 30 ps setup, 8 ps hold uncertainty | setup slack at SS: lane +44.4 ps, decoder +31.5 ps, top -31.4 ps; hold at FF +5.7, +5.3 and -9.2 ps (runs 24 to 26) | met in the partitions, top open |
| `axil_clk` | 2.222 ns, synchronous, clk/2 | top: 67 register clock pins within 2.5 ps at SS; the register read path misses hold by 8.7 ps at SS (run 26) | top hold open |
| throughput | at least 1,000 bytes per 1,000 cycles | `FIGURE bytes_per_kcycle 1352` (workload run, RTL) | met on RTL |
| port budgets | 445, 555, 390 ps and 1.0 ns | met in every level's sign-off; the top's port registers within 51.2 ps of their mean at SS, against 55.6 ps (run 26) | met |
| cells | synthesized lane 24,262, decoder 23,802, top 22,102, engine 142,952 (the requirements' estimates 20,000, 20,000, 11,000 and 111,000) | synthesized as planned; final lane 26,185, decoder 24,412, top's own 25,012, engine 154,164 | met on the synthesized plan, 29% over the estimate |
| starting utilization | lane 52%, decoder 54% | lane 51.9%, decoder 53.7% (final 58.0% and 56.6%; top 78.6% with the partitions) | met |
| die | about 1.5:1 | 368.9 x 225.0 um, 1.64:1 | open |
| channels between partitions | at most 12 um | 10.03 um, checked on the final top | met |
| SLVT share | at most 28% of cells a level | final lane 22.3%, decoder 18.6%, top 17.5% | met |
| routing layers | partitions M1-M6, top M1-M7 | no signal wire above M6 in the partitions or above M7 in the top | met |
| static IR drop | 3% per rail (1% each partition, 2% top) | lane 0.71%, decoder 1.115%, top 5.82% VSS and 4.78% VDD from a bump every 30 um (run 26) | decoder and top over their shares |
| clock-pin slew | 60 ps at TT (sign-off's limit) | lane 38.8 ps, decoder 48.8 ps, top 68.2 ps on 10 crossbar pins (runs 24 to 26) | top open |
| keep-out | 20 x 30 um, no cells, no M1-M4 | no cell and no M1-M4 wire in it on the routed top | met |
| scan | full scan, four chains a level, each a quarter of the level's flops (lane 1,294, decoder 1,110, top 1,391), balanced to within one flop | every flop on a chain; chains of 1,098 to 1,394 flops shift correctly in every final netlist, 24 chains at the top; a level's chains differ by up to 34 flops (decoder) | length and balance open (runs 24 to 26) |

## What is closed and what is open

Closed at this commit: the specification, the reference model (`model/dcmp_model.py`, checked against
zlib), both Murphi models of pass two (`make model`), the full RTL of every level, the self-checking
testbench with all eleven runs passing on the RTL, coverage of 99.5% or more of lines and branches at
every level, the four-state reset check, the constraints by mode and level, and the flow of every level
to GDS with a whole sign-off run at each. Gate-level simulation, equivalence, the RTL comparison,
mutants, LVS and DRC pass at every level, setup in both partitions and routing at the lane and the top,
and the scan shift simulation passes on every chain of every final netlist. The project's own checks are in `make signoff`: the scan shift
simulation, the four-state check, flat timing across the hierarchy and the target script.

Open, each listed in `signoff/pending` with its figure:

- the top's timing: setup -31.4 ps at SS on two input port registers, hold -8.7 ps at SS and -9.2 ps
  at FF. Flat timing shows the cause: the decoder's registers are clocked about 37 ps after the lanes'
  and 67 ps after the top's mean, because the partitions are balanced against each other only on the
  placement estimate of their feeds;
- the top's clock-pin slew (68.2 ps on 10 crossbar pins at TT) and its IR drop (5.82% VSS, 4.78% VDD
  against 2%), worst where sign-off feeds each lane's current into the middle of its supply pins;
- the decoder's three M4 spacing markers at the pins of its stacked SRAMs and its IR drop of 1.115%
  against its 1% share;
- the chains of runs 24 to 26, which are not balanced to within one flop: they are up to 17 (lane),
  34 (decoder) and 9 (top) flops apart and up to 22 flops over a quarter of their level's
  flops; the engine at 142,952 synthesized cells against the requirements' estimate of about 111,000;
  and the die at 1.64:1.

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
| `make signoff` | every level to GDS, the whole sign-off of every level and the project's own checks, each after what it reads (under `make -j` the partitions are signed off while the top is built), with each exit status in `build/results/`; it fails at the end if any failed |
| `make scan-shift-dcmp_lane` (or another level) | scan shift simulation through every chain of the level's final netlist |
| `make flat-timing` | the whole engine in sta, each partition copy with its own SPEF, both modes, slow and fast |
| `make targets` | the final layout of each level held to the targets that sign-off does not measure |
| `make cases` | regenerate `tests/cases/` from `model/gen_cases.py` |
| `make model` | the Murphi models and their planted faults (outside CI) |
| `bash tests/fourstate/run.sh` | four-state Icarus run: no control output unknown after each reset |

A stage is redone when the content of one of its inputs changes, not its date. Every stage depends on
a sha256 stamp of each source it reads (in `build/stamps/`) and on a hash of the product before it, and
both are rewritten only when the content changes. A `build/` restored into a new checkout is therefore
reused as far as its inputs still match, as long as the copy keeps the files' dates (`cp -a`, `tar` or
`rsync -a`). Because `touch` no longer redoes a stage, we remove its product instead (for example
`build/dcmp_lane/place.odb`).

The test command is `make ci`. On commit `4f72354`, `.ci/run` passed on a clean clone with an empty HOME
in 13.5 minutes on ten cores (model self-test, every level's function checks with the top's mutants,
`--early` at every level, and the lane through placement with the floorplan check). Later commits
change only the top's later stages, documents and run records.
