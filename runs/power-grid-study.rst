Power grid study on the routed layout
=====================================

Sign-off read a static drop of 15.3% on VDD and 11.2% on VSS on the routed
layout of commit f80ce62, at 104.5 mW, against a limit of 2% per rail. This
study finds where that drop builds up and tries grid changes on copies of the
same layout. The landed layout was not changed.

Method
------

The drop was solved with ``analyze_power_grid`` of OpenROAD 26Q2 on the
sign-off copy of the final database, with the sign-off sheet and cut
resistances set on every layer, each instance's power from the sign-off
power run (SRAMs included), and one source square a bump, as wide as the
M9 strap under it, at the 22 VDD and 16 VSS points of the bump map. This
setup gives sign-off's figures (15.33% against 15.34% on VDD, 10.86% at the
worst cell, 5.86% at the median cell).

The drop analysis of the router's own tool was tried first and does not
agree. On the same database and inputs it reads 13.3% on VDD, 6.9% at the
worst cell and 2.4% at the median cell, with 319,115 resistors against the
1,181,560 of the sign-off solver, so its figures were not used.

Candidate grids were drawn with ``pdngen`` on the same database after
removing all VDD and VSS special wires, and analysed the same way. Only VDD
was solved for the candidates.

Where the drop is
-----------------

Layers were made ideal (resistance divided by 10,000) from the top down, one
group at a time. VDD drop in percent of 0.7 V:

==========================  =====  =====  ==========  ===========
ideal layers                bank   ring   worst cell  median cell
==========================  =====  =====  ==========  ===========
none                        15.33  7.62   10.86       5.86
V7, M8, V8, M9              7.27   2.04   3.65        0.63
and M6, V6, M7              2.75   0.74   1.67        0.09
and M5, V5                  1.34   0.59   1.50        0.02
==========================  =====  =====  ==========  ===========

The top straps and the spreading from each bump point hold most of the
drop: 5.2 of the 5.9 points at the median cell and 8 of the 15.3 points at
the banks. M6 and M7 add 4.5 points at the bank cluster and little
elsewhere. M5 and its vias add 1.4 points at the banks. The M1 and M2 rails
and the stacked vias to M5 add under 1.5 points at the worst cell and
almost nothing at the median. The rails are therefore not the cause.

The four banks draw 8.1 mW each and sit in a cluster 16.8 um wide, which one
M7 strap of each rail crosses. Their power is the abstract model's Liberty
power (6.6 mW) plus the 1.5 mW of the specification's power paragraph,
which sign-off adds to it. The ring SRAMs draw 6.5 mW each on the same
terms. The SRAMs carry 71.5 mW of the 104.5 mW. The statement of work
(requirement 7) sets each 64x256 SRAM at 3.0 mW and each 128x64 SRAM at
1.5 mW for this analysis, so the SRAMs are counted at more than twice their
stated power. With the stated figures the block would draw about 57 mW.

Candidates
----------

M8 and M9 carry no signal, and the kit limits their width to 2.0 um. Wider
straps and more of them therefore cost no track. The straps were grouped so
that the first VDD strap stays at x = 17.68 um and the first VSS strap east
of it at 30.28 um, which keeps the bump map unchanged.

=================================================  =====  =====  ==========  ===========
grid (VDD)                                         bank   ring   worst cell  median cell
=================================================  =====  =====  ==========  ===========
landed grid (f80ce62)                              15.33  7.62   10.86       5.86
M8, M9: three 2.0 um straps per rail every 25.2    7.54   2.50   3.94        0.91
M8, M9: four 2.0 um straps, M7 every 10.8          6.44   2.42   3.27        0.75
three top straps, bank grid                        3.18   2.50   3.13        0.88
four top straps, M7 every 10.8, bank grid          3.90   2.42   3.07        0.74
as above, bank grid on every SRAM                  3.89   1.84   3.06        0.70
=================================================  =====  =====  ==========  ===========

The bank grid is a macro grid on each 128x64 SRAM with M5 straps of 0.6 um
on a 2.16 um pitch and M7 straps of 0.544 um on a 4.32 um pitch, connected
from M4 to M8.

The track cost below M8 was counted, not routed. Each 0.544 um M7 strap
takes about ten M7 tracks, so M7 straps every 10.8 um take about 11% of M7
instead of 6%. The bank grid takes most of M5 and M7 over the 16.8 um bank
cluster. M6 is not changed in any candidate.

Result
------

The next layout should take the three 2.0 um top straps, which halve the
worst drop and bring the median cell from 5.9% to 0.9% at no track cost.
They were written as a change of the power grid stage (commit ebe1297,
outside the flow of the landed layout, which was routed without it). The
power grid stage with it was rebuilt on the floorplan, and the bump map
generated from its DEF is identical to the one in the sign-off
configuration.

No candidate reaches 2%. The best, with the bank grid, reads 3.2% at bank 2
and 3.1% at the worst cell. Four top straps with M7 every 10.8 um gave a
worse bank figure than three top straps with the bank grid, which suggests
that the core M7 straps and those of the bank grid interfere over the
cluster. That was not examined.

Not checked
-----------

* Global routing with any candidate, so the cost of the bank grid and of
  denser M7 over the macros is an estimate.
* DRC of the 2.0 um M8 and M9 straps. The kit asks for two cuts under wires
  wider than 1.805 um, and a density rule of the deck may apply.
* VSS for any candidate.
* A full layout and the sign-off ``power`` and ``ir`` groups with the
  three top straps.
