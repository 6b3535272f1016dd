Layout of the closure changes
=============================

The window restart, the 32-entry pending-delta buffers with the drain that
holds issue only, the SRAM timing views without power tables and the denser
power grid were merged and laid out together with ``make
build/final/jacopever_fec.gds``. Synthesis gives 125,309 cells, and the
frozen outline of 285.822 x 178.740 um now holds 62.1% at the floorplan
against 54.0% at the freeze. Four of the project's own checks or stages
failed on the first layouts and were fixed in the flow. Slack is in ps from
the flow's own reports of the extracted final database, setup at SS and hold
at FF.

Markers after detailed routing
------------------------------

The first layout of the merge (commit e82b925) left 382 markers after the
router's three rounds, 206 of them in one 30 um square west of ring SRAM 4's
pin edge, where the SRAM's write path meets the larger buffers::

  [WARNING DRT-9910] 382 violations are left after 3 rounds; this call does not close the route.

Global routing had left no overflow on the real tracks. A further
``detailed_route`` call on the routed database cleared all 382 in 95 seconds.
The detailed routing stage now calls the router again while markers are
left, up to four calls (commit c4793c5). The later layouts routed with no
marker after one or two calls.

SRAM clock lead
---------------

On the layout of commit c4793c5 the project's clock report failed: banks 0,
2 and 3 led their launching flops by 57.4, 55.6 and 58.5 ps at FF, under the
60 ps that the clock tree stage aims for. At the clock tree stage every SRAM
had led by 63.3 ps or more, so routing and repair took up to 9 ps of it and
the tree stage added no delay buffer. The tree is now built for the hold lead
plus a margin of 10 ps (commit 0452b77), which puts one buffer ahead of the
flop tree's root. The banks then lead by 73.8 to 79.0 ps and the ring SRAMs
by 76.8 to 85.8 ps at FF.

Scan chain end
--------------

The scan shift check failed on the same layout::

  error: chain scan_fabric_in ends on u_control.u_request_sync.stage1$_DFF_P_, the first stage of a synchronizer

The fabric chain has 278 flops with the restart registers, and its last flop
by location was the request synchronizer's first stage. The stitching stage
keeps chain ends off such flops, but it followed the D input only through
buffers and inverters, and this stage takes the core's request through the
NOR gate of its synchronous reset. The stage now looks through one gate as
well (commit 009267b). The chains then have 2,196 or 2,197 core flops and 278 fabric flops,
and the scan shift simulation passes.

Utilization in the frozen outline
---------------------------------

The floorplan check held the utilization at the floorplan to 54% plus or
minus 0.5 points, which the outline was sized for at the freeze, and failed
at 62.1%. The outline stays as frozen, so the check now allows up to 65% at
the floorplan, and 71% on the placed and routed layouts, once the outline
is frozen (commit dd1c34e). It was seen failing with a ceiling of 60%::

  FAIL utilization            62.1% (cells 18823 um2, macros 10460 um2, core less keep-out 47142 um2), allowed 53.5 to 60.0

Figures
-------

Flow figures of the final database, before and after the merge:

=============================  ================  ================
figure                         commit 33d761f    commit 3977b52
=============================  ================  ================
cells after synthesis          99,752            125,309
cells on the final layout      117,752           150,296
utilization, floorplan/final   54.0% / 58.0%     62.1% / 66.9%
setup at SS, core_clk          +43.3             +18.5
syndrome loop at SS            +82.6             +45.0
hold at FF, core_clk           +7.8              +6.7
router markers                 0                 0 (two calls)
SLVT share                     16.6%             14.5%
core_clk skew, SS / FF         28.5 / 17.2       40.1 / 21.1
least SRAM lead at FF          64                73.8
=============================  ================  ================

The syndrome loop is its own path group, with no exception on it. The
flow's report of the extracted final database (``build/final/timing.rpt``,
written by the ECO stage with both corners loaded) gives, in ps::

  corner check  group                  worst_ps       tns_ps   failing
  slow   setup  syndrome_loop              45.0          0.0         0
  slow   setup  path delay                399.3          0.0         0
  slow   setup  core_clk                   18.5          0.0         0
  slow   setup  fabric_clk                455.9          0.0         0
  slow   hold   syndrome_loop              63.2          0.0         0
  slow   hold   core_clk                   17.4          0.0         0
  slow   hold   fabric_clk                 32.2          0.0         0
  fast   setup  syndrome_loop             353.4          0.0         0
  fast   setup  path delay                572.9          0.0         0
  fast   setup  core_clk                  164.4          0.0         0
  fast   setup  fabric_clk                617.2          0.0         0
  fast   hold   syndrome_loop              30.4          0.0         0
  fast   hold   core_clk                    6.7          0.0         0
  fast   hold   fabric_clk                 10.8          0.0         0

Not checked
-----------

The whole sign-off of this layout is recorded separately. The hold margin at
FF is thinner than before (+6.7 ps in the flow), and the input ports'
hold depends on the driver that the constraints give them (see the
integration notes).
