Whole sign-offs after the clock slew ECO
========================================

Two whole runs of ``make signoff`` judged the layout with the clock slew
ECO (run record "Clock slew ECO on the routed layout"). Each cloned its
commit into an empty folder with an empty build/ and ran in one go: every
stage from synthesis to GDS, then ``signoff run signoff/jacopever_fec.toml
-j 6 --record``, then the project's own checks of the final layout. Both
commits build the same layout: the final DEF of 1e5a081 and that of f48fddc
are byte for byte equal, since f48fddc changes only signoff/pending.
Neither run ended with SIGNOFF PASS.

Run at commit 1e5a081
---------------------

Every check that finished passed except ``clocks``, which failed only on
the pending list::

  FAIL  clocks       16 of 17 items passed, 6475 s
          fail pending/slew/*: nothing fails under the pending row jacopever_fec:clocks:slew/*: remove the row

No clock pin exceeded 60 ps at TT, so the row for the slew miss of 3977b52
had to go. The run was stopped at that point, while the ``routing`` check
ran, so ``routing``, ``goals`` and the project's own checks did not finish
in it. The row was removed in commit f48fddc.

Run at commit f48fddc
---------------------

Verdict::

  SIGNOFF FAIL jacopever_fec (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The four failures are one time-out, not a finding on the design::

  ERROR clocks       0 of 1 items passed, 6954 s
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out);
          see .../timing/func/SS/audit.log

The timing audit, which serves ``clocks``, ``sdc``, ``constrained`` and
``exceptions``, started 68 minutes into the run and was stopped at the
default limit of 60 minutes. In the run at 1e5a081 on the same layout, and
in the whole run at 3977b52, it finished and those checks passed (at
1e5a081 ``clocks`` passed every item but the pending row). A check that
did not finish is a failure, so the design is not signed off by this run.
The configuration now sets ``patience = 3`` (commit 2e472cc), which
triples the time-outs, and the next step is another whole run.

Every other check passed:

=======================  =========  ==================================================================
check                    result     figure
=======================  =========  ==================================================================
lock, design, size       pass       125,309 cells after synthesis, die 51,088 um2 (goal at most 51,088)
structure, crossings     pass       7 of 7 and 5 of 5 items
bench                    pass       16 of 16 items, longest sweep 82 cycles
coverage                 pass       100% of 1,770 lines, 99.7% of 898 branches
mutants                  pass       28 of 30 and 15 of 20 caught
gatesim                  pass       24 of 24 items
equiv, rtl               pass       17,853 registers and 164 outputs proved equal to synthesis
placement, macros, grid  pass       150,474 placed cells
routing                  pass       0 violations, opens and shorts, 1,379 mm of wire
power                    pass       61.6 mW with the workload's activity at TT
ir                       pass       VDD 1.79%, VSS 1.50%
drc                      pass       258 rules run, 0 markers
lvs                      pass
parasitics, corners      pass
slack                    pass       setup +28.6 ps at SS, hold +7.5 ps at FF
electrical               pass
clocks, sdc              error      the timing audit stopped at 60 minutes
constrained, exceptions  error      the same run
goals                    pass       bench_sweep_cycles_max 82, die_area_um2 51,088
=======================  =========  ==================================================================

Worst slack in ps, with extracted parasitics and 5% OCV:

=====  ======  =====  =====  =====
mode   check   SS     TT     FF
=====  ======  =====  =====  =====
func   setup   +28.6  +149   +182
func   hold    +21.9  +14.1  +7.5
shift  setup   +694   +738   +763
shift  hold    +21.9  +14.1  +7.5
=====  ======  =====  =====  =====

Against the whole run at 3977b52, hold at FF rose from +6.7 to +7.5 ps
and at TT from +9.5 to +14.1 ps, after the ECO's hold repair; setup is
unchanged. The static drop on VSS fell from 1.63% to 1.50%, and on VDD
from 1.84% to 1.79%, at 61.6 mW in both runs. The run wrote
runs/signoff.csv.

The mutation check counted seven survivors in both runs at 1e5a081 and
f48fddc: 4, 26, 92, 102, 103, 106 and 107. Mutant 92 (a reset constant in
the pending-delta buffer) had been set aside in the run at 3977b52; here
sign-off's analysis did not set it aside, and it counts as a survivor.

Own checks of the final layout
------------------------------

The project's own checks, which ``make signoff`` runs after the sign-off
command, all passed in the run at f48fddc: the floorplan check (62.1% at
the floorplan, 67.0% routed, against 65.0% and 71.0% allowed), SLVT 14.5%
of 150,474 cells, the clock report (core_clk skew 36.2 ps at SS and 20.7 ps
at FF, SRAM lead 73.7 to 85.8 ps at FF), the trace of all nine scan chains
with their shift simulation (no mismatch with the resets asserted or
released) and the four-state check. ``make signoff`` took 142 minutes and
exited 1 on the sign-off verdict alone.
