Correction latency in core cycles
=================================

Requirement 9 counts every core cycle from a syndrome read to the merge of
its delta. At commit cd28da6 a drain held the whole pipeline, and a delta in
flight waited through it: the workload reached 15 cycles and the overload
run 30. The new assertion, which counts every core cycle, fails in the
workload (``+test=workload +seed=1``, at 683 ns) and in ``+test=overload``
when the drain is made to hold the whole pipeline again in a local copy of
the RTL.

Fix
---

At commit 1608edd a drain holds issue only, and the stages behind it keep
moving. A drain read waits for a cycle in which no write-back follows. The
pending-delta buffer grows from 16 to 32 entries and takes deltas up to 28,
so that the deltas in flight at a drain start find room. The first placement
of the larger buffer (first try in the table below) missed the syndrome loop
by 37.3 ps, on the search over all entries ahead of the data select, and the
drain flag by 138.7 ps, on the count of purged entries. A free entry now
takes its lane's data without waiting for that search, and purged entries
leave the count a cycle late.

=========================================  ===============  ===============  ===============
figure                                     cd28da6          first try        1608edd
=========================================  ===============  ===============  ===============
cells after synthesis                      99,742           125,360          124,655
registers                                  14,761           17,645           17,669
cells after placement                      112,369          141,606          140,030
utilization, core less keep-out            54.0%            -                61.7%
syndrome loop at placement (ps)            +55.6            -37.3            +19.3
core_clk at placement (ps)                 -22.5            -138.7           -81.4
testbench runs passing                     12 of 12         12 of 12         12 of 12
workload, longest sweep                    82               82               82
latency, ``+test=workload +seed=1``        15               9                9
latency, ``+test=overload``                30               8                8
latency, ``+test=bank_burst``              34               15               15
=========================================  ===============  ===============  ===============

The worst core_clk path at placement is now in the ring's slot bookkeeping
(``u_ring.g_sram[5].slot_busy`` to ``slot_clear``), not in the changed logic.
At cd28da6 it was the drain flag, -22.5 ps, which repair later closed.

Latencies were measured with a monitor in a local copy of the RTL that is
not committed, at every merge, as the cycles since the seventh pipeline
advance before it. At 1608edd:

============================================  =================
run                                           longest latency
============================================  =================
``+test=workload``, seeds 1 to 8, 400 tiles   9 cycles
``+test=bank_burst``, ``+test=lag``           15 cycles
every other testbench run                     8 cycles
============================================  =================

The bank burst sends up to sixteen deltas to one bank from each of four
consecutive indices, and the merge takes four per bank and cycle, so this
case stays open in signoff/pending. Both runs pass, since the assertion
leaves out the cycles in which stage R passes on deltas beyond four per bank.

Sign-off of the sources at 1608edd (``--only lock,design,bench``)::

  SIGNOFF PARTIAL jacopever_fec (not signed off): 3 passed

Not covered: no clock tree, repair or routing of the larger design, so the
routed loop slack and the utilization after repair are not known.
