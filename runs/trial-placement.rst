Trial placement
===============

The first placement of the full RTL, at commit c392c5e, ran ``make place``
(synthesis, floorplan, power grid, scan flop swap, global placement, chain
stitching, detailed placement) in 2 minutes at 4 threads.

Figures
-------

=========================================  ==========================================
figure                                     value
=========================================  ==========================================
cells after synthesis                      90,782 (14,221 registers), 23,028 um2
cells after placement                      103,114 with taps, 14,635 um2, macros 10,460 um2
outline (54% over core less keep-out)      279.5 x 174.7 um
SLVT share after placement                 9.8% (10.1% after synthesis)
scan chains                                8 core chains of about 1,750 flops, 1 fabric chain
=========================================  ==========================================

Timing at placement, ideal clocks, slow corner:

=================  =========  ========  ========
group              worst ps   TNS ps    failing
=================  =========  ========  ========
syndrome_loop      +50.3      0         0
core_clk           -5.6       -5.6      1
fabric_clk         +429.3     0         0
path delay         +572.5     0         0
=================  =========  ========  ========

The worst ``core_clk`` path runs from a decoder's flip-valid output register
to the router's corrected-bit counter step. The syndrome loop, from a
pending-buffer entry valid bit to an entry's delta register, has 50 ps of
slack. The miss is within the 5% of the period that this stage allows
(42 ps), so no RTL change was made for it.

Not covered
-----------

The run has no clock tree, no routing and no timing repair after the tree,
so hold and the SRAM input hold are not judged. The workload still fell
behind the line on this RTL (testbench run ``workload``), so its ring read
rule was changed afterwards.
