Power grid to the static drop limit
===================================

The static drop was 15.3% on VDD and 11.2% on VSS at 104.5 mW against 2%
per rail (record "Whole sign-off of the first full pass"). Two causes were
found and removed: the SRAMs were counted at more than twice their stated
power, and the M8 and M9 straps, fed at one point a bump, were too thin to
spread that current. The drop now meets the limit on both rails. Every
layout below was built by ``make build/final/jacopever_fec.gds`` and judged
by ``signoff run signoff/jacopever_fec.toml --only power,ir`` with its own
``--out`` folder.

SRAM power
----------

Sign-off adds the locked 3.0 and 1.5 mW of each SRAM to the power of its
Liberty view, and the kit's views draw 3.5 mW (64x256) and 6.6 mW (128x64)
on the workload. Commit 4fd4da4 builds views of both SRAMs into build/macros
with every internal and leakage power group removed and all timing
unchanged (scripts/macro_views.py), and synthesis, every layout stage and
sign-off read them. Synthesis gives the same netlist as before. In the power
run the SRAMs now show no internal or leakage power::

  g_bank[0].u_bank.u_memory.u_mem  fakeregfile_128x64  0.0  1.96e-06  0.0  1.96e-06
  u_ring.g_sram[2].u_sram.u_mem    fakeram7_64x256     0.0  2.30e-04  0.0  2.30e-04

so each SRAM is counted at its stated figure plus the switching power of
the nets that it drives. That adds 0.96 mW for the six ring SRAMs, whose
256-bit read buses are long, and 5 uW for the four banks. The SRAMs count
24.96 mW, the stated 24 mW and these nets. On the layout of commit 33d761f,
with no other change, the workload fell from 104.5 to 58.0 mW and the drop
to 5.72% on VDD and 4.29% on VSS.

Where the drop was
------------------

The drop was solved again with OpenROAD's ``analyze_power_grid`` on the
layout and power of the sign-off runs, with the kit's sheet and cut
resistances and one source square a bump as wide as the M9 strap under it
(scripts/drop_by_layer.tcl, ``make drop_study``). It gives sign-off's
figures to the second decimal (VSS 3.13% on the layout of commit 0599925).
Candidate grids were drawn on the placed and routed layout of commit 0599925
by the flow's own power grid script after its supply wires were removed, so
that only the grid differs. Worst drop at a cell, in percent:

===========================================================  =====  =====
grid on the layout of commit 0599925                         VDD    VSS
===========================================================  =====  =====
three 2.0 um M8 and M9 straps per rail every 25.2 um,        2.35   3.13
macro grids on every SRAM (commit 0599925)
and M5 every 5.4 um                                          1.37   2.26
and M7 every 10.8 um                                         1.31   2.03
M5 every 5.4 um, VSS two thirds of the M8 and M9 straps      2.56   1.44
M5 every 5.4 um, M8 and M9 every 6.3 um per rail             1.46   1.42
M5 every 5.4 um, M8 and M9 every 6.3 um, M7 every 10.8 um    1.36   1.14
===========================================================  =====  =====

With the grid of commit 0599925 the worst cells were SRAM clock buffers at
the ends of rows beside the banks, where the M2 rail ran up to 9 um to the
next M5 strap, since the macro grids take the core's M5 off the banks. M5
every 5.4 um halved that run. VSS then stayed higher than VDD everywhere,
with most of its drop between its bump rows (VSS has 16 or 17 bumps against
22 for VDD). Making the top layers ideal took the VSS median cell from 1.30%
to 0.25%, so the spreading from each bump over M8 and M9 held most of it.
Moving metal from VDD to VSS only moved the drop to VDD. pdngen had laid
the M8 and M9 straps 4.2 um apart, because it drops the straps of a second
pattern that come within about 2 um of the first. In one pattern it lays
them at the kit's wide-metal spacing: 2.0 um straps 1.15 um apart cover 63%
of each layer instead of 48%, which brought both rails well under the
limit. The denser M7 took another 0.1 and 0.3 points and was kept for
margin. The bump map was generated again from the new grid (first VDD bump
at x = 8.23 um, first VSS bump at 11.38 um, 22 VDD and 17 VSS bumps). On the
grid with M5 every 5.4 um the new map read 2.29% on VSS against 2.26% with
the old one, so the bump places do not matter here.

By layer, on the chosen grid with the layout of commit 0599925, with layers
made ideal from the top down (VDD):

==========================  =====  =====  ==========  ===========
ideal layers                bank   ring   worst cell  median cell
==========================  =====  =====  ==========  ===========
none                        0.85   0.85   1.36        0.53
V7, M8, V8, M9              0.28   0.27   0.83        0.11
and M6, V6, M7              0.06   0.10   0.69        0.04
and M5, V5                  0.02   0.05   0.66        0.01
==========================  =====  =====  ==========  ===========

What remains at the worst cell lies in the rails and the stacked vias up to
M5 at the end of a row beside a bank.

Results
-------

The chosen grid was built at commit cca2590 and judged by sign-off on its
own layout (``--only power,ir --out build/sb_ir``)::

  PASS  power        4 of 4 items passed, 1930 s
  drop/VDD pass 1.3866 % (at most 2), 9.71 mV at clkbuf_leaf_7_core_clk_sram (140.346, 58.05)
  drop/VSS pass 1.1424 % (at most 2), 8 mV at clkbuf_leaf_7_core_clk_sram (140.346, 57.78)
  figures: power_mw=58.581 macro_power_mw=24.98

==============================  =======  =======  =======
figure                          33d761f  0599925  cca2590
==============================  =======  =======  =======
power (mW)                      58.0     57.8     58.6
VDD drop (%)                    5.72     2.35     1.39
VSS drop (%)                    4.29     3.13     1.14
overflow at global route        46 (0)   38 (0)   34 (0)
core_clk setup, global route    +29.7    -1.2     -5.8
core_clk setup, SS, final       +43.3    +19.7    +15.1
syndrome loop setup, SS, final  +82.6    +49.4    +61.9
hold, FF, final                 +7.8     +9.0     +8.2
router markers                  0        0        0
SLVT share                      -        -        14.1%
==============================  =======  =======  =======

Overflow counts the gcell edges over the adjusted capacity of global
routing, with those over the tracks in parentheses. Slack is in ps.

The layout of commit 33d761f is that of main, and its drop figures are
those of its sign-off run with the SRAM views of commit 4fd4da4. Timing is
the flow's own report (extracted parasitics, after the ECO stage, which
found nothing to fix on any of the three layouts). The repair at global
route left one endpoint 5.8 ps short on the chosen grid, and the routed
layout met setup by 15.1 ps, 28 ps less than main's. The denser M5 and M7
and the macro grids take tracks that the routes of the bank cluster used.

By layer on the final layout, from the same sign-off run's layout and
power (``make drop_study IR_RUN=build/sb_ir``):

========================  ==========================  ==========================
ideal layers              VDD worst / median cell     VSS worst / median cell
========================  ==========================  ==========================
none (sign-off)           1.39 / -                    1.14 / -
V7, M8, V8, M9            0.86 / 0.11                 0.74 / 0.11
and M6, V6, M7            0.60 / 0.04                 0.60 / 0.04
========================  ==========================  ==========================

The drop maps of both rails (doc/images/drop_vdd.png and drop_vss.png, made
by ``make drop_maps`` from a sign-off run's ``ir`` folder) show the pin
voltages on a scale from 0 to the 2% limit, with the bumps as crosses. The
committed maps are those of the whole sign-off run at commit f48fddc,
after the clock slew ECO: 1.79% worst and 0.51% median on VDD, 1.50% and
0.46% on VSS, at 61.6 mW (run record "Whole sign-offs after the clock slew
ECO"). The run at 3977b52 had read 1.84% and 1.63%. The worst drop lies at the east edge of the
bank cluster, as on the layout of commit cca2590.

``signoff run signoff/jacopever_fec.toml --only drc --out build/sb_drc`` on
the same layout passed: no wire, via or pin of the database missing from the
GDS, and the deck's markers, on 105 of 522 windows, only in the 15 rules
that stock blocks break (109,727 markers, most of them V7.M8.AUX.2 at the
grid's M7 to M8 vias). The whole run on the previous layout had markers in
14 such rules. The floorplan check (utilization 57.9%, nine whole chains)
passes on the final layout.

Not checked
-----------

* Setup and hold by sign-off (the slack group, over an hour) were not run on
  this layout; the figures above are the flow's.
* LVS, routing and the remaining layout groups of sign-off, the scan shift
  and four-state simulations and equivalence were not run on this layout.
* The SRAMs count 0.98 mW above the stated 24 mW, the switching power of
  the nets that they drive. The Liberty views can't remove it, since it
  belongs to the nets.
* The power and the drop rest on the assumed SRAM power and are estimates.
* Current density was not judged.
