Whole sign-off of the closure build
===================================

Commit 3977b52 was cloned into an empty folder, given an empty build/, and
built and judged with ``make signoff`` in one go: every stage from synthesis
to GDS, then ``signoff run signoff/jacopever_fec.toml -j 6 --record``, then
the project's own checks of the final layout. The build took about 15
minutes and the sign-off run 106 minutes (at most about 13 GB), with CI of
the same tree running beside it for its first 17 minutes. The run wrote
runs/signoff.csv.

Verdict
-------

::

  SIGNOFF FAIL jacopever_fec (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failure is the slew at 19 clock pins at TT::

  FAIL  clocks       14 of 16 items passed, 5779 s
          fail slew/func/TT: 69.566 ps (at most 60), u_router.held[260]$_DFF_P_/CLK; 19 of 17853 pins over
          fail slew/shift/TT: 69.566 ps (at most 60), u_router.held[260]$_DFF_P_/CLK; 19 of 17853 pins over

=======================  =========  ==================================================================
check                    result     figure
=======================  =========  ==================================================================
lock, design, size       pass       125,309 cells after synthesis, die 51,088 um2 (goal at most 51,088)
structure, crossings     pass       7 of 7 and 5 of 5 items
bench                    pass       16 of 16 items, longest sweep 82 cycles
coverage                 pass       100% of 1,770 lines, 99.7% of 898 branches
mutants                  pass       28 of 30 and 16 of 20 caught
gatesim                  pass       24 of 24 items
equiv, rtl               pass       22 of 55,897 compare points rest on 20,000 random cycles
placement, macros, grid  pass
routing                  pass       0 violations, opens and shorts, 1,379 mm of wire
power                    pass       61.6 mW with the workload's activity at TT
ir                       pass       VDD 1.84%, VSS 1.63%
drc                      pass       0 judged markers on 105 of 522 windows
lvs                      pass       metal and vias traced to the cells' pins
parasitics, corners      pass
slack                    pass       setup +28.6 ps at SS, hold +6.7 ps at FF
electrical               pass
clocks                   fail       slew 69.6 ps at TT at 19 of 17,853 clock pins, against 60
sdc, constrained         pass       75,989 timed endpoints
exceptions               pass       18 exceptions
goals                    pass       bench_sweep_cycles_max 82, die_area_um2 51,088
=======================  =========  ==================================================================

Worst slack in ps, with extracted parasitics and 5% OCV:

=====  ======  =====  =====  =====
mode   check   SS     TT     FF
=====  ======  =====  =====  =====
func   setup   +28.6  +150   +183
func   hold    +17.1  +9.5   +6.7
shift  setup   +694   +738   +763
shift  hold    +17.1  +9.5   +6.7
=====  ======  =====  =====  =====

The project's own checks of the final layout, which ``make signoff`` runs
after the sign-off command, all passed: the floorplan check (62.1% at the
floorplan, 66.9% routed, nine whole chains), SLVT 14.5% of 150,296 cells,
the clock report (SRAM lead 73.8 to 85.8 ps at FF), the scan shift
simulation of all nine chains and the four-state check. ``make signoff``
took 123 minutes and exited 1 on the sign-off verdict alone.

``make handoff`` on the same checkout then built every view in 94 seconds
and passed its check (SS setup and FF hold of every timed port within 5 ps
of the routed netlist with its parasitics). Its manifest names the commit as
``3977b52-dirty``, since the run's ``--record`` had rewritten
runs/signoff.csv in that checkout and nothing else.

Diagnosis
---------

The 19 pins are registers of ``u_router.held``, behind the router's clock
gate ``u_router.u_held_gate``. Their leaf buffer ``clkbuf_leaf_1__019851_``
(BUFx12f) drives 45 clock pins. The routed slew there is 79.0 ps at SS,
69.6 ps at TT and 66.9 ps at FF, where the tree builder had reported at most
58.6 ps at a register against its target of 60 ps. Its estimate of the clock
wires was short of the routed wires by up to 19 ps of slew.

A tree built for 45 ps (commit ef817af) was laid out to GDS. The tree
builder then reported at most 40.1 ps at a register, but the SRAM lead
needed three delay buffers ahead of the flop tree instead of one, and the
flow's report of the final database read::

  slow   setup  core_clk                   -0.2         -0.2         1

with hold at FF +9.1 ps. The change was reverted, since it moves timing
across the whole tree to mend one leaf.

Open
----

The clock slew at the 19 pins is open. The next step is a scripted ECO on
the routed database that splits or upsizes the leaf buffers whose routed
slew exceeds the limit, judged by a whole run together with the hold margin
(+6.7 ps at FF here). Requirement 9 in bank bursts,
the sweep tail, the mutant survivors and the ring budget of a window restart
stand in signoff/pending.
