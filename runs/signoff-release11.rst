Release 1.1 sign-off
====================

Commit d8adbbd, which carries the spare cells, the clock tree with a slew
target on every clock net, the frozen check against release 1.0 and the
renamed latency assertion, was cloned into an empty folder with an empty
build/, and ``make signoff`` ran there in one go: every stage from
synthesis to GDS, then ``signoff run signoff/jacopever_fec.toml -j 6
--record``, then the project's own checks of the final layout. The final
DEF is byte for byte that of the layout of the run record "Spare cells and
slew on every clock net" (commit 8f5c8f4). A CI run on a fresh clone of the
same commit ran beside it and passed its nine steps in 1,289 s.

Whole run at commit d8adbbd
---------------------------

Verdict::

  SIGNOFF PASS jacopever_fec: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check, not applicable at 1.0, was judged against the outline,
pins and SRAMs of the release 1.0 layout (signoff/start_v1.0.def)::

  PASS  frozen       3 of 3 items passed, 1196 s
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes

The timing audit finished 8,872 s into the run, later than at 1.0 (7,454
s), with other runs on the machine::

  PASS  exceptions   3 of 3 items passed, 8871 s
  PASS  constrained  19 of 19 items passed, 8872 s
  PASS  clocks       16 of 16 items passed, 8872 s
  PASS  sdc          21 of 21 items passed, 8872 s

The clock check read the worst clock pin at 22.9 ps at TT
(``u_intake.g_acc[1].rows[997]``), with none of 18,049 over 60 ps. The
mutation check caught 30 of 30 and 16 of 20 in control, with survivors 92,
103, 106 and 107, as in CI at d1421ad.

Figures against release 1.0
---------------------------

==============================================  ===============  ===============
figure                                          1.0 (b5b5be8)    1.1 (d8adbbd)
==============================================  ===============  ===============
setup slack at SS, by sign-off                  +28.6 ps         +17.9 ps
hold slack at FF, by sign-off                   +7.5 ps          +4.9 ps
worst clock pin slew at TT, by sign-off         41.3 ps          22.9 ps
worst slew on any clock net at TT, own report   91.8 ps          48.4 ps
core_clk skew, by sign-off                      32.6 ps          25.8 ps
port register skew, by sign-off                 13.1 ps          8.2 ps
static drop, VDD / VSS                          1.79 / 1.50%     1.56 / 1.48%
power in the drop analysis                      61.6 mW          62.6 mW
standard cells, routed                          150,474          152,368
spare cells                                     0                1,568
cell area, by sign-off                          20,955 um2       21,268 um2
wire length                                     1.379 m          1.388 m
coverage, lines / branches                      100 / 99.7%      100 / 99.8%
mutants, all / control                          28/30, 15/20     30/30, 16/20
==============================================  ===============  ===============

The project's own checks of the final layout passed in the same run
(floorplan, SLVT share 15.4%, clock report with 48.4 ps at worst on any
clock net at TT, scan shift of 17,853 flops with the 196 spare flops left
out of the chains, four-state check), and ``make signoff`` exited 0 after
185 minutes::

  SCAN SHIFT PASS on build/final/jacopever_fec.v
  XCHECK PASS on build/final/jacopever_fec.v
  exit 0 elapsed 11119

The 14 recorded figures are in runs/signoff.csv. The flow's report of the
extracted final database gives the syndrome loop as its own path group::

  corner check  group                  worst_ps       tns_ps   failing
  slow   setup  syndrome_loop              53.4          0.0         0
  slow   setup  core_clk                    0.3          0.0         0
  slow   hold   syndrome_loop              72.0          0.0         0
  fast   setup  syndrome_loop             370.3          0.0         0
  fast   hold   syndrome_loop              30.7          0.0         0
  fast   hold   core_clk                    7.2          0.0         0

Hand-off views
--------------

``make handoff`` ran at commit 946dd02 in the same checkout, on the layout
of the whole run (the commits after d8adbbd change only documents,
records and runs/signoff.csv), and built every view in 80 s. Its check
passed at both corners, with the largest difference between a view and the
routed netlist with its SPEF at 1.9 ps at SS (``ahb_hready``) and 0.3 ps at
FF (``out_data``)::

  commit    v1.0-33-g946dd02
  check     VIEWS PASS: setup at SS, every timed port within 5.0 ps
  check     VIEWS PASS: hold at FF, every timed port within 5.0 ps

Release run at commit 99bab80
-----------------------------

The build folders of the whole run were gone, so the release run started
again from a clean checkout. Commit 99bab80, which differs from d8adbbd
only in documents, records, images and runs/signoff.csv, was cloned into
an empty folder with an empty build/. ``make handoff`` built every stage
from synthesis to GDS there and then the views, in 11 minutes. The final
DEF is byte for byte that of the whole run (MD5 a5820f07...), and the
views' check passed at both corners, with the same largest differences as
at 946dd02 (1.9 ps at SS, ``ahb_hready`` and ``ahb_hsize``; 0.3 ps at FF,
``out_data``)::

  commit    v1.0-34-g99bab80
  check     VIEWS PASS: setup at SS, every timed port within 5.0 ps
  check     VIEWS PASS: hold at FF, every timed port within 5.0 ps

Then ``signoff run signoff/jacopever_fec.toml --release -j 6 --out
build/signoff_release`` ran on that build and ended in 80 minutes::

  PASS  frozen       3 of 3 items passed, 562 s
  PASS  mutants      2 of 2 items passed, 3330 s
  PASS  clocks       16 of 16 items passed, 4365 s
  PASS  routing      6 of 6 items passed, 4754 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS jacopever_fec: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found every one of the 14 figures of runs/signoff.csv
measured and equal to its recorded value (setup 0.01789 ns, hold
0.004872 ns, 62.611 mW, 21,268 um2 of cells, 1.3877 m of wire among them).
The other checks gave the figures of the whole run: clock pin slew 22.9
ps at TT, drop 1.56% on VDD and 1.48% on VSS, coverage 100% of lines and
99.8% of branches, mutants 30 of 30 and 16 of 20 with survivors 92, 103,
106 and 107. Commit 99bab80 is tagged ``v1.1``.

The project's own checks that need no whole run were run again on this
layout: ``make check_floorplan scan_shift PLACED_STAGE=final`` passed
(utilization 67.6%, 17,853 flops on the chains, no mismatch in the flush),
and ``make clock_report PLACED_STAGE=final`` gave the tree of the
integration notes (core_clk flop insertion at FF 235.9 ps on average, SRAM
lead at FF 84.2 to 90.7 ps, 48.4 ps at worst on any clock net at TT). A CI
run on a fresh clone of 99bab80, beside the build of the release run,
passed its nine steps in about 12 minutes.

Whole run at commit 99bab80
---------------------------

Since the tagged commit differs from d8adbbd, ``make signoff`` ran once
more, at 99bab80 itself, on another clean checkout with an empty build/,
in one go. It rebuilt the same final DEF (MD5 a5820f07...) and ended::

  PASS  frozen       3 of 3 items passed, 493 s
  PASS  exceptions   3 of 3 items passed, 4486 s
  PASS  routing      6 of 6 items passed, 4899 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS jacopever_fec: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SCAN SHIFT PASS on build/final/jacopever_fec.v
  XCHECK PASS on build/final/jacopever_fec.v
  signoff rc 0 elapsed 5912

The figures that it wrote to runs/signoff.csv are those already committed,
so the checkout stayed clean. Every other figure equals the runs above,
but for the mutation check: it caught 30 of 30 and 17 of 20 in control,
because sign-off's analysis proved mutant 92 equivalent in this run, as
it did in the run at 3977b52, and not in the release run of the same
commit. The survivors are 103, 106 and 107. The project's own checks of
the final layout passed (floorplan check with no failure, SLVT 15.4%,
clock report, scan shift, four-state check), and ``make signoff`` exited
0 after 99 minutes. Commit 99bab80 therefore has both a clean ``make
signoff`` and a clean release run with SIGNOFF PASS.

Port hold of the 1.1 views
--------------------------

The hold figures of ``make check_views`` give each input an ideal edge at
the pin and no driver. With them, 66 of the 128 bits of ``in_data`` miss
hold at FF, by 9.5 ps at worst (``in_data[69]``), where the worst bit of
1.0 held by 3.6 ps (``in_data[6]``, now -4.2 ps). Sign-off and the flow's
hold repair time the inputs with the constraints' BUFx2 driver, under
which ``in_data[69]`` holds by 4.9 ps at FF, the block's worst hold path.
The core_clk flop tree's mean insertion at FF rose from 220.6 to 235.9
ps with the new clock tree; the cause of the lost hold at ``in_data`` was
not traced further. The integration notes list it under Port timing and
Open items: the parent must bring each bit at least 9.5 ps late at FF, or
drive it no faster than a BUFx2 does.

Not run
-------

The runs of ``make ring_budget`` fail on this RTL as on that of 1.0, as
listed misses outside sign-off's bench (run record "Ring budget of a
window restart"). No hold repair of the inputs without their driver was
tried.
