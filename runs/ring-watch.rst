Ring watch
==========

Three defects of the release 1.1 RTL showed on legal input. After a
re-enable at 6,648 ppm at the line rate, the first enabled sweep was held by
drains and flips past edge 60 of the next tile, the restart cut it at index
69 to 75, and the output's read of a word of the tile being sent waited
behind queued flips until the intake had written that word's slot again:
``intake_ring_budget`` fired and OVERRUN was set. The edge-76 term of the
lag watch tested the accumulator's release, which follows the issue of
index 15 by a cycle, so an index 15 issued in the cycle that ends at edge 76
still restarted the window, with cut 16. And ``merge_window_advances``
allowed four hold cycles among the eleven before a merge, which a flip
burst ahead of one read's deltas exceeds on a stream that decodes
correctly.

Fix
---

The writes of flips that are queued, or in stage R, cannot be taken back,
and their worst case exceeds a tile period, so no restart at a fixed edge
keeps the output ahead of the intake. At commit 44a432d a restart drops
every item that has passed no flip to the ring, and a ring watch in the
intake raises the restart while the writes that a restart could not remove,
at three cycles a write, still fit before the output's first read
(specification, Ring budget). The flip queues mark the entry that starts
each group of up to four flips to one word, so that the watch counts writes
rather than flips. A ring watch restart after the next sweep has started,
while items of the previous sweep can still be dropped, takes that sweep's
tile as the restart tile and ends its sweep as a skipped one. The edge-76
term counts an index 15 issued in its last cycle, and
``merge_within_eight_advances`` counts pipeline advances from each read.

Runs
----

``make directed`` runs six directed runs of the testbench with a monitor of
the ring and one of the schedule. On the release 1.1 RTL (the testbench of
commit 44a432d in a worktree of commit 481be9b, with the ring monitor of
481be9b):

::

  +test=ring_budget +seed=1: FAIL; assertions: intake_ring_budget x1; failure lines: 27; restart at tile 24, cut index 78; output tile 14 starts at edge 131, tile 26 comes from edge 85; OVERRUN set; 194 output words differ from the model
  +test=ring_budget_word +seed=1: FAIL; assertions: intake_ring_budget x1, merge_window_advances x5; failure lines: 26; restart at tile 24, cut index 79; output tile 14 starts at edge 112, tile 26 comes from edge 85; OVERRUN set; 130 output words differ from the model
  +test=reenable +seed=8: FAIL; assertions: intake_ring_budget x2; failure lines: 26; 6648 ppm, disabled from the sweep of tile 13, enabled from that of tile 26; restarts: tile 27 cut 75; OVERRUN set; 129 output words differ from the model
  +test=restart_issued +seed=1: FAIL; assertions: none; failure lines: 1; restarts: tile 77 cut 16; the sweep of tile 76 starts at edge 40, index 14 issued at edge 75, index 15 issued at edge 76; restarts raised at edge 76
  +test=restart_late +seed=1: PASS; assertions: none; failure lines: 0; restarts: tile 77 cut 15; the sweep of tile 76 starts at edge 41, index 14 issued at edge 76, index 15 not issued; restarts raised at edge 76
  +test=merge_window +seed=1: FAIL; assertions: merge_window_advances x4; failure lines: 0; the sweep of tile 20 issues index 19 19 cycles after index 12, with 12 hold cycles between

At commit 44a432d:

::

  +test=ring_budget +seed=1: PASS; assertions: none; failure lines: 0; restart at tile 24, cut index 15; output tile 14 starts at edge -16, tile 26 comes from edge 85; OVERRUN clear; 0 output words differ from the model
  +test=ring_budget_word +seed=1: PASS; assertions: none; failure lines: 0; restart at tile 24, cut index 23; output tile 14 starts at edge -23, tile 26 comes from edge 85; OVERRUN clear; 0 output words differ from the model
  +test=reenable +seed=8: PASS; assertions: none; failure lines: 0; 6648 ppm, disabled from the sweep of tile 13, enabled from that of tile 26; restarts: tile 27 cut 36; OVERRUN clear; 0 output words differ from the model; 644 merges, longest 10 cycles
  +test=restart_issued +seed=1: PASS; assertions: none; failure lines: 0; restarts: none; the sweep of tile 76 starts at edge 40, index 14 issued at edge 75, index 15 issued at edge 76; restarts raised at edge none
  +test=restart_late +seed=1: PASS; assertions: none; failure lines: 0; restarts: tile 77 cut 8; the sweep of tile 76 starts at edge 41, index 14 issued at edge 76, index 15 not issued; restarts raised at edge 76
  +test=merge_window +seed=1: PASS; assertions: none; failure lines: 0; the sweep of tile 20 issues index 19 19 cycles after index 12, with 12 hold cycles between; 64 merges, longest 19 cycles

The restart_late run restarts on both RTLs. It is the other side of the
boundary: index 15 one cycle later must still restart at edge 76, now with
the items in flight dropped, so its cut is 8 instead of 15. The seed of the
reenable run was found on the release 1.1 RTL, where 6 of seeds 1 to 96 at
6,648 ppm failed in the same way. The ring runs restart much earlier than on
1.1, at edge -45 of tile 24 for ring_budget, because their planted loads
fill a flip queue with flips to distinct words. The edge-76 runs hold the
sweep of tile 76 with an inverted word in tile 75 and a last word of that
tile six cycles late; a gap of 200 cycles after tile 77 keeps the held
sweep from a ring watch restart of its own, which gaps of 95 and 120 bring.

The twelve runs of sign-off's bench pass, with unchanged correction
latencies (``make latency``: 9, 15, 11, 25 and 15 cycles at most in the
workload, bank burst, restart, stale and lag runs). The stale run's held
sweep of tile 48 now restarts at edge 27 of tile 49 from the ring watch,
cut at index 50, where 1.1 restarted at edge 60, so its planned deltas are
checked up to the cut and its hold figure comes from the plan.

Local runs, with a copy of the testbench that takes the tile count and the
error rate as plusargs and a monitor that sorts the restarts by trigger and
keeps the fewest free ring words at an intake write (neither committed):

================================================  ============  ======================  ===================
runs                                              restarts      fewest free ring words  failures
================================================  ============  ======================  ===================
workload, seeds 1 to 8, 2,000 tiles, 7,500 ppm    0             24                      0
restart run, 24 seeds at 8,000 to 25,000 ppm      0 to 11 each  11                      0 against the model
restart run, seeds 51 to 56, with its bursts      2 or 3 each   11                      0 against the model
================================================  ============  ======================  ===================

All 198 restarts of these runs came from the ring watch, 53 of them with
the tile of the started sweep as the restart tile. The runs above 7,500 ppm
fail only the checks that assume the threshold rate (clean data after a
restart and the burst plan); every output tile matched the model told the
restarts, and no assertion fired.

Layout
------

The first form of the watch took every term in the cycle that it judges,
and the path from the item in stage F through the write estimate to
``window_restart`` missed by 276 ps at placement. The queues' and lanes'
writes are now taken a cycle late, which the item in stage R covers, the
six queues are compared in a tree, and the item in stage F is compared with
what the other terms leave of the limit. The drop of an item that has just
entered stage R was taken from the current tag, which carried the start
path into the flip queues' room flag, and now uses the tag register, since
no sweep starts in the restart cycle.

The first whole sign-off of commit 44a432d failed its frozen check: given
the new netlist, the pin placer had moved 204 pins and changed the order of
184. From commit 8c6a605 the floorplan places every signal pin as the
release 1.0 layout has it (signoff/start_v1.0.def) and the scan stitch
keeps the scan pins there. With the pins fixed, the final layout missed
setup by 3.9 ps on the path from the drop's tag compare through the item
in stage F to ``restart_current``; from commit c7ba832 that item is counted
from the decoders' flips without the drop mask. Local flow runs:

=======================================  ====================  ====================
figure                                   44a432d               c7ba832
=======================================  ====================  ====================
pins against release 1.0                 204 moved             none moved
setup at SS, core_clk                    +16.8 ps              +15.1 ps
syndrome loop at SS                      +45.6 ps              +45.7 ps
hold at FF, core_clk                     +8.7 ps               +9.3 ps
clock pin slew at TT                     31.2 ps               33.1 ps
=======================================  ====================  ====================

The directed runs and the twelve bench runs give the same results at
c7ba832. The local runs above were made at 44a432d; the change of c7ba832
acts only in a restart cycle.

Whole sign-off
--------------

``make signoff`` on a clean checkout of commit 73ee600 with an empty build/
ended with SIGNOFF PASS after 62 minutes, and the project's own checks of
the final layout passed. Its final DEF is the one of the local flow run at
c7ba832, byte for byte. Lines of the report:

::

  PASS  frozen       3 of 3 items passed, 358 s
  PASS  slack        36 of 36 items passed, 1278 s
      setup/func/SS: 0.023522 ns (at least 0), u_scheduler.purge_slot[3]$_DFFE_PP_/QN to g_bank[1].u_bank.u_memory.u_mem/raddr_in[1]
      hold/func/FF: 0.009008 ns (at least 0), u_ring.g_sram[3].u_queue.g_bank[0].g_row[0].stored[1]$_DFF_P_/QN to u_ring.g_sram[3].u_queue.g_bank[0].g_row[6].stored[12]$_DFF_P_/SI
  PASS  clocks       16 of 16 items passed, 2711 s
      slew/func/TT: 27.768 ps (at most 60), g_bank[0].u_bank.u_pending.lane_value[33]$_DFF_P_/CLK; 0 of 18416 pins over
  PASS  ir           2 of 2 items passed, 1880 s
      drop/VDD: 1.4096 % (at most 2), 9.87 mV at clkbuf_leaf_2_core_clk_sram (117.774, 91.53)
      drop/VSS: 1.1187 % (at most 2), 7.83 mV at clkbuf_leaf_7_core_clk_sram (117.234, 57.78)
  PASS  mutants      2 of 2 items passed, 2185 s
      all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
      control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)
  PASS  coverage     8 of 8 items passed, 310 s
  PASS  routing      6 of 6 items passed, 3105 s
  SIGNOFF PASS jacopever_fec: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant survivors are 21 (the edge-60 term), 103, 106 and 107, and 92
was set aside by sign-off's rule. Power in the drop analysis is 62.5 mW,
the clock skew at the flops 29.7 ps, coverage 100% of lines and 99.5% of
branches. The run wrote runs/signoff.csv.

Not run or not shown
--------------------

The ring watch counts three cycles a write. That covers the read and the
write of a read-modify-write and the intake's ring writes to the SRAM pair,
but not the port cycles of the output's reads of the tile before and of the
intake's group reads, so the bound is not proven for every sequence of port
conflicts. The holds that a pending-delta buffer refusing the deltas of the
item left in stage R adds after a restart delay the dropped items, and so
the output's start, and are taken to fit in the 12 cycles that the watch
leaves, which is not shown either (signoff/pending, ring_watch_write_time).
Letting flips_done pass dropped items would remove that term. The edge-60 term of the
lag watch is reached by no run of sign-off's bench, since the ring watch
restarts first in each run that lags that far; its mutant is a survivor. The
restart statistics of the specification come from the model, which is
unchanged, and were not run again.
