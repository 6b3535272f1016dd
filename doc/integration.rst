Jacopever-FEC integration notes
===============================

``jacopever_fec`` is handed to chip integration as one flat hard block in
ASAP7: a rectangle of 285.822 um by 178.740 um with its signal pins on M4
and M5 at three edges, its supplies on M9 straps, and a corner that belongs
to the DSP's process and thermal monitor. It runs the decoder on
``core_clk`` at 1.2 GHz and its AHB-Lite slave on ``fabric_clk`` at
500 MHz. Ports, registers and resets are specified in the Jacopever-FEC
interface, and the design in the Jacopever-FEC specification. This page
gives what the parent needs beyond them.

The figures below come from the final layout of release 1.1, built by
``make build/final/jacopever_fec.gds``: 152,368 standard cells besides taps
and fill, 1,568 of them spare cells and 15.4% SLVT, and ten SRAMs. Its
whole sign-off ran at commit d8adbbd and ended with SIGNOFF PASS (run
record "Release 1.1 sign-off"), and gives the power, drop and sign-off
timing figures. Commit 99bab80, tagged ``v1.1``, builds the same final
layout byte for byte; its whole sign-off and its release run (``signoff
run --release``) ended with SIGNOFF PASS too, and its ``make handoff``,
on a clean checkout, gives the port figures and the manifest below. Release 1.0 (``v1.0``, commit 40d58d2)
is the layout that the frozen check compares with.

Changes since release 1.0
-------------------------

Release 1.1 keeps the ports, pin shapes, pin order and outline of release
1.0, which sign-off's frozen check shows against the release 1.0 layout.
Its whole sign-off ran at commit d8adbbd (run record "Release 1.1
sign-off"). The views of release 1.1 differ from those of 1.0 as follows.
``make handoff`` built the views of release 1.1 at commit 99bab80 and
passed its check (largest port difference 1.9 ps at SS, ``ahb_hready``
and ``ahb_hsize``, and 0.3 ps at FF, ``out_data``).

=====================================  ==================  ==================
figure                                 1.0                 1.1
=====================================  ==================  ==================
setup at SS / hold at FF, sign-off     +28.6 / +7.5 ps     +17.9 / +4.9 ps
core_clk insertion at SS, sign-off     not recorded        365 ps
worst clock pin slew at TT             41.3 ps             22.9 ps
worst slew on any clock net at TT      91.8 ps             48.4 ps
core_clk skew at the flops, sign-off   32.6 ps             25.8 ps
power in the drop analysis             61.6 mW             62.6 mW
static drop, VDD / VSS                 1.79 / 1.50%        1.56 / 1.48%
standard cells, routed                 150,474             152,368
spare cells                            none                1,568 (see Spare cells)
core_clk flop insertion at FF, mean    220.6 ps            235.9 ps
in_data hold at FF, ideal edge         +3.6 ps             -9.5 ps
=====================================  ==================  ==================

The last two rows come from the project's clock report and from the hold
figures of ``make check_views`` (an ideal edge at the pin, no input
driver), see Clocks and Port timing. The ``in_data`` row is the one change
of the views that a parent must act on: with the budget's minimum delay of
0 ps and an ideal edge at the pin, 66 of the 128 bits of ``in_data`` miss
hold at FF in release 1.1, by 9.5 ps at worst, where every bit held in
1.0. With the BUFx2 driver of the constraints, which sign-off times, the
same worst bit holds by 4.9 ps.

The clock trees are built again with a slew target on every clock net, so
the insertion delay of ``core_clk`` and the SRAM tree's lead changed (SRAM
lead at FF 84.2 to 90.7 ps, from 73.7 to 85.8). A parent that balances its
clock to the block's views must take the 1.1 views.

Outline and keep-out
--------------------

The die is 285.822 um by 178.740 um, with the core 1.08 um inside it on
every side. The keep-out is the north-east corner, 20% of the width by 30%
of the height: x from 228.658 um to the east edge and y from 125.118 um to
the north edge, 57.164 um by 53.622 um. It holds no cell, SRAM, supply
strap or pin of the block. The block's own signal routes cross it on M6 and
M7 only. The floorplan check of the final layout (``make check_floorplan
PLACED_STAGE=final``, layout of release 1.1 built at commit 99bab80) found
no cell or row, no supply shape and no signal wire below M6 inside it.

The abstract keeps the full rectangle as the block's outline, since the
kit's technology LEF defines no overlap layer for a rectilinear outline.
Its obstructions cover the whole die on M6 and M7. On every other layer it
uses (M1 to M5, M8, M9 and the threshold implants) they leave the corner
open, so that the monitor can be placed there and the parent can wire it on
M1 to M5 and run its own M8 and M9 over it. The monitor instance overlaps
the block's outline, which the parent's placement checks must allow.

Pins
----

Every signal pin is 0.024 um wide and 0.084 um deep, on the die edge.

=====  =====  ===========================================  =====================
edge   layer  ports                                        span along the edge
=====  =====  ===========================================  =====================
west   M4     ``in_data``, ``in_valid``, ``in_first``       y 95.916 to 128.652
east   M4     ``out_data``, ``out_valid``, ``out_first``    y 63.564 to 75.948
south  M5     AHB-Lite, clocks, resets, scan                x 2.028 to 282.924
=====  =====  ===========================================  =====================

No pin is on the north edge. The order of the bits along an edge is the
pin placer's, within the span that the floorplan gives each group, and not
the bit index. The bits of ``ahb_hwdata`` and ``ahb_htrans[0]`` that the
register map leaves unread lie at both ends of the south edge. The full
order is in Pin order below.

The supply pins are the M9 straps, 2.0 um wide, one of each rail every
6.3 um, so that a VDD and a VSS strap stand 3.15 um apart from centre to
centre. VDD has 44 straps centred at x = 8.23 + 6.3 k um (k = 0 to 43) and
VSS has 45 at x = 5.08 + 6.3 k um (k = 0 to 44). They run from y = 1.071 um
to 177.669 um. The nine of each rail from x = 228.73 um (VDD) and
x = 231.88 um (VSS) eastwards stop at y = 124.118 um, 1 um short of the
keep-out. M8 carries horizontal straps of the same width and pitch below
them, VDD at y = 8.23 + 6.3 k um and VSS at y = 5.08 + 6.3 k um, which stop
short of the keep-out in the same way.

The grid below the supply pins is the block's own and needs nothing from
the parent:

=====  ==============================  ==========  ==========================
layer  straps                          width (um)  pitch per rail (um)
=====  ==============================  ==========  ==========================
M9     upright, supply pins            2.0         6.3
M8     horizontal                      2.0         6.3
M7     upright                         0.544       10.8, and macro grids
M6     horizontal                      0.288       10.8
M5     upright                         0.12        5.4
M5     upright, over each SRAM         0.6         2.16 (banks), 4.32 (ring)
M1/M2  cell rails                      0.018       every row
=====  ==============================  ==========  ==========================

Over each SRAM the macro grid adds M7 straps every 4.32 um (banks) or
8.64 um (ring SRAMs) per rail, centred on the SRAM and clear of its pin
edge.

Power
-----

The block has one supply, VDD at 0.7 V nominal (0.63 V at SS), and VSS.
The drop analysis assumes one bump per rail on a 50 um square grid, each
feeding its rail at one point on the M9 strap of that rail nearest to it.
The VDD grid starts over the first VDD strap (x = 8.23 um) at y = 25 um and
the VSS grid over the VSS strap next east of it (x = 11.38 um) at y = 50 um,
so that the rails interleave. Each bump lands on the strap of its rail
nearest to the 50 um grid point, which puts the bumps of a row 50.4 um
(eight straps) apart. Over the keep-out there is no strap and no bump,
which leaves 22 VDD and 17 VSS points:

=====  ==============================================  =====================
rail   x (um)                                          y (um)
=====  ==============================================  =====================
VDD    8.23, 58.63, 109.03, 159.43, 209.83, 260.23     25, 75
VDD    8.23, 58.63, 109.03, 159.43, 209.83             125, 175
VSS    11.38, 61.78, 112.18, 162.58, 212.98, 263.38    50, 100
VSS    11.38, 61.78, 112.18, 162.58, 212.98            150
=====  ==============================================  =====================

The sign-off configuration lists them as its sources, and
scripts/bump_sources.py writes them there from the power grid's DEF.

=====================================  ============================================
figure                                 value
=====================================  ============================================
power of the block                     62.6 mW with the bench workload's activity
current per rail                       89 mA at 0.7 V
static drop, VDD                       1.56% worst (10.9 mV), 0.53% median
static drop, VSS                       1.48% worst (10.3 mV), 0.47% median
=====================================  ============================================

These figures come from the whole sign-off run of commit d8adbbd (run
record "Release 1.1 sign-off"); the release run of commit 99bab80 gave the
same. The medians are over the supply pins of every cell in the sign-off's
voltage files of the release run. The worst drop of VDD lies at the clock
buffer ``clkbuf_leaf_8_core_clk_sram`` at (140.5, 57.0) um, and that of VSS
at the clock buffer ``clkbuf_0__019891_`` at (117.5, 74.0) um: 3.5 um
east and 2.8 um west of the bank cluster (x from 120.3 to 137.0 um). The drop maps are doc/images/drop_vdd.png and
drop_vss.png.

The specification allows the block 2% per rail, and the parent's own drop
adds to the block's. Each SRAM is counted at its stated power alone (3.0 mW
for each 64x256 and 1.5 mW for each 128x64), because its timing view is
built without the abstract model's power tables, so the power and drop
figures are estimates.

Clocks
------

Both clocks enter on the south edge, ``core_clk`` at x = 153.516 um and
``fabric_clk`` at x = 243.564 um, and are asynchronous to each other. From
the clock pin, the flop tree of each clock has the insertion delays below,
late arrivals with extracted parasitics and the BUFx2 driver that the
constraints put on the pin (``make clock_report PLACED_STAGE=final`` on
the final layout of commit 99bab80, the layout of release 1.1). The flops
include the 196 spare flops on ``core_clk``.

============  ======  =====  =====  ======  ======  =========
clock         corner  flops  mean   least   most    skew
============  ======  =====  =====  ======  ======  =========
core_clk      SS      17771  393.8  382.3   409.5   27.2
core_clk      FF      17771  235.9  228.7   246.1   17.4
fabric_clk    SS      278    155.6  154.7   156.2   1.5
fabric_clk    FF      278    89.1   88.2    90.9    2.7
============  ======  =====  =====  ======  ======  =========

Times are in ps. The ten SRAMs hang on a tree of their own from
``core_clk``, and the flop tree is delayed behind it, so that each SRAM is
clocked ahead of the flops that drive its inputs. The lead meets the SRAMs'
50 ps input hold without a hold buffer on each input.

======  ===================  =================  =====================
corner  SRAM clock arrival   before flop mean   lead over its flops
======  ===================  =================  =====================
SS      220.1 to 228.2       165.6 to 173.7     142.5 to 154.3
FF      134.5 to 138.7       97.2 to 101.4      84.2 to 90.7
======  ===================  =================  =====================

The clock report requires a lead of 60 ps at FF. Routing takes up to 9 ps
of the lead, so the clock tree stage adds delay buffers ahead of the flop
tree's root until every SRAM leads by 70 ps at FF on estimated parasitics.
On this layout three buffers did it (83.0 ps after the clock tree, against
69.0 ps with two), and with the final extraction the least lead is 84.2 ps
(ring SRAM 2). Release 1.0 needed one buffer, with a least lead of 73.7
ps; the tree of release 1.1 is built with a slew target on every clock
net.

The timing views carry the insertion as clock tree paths on the clock pins,
which the timer adds only where the parent's clocks are propagated. With
ideal clocks the views' port slacks shift by the whole insertion, so a
parent times the block with propagated clocks and puts no latency of its
own on the block's clock pins.

Resets
------

Each clock has an active-low reset pin, asynchronous at the pin, which
passes a two-stage synchronizer on its own clock. A domain is in reset from
the third rising edge of its clock at which the pin is low, and a stream
word or an AHB address phase sampled at the third rising edge at which the
pin is high, or later, is taken as normal. Both clocks must run while a
reset is asserted. Either reset may be asserted alone.

=================  =========================================================================
reset              seen at the ports
=================  =========================================================================
``core_rst_n``     Input words are ignored and ``out_valid``, ``out_first`` and ``out_data``
                   are low while the domain is in reset. After it the intake waits for a
                   word with ``in_first``, numbers that tile 0, and the first output tile
                   leaves during the sweep of tile 10. Columns of tiles 0 to 2 that lie in
                   no decoded codeword leave as received. The AHB slave keeps serving, and
                   the counters read their last snapshot until the first snapshot after the
                   reset. STATUS.CORE_READY follows the core reset two to three fabric
                   cycles late.
``fabric_rst_n``   No AHB transfer is accepted while the domain is in reset:
                   ``ahb_hreadyout`` is high, ``ahb_hresp`` low and ``ahb_hrdata`` zero.
                   CONTROL returns to ENABLE = 1 and the shadow registers read zero until
                   the next snapshot. The streams go on without a break, and a change of
                   ENABLE takes effect at the next sweep start.
=================  =========================================================================

The specification's Reset of one domain section and the interface's Resets
section define this fully.

Window restart
--------------

When error bursts far above the threshold leave the sweeps too far behind
the line, the block restarts its decoding window instead of losing the
tile stream. No port signals a restart, and none needs a response from the
parent. The input is taken as before, with no backpressure. The output keeps
its framing: every tile leaves once, in order, as 64 words with
``out_first`` on word 0, in the sweep of the tile ten after it, so the
output's tile period and latency stay as in normal operation. Only the
content changes. The tiles that the block had fallen behind on leave partly
decoded, the next four (from the restart tile R) are corrected only through
the tiles after them, and from tile R on the output equals that of a block
reset before tile R.

The parent sees a restart in the registers: RESTARTS counts it, and
RESTART_POINT holds tile R, the cut index and the low byte of RESTARTS, so
that one read shows whether a restart was missed. STATUS.OVERRUN is set
only if the schedule reached a limit of the intake in spite of a restart,
after which the output is not defined until a core reset. The
specification's Window restart section and the interface's Input stream and
Registers sections define this fully.

Port timing
-----------

The budgets are set in the constraints by mode and count from the mean
clock arrival at the block's registers, which the hand-off constraints name
as one reference register of each clock. Seen from the block's clock pin,
an input budget therefore ends and an output budget starts at the clock
edge plus that register's insertion (about the mean in the table above).

============================  ==========  ===============  ===============  ===============
ports                         clock       func             shift            driver or load
============================  ==========  ===============  ===============  ===============
``in_*``                      core_clk    input 355 ps     input 4,000 ps   BUFx2
``out_*``                     core_clk    output 444 ps    output 4,000 ps  10 fF
``ahb_*`` inputs              fabric_clk  input 1,100 ps   input 4,000 ps   BUFx2
``ahb_*`` outputs             fabric_clk  output 1,000 ps  output 4,000 ps  5 fF
``scan_core_in``              core_clk    input 333 ps     input 4,000 ps   BUFx2
``scan_core_out``             core_clk    output 333 ps    output 4,000 ps  5 fF
``scan_fabric_in``            fabric_clk  input 800 ps     input 4,000 ps   BUFx2
``scan_fabric_out``           fabric_clk  output 800 ps    output 4,000 ps  5 fF
``core_rst_n``                core_clk    bound 833 ps     bound 10 ns      BUFx2
``fabric_rst_n``              fabric_clk  bound 2,000 ps   bound 10 ns      BUFx2
``scan_en``, ``scan_mode``                held at 0        held at 1        BUFx2
============================  ==========  ===============  ===============  ===============

Every input and output but the reset pins also has a minimum delay of
0 ps, for hold. The scan ports are idle in the functional mode and are held
there to 40% of their clock's period, as in shift. A bound is a maximum
delay from the pin that ignores clock latency and has no hold check,
because the reset pins are asynchronous. In shift the reset pins also have
an input delay of 4,000 ps, and both clocks run at 10 ns.

The slack that each port leaves, setup at SS and hold at FF, on the routed
netlist with its SPEF and the functional constraints without their input
drivers, as the timing views see the ports (``make handoff``, commit
99bab80, on the layout of release 1.1), in ps, for the worst bit of each
port:

=====================  ======  =====  =====================  ======  =====
input                  setup   hold   output                 setup   hold
=====================  ======  =====  =====================  ======  =====
``in_data``            196.3   -9.5   ``out_data``           30.9    64.2
``in_valid``           179.1   58.6   ``out_valid``          81.4    93.6
``in_first``           196.5   55.3   ``out_first``          129.3   68.1
``ahb_haddr``          468.1   18.6   ``ahb_hrdata``         776.8   38.0
``ahb_hsize``          460.9   33.5   ``ahb_hresp``          803.4   36.9
``ahb_htrans[1]``      500.6   15.7   ``ahb_hreadyout``      801.6   37.7
``ahb_hwdata[0]``      628.9   19.2   ``scan_core_out``      138.5   34.1
``ahb_hsel``           492.2   31.2   ``scan_fabric_out``    951.3   61.0
``ahb_hready``         502.4   16.2
``ahb_hwrite``         510.8   17.0
``scan_core_in``       253.1   12.7
``scan_fabric_in``     1006.3  19.4
=====================  ======  =====  =====================  ======  =====

A parent that gives each port exactly its budgets sees these slacks. The
reset pins leave 692.4 ps (``core_rst_n``) and 1876.9 ps (``fabric_rst_n``)
of setup against their clock, without the bound, and have no hold check.

The hold of ``in_data`` is the thinnest, and in release 1.1 it is below
zero with an ideal edge at the pin. At FF its worst bit, ``in_data[69]``,
misses hold by 9.5 ps, the next by 9.0 ps (``in_data[68]``), and 66 of the
128 bits are below 0 ps (budgets_ff.rpt of ``make check_views``). In
release 1.0 the worst bit held by 3.6 ps (``in_data[6]``, which now reads
-4.2 ps). The flow's hold repair and sign-off time the inputs with the
BUFx2 driver of the constraints, and with it the same worst bit holds by
4.9 ps at FF and 21.1 ps at SS (sign-off's hold check of both modes; the
flow's own final timing, build/final/timing.rpt, gives no ``core_clk``
hold path below 7.2 ps at FF). A parent must therefore bring each bit of
``in_data`` to the pin at least 9.5 ps after the edge that the budget's
minimum delay of 0 ps names, at FF, or drive it no faster than a BUFx2
does; any hold margin beyond that is on the parent's side. This is listed
under Open items.

Scan
----

``scan_mode`` and ``scan_en`` must be low in functional operation. For
scan shift both are held high and both clocks run at 10 ns (100 MHz).
``scan_mode`` also bypasses the reset synchronizers, so the reset pins act
directly in scan. Every flop is a scan flop in a chain of its own clock
domain, stitched by placement. Each scan flop shifts out its inverted
state, so a chain of odd length inverts.

=====================  ======================  ==========  =====  ========
input                  output                  clock       flops  polarity
=====================  ======================  ==========  =====  ========
``scan_core_in[0]``    ``scan_core_out[0]``    core_clk    2196   true
``scan_core_in[1]``    ``scan_core_out[1]``    core_clk    2197   inverted
``scan_core_in[2]``    ``scan_core_out[2]``    core_clk    2197   inverted
``scan_core_in[3]``    ``scan_core_out[3]``    core_clk    2197   inverted
``scan_core_in[4]``    ``scan_core_out[4]``    core_clk    2197   inverted
``scan_core_in[5]``    ``scan_core_out[5]``    core_clk    2197   inverted
``scan_core_in[6]``    ``scan_core_out[6]``    core_clk    2197   inverted
``scan_core_in[7]``    ``scan_core_out[7]``    core_clk    2197   inverted
``scan_fabric_in``     ``scan_fabric_out``     fabric_clk  278    true
=====================  ======================  ==========  =====  ========

The chains were traced in the final netlist and flushed in simulation
(``make scan_shift``, layout of release 1.1 built at commit 99bab80). The
trace found all 17,853 flops on them, with the 196 spare flops left out, and the flush saw no mismatch with the resets asserted or
released. A full load of the longest chain takes 2197 shift cycles, 22.0 us
at 10 ns. No chain ends on the first stage of a synchronizer. The stitching
follows a flop's data input through one logic gate besides buffers and
inverters, so that a first stage behind a synchronous reset gate (the
fabric's request synchronizer) is kept off a chain's end as well.

Registers
---------

The AHB-Lite slave and its register map (offsets 0x00 to 0x28, ERROR from
0x2C) are specified in the Jacopever-FEC interface, sections AHB-Lite slave
and Registers.

Views
-----

``make handoff`` writes the views into build/handoff/ from the final
database in build/final/, checks them, and writes manifest.txt there with
the commit (``git describe --always --dirty``), the time of the run, the
check's verdict and a checksum of each file. Nothing of build/ is committed.
The run for release 1.1, on a clean checkout of commit 99bab80 with an
empty build/, in which make built every stage from synthesis first, wrote
this manifest (``v1.0-34-g99bab80`` is commit 99bab80)::

  commit    v1.0-34-g99bab80
  run       make handoff at 2026-12-21 11:21:41 UTC, from build/final/jacopever_fec.odb of 2026-12-21 11:19:08 UTC
  check     VIEWS PASS: setup at SS, every timed port within 5.0 ps
  check     VIEWS PASS: hold at FF, every timed port within 5.0 ps

=============================  ===========  ========================================  ==========================================================
file                           bytes        sha1                                      content
=============================  ===========  ========================================  ==========================================================
jacopever_fec.gds              251,458,622  e70f5a1ccb69ac708ebd8404a7c560102b56568a  merged layout with fill, the file that sign-off reads (a link)
jacopever_fec.lef              61,430       33d202c26a809ce9d290bf7cfa315033963c15be  abstract: outline, pins, M9 supply pins, obstructions as above
jacopever_fec.v                19,364,900   30b4e591bc296a47298cc4ce685fc374f1ceef43  final netlist without fill and tap cells
jacopever_fec_physical.v       55,381,166   ce22381a142aaef210f04f27f2fc8ed21e6e144c  final netlist with every cell and the supply connections
jacopever_fec_ss.lib           857,601      e5f641705218865b8d7ccf89eb68436c9592ac33  timing view at SS (0.63 V, 100 C), for setup
jacopever_fec_ff.lib           870,921      672f37f41b9cd4fce0461f03890380de55ed3d70  timing view at FF, for hold
jacopever_fec_tt.lib           859,313      2d83770ca848d3006e600c13bbe6170014735528  timing view at TT
jacopever_fec_ss.spef          241,572,147  44a5aa32e124b8385a0c8430d7239b98f22d9982  final extraction, for SS
jacopever_fec_ff.spef          241,572,147  44a5aa32e124b8385a0c8430d7239b98f22d9982  final extraction, for FF
jacopever_fec_tt.spef          241,572,147  44a5aa32e124b8385a0c8430d7239b98f22d9982  final extraction, for TT
jacopever_fec_func.sdc         654,920      43ff84a5ce114b04ed1d681828861e8ed9ad06a6  functional constraints, standalone
jacopever_fec_shift.sdc        174,431      ee0ad32b92b79d9e2904be0c8ea001af9a16f256  scan shift constraints, standalone
=============================  ===========  ========================================  ==========================================================

The views of release 1.0 came from a clean checkout of commit 40d58d2 in
the same way (run record "Release 1.0 sign-off").

The GDS and the extraction are links to the final files. ASAP7's extraction
rules have a single RC corner, and the flow extracts once, so the three
SPEF files are the same nominal extraction: there is no maximum-RC file for
SS and no minimum-RC file for FF. Sign-off, too, has one set of rules for
ASAP7.

The constraint files are written by the timer after it has read the
project's constraints on the final layout with both corners loaded, so the
budgets stand as numbers against their clocks and their reference
registers, and the files source nothing. Their ``set_driving_cell`` lines
name the SS library of the BUFx2 (``asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``),
so a session that loads the FF libraries alone must drop that
``-library`` option. Each timing view is written in a session with one
corner loaded, from the functional constraints less their
``set_driving_cell`` lines, because a model can count an input driver into
every arc. The views are written in the functional mode. Their scan port
arcs serve scan shift at 10 ns as well, but they do not carry the direct
reset paths that ``scan_mode`` opens.

The views' clock-to-output arcs carry no derate: a parent applies its own
5% to the block as to any cell, and the check does so. The SRAMs have
typical timing views only, the kit's abstract models without their power
tables (``make macro_views`` writes them to build/macros), so the block's
timing views rest on abstract SRAM models.

``make check_views`` reads the views together, for setup at SS and for hold
at FF. At each corner it times the routed netlist with its SPEF, then a
wrapper of that corner's timing view with the tech LEF and the abstract,
whose pins must match the view's. Each port of the view is given the
arrival or required time that the netlist had at the pin, and its slack
must come within 5 ps of the netlist's. Ports without a path (the clocks,
``scan_en`` and ``scan_mode`` under case analysis, the unread AHB inputs,
and the reset pins for hold) must have none in the view either. The reset
pins' bounds are set aside there, because a model folds the clock
insertion into its setup arc and cannot carry a bound that ignores clock
latency. On the final layout of release 1.1 (commit 99bab80) every port
came within 1.9 ps at SS (``ahb_hready`` and ``ahb_hsize``) and within
0.3 ps at FF (``out_data``); on that of commit 1e5a081, within 1.8 and 0.4
ps. The record
"Hand-off views and their check" gives the runs and the views that failed
the check. This check is the project's own and is not part of sign-off.

``make pin_table`` writes the table of Pin order below from the final DEF.

Spare cells
-----------

The block carries spare cells, so that a late fix can be made in metal
alone, without a change to the base layers. There are 98 clusters of 16
cells, 1,568 cells in all and 1.03% of the block's 152,368 standard cells
(final layout of commit d8adbbd). Every spare is named ``spare_N_KIND``,
where N is the cluster from 0 to 97 and KIND is one of the names below.

======================  ================  ===========  ======
kind (name)             cell              per cluster  in all
======================  ================  ===========  ======
``nand_0``, ``nand_1``  NAND2x1           2            196
``nor_0``, ``nor_1``    NOR2x1            2            196
``inv_small``           INVx1             1            98
``inv_large``           INVx3             1            98
``buf_small``           BUFx2             1            98
``buf_large``           BUFx4             1            98
``xor``                 XOR2x1            1            98
``aoi``                 AOI21x1           1            98
``oai``                 OAI21x1           1            98
``mux``                 AO22x1            1            98
``flop_0``, ``flop_1``  SDFHx1            2            196
``tielo``, ``tiehi``    TIELOx1, TIEHIx1  1 each       196
======================  ================  ===========  ======

ASAP7 has no 2:1 multiplexer cell. The ``mux`` is an AO22 (Y = A1 A2 + B1
B2), which becomes one with the select on A1 and, through the cluster's
``inv_small``, its complement on B1. All cells are LVT. In each cluster the
inputs of the NOR2 and OAI21 cells are tied to the net ``spare_N_high`` of
the cluster's TIEHI, and every other input, the flops' D, SI and SE among
them, to the net ``spare_N_low`` of its TIELO. Outputs are left open. The
flops' CLK pins are sinks of the ``core_clk`` tree, balanced with the
block's other flops, so that a fix with a spare flop needs no clock wire.
They are on no scan chain, and their QN is open. A spare flop cannot serve
the ``fabric_clk`` domain without a new clock connection.

The clusters stand on a square grid of 18.8 um pitch, wherever a whole
cluster (two rows, 4.2 um long) lies on rows clear of the keep-out, the
SRAMs and their 2 um halos. The table gives the centre of each planned
cluster in um. Placement moved the cells by at most 2.9 um from there, and
the final DEF gives each cell's place.

========  =======  ====================================================================
clusters  y        x
========  =======  ====================================================================
0 to 13   4.9      20.8, 39.6, 58.3, 77.1, 95.9, 114.7, 133.5, 152.3, 171.1, 189.9,
                   208.7, 227.5, 246.3, 265.1
14 to 27  23.5     20.8, 39.6, 58.3, 77.1, 95.9, 114.7, 133.5, 152.3, 171.1, 189.9,
                   208.7, 227.5, 246.3, 265.1
28 to 40  42.4     20.8, 39.6, 58.3, 77.1, 95.9, 114.7, 152.3, 171.1, 189.9, 208.7,
                   227.5, 246.3, 265.1
41 to 53  61.3     20.8, 39.6, 58.3, 77.1, 95.9, 114.7, 152.3, 171.1, 189.9, 208.7,
                   227.5, 246.3, 265.1
54 to 63  79.9     20.8, 39.6, 58.3, 77.1, 95.9, 114.7, 152.3, 171.1, 189.9, 246.3
64 to 74  98.8     20.8, 39.6, 58.3, 77.1, 95.9, 114.7, 133.5, 152.3, 171.1, 189.9, 246.3
75 to 85  117.5    20.8, 39.6, 58.3, 77.1, 95.9, 114.7, 133.5, 152.3, 171.1, 189.9, 246.3
86 to 89  136.3    39.6, 133.5, 189.9, 208.7
90 to 93  155.2    39.6, 133.5, 189.9, 208.7
94 to 97  173.9    39.6, 133.5, 189.9, 208.7
========  =======  ====================================================================

Clusters are numbered from the south-west corner, west to east within a
row and rows from south to north. The gaps are the bank cluster in the
centre (x 133.5 at y 42.4 to 79.9), the ring pair south of the keep-out
(x 208.7, 227.5 and 265.1 from y 79.9 up, with its channel at 246.3 open),
the ring SRAMs along the north edge and the keep-out.

A metal-only fix is made on the final database as an ECO. The fix picks
the spare of the needed kind in the cluster nearest the logic it changes.
The spare's inputs are taken off the tie nets and joined to the new
signals, and its output to the loads that it must drive. Inputs that the
function leaves unused stay on the cluster's tie nets, for example one
NAND2 input on ``spare_N_high`` to make an inverter. The nets whose pins
changed lose their wires and are routed again (incremental global routing,
then detailed routing). No cell is added, moved or resized, so diffusion,
poly and the cells' own layers are those of the released block, and the
change lies in the routing layers M2 to M7 and the vias down to the cells'
M1 pins. Sign-off's frozen
check with ``base_layers`` against the released database then shows that
the base layers are unchanged. The gates and tie cells carry dont_touch,
so that the flow's repairs leave them. The flops do not, because the clock
tree builder must reconnect their clocks, but they have no data path
before a fix, and every build so far has left them whole: the floorplan
check of the final layout (``make check_floorplan PLACED_STAGE=final``)
finds every cluster complete, with each cell at its own size.

Open items
----------

The whole sign-off of commit d8adbbd and the release run of commit 99bab80
ended with SIGNOFF PASS (run record "Release 1.1 sign-off"). The project's
own items open in signoff/pending are these:

* Correction latency: the limit of 11 cycles is counted in every core
  cycle. The workload's longest latency is 10 cycles, but consecutive
  indices that each send more than four deltas to one bank take up to 15,
  and the thirty indices of sixteen deltas in the testbench's stale run 25.
* Sweeps above 85 cycles: two steady-state sweeps of 86 and 91 cycles in a
  20,000-tile run, and start-up sweeps up to 92 cycles, which SWEEP_MAX
  leaves out.
* Ring budget: the testbench's burst run restarts for each burst and
  passes, but the ring budget is not held by construction: the hold cycles
  reach 21 and the waits of the output's reads 64 cycles, against a budget
  of 16 (specification, Ring budget, with the three designs worked through
  for release 1.1). A sweep held long by flips and deltas late in a tile
  period, with or without a restart, can let the intake overwrite a ring
  word that has not been sent and set OVERRUN, after which the output is
  undefined until a core reset. ``make ring_budget`` at the tag builds two
  such cases, which fail (run record "Ring budget of a window restart").
  The RTL after release 1.1 mends this with a ring watch whose bound holds
  by construction, since a flip write then takes at most four cycles
  (``make flip_bound``); it is laid out and signed off again, but not
  released, and these notes and the hand-off views do not cover it (run
  records "Ring watch" and "Ring write bound").
* Four mutants survive the mutation check of both release 1.1 runs, within
  its bars (30 of 30 and 16 of 20 caught): 92, 103, 106 and 107, with their
  arguments in the run record "Mutants".

Outside signoff/pending:

* ``in_data`` hold with an ideal edge at the pin: -9.5 ps at FF at worst,
  66 of 128 bits below 0 (see Port timing). Sign-off, which times the
  BUFx2 driver of the constraints, passes with 4.9 ps. The parent must
  supply the rest.

The clock slew at the register and SRAM clock pins is at most 22.9 ps at
TT by sign-off's clock check, and every clock net, tree buffer inputs
included, is within 60 ps (48.4 ps at worst at TT, own clock report). In
release 1.0 one trunk net of ``core_clk`` reached 91.8 ps at TT at the
inputs of its four tree buffers.

The project's own checks pass on this layout (``make clock_report xcheck
check_floorplan vt_share scan_shift PLACED_STAGE=final``, in the whole run
at commit d8adbbd). Utilization is 62.1% at the floorplan and 67.6% in the
final layout, where the floorplan check allows 65.0% and 71.0% for the
frozen outline.

Not checked for the hand-off: the TT timing view against the netlist, setup
at FF and hold at SS at the ports, and any timing view against the shift
constraints.

Pin order
---------

Signal pins by edge, from south to north on the west and east edges and
from west to east on the south edge, with their positions along the edge
in um. Bits of one port that stand next to each other in index order share
a row. The table is generated by scripts/pin_table.py from the final DEF
(``make pin_table``, layout of commit 1e5a081) and is not edited by hand.
Release 1.1 keeps every pin, by sign-off's frozen check.

.. pin table, generated by scripts/pin_table.py from the final DEF; do not edit by hand

=====  =====  =================  ==================
edge   layer  port               position (um)
=====  =====  =================  ==================
west   M4     in_data[1]         95.916
west   M4     in_data[117]       96.012
west   M4     in_data[21]        96.108
west   M4     in_data[69]        96.204
west   M4     in_data[77]        96.300
west   M4     in_data[68]        96.396
west   M4     in_data[9]         96.684
west   M4     in_data[29]        96.780
west   M4     in_data[125]       97.356
west   M4     in_data[8]         97.452
west   M4     in_data[121]       99.084
west   M4     in_data[88]        99.948
west   M4     in_data[120]       100.428
west   M4     in_data[124]       100.908
west   M4     in_data[112:113]   102.348 to 102.444
west   M4     in_data[84]        102.732
west   M4     in_data[101]       102.828
west   M4     in_data[93]        102.924
west   M4     in_data[0]         103.020
west   M4     in_data[72:73]     103.212 to 103.308
west   M4     in_data[116]       103.404
west   M4     in_data[64]        103.500
west   M4     in_data[32]        103.596
west   M4     in_data[96:97]     103.692 to 104.268
west   M4     in_data[24]        104.364
west   M4     in_data[80]        104.460
west   M4     in_data[105]       104.844
west   M4     in_data[109:108]   104.940 to 105.036
west   M4     in_data[92]        105.132
west   M4     in_data[76]        105.228
west   M4     in_data[33]        105.420
west   M4     in_data[104]       107.148
west   M4     in_data[100]       108.012
west   M4     in_data[26]        108.588
west   M4     in_data[4]         108.876
west   M4     in_data[40]        109.068
west   M4     in_data[56]        109.164
west   M4     in_data[94]        109.356
west   M4     in_data[122]       109.452
west   M4     in_data[126]       109.644
west   M4     in_data[20]        109.836
west   M4     in_data[37]        109.932
west   M4     in_data[30]        110.028
west   M4     in_data[46]        110.412
west   M4     in_data[118]       110.700
west   M4     in_data[110]       110.796
west   M4     in_data[114]       110.892
west   M4     in_data[42]        111.084
west   M4     in_data[70]        111.564
west   M4     in_data[102]       111.660
west   M4     in_data[106]       111.756
west   M4     in_data[52]        111.852
west   M4     in_data[54]        111.948
west   M4     in_data[36]        112.428
west   M4     in_data[13]        112.524
west   M4     in_data[38]        112.620
west   M4     in_data[34]        112.812
west   M4     in_data[58]        112.908
west   M4     in_data[90]        113.004
west   M4     in_data[49]        113.964
west   M4     in_data[45]        114.060
west   M4     in_data[98]        114.156
west   M4     in_data[22]        114.252
west   M4     in_data[61]        114.636
west   M4     in_data[86]        114.732
west   M4     in_data[41]        114.828
west   M4     in_data[78]        115.020
west   M4     in_data[6]         115.308
west   M4     in_data[65]        115.404
west   M4     in_data[28]        115.500
west   M4     in_data[53]        115.884
west   M4     in_data[48]        115.980
west   M4     in_data[85]        116.076
west   M4     in_data[10]        116.652
west   M4     in_data[5]         116.844
west   M4     in_data[74]        117.228
west   M4     in_data[14]        117.900
west   M4     in_data[44]        118.092
west   M4     in_data[123]       118.668
west   M4     in_data[81]        118.764
west   M4     in_data[66]        118.860
west   M4     in_data[115]       119.244
west   M4     in_data[119]       119.340
west   M4     in_data[17:16]     119.436 to 119.532
west   M4     in_data[127]       119.724
west   M4     in_data[57]        119.820
west   M4     in_data[25]        120.204
west   M4     in_data[12]        120.300
west   M4     in_data[2]         120.588
west   M4     in_data[89]        120.876
west   M4     in_data[50]        120.972
west   M4     in_data[62]        121.356
west   M4     in_data[60]        121.548
west   M4     in_data[18]        121.644
west   M4     in_data[59]        122.508
west   M4     in_data[63]        122.604
west   M4     in_data[82]        122.796
west   M4     in_data[95]        123.756
west   M4     in_data[91]        124.236
west   M4     in_data[31]        124.428
west   M4     in_data[27]        124.620
west   M4     in_data[55]        125.292
west   M4     in_data[111]       125.676
west   M4     in_data[51]        125.772
west   M4     in_data[23]        126.252
west   M4     in_data[103]       126.540
west   M4     in_data[7]         126.636
west   M4     in_data[19]        126.732
west   M4     in_data[83]        126.828
west   M4     in_data[107]       126.924
west   M4     in_data[15]        127.020
west   M4     in_data[99]        127.116
west   M4     in_data[47]        127.212
west   M4     in_data[3]         127.308
west   M4     in_data[39]        127.404
west   M4     in_data[87]        127.500
west   M4     in_data[43]        127.596
west   M4     in_data[11]        127.692
west   M4     in_data[71]        127.788
west   M4     in_data[75]        127.884
west   M4     in_data[35]        127.980
west   M4     in_data[67]        128.076
west   M4     in_data[79]        128.172
west   M4     in_valid           128.556
west   M4     in_first           128.652
south  M5     ahb_htrans[0]      2.028
south  M5     ahb_hwdata[10:16]  2.124 to 2.700
south  M5     scan_core_in[0]    11.004
south  M5     scan_core_out[0]   40.236
south  M5     scan_core_in[1]    49.260
south  M5     scan_core_out[1]   57.996
south  M5     scan_core_in[2]    81.228
south  M5     scan_core_out[2]   86.316
south  M5     scan_core_in[3]    114.156
south  M5     core_rst_n         127.212
south  M5     scan_core_out[3]   146.460
south  M5     core_clk           153.516
south  M5     scan_core_in[4]    157.932
south  M5     scan_mode          164.556
south  M5     scan_en            172.140
south  M5     scan_core_out[4]   172.284
south  M5     scan_core_in[5]    186.492
south  M5     scan_core_out[5]   196.476
south  M5     scan_core_in[6]    209.244
south  M5     scan_core_out[6]   228.252
south  M5     fabric_rst_n       238.476
south  M5     ahb_hrdata[4:3]    238.956 to 239.148
south  M5     ahb_hrdata[5]      239.244
south  M5     ahb_hrdata[2]      239.340
south  M5     ahb_hrdata[7]      239.436
south  M5     ahb_hwdata[0]      240.012
south  M5     ahb_hrdata[13]     240.204
south  M5     ahb_hreadyout      240.300
south  M5     ahb_htrans[1]      240.396
south  M5     ahb_hwrite         240.492
south  M5     ahb_hready         240.588
south  M5     ahb_hsel           240.684
south  M5     ahb_haddr[0]       240.780
south  M5     ahb_hsize[1]       240.876
south  M5     ahb_haddr[7:5]     240.972 to 241.164
south  M5     ahb_hrdata[1]      241.260
south  M5     ahb_hsize[2]       241.356
south  M5     ahb_haddr[4]       241.452
south  M5     ahb_hsize[0]       241.548
south  M5     ahb_haddr[1]       241.644
south  M5     ahb_hrdata[6]      241.740
south  M5     ahb_hrdata[0]      241.836
south  M5     ahb_hresp          242.508
south  M5     ahb_hrdata[9:10]   242.700 to 243.180
south  M5     ahb_hrdata[8]      243.276
south  M5     fabric_clk         243.564
south  M5     ahb_hrdata[14]     243.660
south  M5     ahb_hrdata[11]     243.756
south  M5     scan_fabric_in     243.996
south  M5     ahb_hrdata[12]     244.140
south  M5     ahb_haddr[3:2]     244.428 to 244.716
south  M5     ahb_hrdata[15]     246.444
south  M5     ahb_hrdata[17]     247.212
south  M5     ahb_hrdata[22]     247.308
south  M5     ahb_hrdata[18]     247.404
south  M5     ahb_hrdata[30]     248.172
south  M5     ahb_hrdata[25]     248.268
south  M5     ahb_hrdata[27]     248.556
south  M5     ahb_hrdata[16]     248.652
south  M5     ahb_hrdata[19]     249.132
south  M5     ahb_hrdata[29:28]  249.516 to 249.900
south  M5     ahb_hrdata[21]     249.996
south  M5     ahb_hrdata[31]     250.092
south  M5     ahb_hrdata[23:24]  250.188 to 250.860
south  M5     ahb_hrdata[20]     250.956
south  M5     ahb_hrdata[26]     251.052
south  M5     scan_core_in[7]    256.524
south  M5     scan_fabric_out    260.076
south  M5     scan_core_out[7]   265.644
south  M5     ahb_hwdata[17:19]  279.276 to 279.468
south  M5     ahb_hwdata[1]      279.564
south  M5     ahb_hwdata[20:29]  279.660 to 280.524
south  M5     ahb_hwdata[2]      280.620
south  M5     ahb_hwdata[30:31]  280.716 to 280.812
south  M5     ahb_hwdata[3:9]    282.348 to 282.924
east   M4     out_valid          63.564
east   M4     out_first          63.660
east   M4     out_data[9]        63.756
east   M4     out_data[99:90]    63.852 to 64.716
east   M4     out_data[8]        64.812
east   M4     out_data[89:80]    64.908 to 65.772
east   M4     out_data[7]        65.868
east   M4     out_data[79:70]    65.964 to 66.828
east   M4     out_data[6]        66.924
east   M4     out_data[69:60]    67.020 to 67.884
east   M4     out_data[5]        67.980
east   M4     out_data[59:50]    68.076 to 68.940
east   M4     out_data[4]        69.036
east   M4     out_data[49:40]    69.132 to 69.996
east   M4     out_data[3]        70.092
east   M4     out_data[39:30]    70.188 to 71.052
east   M4     out_data[2]        71.148
east   M4     out_data[29:20]    71.244 to 72.108
east   M4     out_data[1]        72.204
east   M4     out_data[19:12]    72.300 to 72.972
east   M4     out_data[127:120]  73.068 to 73.740
east   M4     out_data[11]       73.836
east   M4     out_data[119:110]  73.932 to 74.796
east   M4     out_data[10]       74.892
east   M4     out_data[109:100]  74.988 to 75.852
east   M4     out_data[0]        75.948
=====  =====  =================  ==================

.. end of pin table
