Ring write bound
================

The ring watch of commit 44a432d kept the output of a tile ahead of the
intake's writes of its slot only if every ring write that a restart could
not remove took at most three cycles, and only if a pending-delta buffer
that refused the deltas of the item left in stage R after a restart held
the pipeline for at most twelve cycles. Neither was shown. A flip unit's
read-modify-write also waited for the output's reads of its SRAM, for the
intake's group reads, which went before flip reads, and for the other unit
of its pair, with which it took turns. ``make flip_bound`` works these
rules through against every timing of the other users and finds that 52
writes can take more than 243 cycles without group reads, and that one
write can wait without bound with them. The watch also acted only from the
first word of its tile, so a queue filled before then was never judged.

Fix
---

Commit 4459c12 changes the arbitration and the watch, and commit af422ad
takes the watch off the critical path:

* The flip units of SRAMs p and p + 3 own the even and the odd cycles, and
  a unit reads in the other's cycle only when the other has no read to
  make. A flip read goes before an intake read, and the output's compare
  goes before the slots' and a new request's. A unit then waits only for
  the intake's writes to its pair and the output's reads of its own SRAM,
  one each in any twelve cycles, so W writes take at most 4W + 3 cycles.
* The watch counts, for each SRAM, its queued groups and lanes, one split
  group and the flips to it of the items in stages R and F, at four cycles
  a write, and raises a restart at ring time + 4W >= 156 (edge e + 4W >= 73
  in the specification's terms). An early watch stands in for a tile that
  has not begun, from the start of the sweep before, with ring time -1.
* A restart drops every delta not yet in a pending-delta buffer, which
  reaches only tiles below R, so that no bank holds the pipeline after it,
  and flips_done passes the items that it drops.
* The decoders register each own bit's residue mod 6 beside the bit, the
  router compares the flips' words from the decoders' bits as they enter
  stage F, and the intake folds the watches into one room of writes for
  each SRAM, so that the item in stage F meets a single compare.

The specification's Ring budget derives the chain from the watch's last
judgment to the output's first read of tile m - 10, by edge 86 against edge
87, and the reads after it. The review of the change (design review, "Review
of the ring write bound") found the text silent on two rules that the RTL
keeps (an item's first flips enter the lanes as it enters stage R, and
lanes waiting for room hold stage R), a wrong end for the output of tile
m - 11 (edge 75, not 65, with gaps in the intake's words) and two wording
faults; the text was mended.

Runs
----

``make flip_bound``: with the mended rules, T(W) - 4W is 3 at most for W up
to 190 (T(1) = 7, T(32) = 131, T(190) = 763); with the rules of release 1.1
(``--arbitration turns``) the check fails.

Local flow runs to GDS, slow corner, flow's report of the final database:

=====================================  ====================  ====================
figure                                 4459c12               af422ad
=====================================  ====================  ====================
core_clk setup                         -3.2 ps               +22.7 ps
worst path                             decoder flip bit to   \-
                                       ``window_restart``
syndrome loop setup                    +47.8 ps              +58.2 ps
core_clk hold at FF                    +6.1 ps               +6.5 ps
=====================================  ====================  ====================

The testbench at commit cd0e2ed: the twelve bench runs of sign-off pass
(longest sweep 82 cycles, 84 before the change), and the six runs of ``make
directed`` pass, bit-exact with the model and with OVERRUN clear. With four
cycles a write the ring watch restarted ``restart_issued`` at edge 81,
before the edge-76 case that it tests, so from commit b7b2d42 its second
tile carries half an inverted word (rows 0 to 31); both edge-76 runs then
reach their case, and ``restart_issued`` still fails on the release 1.1 RTL.

Stress runs of a local copy of the testbench that takes the number of tiles
and the error rate (build/stress, not committed), on the RTL of commit
cd0e2ed, with the monitors of ``make directed`` and one that reports the
term behind each restart and the fewest ring words free at an intake write:

.. list-table::
   :header-rows: 1

   * - runs
     - restarts a run
     - longest sweep
     - fewest free ring words
     - model mismatches
   * - workload, 7,500 ppm, 2,000 tiles, seeds 1 to 8
     - none
     - 84
     - 24
     - 0
   * - overload at the line rate, 300 tiles, seeds 1 to 6 at 7,500, 10,000, 15,000, 20,000 and 25,000 ppm (30 runs)
     - none at 7,500 ppm, 16 to 23 above
     - 82 to 112
     - 6
     - 0
   * - ``inverted``, seeds 1 to 4 and 12
     - none
     - 135
     - 17
     - 0
   * - ``restart``, seeds 1 to 4 and 11
     - 2 or 3
     - 101 to 123
     - 8
     - 0

No assertion fired and OVERRUN stayed clear in every run. Under overload
most restarts came from the ring watch (12 to 20 of a run's 16 to 23), the
rest from edges 60 and 76. In ``restart`` seeds 2 to 4 the testbench's own
stimulus check fails, because the first burst of two inverted words does
not restart the window; it fails in the same way on the RTL before the
change.

Sign-off
--------

``make signoff`` on a clean checkout of commit cd0e2ed with an empty build/
ended with SIGNOFF PASS, 29 checks passed and five not applicable, in 64
minutes, and the project's own checks of the final layout passed.
runs/signoff.csv is from this run. Lines of the report::

  PASS  frozen       3 of 3 items passed, 327 s
  PASS  bench        16 of 16 items passed, 335 s
  PASS  mutants      2 of 2 items passed, 2393 s
  slack setup/func/SS | 0.031591 ns (at least 0)
  slack hold/func/FF | 0.005653 ns (at least 0)
  clocks slew/func/TT | 35.932 ps (at most 60)
  ir drop/VDD | 1.3274 % (at most 2); drop/VSS | 1.2216 % (at most 2)
  SIGNOFF PASS jacopever_fec: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutation check caught 28 of 30 mutants of the full draw and 16 of 20 of
the control draw. Survivor 26 holds the ring watch at 0: the bench needs no
ring watch restart, and ``+test=ring_budget`` of ``make directed`` fails on
it (OVERRUN set, ``intake_ring_budget`` fires, 194 output words differ from
the model; a local run of the mutated RTL). The others are listed in
signoff/pending.

Open
----

The bound rests on the specification's derivation and on the model of the
arbitration in ``make flip_bound``, not on a formal proof of the RTL. No run
builds the gap pattern of the intake's words that moves the end of the
output of tile m - 11 to edge 75. The write estimate counts a new run at
every flip whose slot before it is empty, which can count rows with one
error each in one ring word as one write each; this only makes the watch
restart earlier.
