# Jacopever-FEC

Jacopever-FEC is the decoder of one FEC lane of an 800G coherent DSP: a
spatially coupled product code whose rows are extended BCH(256,239)
codewords correcting two errors each, coupled over a window of ten 64 x 128
tiles. It is one flat block, `jacopever_fec`, in ASAP7 at 1.2 GHz, with eight
component decoders, four syndrome-bank SRAMs and a six-SRAM tile ring. It
takes a 128-bit stream of column pairs at 115.7 Gb/s coded and sends the
corrected tiles out as the same stream ten tile periods later. Software
controls it over a 32-bit AHB-Lite slave on a 500 MHz fabric clock.

## Targets and results

Figures from the placement at commit d46a4ca (runs/placement-d46a4ca.rst)
and the testbench at the same commit. Clocks are ideal before the clock
tree, and nothing is routed yet.

| target | specification | measured | state |
|---|---|---|---|
| core clock at SS | 0.833 ns, slack at least 0 | -23.7 ps at placement (ideal clocks), 7 endpoints | open, within 5% |
| syndrome loop, own path group | slack at least 0, routed, both corners | +47.4 ps at placement | open until routed |
| sweep length at 7,500 ppm | at most 85 cycles | 82 (testbench workload); 27 of 65,560 sweeps over 85 in a long run | met in the bench, tail open |
| SLVT share | at most 35% of cells | 8.4% after placement | met at placement |
| utilization at the floorplan | 54% over core less keep-out | 54.3% (outline 282.7 x 176.9 um) | met |
| static IR drop per rail | at most 2% | not analysed | open |
| cells | about 50,000 planned | 95,121 after synthesis | plan corrected |

The block is not signed off. signoff/pending lists what is open.

![placement](doc/images/placement.png)

The placement picture shows the ring SRAMs along the north edge and south of
the north-east keep-out, the 2 x 2 bank cluster in the centre, and the
cells, with the M8 and M9 power mesh over them.

## Using the repository

| command | what it does |
|---|---|
| `make lint` | reads the RTL with the linter |
| `make bench` | the testbench runs of the sign-off, against the reference model |
| `make place` | synthesis, floorplan, power grid, scan, placement, each stage in build/ |
| `make equivalence` | proves the scan-stitched netlist equal to the RTL |
| `make scan_shift` | traces the scan chains in a layout netlist and shifts patterns through them in simulation |
| `make xcheck` | simulates a layout netlist from unknown registers through both resets and checks that no control output stays unknown |
| `make coverage` | line and branch coverage of the RTL over all testbench runs (the sign-off's check), and what no run reached |
| `make early` | the sign-off's early checks on the placed layout |
| `make ci` | the checks that CI runs (see below) |
| `make signoff` | rebuilds every stage from a clean checkout and runs the whole sign-off |

The test command that CI runs is `bash .ci/run`, which calls `make ci`.
`make scan_shift` and `make xcheck` read the netlist of the last layout stage
in build/, or the one given as `LAYOUT_NETLIST=FILE`.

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
| scripts/ | own checks (floorplan, scan chains, Vt share) |
| verification/ | testbenches and make rules of the scan shift, four-state and coverage checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and run records |
