# Jacopever-FEC

Jacopever-FEC is the decoder of one FEC lane of an 800G coherent DSP: a
spatially coupled product code whose rows are extended BCH(256,239)
codewords correcting two errors each, coupled over a window of ten 64 x 128
tiles. It is one flat block, `jacopever_fec`, in ASAP7 at 1.2 GHz, with eight
component decoders, four syndrome-bank SRAMs and a six-SRAM tile ring. It
takes a 128-bit stream of column pairs at 115.7 Gb/s coded and sends the
corrected tiles out as the same stream ten tile periods later. When error
bursts far above the threshold make the sweeps fall behind, it restarts its
decoding window and keeps the output running. Software controls it over a
32-bit AHB-Lite slave on a 500 MHz fabric clock.

**Signed off.** Release 1.1 (`v1.1`, commit 99bab80) is signed off: on
clean checkouts of that commit with an empty build/, the whole sign-off
(`make signoff`, in one go) ended with SIGNOFF PASS, 29 checks passed, the
frozen check against release 1.0 among them, and the project's own checks
of the final layout passed; `make handoff` built every view and passed its
check; and the release run (`--release`) ended with SIGNOFF PASS, 30 checks
passed (run record "Release 1.1 sign-off"). The first whole run of 1.1,
at commit d8adbbd, recorded runs/signoff.csv and builds the same layout
byte for byte. Release 1.0
(`v1.0`, commit 40d58d2) was signed off in the same way (run record
"Release 1.0 sign-off").
Main carries three RTL mends since release 1.1 (section Mends after release
1.1): a window restart drops every item that has passed no flip to the
ring, and a ring watch restarts the window before the flips still to be
written could hold the output of a tile past the intake's writes of its
slot; an index 15 issued in the cycle that ends at edge 76 no longer
restarts the window; and the merge assertion checks the eight pipeline
advances on which bit-exactness rests. The ring watch's bound holds by
construction: the flip units of a pair of ring SRAMs own alternate cycles,
so a flip write takes at most four cycles (`make flip_bound`), the watch
counts each SRAM from the start of the sweep before, and a restart drops the
deltas in flight. The mended RTL is laid out again, and its whole sign-off
at commit cd0e2ed ended with SIGNOFF PASS, 29 checks passed and five not
applicable, and the project's own checks of the final layout passed (run
records "Ring watch" and "Ring write bound"). It is not released. The project's own rows in signoff/pending stay open, with their
best figures on the mended RTL:

| item | best figure |
|---|---|
| correction latency in bank bursts | at most 10 cycles in the workload and in one read of sixteen deltas at the drain threshold; 15 cycles where consecutive indices each send more than four deltas to one bank, 25 in the stale run's thirty indices of sixteen, 19 behind a flip-queue hold in the directed run `merge_window` |
| sweep tail | no steady-state sweep above 84 in 2,000-tile runs of seeds 1 to 8 (local runs at cd0e2ed); two of 86 and 91 in a 20,000-tile run (c1357b2) |
| mutant survivors | 28 of 30 and 16 of 20 caught in the whole run at cd0e2ed; survivors 21 (the edge-60 term of the lag watch, which no bench run reaches because the ring watch restarts first), 26 (the ring watch held off, which `make directed` catches in `ring_budget`), 102, 105, 106; 92 was set aside by sign-off's rule in that run |

Outside signoff/pending, the timing views of 1.1 show `in_data` missing
hold at FF by up to 9.5 ps (66 of 128 bits) with an ideal edge at the pin
and no driver; sign-off, which times the constraints' BUFx2 driver, passes
with 4.9 ps. In 1.0 every bit held by 3.6 ps. The integration notes (Port
timing) give what the parent must supply.

The clock slew miss of the run at 3977b52 (69.6 ps at TT at 19 clock pins)
is closed by a scripted ECO on the routed layout, which split the one leaf
net over the limit (run record "Clock slew ECO on the routed layout").

![routed layout](doc/images/layout.png)

The routed layout of commit cd0e2ed, the layout of the mended RTL's whole
sign-off run (filler cells left out of the picture): ring SRAMs along the
north edge and beside the north-east keep-out, the 2 x 2 bank cluster in
the centre, the logic around them and the M8 and M9 power mesh over the
whole.

## Mends after release 1.1

Three defects of the release 1.1 RTL showed on legal input, and are mended
in one change (commit 44a432d), laid out again in the outline, pins and pin
order of release 1.0:

| defect | mend | runs (`make directed`) |
|---|---|---|
| after a re-enable, or a sweep held late, the output's read of a word of the tile being sent could wait behind queued flips past the intake's write of its slot, so data was lost | a restart drops every item that has passed no flip to the ring and every delta not yet in a pending-delta buffer; the flip units of a pair of ring SRAMs own alternate cycles and flip reads go before intake reads, so a flip write takes at most four cycles; the intake's ring watch counts each SRAM from the start of the sweep before and raises a restart while the writes that a restart could not remove, at four cycles a write, still fit before the output's first read (specification, Ring budget) | `ring_budget`, `ring_budget_word`, `reenable`; `make flip_bound` |
| an index 15 issued in the cycle that ends at edge 76 still restarted the window, with cut 16 | that issue counts as made by edge 76 (specification, Window restart) | `restart_issued`, and `restart_late` for the cycle after |
| the assertion `merge_window_advances` fired on a legal stream with a flip burst ahead of one read's deltas | `merge_within_eight_advances` checks that each merge comes before the eighth pipeline advance after its read (specification, Correction latency) | `merge_window` |

On the release 1.1 RTL five of the six directed runs fail and
`restart_late` passes; on the mended RTL all six pass, bit-exact with the
model and with OVERRUN clear (run record "Ring watch"). A restart now cuts
below the index in flight, so RESTART_POINT's cut index is the first index
whose decode was dropped. Most restarts under overload now come from the
ring watch, before edge 60, and two restarts are at least 249 core cycles
apart.

Sign-off figures come from the whole run at cd0e2ed, flow and own-check
figures from the same layout, and bench figures from the runs named.

| target | specification | 1.1 (d8adbbd) | mended (cd0e2ed) | state |
|---|---|---|---|---|
| setup, both modes, SS to FF | slack at least 0 | +17.9 ps at SS (`func`), by sign-off | +31.6 ps at SS (`func`), by sign-off | met |
| hold, both modes, SS to FF | slack at least 0 | +4.9 ps at FF, by sign-off | +5.7 ps at FF, by sign-off | met |
| syndrome loop, own path group, no exception | slack at least 0 at both corners | setup +53.4 ps at SS; hold +30.7 at FF | setup +58.2 ps at SS, +378.4 at FF; hold +59.9 at SS, +28.7 at FF (flow's report of the extracted final database) | met |
| clock slew at the clock pins | at most 60 ps at TT | 22.9 ps, by sign-off | 35.9 ps at the worst clock pin, by sign-off; 47.4 ps on any clock net, at a tree buffer (flow's report at TT) | met |
| sweep length at 7,500 ppm, steady state | at most 85 cycles | 82 in the bench workload | 82 in the bench workload; 84 at most in 2,000-tile runs of seeds 1 to 8 (local runs at cd0e2ed) | met in the bench, tail open |
| correction latency | at most 11 core cycles | 10, 15, 25 | 9 in the bench workload, 15 in bank bursts, 25 in the stale run (`make latency`); 19 behind a flip-queue hold, 10 after the re-enable (`make directed`) | open in bank bursts and flip-queue holds |
| overload recovery | the lane returns to bit-exact decoding on its own | bursts restart, output equal to the restarted model | bursts of 2, 4 and 8 inverted words restart, output equal to the restarted model (bench run `restart`); every directed run bit-exact | met |
| no ring word written over before it is sent | for input that keeps the input rules (interface, Output stream) | missed: `make ring_budget` sets OVERRUN | held by construction: a flip write takes at most four cycles (`make flip_bound`) and the ring watch counts each SRAM from the sweep before (specification, Ring budget); none in the directed runs and in 30 local overload runs up to 25,000 ppm, at least 6 ring words free at every intake write | met |
| static IR drop per rail | at most 2% | VDD 1.56%, VSS 1.48% at 62.6 mW | VDD 1.33%, VSS 1.22% at 62.5 mW, by sign-off | met |
| SLVT share | at most 35% of cells | 15.4% | 16.8% on the final layout | met |
| outline, pins and pin order | those of 1.0 | unchanged, by sign-off | unchanged, by sign-off's frozen check, with the pins placed from the 1.0 layout | met |
| utilization in the frozen outline | - | 62.1% / 67.6% | 63.8% at the floorplan, 69.5% routed | - |
| routing | no marker, open or short, M7 top | 0 | 0 violations, opens and shorts, by sign-off | met |
| clock skew at the flops | - | 25.8 ps | 23.5 ps by sign-off | - |
| coverage | 90% of lines and branches | 100%, 99.8% | 99.9% of lines, 99.6% of branches, by sign-off | met |
| mutants | 85% of all, 70% in control | 30 of 30, 16 of 20 | 28 of 30, 16 of 20, by sign-off | met, 6 survivors |
| DRC and LVS | no class of error beyond a stock block's | pass | both pass, by sign-off | met |
| cells | about 50,000 planned, the size check allows 150,000 | 125,309 after synthesis, 152,368 routed | 131,320 after synthesis, 159,832 routed with 1,568 spares | plan corrected |

On a clean checkout with an empty build/:

| step | result |
|---|---|
| `make signoff` at 44a432d | stopped after its frozen check failed: 204 pins moved and 184 changes of pin order, which the pins placed from the 1.0 layout mend |
| `make signoff` at 73ee600 | SIGNOFF PASS, 29 checks passed, five not applicable; the project's own checks of the final layout passed; 62 minutes |
| `make signoff` at cd0e2ed | SIGNOFF PASS, 29 checks passed, five not applicable; the project's own checks of the final layout passed; runs/signoff.csv recorded; 64 minutes |
| CI (`bash .ci/run`) on a fresh clone of bc67824 with an empty HOME | 9 of 9 passed, the six directed runs among them; 9 minutes |
| CI (`bash .ci/run`) on a fresh clone of 49e5332 with an empty HOME | 11 of 11 passed, the six directed runs and the flip write bound among them; 10 minutes |

## Release 1.1

Release 1.1 is a late change to the released block. Its ports, pin shapes,
pin order and outline are those of `v1.0`, which sign-off's frozen check
shows against the outline, pins and SRAMs of the release 1.0 layout
(signoff/start_v1.0.def, written by `make frozen_start` from the layout
built at the tag). What changed, and why:

| change | reason | record |
|---|---|---|
| the ring budget worked to its worst cases, with three designs for a budget held by construction | design review finding 23: a read of the tile being sent can wait past the intake's overwrite; the budget cannot be held in this architecture, since the hold cycles alone reach 21 (18 from the four-delta merge of requirement 8), and each design misses it or leaves the outline | specification, Ring budget; design review findings 33 to 40 |
| `make ring_budget`: two directed runs that build finding 23 | both fail on the RTL of `v1.0`, which 1.1 keeps: `intake_ring_budget` fires, OVERRUN is set and the output differs from the restarted model | run record "Ring budget of a window restart" |
| 98 clusters of spare cells (1,568 cells, 1.03%) | a late fix can be made in metal alone | run record "Spare cells and slew on every clock net"; integration notes, Spare cells |
| a slew target on every clock net in the clock tree stage, and the clock report's worst slew over all clock nets | the `core_clk` trunk reached 91.8 ps at TT at its tree buffers in 1.0, which the clock pin limit did not count; now 48.4 ps at worst | the same record |
| the latency assertion renamed `merge_window_advances` | it counts only the eleven cycles before each merge and leaves out delta overflow, so it is not requirement 9's latency, which `make latency` measures | specification, Correction latency |
| drop maps with a labelled colour bar | the bar carried no values | `make drop_maps` |

The RTL is that of 1.0 but for the assertion's name, so the netlist, the
bench and the mutation draw are unchanged.

Sign-off figures come from the whole run at d8adbbd, flow and own-check
figures from the same layout, and bench figures from the runs named.

| target | specification | 1.0 (b5b5be8) | 1.1 (d8adbbd) | state |
|---|---|---|---|---|
| setup, both modes, SS to FF | slack at least 0 | +28.6 ps | +17.9 ps at SS (`func`), by sign-off | met |
| hold, both modes, SS to FF | slack at least 0 | +7.5 ps | +4.9 ps at FF, by sign-off | met |
| syndrome loop, own path group, no exception | slack at least 0 at both corners | setup +45.0 ps at SS; hold +30.4 at FF | setup +53.4 ps at SS, +370.3 at FF; hold +72.0 at SS, +30.7 at FF (flow's report of the extracted final database) | met |
| clock slew at the clock pins | at most 60 ps at TT | 41.3 ps | 22.9 ps at the worst clock pin, by sign-off; 48.4 ps on any clock net, tree buffer inputs included (own clock report) | met |
| sweep length at 7,500 ppm, steady state | at most 85 cycles | 82 | 82 in the bench workload; 86 and 91 in a 20,000-tile run (c1357b2) | met in the bench, tail open |
| correction latency | at most 11 core cycles | 10, 15, 25 | unchanged RTL: 10 at most in the workload; 15 in bank bursts, 25 in the stale run (`make latency`) | open in bank bursts |
| overload recovery | the lane returns to bit-exact decoding on its own | met | bursts of 2, 4 and 8 inverted words restart once each, output equal to the restarted model (bench run `restart`) | met, ring budget open |
| static IR drop per rail | at most 2% | VDD 1.79%, VSS 1.50% | VDD 1.56%, VSS 1.48% at 62.6 mW, by sign-off | met |
| SLVT share | at most 35% of cells | 14.5% | 15.4% on the final layout | met |
| outline, pins and pin order | those of 1.0 | - | unchanged, by sign-off's frozen check | met |
| utilization in the frozen outline | - | 62.1% / 67.0% | 62.1% at the floorplan, 67.6% routed | - |
| routing | no marker, open or short, M7 top | 0 | 0 violations, opens and shorts, by sign-off | met |
| clock skew at the flops | - | 32.6 ps | 25.8 ps by sign-off | - |
| coverage | 90% of lines and branches | 100%, 99.7% | 100% of lines, 99.8% of branches, by sign-off | met |
| mutants | 85% of all, 70% in control | 28 of 30, 15 of 20 | 30 of 30, 16 of 20, by sign-off | met, 4 survivors |
| DRC and LVS | no class of error beyond a stock block's | pass | both pass, by sign-off | met |
| cells | about 50,000 planned, the size check allows 150,000 | 150,474 routed | 125,309 after synthesis, 152,368 routed with 1,568 spares | plan corrected |

On a clean checkout with an empty build/ each time:

| step | result |
|---|---|
| `make signoff` at d8adbbd | SIGNOFF PASS, 29 checks passed, five not applicable; the project's own checks of the final layout passed; 185 minutes |
| `make signoff` at 99bab80 | SIGNOFF PASS, 29 checks passed, five not applicable; figures equal to runs/signoff.csv, which stayed unchanged; the project's own checks passed; 99 minutes |
| `make handoff` at 99bab80 | every stage from synthesis, then every view; final DEF equal to d8adbbd's; SS setup and FF hold of every timed port within 5 ps of the routed netlist with its parasitics (largest difference 1.9 ps); 11 minutes |
| `signoff run signoff/jacopever_fec.toml --release` at 99bab80 | SIGNOFF PASS, 30 checks passed, four not applicable; every recorded figure equal to runs/signoff.csv; 80 minutes |

Commit 99bab80 is tagged `v1.1`; it differs from d8adbbd only in documents,
records, images and runs/signoff.csv, and both builds give the same final
DEF. The mutation check of the run at 99bab80 caught 17 of 20 in control,
since it proved mutant 92 equivalent; the release run, like the one at
d8adbbd, caught 16. Open in 1.1: the rows of
signoff/pending above, and the hold of `in_data` without a driver.

## Release 1.0

Release 1.0 is commit 40d58d2, tagged `v1.0`: commit b5b5be8 with the
sign-off figures that its whole run recorded in runs/signoff.csv. On a
clean checkout with an empty build/, in one go:

| step | result |
|---|---|
| `make signoff` at b5b5be8 | SIGNOFF PASS, 28 checks passed, six not applicable; the project's own checks of the final layout passed; 156 minutes |
| `make handoff` at 40d58d2 | every view built; SS setup and FF hold of every timed port within 5 ps of the routed netlist with its parasitics (largest difference 1.8 ps) |
| `signoff run signoff/jacopever_fec.toml --release` at 40d58d2 | SIGNOFF PASS, 29 checks passed, five not applicable; every recorded figure equal to runs/signoff.csv; 134 minutes |

The views are those of the table in Hand-off views, from the final layout
of that checkout; their manifest is quoted in the integration notes. The
run record "Release 1.0 sign-off" gives the reports' lines.

Commits on main after the release add testbench cases to the stale run,
which catch three more mutants of the same draw, and correct documents and
records. They change neither the RTL nor the layout, and no whole sign-off
has run on them.

## Targets and results of release 1.0

The RTL was frozen at commit cf2cf44 with the outline, and changed after
the freeze for the correction latency, the sweep tail and the window
restart, in the same outline. Figures are from commit b5b5be8 unless
another commit is named. Sign-off figures come from its whole run of `make
signoff` on a clean checkout (run record "Release 1.0 sign-off"), flow and
own-check figures from the same layout, built at 1e5a081, f48fddc and
b5b5be8 alike (run record "Clock slew ECO on the routed layout"), and bench
figures from the runs named.

| target | specification | measured | state |
|---|---|---|---|
| setup, both modes, SS to FF | slack at least 0 | +28.6 ps at SS (`func`), by sign-off | met |
| hold, both modes, SS to FF | slack at least 0 | +7.5 ps at FF, by sign-off | met |
| syndrome loop, own path group, no exception | slack at least 0 at both corners | setup +45.0 ps at SS, +353.4 at FF; hold +63.2 at SS, +30.4 at FF (flow's report of the extracted final database) | met |
| clock slew at the clock pins | at most 60 ps at TT | 41.3 ps at TT at the worst clock pin, by sign-off; 69.6 ps at 19 pins at 3977b52, before the ECO | met |
| sweep length at 7,500 ppm, steady state | at most 85 cycles | 82 in the bench workload; none above 84 in 15,864 sweeps of 2,000-tile runs, 86 and 91 in a 20,000-tile run (c1357b2) | met in the bench, tail open |
| correction latency | at most 11 core cycles | 10 at most in the workload and the drain-threshold case; 15 in bank bursts, 25 in the stale run since de29aca (`make latency`, c1357b2 and later) | open in bank bursts |
| overload recovery | the lane returns to bit-exact decoding on its own | bursts of 2, 4 and 8 inverted words restart once each, output equal to the restarted model and to the data sent from R + 16 (bench run `restart`) | met, ring budget open |
| static IR drop per rail | at most 2% | VDD 1.79%, VSS 1.50% at 61.6 mW, by sign-off | met |
| SRAM power in the drop analysis | 3.0 and 1.5 mW each | timing views without power tables: 25.3 mW on the ten SRAMs by sign-off, the stated 24 mW plus the switching power of the nets that they drive | met |
| SLVT share | at most 35% of cells | 14.5% on the final layout | met |
| outline at RTL freeze | 54% over core less keep-out, 1.6:1 | 285.822 x 178.740 um (51,088 um2, the goal's limit) | met |
| utilization in the frozen outline | - | 62.1% at the floorplan, 67.0% routed | - |
| routing | no marker, open or short, M7 top | 0 violations, opens and shorts, by sign-off | met |
| clock skew at the flops | - | core_clk 36.2 ps at SS, 20.7 ps at FF (own clock report) | - |
| SRAM clock lead at FF | at least 60 ps over launching flops | 73.7 to 85.8 ps (own clock report) | met |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches, by sign-off | met |
| mutants | 85% of all, 70% in control | 28 of 30, 15 of 20, by sign-off at b5b5be8; 30 of 30, 16 of 20 at 0c466f4 (check run alone) | met, 4 survivors |
| DRC and LVS | no class of error beyond a stock block's | both pass, by sign-off | met |
| cells | about 50,000 planned, the size check allows 150,000 | 125,309 after synthesis, 150,474 routed | plan corrected |

## Hand-off views

`make handoff` builds the views for chip integration from the final layout
into build/handoff/ and checks the SS and FF timing views against the
routed netlist with its parasitics. The integration notes describe each.

| view | file |
|---|---|
| layout, fill included | `jacopever_fec.gds` |
| abstract | `jacopever_fec.lef` |
| timing views at SS, FF and TT | `jacopever_fec_ss.lib`, `_ff.lib`, `_tt.lib` |
| netlists, without and with physical-only cells | `jacopever_fec.v`, `jacopever_fec_physical.v` |
| parasitics, one nominal extraction under each corner's name (the kit has one rule set) | `jacopever_fec_ss.spef`, `_ff.spef`, `_tt.spef` |
| constraints by mode | `jacopever_fec_func.sdc`, `jacopever_fec_shift.sdc` |
| manifest with commit, run and checksums | `manifest.txt` |

## Using the repository

| command | what it does |
|---|---|
| `make lint` | reads the RTL with the linter |
| `make bench` | the testbench runs and mutants of the sign-off, against the reference model |
| `make coverage` | line and branch coverage of the RTL over all testbench runs (the sign-off's check), and what no run reached |
| `make latency` | correction latency of every testbench run, from a monitor bound into the testbench |
| `make frozen_start` | builds the final layout of release 1.0 from its tag in a checkout of its own and writes the outline, pins and SRAMs that the sign-off's frozen check compares with (signoff/start_v1.0.def) |
| `make directed` | six directed runs outside the sign-off's bench (window restarts that flips could hold past the ring budget, both sides of the edge-76 restart, a flip-queue hold behind one read's deltas); one line a run, with monitors of the ring, the schedule and the correction latency in the logs |
| `make flip_bound` | the longest time that W writes of a ring flip unit can take under the ring's arbitration, against every timing of the other users of its port; passes at 4W + 3 cycles, which the ring watch rests on |
| `make place` | synthesis, floorplan, power grid, scan, spare cells, placement, each stage in build/ |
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
sign-off's lock, design, bench, mutation and coverage checks, the
directed runs and the flip write bound beside the flow through placement, the floorplan and SLVT checks, the scan shift and
four-state checks on the placed netlist, equivalence of that netlist and the
sign-off's early checks. On a fresh clone it took 9 to 19 minutes, the
longest beside a whole sign-off run.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named
in tools/README.rst, with Verilator, Yosys, OpenROAD, KLayout and the ASAP7
platform of OpenROAD-flow-scripts. Only `SIGNOFF PASS` from `signoff run
signoff/jacopever_fec.toml` counts as signed off. Open items stand in
signoff/pending.

## Closed and open

Closed since the first full pass: the static drop (SRAM timing views without
power tables, a denser grid with 2.0 um M8 and M9 straps every 6.3 um), the
correction latency outside bank bursts (a drain holds issue only, with
32-entry pending-delta buffers), the window restart after overload, tests
for mutant survivors, the hand-off views with their check, the
integration notes, and the clock slew at TT (an ECO that splits clock leaf
nets over 55 ps at TT on the routed layout). The window restart, the
larger buffers and the denser grid are laid out in the outline frozen at the
RTL freeze. The whole sign-off of commit b5b5be8 passed every check.

Release 1.1 adds 98 clusters of spare cells for fixes in metal alone and
builds the clock trees so that every pin of a clock net, tree buffer inputs
included, stays within 60 ps at TT, where the `core_clk` trunk reached
91.8 ps in release 1.0 (48.4 ps in the 1.1 layout, run record "Spare cells and
slew on every clock net"). The whole sign-off of commit d8adbbd passed
every check on that layout.

After release 1.1 the window restart drops the items that have passed no
flip to the ring and a ring watch restarts the window before queued flips
could hold the output past the intake, the edge-76 restart counts an index
15 issued in its last cycle, and the merge assertion checks the eight
pipeline advances; the floorplan places the pins as release 1.0 has them.
The ring watch's bound then holds by construction: a flip write takes at
most four cycles, the watch counts each SRAM from the start of the sweep
before, and a restart drops the deltas in flight (run record "Ring write
bound").

Open, with their figures in signoff/pending: the correction latency in bank
bursts, the sweep tail and the mutant survivors. After a core reset or a window restart,
columns 0 to 95 of tile W, 0 to 63 of tile W + 1 and 0 to 31 of tile W + 2
lie in no decoded codeword and leave as received (the specification's
Skipped codewords section).

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, layout picture |
| rtl/ | RTL, one module per file; rtl/macros/ holds the SRAM models |
| model/ | reference model, its self-test and statistics |
| tb/ | top-level testbench |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | floorplan, power grid, scan, spare cells, placement, clock tree, repair, routing, finishing, ECO and hand-off stages |
| tools/ | everything that names the tools, with their versions |
| scripts/ | own checks (floorplan, scan chains, Vt share, clock tree report, hand-off views), the GDS writer, the bump map, the hand-off manifest and the picture |
| verification/ | testbenches and make rules of the scan shift, four-state and coverage checks, the monitors and make rule of the directed runs, and the program of the flip write bound |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records and the sign-off figures |
