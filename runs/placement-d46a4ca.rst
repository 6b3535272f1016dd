Placement after the ring read rule
==================================

The flow ran to detailed placement at commit d46a4ca, in a fresh clone with
``bash .ci/run`` (synthesis, floorplan, power grid, scan swap, global
placement, stitching, detailed placement, floorplan check, SLVT share,
equivalence and the early sign-off).

=========================================  ===========================================
figure                                     value
=========================================  ===========================================
cells after synthesis                      95,121, SLVT 9.7%
cells after placement                      107,308 with taps, 15,183 um2; macros 10,460 um2
outline (54% over core less keep-out)      282.7 x 176.9 um
utilization                                54.3% at the floorplan, 55.6% placed
SLVT share after placement                 8.4%
scan chains                                8 core chains of 1,796 or 1,797 flops, 1 fabric chain of 223
equivalence of the placed netlist          equivalent (registers free, scan held at 0)
early sign-off                             lock, placement, exceptions, constrained, sdc pass
=========================================  ===========================================

=================  =========  ========  ========
group              worst ps   TNS ps    failing
=================  =========  ========  ========
syndrome_loop      +47.4      0         0
core_clk           -23.7      -100.6    7
fabric_clk         +442.5     0         0
path delay         +666.2     0         0
=================  =========  ========  ========

Against the trial placement at c392c5e the core clock lost 18 ps. The worst
path now runs from a pending-buffer entry's address register to the bank's
drain flag, through the search for a drainable entry, which is outside the
syndrome loop group. The miss is within the 5% of the period that this stage
allows (42 ps). It is the first candidate for a pipeline change if the
routed timing does not close.

Not covered: no clock tree, routing, hold repair or IR analysis.

Sign-off excerpts
-----------------

From ``bash .ci/run`` at this commit, the source checks and the early
checks on the placed layout::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 40 s
  PASS  bench        14 of 14 items passed, 120 s
  PASS  mutants      2 of 2 items passed, 452 s
  SIGNOFF PARTIAL jacopever_fec (not signed off): 4 passed

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 28 s
  PASS  exceptions   3 of 3 items passed, 519 s
  PASS  constrained  19 of 19 items passed, 519 s
  PASS  sdc          21 of 21 items passed, 520 s
  figures: timed_endpoints=62836 exceptions=16 excepted_endpoints=736 max_delays_ns=2.833

The equivalence check of the placed netlist against the RTL ended with
"EQUIVALENT (exit 0)", registers free, scan_en and scan_mode held at 0, the
ten SRAMs compared at their pins.
