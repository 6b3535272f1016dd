# Jacopever-FEC

Jacopever-FEC is the decoder of one FEC lane of an 800G coherent DSP: a
spatially coupled product code whose rows are extended BCH(256,239)
codewords correcting two errors each, coupled over a window of ten 64 x 128
tiles. It is one flat block, `jacopever_fec`, in ASAP7 at 1.2 GHz, with eight
component decoders, four syndrome-bank SRAMs and a six-SRAM tile ring. It
takes a 128-bit stream of column pairs at 115.7 Gb/s coded and sends the
corrected tiles out as the same stream ten tile periods later. Software
controls it over a 32-bit AHB-Lite slave on a 500 MHz fabric clock.

The block is not signed off. Its state is given in the table below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.2 GHz (0.833 ns) | not yet placed | |
| sweep length at the threshold error rate | at most 85 cycles | not yet measured | |
| syndrome loop slack (own path group) | at least 0 ps routed | not yet routed | |
| SLVT share | at most 35% of cells | not yet synthesized | |
| static IR drop per rail | at most 2% | not yet routed | |

## Layout

Not yet placed.

## Using the repository

| command | what it does |
|---|---|
| `make lint` | reads the RTL with the linter |
| `make ci` | the checks that CI runs (see below) |
| `make signoff` | rebuilds every stage from a clean checkout and runs the whole sign-off |

The test command that CI runs is `bash .ci/run`, which calls `make ci`.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named
in tools/README.rst, with Verilator, Yosys, OpenROAD and the ASAP7 platform
of OpenROAD-flow-scripts. Only `SIGNOFF PASS` from `signoff run
signoff/jacopever_fec.toml` counts as signed off. Open items stand in
signoff/pending.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | RTL, one module per file; rtl/macros/ holds the SRAM models |
| model/ | reference model and its statistics |
| tb/ | top-level testbench |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | floorplan, power grid, scan and placement stages |
| tools/ | everything that names the tools, with their versions |
| scripts/ | own checks (floorplan, scan, Vt share) |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and run records |
