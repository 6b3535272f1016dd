Clean routed layout of the frozen netlist
=========================================

The frozen RTL (commit cf2cf44, 99,742 cells after synthesis) was taken
from synthesis to GDS on the fixed outline of 285.822 x 178.740 um with
``make gds``, four times, each run judged at global routing before detailed
routing. The last run, on commit 9026cf1, routed with no marker. Slack is in
ps on the ``func`` constraints, setup at SS and hold at SS and FF.

Markers at the bank pins
------------------------

In the first routed layout (runs of commit c6905ae) 350 of the M4 markers
lay on the west edges of banks 0 and 2, between signal wires and the banks'
own supply bars. The routed DEF shows how each of those pins was entered::

  - _016137_ ( g_bank\[0\].u_bank.u_memory.u_mem rdata_out[3] ) ( _103317_ A )
    + ROUTED M4 ( 118812 59100 ) RECT ( 11 -12 61 12 )
    NEW M4 ( 118812 59100 ) VIA45

The bank stood at x = 118.800 um, so the centre of every pin (0.012 um in)
lay exactly on an M5 track. The router dropped a via onto the pin and gave
its M4 landing a patch for the minimum area, which reached 0.061 um into the
bank, past its supply bars that begin 0.048 um inside the edge. The east
banks' pins lay 0.002 um off a track, were entered along M4 from outside and
had no marker. The floorplan now moves the cluster by whole sites until the
pin centres of both columns lie between M5 tracks (0.018 um clear in the
last run). No marker was left at any bank pin after that, and no placement
blockage beside the pin edges was needed: the 2 um halo already kept the
cells back, and the east edges, with the same halo, had been clean.

Markers over the macros
-----------------------

With the pins fixed (commit 584efa7), detailed routing stopped at 354
markers, 167 of them shorts on M6::

  [WARNING DRT-9910] 354 violations are left after 5 rounds; this call does not close the route.
  [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over
  u_ring.g_sram\[4\].u_sram.u_mem) ...
    11 at ( 230.52 99.78 ) - ( 231.68 100.64 ): more nets than tracks
    9 at ( 54.18 155.52 ) - ( 54.71 156.90 ): more nets than tracks

A second call on the same wires ended at 649 markers after four rounds, so
the count was not a matter of rounds. The markers lay over the lower bank
pair and over two ring SRAMs, on the pin edges of ring SRAMs 1 and 4. Over a
macro M6 is the only horizontal signal layer, since the macros obstruct M1
to M4 and M8 carries power. Its use, as wire length times pitch over the
macro's area, was:

==============  ========  ========  ========
area            run 2     run 3     run 4
==============  ========  ========  ========
lower banks     84%       70%       71%
upper banks     77%       71%       48%
most used ring  80%       67%       68%
cells           36%       -         -
==============  ========  ========  ========

The nets at the ring SRAM edges were write buses. Net ``net3489``, for
example, ran from a buffer at (111.9, 108.8) um to ``wd_in[114]`` of SRAM 4
at x = 198 um and of SRAM 1 at x = 54 um. In the RTL each write bus and flip
unit serves SRAMs p and p + 3, but the floorplan paired SRAMs by name (0 and
1, 2 and 3, 4 and 5). Each bus therefore reached two channels up to 144 um
apart, crossed both macros on M6 and dropped to pin edges that faced away
from it. The floorplan now pairs the SRAMs that share the net on
``wd_in[0]``, so that each bus and its flip unit sit in one channel, as the
specification's floorplan describes.

Over the bank cluster the M6 wires cross between the logic on either side.
The router closed where M6 over a macro was up to 77% full and left shorts
from 80% on, while the supply straps take about 8% more. Global routing now
holds back a fifth of M6 (``set_global_routing_layer_adjustment M6 0.2``),
which binds only over the macros, since M6 over the cells is a third full. A
first try that cut M6 by 30% over each macro's own area was dropped at global
routing: the two banks of each pair stand 0.01 um apart, the seam between
them fell into both areas and kept one track in six, and global routing
ended with 1,301 tracks of overflow there. It also sent the write bus of
SRAM 1 round the macros and missed setup by 46 ps on that path (215 ps of
wire).

Macro spacing
-------------

The run with the M6 adjustment alone (run 3) closed to no marker, but the
router's last check found seven between macros: the banks of each pair stood
0.010 um apart on M1 to M3 (spacing 0.018 um), and the ring pairs 0.068 um
apart on M4, where wide metal needs 0.072 um. The banks' backs now keep the
M3 spacing (0.064 um gap) and the ring pairs the wide M4 spacing
(0.122 um). The floorplan check accepts both.

Results
-------

====================  ===========  ==========  ==========  ===============  ==========
run                   core_clk GR  overflow    markers     DR wall          wire (mm)
====================  ===========  ==========  ==========  ===============  ==========
first route, c6905ae  +7.0         0           957 (738)   5 min 51 s       1.155
run 2, 584efa7        +31.4        0           354         1 min 34 s       1.193
run 3, trial          +14.2        143         7           1 min 32 s       1.197
run 4, 9026cf1        +29.7        46 (0)      0           46 s             1.104
====================  ===========  ==========  ==========  ===============  ==========

The overflow of run 4 is measured against the adjusted capacity. Global
routing reports that every one of the 46 gcell edges still has free tracks.
Run 4 by stage, from ``make gds`` on commit 9026cf1:

=============  =========  ==============  ========  ========  ========  =========  =====
stage          core_clk   syndrome loop   hold SS   hold FF   cells     SLVT       DRC
=============  =========  ==============  ========  ========  ========  =========  =====
synthesis      -          -               -         -         99,742    10.4%      -
placement      -22.5      +55.6           +6.7      -         107,246   8.4%       -
repair         +36.3      +74.4           +24.6     +9.1      115,784   12.3%      -
global route   +29.7      +81.9           +20.4     +10.0     117,752   16.6%      -
finish         +43.3      +82.6           +25.3     +7.8      117,752   16.6%      0
=============  =========  ==============  ========  ========  ========  =========  =====

Placement is timed with ideal clocks (TNS -43.4 ps on four endpoints). From
repair on no endpoint fails setup or hold at either corner, so the ECO
stage found nothing to fix. Repair added 6,714 hold buffers and global
routing 2,046 more. The utilization of the final layout is 58.0%.

The clock tree delays the flop tree by two buffers, and the clock report on
the final DEF with extracted parasitics gives:

==================================  ===============  ===============
figure                              SS               FF
==================================  ===============  ===============
core_clk insertion min/mean/max     323 / 337 / 351  195 / 204 / 212
core_clk skew at the flops          28.5             17.2
fabric_clk insertion mean, skew     160.1, 3.9       91.1, 2.4
SRAM lead over launching flops      116 to 131       64 to 76
clock slew, most                    60.9             33.4
==================================  ===============  ===============

The scan buffers of the chain inputs and their nets have plain names now
(``scan_core_in_0_buffer``), and each scan pin keeps two tracks clear of the
other south pins. On the frozen outline ``scan_core_in[7]`` had landed on
``ahb_hrdata[28]``, which global routing refused (GRT-0080). The bump map
gained two VSS bumps at x = 282.28 um from the wider outline.
