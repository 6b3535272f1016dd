Whole sign-off of the first full pass
=====================================

The frozen RTL (commit cf2cf44) was built to GDS by
``make build/final/jacopever_fec.gds`` at commit b3b846c and judged by the
whole run ``signoff run signoff/jacopever_fec.toml --record -j 6`` at the
same commit, in both modes (``func`` and ``shift``) at SS, TT and FF. The
layout is the one of the record "Clean routed layout of the frozen netlist"
with the two clock delay nets renamed. The run took 113 minutes and at most
15.3 GB, and wrote runs/signoff.csv.

Verdict
-------

The run ended with SIGNOFF FAIL: 23 checks passed, and structure,
crossings, routing, ir and slack failed. Of these only the static drop is a
fault of the layout. Routing and slack failed only on pending rows of the
first layout and of the old shift constraints that matched nothing any
more, and structure and crossings on configuration that was missing. The
timing audit behind the clocks, sdc, constrained and exceptions checks took
105 minutes of the run, one port at a time.

=======================  =========  ==========================================================================================
check                    result     figure or reason
=======================  =========  ==========================================================================================
lock, design, size       pass       99,742 cells after synthesis
bench                    pass       16 of 16 items, sweep_cycles_max 82
coverage                 pass       lines 99.1%, branches 99.5%
mutants                  pass       28 of 30 and 17 of 20 caught, survivors 21, 24, 92, 106 and 107
gatesim                  pass       24 of 24 items, synthesized and final netlists
equiv                    pass       final netlist against synthesis
rtl                      pass       31 of 46,621 points rest on 20,000 random cycles
structure                fail       32 unread AHB inputs not yet listed
crossings                fail       182 crossing paths of the control registers not yet listed
placement, macros, grid  pass
routing                  fail       no marker, open or short (1,104 mm of wire); a pending row of the first layout matched nothing
antenna                  n/a        the kit has no antenna rules
power                    pass       104.5 mW with the workload's activity
ir                       fail       VDD 15.3% (107 mV at bank 3), VSS 11.2% (78 mV at bank 2)
drc                      pass       105 of 522 windows, markers only in the 14 rules that stock blocks break
lvs                      pass       metal and vias traced to the cells' pins
parasitics, corners      pass
slack                    fail       every path passes; two pending rows of the old shift constraints matched nothing
electrical               pass
clocks, sdc              pass
constrained, exceptions  pass       18 exceptions
goals                    pass       bench_sweep_cycles_max 82, at most 85
record                   n/a        figures written, not compared
=======================  =========  ==========================================================================================

Worst slack in ps, with extracted parasitics and 5% OCV:

=====  ======  =====  =====  =====
mode   check   SS     TT     FF
=====  ======  =====  =====  =====
func   setup   +49.9  +182   +209
func   hold    +24.6  +15.0  +7.9
shift  setup   +699   +740   +764
shift  hold    +24.6  +15.0  +7.9
=====  ======  =====  =====  =====

Fixed after the run
-------------------

The structure and crossings checks failed on configuration alone. The
sign-off configuration now lists the 32 AHB inputs that the register map
leaves unread (``[[allow]]``) and the control registers' crossings: four
two-stage synchronizers (ENABLE into the core, the snapshot request and its
acknowledge, and the core reset state for CORE_READY) and the snapshot
registers qualified by the synchronized request. ``signoff run
signoff/jacopever_fec.toml --only structure,crossings`` at commit bc7322c,
on the same layout, passed both (7 of 7 and 5 of 5 items). The two stale
pending rows of the slack group were removed at commit 8440da1, and the
routing row at commit 8440da1 too. ``signoff run signoff/jacopever_fec.toml
--only bench,goals,routing`` at commit 3ed0bcc passed all three on the same
layout.

Open
----

The static drop is the one failing item of the layout. It is listed in
signoff/pending with its figures, and the record "Power grid study on the
routed layout" breaks it down by layer and gives the candidates for the next
layout. The SRAMs are counted at their Liberty power plus the stated
figures, which puts them above the statement of work's 3.0 and 1.5 mW.
No whole run was repeated after the configuration fixes, so the static
drop is expected to be the one failing item of the next, which would then
end with SIGNOFF OPEN. That was not run.
