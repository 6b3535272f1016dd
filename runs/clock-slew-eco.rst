Clock slew ECO on the routed layout
===================================

The whole sign-off of commit 3977b52 failed only its clock check: 19 of
17,853 clock pins reached 69.6 ps of slew at TT, against the
specification's 60 ps (run record "Whole sign-off of the closure build").
All 19 are registers of ``u_router.held``, behind the router's clock gate,
on the leaf net ``clknet_leaf_1__019851_`` of one BUFx12f with 45 clock
pins. This record covers the ECO that mends it on the routed database
(commits f07b6d9 and 1e5a081), laid out with ``make
build/final/jacopever_fec.gds`` at commit 1e5a081.

Why an ECO
----------

The tree builder had estimated at most 58.6 ps at a register for this leaf
against its target of 60 ps; the routed wires came out up to 19 ps of slew
worse. A tree built for 45 ps everywhere (commit ef817af, reverted in
28af2b0) moved timing across the whole tree and left the flow's setup at SS
at -0.2 ps. The fault is one leaf net whose loads spread further than the
estimate allowed, so the fix is made on that net alone, after routing, where
its real slew is known.

The steps
---------

``make build/final/jacopever_fec.gds`` now runs three sessions for the ECO
stage:

1. flow/clock_slew_typical.tcl reads the finished layout with its
   extraction and the TT libraries alone, walks every clock tree from its
   port through buffers and clock gates, and writes
   build/final/clock_slew_finish.rpt: for each clock net its driver, its
   loads, its worst load slew and its worst slew at a register or SRAM
   clock pin. A net whose register or SRAM pin exceeds 55 ps at TT is
   marked. The target is 5 ps under the specification's 60 for the
   difference between the flow's extraction and sign-off's: on the layout
   of 3977b52 the flow read 70.5 ps where sign-off read 69.6.
2. flow/eco.tcl splits each marked net: its loads are sorted along the
   longer side of their bounding box, and the half whose centre lies
   further from the driver moves to a copy of the driving buffer, placed at
   that half's centre, with its input on the driver's input net. The nets
   whose loads changed are routed again with the rest of the ECO, which also
   repairs hold.
3. flow/clock_slew_typical.tcl reads the final layout again into
   build/final/clock_slew.rpt, as the record of the result. It judges
   nothing; sign-off's clock check does.

Result
------

On the finished layout of 1e5a081, which is the same as that of 3977b52,
the first session read::

  clock slew at TT: 1726 nets, 19591 load pins, 17867 of them register or SRAM clock pins,
    worst 70.5 ps there and 91.8 ps at a tree buffer, 1 nets over the target of 55.0 ps

The ECO log::

  before the ECO: setup 18.5 ps, hold 6.7 ps, 0 limit misses, 0 routing markers, 1 clock nets over the slew target
  clock leaf clknet_leaf_1__019851_: 22 of 45 loads moved to clkbuf_leaf_1__019851__split_0
  [INFO RSZ-0132] Resized 53 instances.
  [INFO RSZ-0032] Inserted 177 hold buffers.
  ECO: 459 nets routed again

No endpoint missed hold before the repair; the 177 buffers pad 260
endpoints that the repair found too close to zero. Detailed routing of the
459 nets ended with no violation. The session after the ECO read::

  clock slew at TT: 1727 nets, 19592 load pins, 17867 of them register or SRAM clock pins,
    worst 42.5 ps there and 91.8 ps at a tree buffer, 0 nets over the target of 55.0 ps

The split leaf's two halves read 22.8 ps (23 pins on the buffer) and
23.9 ps (22 pins on its copy) at TT. The worst register clock pin, 42.5 ps,
is now on another leaf of the same gated branch, ``clknet_leaf_2__019851_``
(62 pins), which read 42.3 ps before the ECO.

=================================  ===============  ===============
figure (flow's own reports)        before the ECO   after the ECO
=================================  ===============  ===============
worst register clock pin, TT       70.5 ps          42.5 ps
setup at SS, ``core_clk``          +18.5 ps         +18.5 ps
syndrome loop, setup at SS         +45.0 ps         +45.0 ps
hold at FF, ``core_clk``           +6.7 ps          +9.0 ps
core_clk skew at the flops, SS     40.1 ps          36.2 ps
core_clk flop slew, SS             79.0 ps          56.8 ps
SRAM lead at FF                    73.8 to 85.8     73.7 to 85.8
cells                              150,296          150,474
utilization, routed                66.9%            67.0%
=================================  ===============  ===============

The before column is the finished layout (build/finish/timing.rpt and the
clock report of 3977b52); the after column is build/final/timing.rpt, the
clock report (``make clock_report PLACED_STAGE=final``) and the floorplan
and Vt checks of the final layout of 1e5a081.

The hand-off views of this layout (``make handoff``, 1e5a081) passed their
check: every timed port within 1.8 ps at SS (``ahb_hready``) and 0.4 ps at
FF (``out_data``). The ports' hold at FF without input drivers is now
+3.6 ps at the worst bit of ``in_data``, where it was -1.8 ps on 3977b52,
and setup at SS at ``out_data`` fell from +35.8 to +27.9 ps.

Left as it is
-------------

One trunk net of ``core_clk``, ``clknet_1_0_0_core_clk``, reaches 91.8 ps
at TT at the inputs of its four tree buffers. The specification's limit
counts the clock pins of registers and SRAMs, and sign-off's clock check
judged only those, so the ECO does not touch the trunk: splitting it would
shift the insertion of a quarter of the tree. The buffers' inputs lie
within the Liberty transition limits, which sign-off's electrical check
judges.
