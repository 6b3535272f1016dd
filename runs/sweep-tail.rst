Sweep tail: a drain in the steady state
=======================================

The sweep bound is 85 cycles at 7,500 ppm. 400-tile runs of seeds 1 to 8 at
commit d3e3bac gave one steady-state sweep of 88 cycles (seed 3, tile 295).
The testbench's workload sends 50 tiles, so the runs were repeated with a
local copy of the testbench that takes the tile count as a plusarg, with the
watchdog raised to match, and a monitor in a local copy of the RTL that
sorts the stall cycles of each sweep by cause. Neither copy is committed.
Both were built with the simulator that sign-off uses for the bench
(``+test=workload +seed=N +tiles=400``, then ``+tiles=2000``).

Cause
-----

At commit 1608edd the same sweep is still 88 cycles long::

  SWEEP tile 295 length 88 overflow 0 flips 2 room 0 drain 6 wait4 0 other 0

Two cycles are holds of stage R for more than four flips to one ring SRAM.
The other six are a drain. Bank 3 reaches 12 entries at issue index 22, and
the drain runs it down to 7, five drain reads and the cycle of the last
drain write, while issue is held. Most of those entries would have retired
without cost at the next read of their words. It is the only drain in the
steady state of all sixteen runs.

Fix
---

At commit c1357b2 a drain starts at 14 entries and stops below 12. With 32
entries the room for the deltas in flight at a drain start still covers one
read of sixteen deltas to new words of one bank (specification, Pending-delta
buffer and merge). Four settings were tried on the 400-tile runs first
(start and stop 12 and 11, 14 and 8, 14 and 12, 16 and 12). A stop at 11
shortened the drain to three cycles and left that sweep at 85. The starts
at 14 and 16 removed the steady-state drain and gave start-up sweeps of 90
to 92 cycles. The start at 14 was kept, because at 16 the worst single read
fits only when each of its three hold cycles drains an entry.

==============================================  ==============  ==============
figure (7,500 ppm, seeds 1 to 8)                1608edd         c1357b2
==============================================  ==============  ==============
400 tiles, longest steady-state sweep           88 (seed 3)     84
2,000 tiles, steady-state sweeps above 85       1 of 15,864     0 of 15,864
2,000 tiles, steady-state sweeps of 84 or 83    3 and 37        3 and 35
2,000 tiles, longest start-up sweep             116 (seed 7)    92 (seed 7)
2,000 tiles, steady-state drain cycles          6               0
2,000 tiles, longest correction latency         10              10
50 tiles (testbench workload, seed 1)           82              82
cells after synthesis                           124,655         124,389
syndrome loop at placement (ps)                 +19.3           +17.2
core_clk at placement (ps)                      -81.4           -80.4
==============================================  ==============  ==============

The start-up sweeps, before tile 17, are left out of SWEEP_MAX. They were
105 cycles at most at d3e3bac, when a drain held the whole pipeline, and
116 at 1608edd, where a drain also waits for free cycles of the write port.

The remaining 84-cycle sweeps have no drain: tile 160 of seed 3 holds four
cycles for flips to one SRAM, and tile 216 of seed 5 waits three cycles at
index 4 for its hand-off and holds one for flips.

A longer run
------------

One run of 20,000 tiles (seed 9) at c1357b2 matched the model on every
output tile and kept OVERRUN clear. Two of its 19,984 steady-state sweeps
exceeded 85 cycles, and neither had a drain::

  SWEEP tile 1283 length 86 overflow 0 flips 0 room 0 drain 0 wait4 6 other 0
  SWEEP tile 5164 length 91 overflow 0 flips 0 room 0 drain 0 wait4 11 other 0

Both waited at index 4 for the tile's hand-off. The record "Sustained
workload and the ring read rule" traced waits of this kind in its
65,560-tile run to a group-4 word whose read waits behind an in-order flip
queue. These two were not traced further, and the tail stays open in
signoff/pending. Its longest correction latency was 9 cycles.

Not covered
-----------

The 65,560-tile run was not repeated. The testbench's own workload stays at
50 tiles.
