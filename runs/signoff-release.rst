Release 1.0 sign-off
====================

Commit b5b5be8 was cloned into an empty folder with an empty build/, and
``make signoff`` ran there in one go: every stage from synthesis to GDS,
then ``signoff run signoff/jacopever_fec.toml -j 6 --record``, then the
project's own checks of the final layout. It is the first whole run with
``patience = 3`` (commit 2e472cc). The final DEF is byte for byte that of
commits 1e5a081 and f48fddc (run record "Whole sign-offs after the clock
slew ECO"), since the commits after them change only documents, records
and the pending list.

Whole run at commit b5b5be8
---------------------------

Verdict::

  SIGNOFF PASS jacopever_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The timing audit, which had been stopped at 60 minutes at f48fddc, ran to
its end this time. Its four checks finished 7,454 s into the run::

  PASS  exceptions   3 of 3 items passed, 7453 s
  PASS  constrained  19 of 19 items passed, 7454 s
  PASS  clocks       16 of 16 items passed, 7454 s
  PASS  sdc          21 of 21 items passed, 7454 s

The clock check read the worst clock pin at 41.3 ps at TT, at
``u_router.held[664]``, against the limit of 60 ps, with no pin of 17,853
over it. Before the clock slew ECO (run at 3977b52) 19 pins were over, at
up to 69.6 ps.

=======================  =========  ==================================================================
check                    result     figure
=======================  =========  ==================================================================
lock, design, size       pass       125,309 cells after synthesis, die 51,088 um2 (goal at most 51,088)
structure, crossings     pass       7 of 7 and 5 of 5 items
bench                    pass       16 of 16 items, longest sweep 82 cycles
coverage                 pass       100% of 1,770 lines, 99.7% of 898 branches
mutants                  pass       28 of 30 and 15 of 20 caught
gatesim                  pass       24 of 24 items
equiv, rtl               pass       6 of 6 and 7 of 7 items
placement, macros, grid  pass       150,474 placed cells
routing                  pass       0 violations, opens and shorts, 1,379 mm of wire
power                    pass       61.6 mW with the workload's activity at TT, 25.3 mW of it in the SRAMs
ir                       pass       VDD 1.79%, VSS 1.50%
drc                      pass       258 rules run, 0 markers
lvs                      pass       7 of 7 items
parasitics, corners      pass       3 of 3 and 11 of 11 items
slack                    pass       setup +28.6 ps at SS, hold +7.5 ps at FF
electrical               pass       13 of 13 items
clocks, sdc              pass       clock pin slew 41.3 ps at TT, skew 32.6 ps, port skew 13.1 ps at SS
constrained, exceptions  pass       75,989 timed endpoints, 18 exceptions on 5,972 endpoints
goals                    pass       bench_sweep_cycles_max 82, die_area_um2 51,088
=======================  =========  ==================================================================

Worst slack in ps, with extracted parasitics and 5% OCV, equal to the run
at f48fddc on the same layout:

=====  ======  =====  =====  =====
mode   check   SS     TT     FF
=====  ======  =====  =====  =====
func   setup   +28.6  +149   +182
func   hold    +21.9  +14.1  +7.5
shift  setup   +694   +738   +763
shift  hold    +21.9  +14.1  +7.5
=====  ======  =====  =====  =====

The mutation check counted the same seven survivors as the runs at
1e5a081 and f48fddc (4, 26, 92, 102, 103, 106 and 107) and set mutant 14 of
the first draw aside. The run wrote runs/signoff.csv, now with the timing
audit's figures, which commit 40d58d2 records.

The project's own checks of the final layout all passed: the floorplan
check (62.1% at the floorplan, 67.0% routed, against 65.0% and 71.0%
allowed, no cell, supply shape or signal wire below M6 in the keep-out),
SLVT 14.5% of 150,474 cells, the clock report (core_clk skew 36.2 ps at SS
and 20.7 ps at FF), the trace and shift simulation of all nine scan chains
and the four-state check. ``make signoff`` took 156 minutes and exited 0.

Hand-off views
--------------

``make handoff`` then ran in the same checkout, at commit 40d58d2 (b5b5be8
with the recorded figures), and built every view in two minutes. Its own
check read each port's worst bit from the routed netlist with its SPEF and
from the block's timing view at the same corner::

  VIEWS PASS: setup at SS, every timed port within 5.0 ps
  VIEWS PASS: hold at FF, every timed port within 5.0 ps

The largest difference was 1.8 ps (``ahb_hready`` setup at SS). The worst
hold at the ports, without their drivers, is +3.6 ps at ``in_data`` at FF,
as in the run at f48fddc.

Release run
-----------

In the same checkout, at commit 40d58d2, ``signoff run
signoff/jacopever_fec.toml --release -j 6 --out build/signoff_release``
applied the release bars and compared every figure with runs/signoff.csv.
It took 134 minutes::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS jacopever_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled the recorded one (setup +28.6 ps, hold +7.5 ps,
61.6 mW, 125,309 cells after synthesis), and the timing audit finished at
7,146 s. Commit 40d58d2 is tagged ``v1.0``.

Not run
-------

The release was judged on one layout and one build. No whole sign-off has
run on the commits after it, which add testbench cases and change neither
the RTL nor the flow; their bench, mutation and coverage checks ran alone
and in CI.
