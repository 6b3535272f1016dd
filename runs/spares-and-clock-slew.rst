Spare cells and slew on every clock net
=======================================

Release 1.1 adds spare cells for fixes in metal alone and holds every pin
of a clock net to the clock slew limit, where release 1.0 held only the
register and SRAM clock pins. The layout was built with ``make
build/final/jacopever_fec.gds`` at commit 8f5c8f4 (spares, clock tree and
clock report). The figures before are those of the release 1.0 layout,
built again at e387dfe, which gave the release's DEF and timing report.

Slew of the core_clk trunk
--------------------------

On the release 1.0 layout the extended clock report reads::

  section clock_nets typical
  tree_slew_max 91.8 clkbuf_2_0_0_core_clk/A
  register_slew_max 42.5 u_router.held[664]$_DFF_P_/CLK
  slew_max 91.8 clkbuf_2_0_0_core_clk/A
  slew_limit 60.0
  Error: clock report: clkbuf_2_0_0_core_clk/A has 91.8 ps of slew at typical, over the limit of 60.0 ps

The net is ``clknet_1_0_0_core_clk``. The root buffer of the flop tree
stands at the clock pin on the south edge and drives one BUFx8, which the
tree builder placed right beside it. That BUFx8 drives the four
level-2 buffers of the tree at 62 to 107 um from the pin (bounding box
61.7 x 87.5 um), so the whole trunk of the tree hangs on one small buffer
at the die edge. The tree builder aims its slew at register clock pins
alone (59.4 ps at SS there) and left this net at 119 ps at SS on estimated
wires, 91.8 ps at TT once routed. The hand-built SRAM tree had the same
fault at a smaller scale: ``clknet_1_1__f_core_clk_sram`` drove five
buffers across 124 x 68 um at 77.0 ps at TT. The delay buffers ahead of the
flop tree were not at fault: the root buffer's input, driven by the delay
BUFx4, sees 11 ps at TT.

Fix
---

The clock tree stage now builds the flop trees again with a tighter slew
aim until every clock net meets 60 ps at SS on estimated wires. The tree
builder's load ratio scales its aim, and the stage steps it down from 0.60
by 0.05. On this layout::

  trees at load ratio 0.60: 7 clock nets over 60 ps
  trees at load ratio 0.55: 12 clock nets over 60 ps
  trees at load ratio 0.50: 4 clock nets over 60 ps
  trees at load ratio 0.45: 4 clock nets over 60 ps
  trees at load ratio 0.40: 4 clock nets over 60 ps
  trees at load ratio 0.35: 2 clock nets over 60 ps
  trees at load ratio 0.30: 0 clock nets over 60 ps
  flop tree delayed by 3 buffers: least SRAM lead at FF 83.0 ps
  clock nets over the slew target of 60 ps: 0

The builder's result does not fall steadily with the ratio, so the loop
judges each build. The SRAM tree has only 14 sinks spread over the core,
and a tighter aim left two of its nets over the target at every ratio down
to 0.30, so it is built with its cells at most 100 um apart instead. That
gives 21 buffers in five levels and no net over the target.

A first attempt kept the stock tree and repaired each slow net after it
(larger driver, driver moved toward its loads, loads split over a copy of
the driver). It left two nets at 65.6 and 61.2 ps at TT after routing, one
of them a clock gate's output loaded by the ECO's own leaf split, and
raised the estimated skew of core_clk from 25 to 59 ps; setup at SS fell to
+8.0 ps. It was dropped.

The clock report (``make clock_report``) gives, for each corner, the worst
slew over every input pin on a clock net (tree buffers, clock gates,
registers and SRAMs) besides the register pins, and fails where a corner
has a limit: 60 ps at TT, the sign-off limit for clock pins.

Spare cells
-----------

A stage of its own, flow/spares.tcl, runs after scan stitching and before
detailed placement, which legalizes the spares with the rest. It finds the
rows, the placement blockages (the keep-out among them) and each macro
with its 2 um halo, and lays a square grid over the core whose pitch gives
each cluster an equal share of the row area. A cluster stays where it lies
wholly on rows and clear of the closed areas. Of the pitches within 10% of
the first, 18.8 um kept the count nearest 100: 98 clusters, in ten rows at
y = 4.7 to 173.8 um. In the top three rows only four sites are open, in the
channels of the ring SRAMs and west of the keep-out (x = 39.3, 133.2, 189.6
and 208.3 um).

Each cluster holds 16 cells in two rows, 4.2 um long. ASAP7 has no
2:1 multiplexer, so an AO22 with one of the cluster's inverters on the
select serves as one.

============  ================  ============  ========
kind          cell              per cluster   block
============  ================  ============  ========
NAND2         NAND2x1           2             196
NOR2          NOR2x1            2             196
inverter      INVx1, INVx3      1 each        196
buffer        BUFx2, BUFx4      1 each        196
XOR2          XOR2x1            1             98
AOI21         AOI21x1           1             98
OAI21         OAI21x1           1             98
2:1 mux       AO22x1            1             98
scan flop     SDFHx1            2             196
tie cells     TIELOx1, TIEHIx1  1 each        196
total                           16            1,568
============  ================  ============  ========

The 1,568 cells are 1.03% of the 152,368 standard cells of the routed
block. Every spare is named ``spare_N_KIND``. NOR2 and OAI21 inputs go to
the cluster's TIEHI and all other inputs to its TIELO. Outputs are left
open. Gates, ties and tie nets are dont_touch. The flops are not, since
the tree builder stops on a dont_touch sink (ODB-0370).

The flops' clocks were tried both ways on the scan-stitched layout. With
CLK on the TIELO, the timer's ``check_setup`` listed the flop as an
unclocked register pin, while an early sign-off run of that copy passed
its constrained check ("0 register clock pins have no clock"). The flops
are clocked from ``core_clk`` instead, with D, SI and SE low, so that a
fix with a spare flop needs no clock wire and the tree balances the 196
extra sinks with the rest. They are on no scan chain. The floorplan check
and the scan chain tracer leave them out of the chains by name, and the
floorplan check finds every cluster whole, placed and clear of the macro
halos.

Spares through the flow
-----------------------

The floorplan check found all 98 clusters whole with their own cells at
detailed placement, after the clock tree, after repair and in the final
layout. Between the spares stage and the final DEF no spare changed its
cell, and legalization moved them by 0.35 um on average and 2.86 um at
most, though timing repair resized 58,781 cells in the repair stage alone.
The repairs left the tie nets as they were (RSZ-9918, 196 constant outputs
held by dont_touch). On the layout of the first attempt the ECO did run
(two clock leaves split, 26 cells resized, 146 hold buffers), and every
cluster stayed whole there as well. The ECO found nothing to fix on this
layout: ``before the ECO: setup 0.3 ps, hold 7.2 ps, 0 limit misses, 0 routing
markers, 0 clock nets over the slew target``.

Equivalence of the placed netlist with the RTL (``make equivalence``
rule, eqcheck) passed with the spares in it, as unconnected logic:
``Verdict: EQUIVALENT (exit 0)``.

Results
-------

=========================================  ==================  ==================
figure                                     release 1.0         this layout
=========================================  ==================  ==================
worst slew on a clock net, TT              91.8 ps (trunk)     48.4 ps
worst slew on a clock net, SS / FF         103.5 / 88.2 ps     60.9 / 43.0 ps
worst register clock pin, TT               42.5 ps             23.7 ps
worst register clock pin, SS / FF          56.8 / 36.8 ps      32.0 / 20.4 ps
worst SRAM clock pin, TT                   32.7 ps             32.0 ps
core_clk skew at the flops, SS / FF        36.2 / 20.7 ps      27.2 / 17.4 ps
core_clk mean insertion, SS                359.7 ps            393.8 ps
SRAM lead at FF                            73.7 to 85.8 ps     84.2 to 90.7 ps
clock tree cells                           1,337               1,942
setup at SS, flow (syndrome loop)          +18.5 (+45.0) ps    +0.3 (+53.4) ps
hold at FF, flow (syndrome loop)           +9.0 (+30.4) ps     +7.2 (+30.7) ps
setup at SS / hold at FF, sign-off         +28.6 / +7.5 ps     +17.9 / +4.9 ps
power of the workload, sign-off            61.6 mW             62.6 mW
static drop VDD / VSS, sign-off            1.79% / 1.50%       1.56% / 1.48%
standard cells, routed                     150,474             152,368
utilization, floorplan check (limit 71%)   67.0%               67.6%
SLVT share                                 14.5%               15.4%
=========================================  ==================  ==================

Clock figures are from the clock report with the flow's extraction, timing
from build/final/timing.rpt and the sign-off run below. The worst setup
path of the flow runs from ring SRAM 3's read data to ``u_intake``; the
SRAM tree reaches that SRAM at 220 ps at SS, and the capturing flop sits
on an early branch of the flop tree.

What was run
------------

* ``make build/final/jacopever_fec.gds`` at 8f5c8f4 from the synthesized
  netlist, after a run of the first attempt at the tree; 13.5 minutes from
  the clock tree stage on.
* ``make check_floorplan vt_share clock_report scan_shift xcheck
  PLACED_STAGE=final`` and ``make image PLACED_STAGE=final``: all pass.
* Sign-off, one group at a time with ``-j 4`` on that layout:

  =====================  ======  =============================================================
  checks                 result  lines of the report
  =====================  ======  =============================================================
  slack, electrical      pass    setup +17.9 ps, hold +4.9 ps; 36 and 13 items (38 minutes)
  drc                    pass    105 of 522 windows, holding 480 spares of 42 clusters, every
                                 kind among them (56 minutes)
  lvs                    pass    7 of 7 items (9 minutes)
  equiv, structure       pass    17853 of 17853 registers proved, the 196 spare flops, which
                                 drive nothing, not among them; 0 unlisted constant outputs,
                                 unread inputs or undriven nets (5 minutes)
  gatesim                pass    24 of 24 runs on the synthesized and the final netlist
                                 (14 minutes)
  power, ir              pass    62.6 mW, of which 10.2 mW in the clock network; drop 1.56%
                                 on VDD (at ``clkbuf_leaf_8_core_clk_sram``) and 1.48% on
                                 VSS (64 minutes)
  =====================  ======  =============================================================

``make drop_maps`` drew doc/images/drop_vdd.png and drop_vss.png again from
that run, with the colour bar now labelled in mV and in percent of the
0.7 V rail. Release 1.0 drew 61.6 mW and dropped 1.79% and 1.50%.

Not run: the whole sign-off, the timing audit (clocks, sdc, constrained,
exceptions) on the routed layout, the bench, coverage and mutants (the RTL
is unchanged), and the hand-off views.
