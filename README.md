# Jacopever-FEC

Jacopever-FEC is the decoder of one FEC lane of an 800G coherent DSP: a
spatially coupled product code whose rows are extended BCH(256,239)
codewords correcting two errors each, coupled over a window of ten 64 x 128
tiles. It is one flat block, `jacopever_fec`, in ASAP7 at 1.2 GHz, with eight
component decoders, four syndrome-bank SRAMs and a six-SRAM tile ring. It
takes a 128-bit stream of column pairs at 115.7 Gb/s coded and sends the
corrected tiles out as the same stream ten tile periods later. Software
controls it over a 32-bit AHB-Lite slave on a 500 MHz fabric clock.

![routed layout](doc/images/layout.png)

The routed layout at commit b3b846c (filler cells left out of the picture):
ring SRAMs along the north edge and beside the north-east keep-out, the
2 x 2 bank cluster in the centre, the logic around them and the M8 and M9
power mesh over the whole.

## Targets and results

The RTL is frozen at commit cf2cf44, and the outline with it. Layout figures
come from `make build/final/jacopever_fec.gds` at commit b3b846c, sign-off
figures from the whole run `signoff run signoff/jacopever_fec.toml` at the
same commit (run record "Whole sign-off of the first full pass"), and bench
figures from the sign-off's bench and mutation checks at commit 45f1867.

| target | specification | measured | state |
|---|---|---|---|
| setup, both modes, SS to FF | slack at least 0 | +49.9 ps at SS (`func`), by sign-off | met |
| hold, both modes, SS to FF | slack at least 0 | +7.9 ps at FF, by sign-off | met |
| syndrome loop, own path group | slack at least 0 | +82.6 ps at SS (flow, extracted) | met |
| sweep length at 7,500 ppm, steady state | at most 85 cycles | 82 (bench workload); 2 of 35,848 sweeps of longer runs above 85, at most 91, at c1357b2 | met in the bench, tail open |
| SLVT share | at most 35% of cells | 16.6% after routing | met |
| outline at RTL freeze | 54% over core less keep-out, 1.6:1 | 285.822 x 178.740 um at 54.0% | met |
| utilization after routing | - | 58.0% | - |
| static IR drop per rail | at most 2% | VDD 1.39%, VSS 1.14% at 58.6 mW, by sign-off at commit cca2590 (run record "Power grid to the static drop limit") | met |
| routing | no marker, open or short, M7 top | 0 markers, opens and shorts by sign-off | met |
| clock skew at the flops | - | core_clk 28.5 ps at SS, 17.2 ps at FF (own clock report) | - |
| SRAM clock lead at FF | at least 60 ps over launching flops | 64 to 76 ps | met |
| coverage | 90% of lines and branches | 99.1% of lines, 99.5% of branches | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | met, 7 survivors |
| DRC and LVS | no class of error beyond a stock block's | both pass | met |
| cells | about 50,000 planned | 99,742 after synthesis, 117,752 routed | plan corrected |

The block is not signed off. The whole sign-off run at commit b3b846c (113
minutes) ended with SIGNOFF FAIL: 23 checks passed, and the static drop
failed, which is listed in signoff/pending. Its routing and slack checks
failed only on stale pending rows, and its structure and crossings checks
on configuration that was added after it, all mended since and the last two
passed on their own at commit bc7322c. Its figures are in runs/signoff.csv.

## Using the repository

| command | what it does |
|---|---|
| `make lint` | reads the RTL with the linter |
| `make bench` | the testbench runs and mutants of the sign-off, against the reference model |
| `make coverage` | line and branch coverage of the RTL over all testbench runs (the sign-off's check), and what no run reached |
| `make latency` | correction latency of every testbench run, from a monitor bound into the testbench |
| `make place` | synthesis, floorplan, power grid, scan, placement, each stage in build/ |
| `make build/final/jacopever_fec.gds` | every stage through clock tree, repair, routing, fill, ECO and GDS |
| `make equivalence` | proves the scan-stitched placed netlist equal to the RTL |
| `make scan_shift` | traces the scan chains in a layout netlist and shifts patterns through them in simulation |
| `make xcheck` | simulates a layout netlist from unknown registers through both resets and checks that no control output stays unknown |
| `make early` | the sign-off's early checks on the placed layout |
| `make image PLACED_STAGE=final` | the layout picture of a stage |
| `make handoff` | the views for chip integration from the final layout into build/handoff: GDS, LEF abstract, timing views at SS, FF and TT, netlists, SPEF and SDC by mode, with a manifest; then checks the SS timing view's port budgets against the netlist with its SPEF |
| `make pin_table` | writes the pin order table of the integration notes from the final DEF |
| `make drop_maps IR_RUN=build/sb_ir` | pictures of the static drop of each rail from a sign-off drop run (`--only power,ir --out build/sb_ir`) |
| `make ci` | the checks that CI runs |
| `make signoff` | rebuilds every stage from a clean checkout, runs the whole sign-off, then the project's own checks of the final layout |

The test command that CI runs is `bash .ci/run`, which calls `make ci`: the
sign-off's lock, design, bench, mutation and coverage checks beside the flow
through placement, the floorplan and SLVT checks, the scan shift and
four-state checks on the placed netlist, equivalence of that netlist and the
sign-off's early checks. On a fresh clone it took 12 to 17 minutes.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named
in tools/README.rst, with Verilator, Yosys, OpenROAD, KLayout and the ASAP7
platform of OpenROAD-flow-scripts. Only `SIGNOFF PASS` from `signoff run
signoff/jacopever_fec.toml` counts as signed off. Open items stand in
signoff/pending.

## Closed and open

Closed in this pass: the clock trees (SRAMs on a tree of their own, led by
at least 60 ps at FF), timing repair at both corners after the tree with
the constraints read again, routing on M2 to M7 with only M6 and M7 over the
keep-out, fill, GDS, the scan shift simulation of all nine chains, the
four-state reset check, coverage in CI and the RTL freeze.

Open, with their figures in signoff/pending:

* Sweeps above 85 cycles: at commit c1357b2, none in 15,864 steady-state
  sweeps of 2,000-tile runs and two (86 and 91, waits at index 4 for the
  hand-off) in 19,984 of a 20,000-tile run, and start-up sweeps after a core
  reset up to 92 cycles, which SWEEP_MAX leaves out. OVERRUN stayed clear in
  every run.
* Requirement 9 is met in every core cycle except where consecutive issue
  indices each send more than four deltas to one bank (15 cycles in the bank
  burst), which the merge's four deltas per cycle limit.
* Seven mutants survive, within the bars. Three need cases that no run
  builds or the ports do not show: a stale delta in entry 22 of bank 3, a
  bank 2 buffer above 28 entries, and a restart raised at edge 76 instead of
  60 (run record "Mutants").
* After a core reset, columns 0 to 95 of tile 0, 0 to 63 of tile 1 and 0 to
  31 of tile 2 lie in no decoded codeword and leave as received (the
  specification's Skipped codewords section).

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, layout picture |
| rtl/ | RTL, one module per file; rtl/macros/ holds the SRAM models |
| model/ | reference model, its self-test and statistics |
| tb/ | top-level testbench |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | floorplan, power grid, scan, placement, clock tree, repair, routing, finishing, ECO and hand-off stages |
| tools/ | everything that names the tools, with their versions |
| scripts/ | own checks (floorplan, scan chains, Vt share, clock tree report, hand-off views), the GDS writer, the bump map, the hand-off manifest and the picture |
| verification/ | testbenches and make rules of the scan shift, four-state and coverage checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records and the sign-off figures |
