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

Layout figures below come from the final layout of commit 33d761f, built by
``make build/final/jacopever_fec.gds``, and port figures from ``make
handoff`` on the same layout at commit c586ccf. The block is not signed
off (see Open items).

Outline and keep-out
--------------------

The die is 285.822 um by 178.740 um, with the core 1.08 um inside it on
every side. The keep-out is the north-east corner, 20% of the width by 30%
of the height: x from 228.658 um to the east edge and y from 125.118 um to
the north edge, 57.164 um by 53.622 um. It holds no cell, SRAM, supply
strap or pin of the block. The block's own signal routes cross it on M6 and
M7 only. The floorplan check of the final layout (``make check_floorplan
PLACED_STAGE=final``) found no cell or row, no supply shape and no signal
wire below M6 inside it.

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
west   M4     ``in_data``, ``in_valid``, ``in_first``       y 99.372 to 128.652
east   M4     ``out_data``, ``out_valid``, ``out_first``    y 63.564 to 75.948
south  M5     AHB-Lite, clocks, resets, scan                x 2.028 to 282.924
=====  =====  ===========================================  =====================

No pin is on the north edge. The order of the bits along an edge is the
pin placer's, within the span that the floorplan gives each group, and not
the bit index. The bits of ``ahb_hwdata`` and ``ahb_htrans[0]`` that the
register map leaves unread lie at both ends of the south edge. The full
order is in Pin order below.

The supply pins are the M9 straps, 1.6 um wide, one of each rail every
25.2 um. VDD has 11 straps centred at x = 17.68 + 25.2 k um (k = 0 to 10)
and VSS has 12 at x = 5.08 + 25.2 k um (k = 0 to 11). They run from
y = 1.071 um to 177.669 um, and the five under the keep-out (VDD at 244.48
and 269.68 um, VSS at 231.88, 257.08 and 282.28 um) stop at 124.118 um. M8
carries horizontal straps of the same width and pitch below them.

Power
-----

The block has one supply, VDD at 0.7 V nominal (0.63 V at SS), and VSS.
The drop analysis assumes one bump per rail on a 50 um square grid, each
feeding its rail at one point on the M9 strap under it. The VDD bumps lie
over every second VDD strap from x = 17.68 um and from y = 25 um, and the
VSS bumps over every second VSS strap from x = 30.28 um and from y = 50 um,
so that the rails interleave. Over the keep-out there is no strap and no
bump, which leaves 22 VDD and 16 VSS points. The sign-off configuration
lists them as its sources, and scripts/bump_sources.py writes them there
from the power grid's DEF.

=====================================  ============================================
figure                                 value
=====================================  ============================================
current per rail                       to be filled from the sign-off run of the
                                       new grid; the whole run of commit b3b846c
                                       read 104.5 mW, about 149 mA a rail
                                       at 0.7 V
block's share of the static drop       to be filled from the sign-off run of the
                                       new grid
drop of the current grid               15.3% on VDD, 11.2% on VSS (commit b3b846c)
=====================================  ============================================

The specification allows the block 2% per rail, and the parent's own drop
adds to the block's. The power grid is being changed, and the figures above
will change with it. The SRAMs are counted at their abstract models'
Liberty power plus the stated 3.0 mW and 1.5 mW, so the power figures are
estimates.

Clocks
------

Both clocks enter on the south edge, ``core_clk`` at x = 168.396 um and
``fabric_clk`` at x = 214.188 um, and are asynchronous to each other. From
the clock pin, the flop tree of each clock has the insertion delays below,
late arrivals with extracted parasitics and the BUFx2 driver that the
constraints put on the pin (``make clock_report PLACED_STAGE=final``,
commit 33d761f).

============  ======  =====  =====  ======  ======  =========
clock         corner  flops  mean   least   most    skew
============  ======  =====  =====  ======  ======  =========
core_clk      SS      14538  337.4  322.6   351.1   28.5
core_clk      FF      14538  204.2  195.2   212.4   17.2
fabric_clk    SS      223    160.1  157.6   161.5   3.9
fabric_clk    FF      223    91.1   89.8    92.2    2.4
============  ======  =====  =====  ======  ======  =========

Times are in ps. The ten SRAMs hang on a tree of their own from
``core_clk``, and the flop tree is delayed behind it, so that each SRAM is
clocked ahead of the flops that drive its inputs. The lead meets the SRAMs'
50 ps input hold without a hold buffer on each input.

======  ===================  =================  =====================
corner  SRAM clock arrival   before flop mean   lead over its flops
======  ===================  =================  =====================
SS      183.0 to 196.9       140.5 to 154.4     116.4 to 130.7
FF      118.5 to 126.8       77.4 to 85.6       64.2 to 75.6
======  ===================  =================  =====================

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
``core_rst_n``     Input words are ignored and ``out_valid``, ``out_first`` and
                   ``out_data`` are low while it is asserted. After it the intake waits
                   for a word with ``in_first``, numbers that tile 0, and the first output
                   tile leaves during the sweep of tile 10. Columns of tiles 0 to 2 that
                   lie in no decoded codeword leave as received. The AHB slave keeps
                   serving, and the counters read their last snapshot until the first
                   snapshot after the reset. STATUS.CORE_READY follows the core reset two
                   to three fabric cycles late.
``fabric_rst_n``   No AHB transfer is accepted: ``ahb_hreadyout`` is high, ``ahb_hresp``
                   low and ``ahb_hrdata`` zero. CONTROL returns to ENABLE = 1 and the
                   shadow registers read zero until the next snapshot. The streams go on
                   without a break, and a change of ENABLE takes effect at the next sweep
                   start.
=================  =========================================================================

The specification's Reset of one domain section and the interface's Resets
section define this fully.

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
c586ccf), in ps, for the worst bit of each port:

=====================  ======  =====  =====================  ======  =====
input                  setup   hold   output                 setup   hold
=====================  ======  =====  =====================  ======  =====
``in_data``            195.4   33.3   ``out_data``           81.4    63.8
``in_valid``           203.8   32.9   ``out_valid``          99.9    85.1
``in_first``           238.3   28.5   ``out_first``          122.5   67.1
``ahb_haddr``          473.0   22.6   ``ahb_hrdata``         743.3   37.7
``ahb_hsize``          505.0   30.1   ``ahb_hresp``          806.0   36.0
``ahb_htrans[1]``      499.8   21.3   ``ahb_hreadyout``      808.5   34.9
``ahb_hwdata[0]``      705.6   12.4   ``scan_core_out``      190.6   43.1
``ahb_hsel``           509.4   19.1   ``scan_fabric_out``    926.4   73.1
``ahb_hready``         514.7   18.3
``ahb_hwrite``         507.0   34.5
``scan_core_in``       238.3   19.2
``scan_fabric_in``     1003.8  20.3
=====================  ======  =====  =====================  ======  =====

A parent that gives each port exactly its budgets sees these slacks. The reset pins leave 711.7 ps (``core_rst_n``)
and 1874.9 ps (``fabric_rst_n``) of setup against their clock, without the
bound, and have no hold check.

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
``scan_core_in[0]``    ``scan_core_out[0]``    core_clk    1817   inverted
``scan_core_in[1]``    ``scan_core_out[1]``    core_clk    1817   inverted
``scan_core_in[2]``    ``scan_core_out[2]``    core_clk    1817   inverted
``scan_core_in[3]``    ``scan_core_out[3]``    core_clk    1818   true
``scan_core_in[4]``    ``scan_core_out[4]``    core_clk    1817   inverted
``scan_core_in[5]``    ``scan_core_out[5]``    core_clk    1817   inverted
``scan_core_in[6]``    ``scan_core_out[6]``    core_clk    1817   inverted
``scan_core_in[7]``    ``scan_core_out[7]``    core_clk    1818   true
``scan_fabric_in``     ``scan_fabric_out``     fabric_clk  223    inverted
=====================  ======================  ==========  =====  ========

The chains were traced in the final netlist and flushed in simulation
(``make scan_shift``, layout of commit 33d761f). A full load of the longest
chain takes 1818 shift cycles, 18.2 us at 10 ns.

Registers
---------

The AHB-Lite slave and its register map (offsets 0x00 to 0x20, ERROR from
0x24) are specified in the Jacopever-FEC interface, sections AHB-Lite slave
and Registers.

Views
-----

``make handoff`` writes the views into build/handoff/ from the final
database in build/final/, checks them, and writes manifest.txt there with
the commit (``git describe --always --dirty``), the time of the run, the
check's verdict and a checksum of each file. Nothing of build/ is committed.

=============================  =======================================================================
file                           content
=============================  =======================================================================
jacopever_fec.gds              the merged layout with fill, the file that sign-off reads (a link)
jacopever_fec.lef              abstract: outline, pins, M9 supply pins, obstructions as described above
jacopever_fec.v                final netlist without fill and tap cells
jacopever_fec_physical.v       final netlist with every cell and the supply connections
jacopever_fec_ss.lib           timing view at SS (0.63 V, 100 C), for setup
jacopever_fec_ff.lib           timing view at FF, for hold
jacopever_fec_tt.lib           timing view at TT
jacopever_fec_ss.spef          final extraction, for SS
jacopever_fec_ff.spef          final extraction, for FF
jacopever_fec_tt.spef          final extraction, for TT
jacopever_fec_func.sdc         functional constraints, standalone
jacopever_fec_shift.sdc        scan shift constraints, standalone
=============================  =======================================================================

The GDS and the extraction are links to the final files. ASAP7's extraction
rules have a single RC corner, and the flow extracts once, so the three
SPEF files are the same nominal extraction: there is no maximum-RC file for
SS and no minimum-RC file for FF. Sign-off, too, has one set of rules for
ASAP7.

The constraint files are written by the timer after it has read the
project's constraints on the final layout with both corners loaded, so the
budgets stand as numbers against their clocks and their reference
registers, and the files source nothing. Each timing view is written in a
session with one corner loaded, from the functional constraints less their
``set_driving_cell`` lines, because a model can count an input driver into
every arc. The views are written in the functional mode. Their scan port
arcs serve scan shift at 10 ns as well, but they do not carry the direct
reset paths that ``scan_mode`` opens.

The views' clock-to-output arcs carry no derate: a parent applies its own
5% to the block as to any cell, and the check does so. The SRAMs have typical views
only, so the block's timing views rest on abstract SRAM models.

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
latency. On the final layout every port came within 2 ps at SS and within
0.3 ps at FF. The record "Hand-off views and their check" gives the run
and the views that failed it. This check is the project's own and is not
part of sign-off.

``make pin_table`` writes the table of Pin order below from the final DEF.

Open items
----------

The block is not signed off. The items open in signoff/pending:

* Static IR drop: 15.3% on VDD and 11.2% on VSS against 2% per rail, on the
  layout of commit b3b846c. The grid is being reworked.
* The correction latency of 11 cycles is read in cycles that are not hold
  cycles. A correction that waits through a hold can reach its syndrome up
  to about 15 core cycles after its read.
* Sweeps above 85 cycles: one sweep of 88 in 3,072 steady-state sweeps of
  longer runs, and start-up sweeps up to 105 cycles.
* Two inverted input words in consecutive tiles at the line rate set
  OVERRUN.
* Five mutants survive the mutation check, within its bars.

Not checked for the hand-off: the TT timing view against the netlist, setup
at FF and hold at SS at the ports, and any timing view against the shift
constraints.

Pin order
---------

Signal pins by edge, from south to north on the west and east edges and
from west to east on the south edge, with their positions along the edge
in um. Bits of one port that stand next to each other in index order share
a row. The table is generated by scripts/pin_table.py from the final DEF
(``make pin_table``, layout of commit 33d761f) and is not edited by hand.

.. pin table, generated by scripts/pin_table.py from the final DEF; do not edit by hand

=====  =====  =================  ==================
edge   layer  port               position (um)
=====  =====  =================  ==================
west   M4     in_data[88]        99.372
west   M4     in_data[54]        99.468
west   M4     in_data[118]       99.564
west   M4     in_data[24]        99.660
west   M4     in_data[126]       99.756
west   M4     in_data[46]        99.852
west   M4     in_data[124]       99.948
west   M4     in_data[127]       100.044
west   M4     in_data[110]       100.140
west   M4     in_data[120]       100.236
west   M4     in_data[62]        100.332
west   M4     in_data[92]        100.428
west   M4     in_data[63]        100.524
west   M4     in_data[28]        100.620
west   M4     in_data[48]        100.716
west   M4     in_data[86]        100.812
west   M4     in_data[102]       100.908
west   M4     in_data[60]        101.004
west   M4     in_data[22]        101.100
west   M4     in_data[38]        101.196
west   M4     in_data[95:94]     101.292 to 101.388
west   M4     in_data[14]        101.580
west   M4     in_data[30]        101.772
west   M4     in_data[58]        101.868
west   M4     in_data[31]        102.156
west   M4     in_data[122]       102.252
west   M4     in_data[96]        102.348
west   M4     in_data[26]        102.540
west   M4     in_data[32]        102.732
west   M4     in_data[104]       102.828
west   M4     in_data[6]         103.020
west   M4     in_data[56]        103.116
west   M4     in_data[40]        103.212
west   M4     in_data[16]        103.308
west   M4     in_data[80]        103.788
west   M4     in_data[90]        103.884
west   M4     in_data[34]        104.076
west   M4     in_data[59]        104.652
west   M4     in_data[98]        104.748
west   M4     in_data[50]        104.940
west   M4     in_data[70]        105.036
west   M4     in_data[27]        105.228
west   M4     in_data[91]        105.612
west   M4     in_data[114]       105.708
west   M4     in_data[123]       105.804
west   M4     in_data[42]        105.900
west   M4     in_data[8]         106.092
west   M4     in_data[18]        106.668
west   M4     in_data[47]        107.148
west   M4     in_data[82]        107.244
west   M4     in_data[106]       107.724
west   M4     in_data[78]        107.820
west   M4     in_data[112]       108.108
west   M4     in_data[72]        108.492
west   M4     in_data[10]        108.684
west   M4     in_data[15]        108.780
west   M4     in_data[0]         109.164
west   M4     in_data[64]        109.260
west   M4     in_data[74]        109.452
west   M4     in_data[2]         109.548
west   M4     in_data[23]        109.740
west   M4     in_data[87]        109.836
west   M4     in_data[66]        110.316
west   M4     in_data[55]        110.412
west   M4     in_data[111]       110.508
west   M4     in_data[7]         110.604
west   M4     in_data[119]       110.796
west   M4     in_data[71]        111.756
west   M4     in_data[103]       111.948
west   M4     in_data[39]        112.620
west   M4     in_data[79]        113.580
west   M4     in_data[84]        115.788
west   M4     in_data[89]        116.556
west   M4     in_data[25]        117.228
west   M4     in_data[93]        117.324
west   M4     in_data[20]        117.900
west   M4     in_data[121]       117.996
west   M4     in_data[57]        118.092
west   M4     in_data[29]        118.284
west   M4     in_data[83]        118.380
west   M4     in_data[76]        119.148
west   M4     in_data[100]       119.436
west   M4     in_data[1]         119.724
west   M4     in_data[4]         120.108
west   M4     in_data[36]        120.300
west   M4     in_data[125]       120.396
west   M4     in_data[9]         120.684
west   M4     in_data[19]        120.780
west   M4     in_data[13]        120.876
west   M4     in_data[5]         121.452
west   M4     in_data[12]        121.548
west   M4     in_data[68]        121.644
west   M4     in_data[61]        121.740
west   M4     in_data[69]        121.836
west   M4     in_data[97]        121.932
west   M4     in_data[113]       122.124
west   M4     in_data[17]        122.316
west   M4     in_data[117]       122.700
west   M4     in_data[73]        122.796
west   M4     in_data[105]       122.892
west   M4     in_data[101]       123.180
west   M4     in_data[49]        123.468
west   M4     in_data[33]        123.564
west   M4     in_data[53]        123.660
west   M4     in_data[21]        123.756
west   M4     in_data[109]       123.948
west   M4     in_data[85]        124.044
west   M4     in_data[37]        124.140
west   M4     in_data[45]        124.236
west   M4     in_data[108]       124.332
west   M4     in_data[77]        124.428
west   M4     in_data[75]        124.524
west   M4     in_data[67]        124.620
west   M4     in_data[41]        124.812
west   M4     in_data[115]       124.908
west   M4     in_data[65]        125.004
west   M4     in_data[81]        125.196
west   M4     in_data[3]         125.868
west   M4     in_data[11]        126.252
west   M4     in_data[51]        126.348
west   M4     in_data[44]        126.636
west   M4     in_data[35]        126.732
west   M4     in_data[99]        126.828
west   M4     in_data[116]       127.308
west   M4     in_data[52]        127.404
west   M4     in_data[43]        127.500
west   M4     in_data[107]       127.596
west   M4     in_valid           128.556
west   M4     in_first           128.652
south  M5     ahb_htrans[0]      2.028
south  M5     ahb_hwdata[10:16]  2.124 to 2.700
south  M5     scan_core_in[0]    31.308
south  M5     scan_core_out[0]   39.036
south  M5     scan_core_in[1]    54.300
south  M5     scan_core_out[1]   61.308
south  M5     scan_core_in[2]    71.004
south  M5     scan_core_out[2]   99.084
south  M5     scan_core_in[3]    101.244
south  M5     scan_core_out[3]   142.668
south  M5     scan_core_in[4]    147.228
south  M5     core_clk           168.396
south  M5     scan_en            169.836
south  M5     scan_core_out[4]   173.052
south  M5     scan_core_in[5]    178.188
south  M5     scan_core_out[5]   191.292
south  M5     core_rst_n         195.468
south  M5     scan_mode          200.940
south  M5     fabric_rst_n       206.028
south  M5     ahb_haddr[0:1]     206.700 to 206.796
south  M5     ahb_hsize[0]       207.084
south  M5     ahb_hsize[2:1]     207.180 to 207.372
south  M5     ahb_hsel           207.468
south  M5     ahb_hwrite         207.564
south  M5     ahb_hwdata[0]      207.660
south  M5     ahb_hready         207.756
south  M5     ahb_htrans[1]      207.852
south  M5     ahb_haddr[2]       208.332
south  M5     ahb_haddr[7:3]     208.428 to 208.812
south  M5     ahb_hrdata[0]      209.100
south  M5     ahb_hresp          209.676
south  M5     ahb_hrdata[1]      209.868
south  M5     ahb_hreadyout      210.252
south  M5     ahb_hrdata[3:2]    210.348 to 210.444
south  M5     scan_core_in[6]    210.588
south  M5     ahb_hrdata[4:6]    210.732 to 211.404
south  M5     ahb_hrdata[9]      211.692
south  M5     ahb_hrdata[7:8]    211.788 to 212.076
south  M5     scan_core_out[6]   212.604
south  M5     ahb_hrdata[11]     212.748
south  M5     ahb_hrdata[13]     213.036
south  M5     ahb_hrdata[10]     213.324
south  M5     ahb_hrdata[12]     213.516
south  M5     fabric_clk         214.188
south  M5     ahb_hrdata[14:16]  215.148 to 217.644
south  M5     scan_fabric_in     220.668
south  M5     ahb_hrdata[17:18]  222.348 to 222.636
south  M5     ahb_hrdata[20:19]  223.404 to 223.500
south  M5     scan_core_in[7]    223.740
south  M5     ahb_hrdata[27]     224.556
south  M5     ahb_hrdata[25]     224.652
south  M5     ahb_hrdata[30]     224.844
south  M5     ahb_hrdata[24]     225.036
south  M5     ahb_hrdata[21:22]  225.516 to 225.900
south  M5     ahb_hrdata[28]     225.996
south  M5     ahb_hrdata[26]     226.092
south  M5     ahb_hrdata[31]     226.188
south  M5     ahb_hrdata[29]     226.284
south  M5     ahb_hrdata[23]     226.380
south  M5     scan_fabric_out    244.860
south  M5     scan_core_out[7]   248.316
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
