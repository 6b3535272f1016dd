Sign-off groups on the clean routed layout
==========================================

The groups of the sign-off command were run one at a time on the layout of
the record on the clean routed layout, each with ``signoff run
signoff/jacopever_fec.toml --only GROUPS --out build/signoff_NAME``, before
any whole run. The routing and timing groups read the layout of commit
9026cf1. The clock tree stage named a delay buffer and its output net alike
(``core_clk_flop_delay_0``), which the parasitics check and the netlist
reader of the power check tripped on. Commit f80ce62 renamed the nets and
rebuilt from the clock tree. The rebuilt layout has the same wire length
(1,104,298 um), the same cells and the same slack in every group at both
corners, and the remaining groups read it.

=========================================  =======  ==========  ========  ========
groups                                     layout   result      time      memory
=========================================  =======  ==========  ========  ========
routing, antenna                           9026cf1  pass        27 min    8.6 GB
slack, electrical, clocks, sdc,            9026cf1  see Timing  over      -
constrained, exceptions, corners,                               80 min
parasitics
placement, macros, grid, power, ir         f80ce62  see Power   over      -
                                                                35 min
drc, lvs                                   f80ce62  lvs pass    over      -
                                                                15 min
equiv, rtl, structure, crossings, size     f80ce62  see Logic   20 min    5.7 GB
crossings, structure (again)               8568975  pass        8 min     1.9 GB
=========================================  =======  ==========  ========  ========

The runs shared the machine with other work, and their times include that.

Routing
-------

No marker, no short and no open in 122,977 signal nets, and no wire above
M7::

  rules       0 violations
  opens       0 of 122977 signal nets open
  shorts      0 shorts
  figures: wire_length_um=1.1043e+06 vias=1384561 router_violations=0

ASAP7 has no antenna rules, so the antenna check does not apply. The only
failing item was the pending row of the first layout's markers, which was
removed.

Timing
------

Worst slack by sign-off, in ps, with extracted parasitics and 5% OCV:

=====  ======  =====  =====  =====
mode   check   SS     TT     FF
=====  ======  =====  =====  =====
func   setup   +49.9  +182   +209
func   hold    +24.6  +15.0  +7.9
shift  setup   +699   +740   +764
shift  hold    +24.6  +15.0  +7.9
=====  ======  =====  =====  =====

The six shift-mode items of the reset pins now pass under the bounded reset
paths of the shift constraints, so both pending rows of the slack group were
removed. The parasitics check failed on the two nets of the clock delay
buffers, whose names equalled their buffers' names. The groups after it ran
on a layout that named them ``core_clk_flop_delayed_N`` (commit f80ce62).
The main line names them ``core_clk_flop_delay_net_N`` from commit b3b846c
on, and its layout differs from that one in these two names alone.

Logic
-----

The final netlist is proved equal to the synthesized one (14,761 registers,
164 outputs and 2,174 macro inputs) and to the RTL, where 14,730 of the
14,761 next states were proved and 64 random runs of 20,000 cycles showed no
difference. Synthesis gives 99,742 cells, of which 99,474 count as logic
against the size limit. Two checks failed on the configuration, not on the
layout:

* structure: 32 unread inputs, ``ahb_htrans[0]`` and ``ahb_hwdata[31:1]``.
  The control register stores only ENABLE, from ``hwdata[0]``, and
  ``htrans[1]`` alone tells a transfer. They are now listed with that reason
  (commit 2529884).
* crossings: 182 crossings had no entry. The synchronizers of ENABLE, of the
  snapshot request and of its acknowledge, the core reset into the
  CORE_READY synchronizer, and the snapshot registers, which the request
  synchronizer qualifies, are now listed (commit 8568975).

Both checks pass on the same netlist with these entries.

Layout and decks
----------------

Placement, macros, grid and power pass, and so does LVS, which traces the
GDS's metal and vias to the cells' pins since the kit has no LVS deck. The
power check notes that the SRAM power is only what the configuration
states, so power and drop are estimates.

Static drop
-----------

The workload on the final netlist draws 105 mW at the typical corner, about
2.1 W/mm2 of die. Fed from the bump map (22 VDD and 16 VSS points on the M9
straps), the static drop is far above the 2% limit::

  Net VDD  Average IR drop 4.34e-02 V  Worstcase IR drop 1.07e-01 V  Percentage drop 15.34 %
  Net VSS  Average IR drop 2.68e-02 V  Worstcase IR drop 7.84e-02 V  Percentage drop 11.21 %

The four banks are the worst VDD points (0.593 V at bank 3), the worst cell
lies just south of the bank cluster (0.624 V, 10.9%), and the median cell
sees 0.659 V (5.9%), so every cell is beyond the limit. The drop is
therefore not a matter of the bump points alone, which the sign-off notes on closing put
at about 3% for this density. Most of it arises below M8, in the 0.018 um M1
and M2 rails and the 0.12 um M5 straps on a 10.8 um pitch that carry the
cells' current up to M6 and M7, and at the banks in the M4 supply bars and
the few M5 straps that cross each bank. A stronger lower grid (wider or
denser M5 and M6 straps, straps over every bank) is the next change, and it
has to be weighed against the M6 tracks that the routing over the macros
needs. Not done in this run.

Not finished when this record was written: the ``drc`` check and the
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` checks of the timing
group, which were still running. On the final layout the project's own
checks pass: the floorplan check (utilization 58.0%, nine whole chains), the
SLVT share (16.6% of 117,752 cells), the clock report, the scan shift
simulation through every chain and the four-state check (635 core and 263
fabric cycles).
