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

Worst case of one read
----------------------

The worst case of a single read is sixteen deltas to one bank, two from
each decoder, while that bank's buffer stands at its drain threshold of 12
entries. ``+test=bank_burst`` builds it at tile 38 from the ports. Eight
single errors in the age-0 rows 0 to 7 of plane 0 (index 4) send deltas to
eight words of bank 1 in tiles 36 and 35, which are read late in the sweep,
and four in rows 48 to 51 (index 14) send deltas to four words of tile 37.
The rows 56 to 63 (index 15) then correct two bits each, whose crossing rows
all lie in bank 1. No index from 9 to 14 sends more than four deltas to one
bank or four flips to one SRAM, so stage R holds for none of them. Each
crossing row fails with three errors until its row of tile 38 corrects the
first, and the model confirms 8, 4 and 16 deltas to bank 1 at indices 4, 14
and 15.

The monitor in verification/latency_monitor.sv is bound into the testbench
and follows every read through stages M to F, the router's stage R store and
the bank lanes, and counts every core cycle from the issue to the merge.
``make latency`` runs it over the twelve testbench runs with the simulator
(tools/). At commit ebb4b07:

============================================  =================
run                                           longest latency
============================================  =================
read at index 15 of tile 38 (bank_burst)      10 cycles
``+test=workload +seed=1``                    9 cycles
``+test=bank_burst``, ``+test=lag``           15 cycles
``+test=overload``, ``+test=fabric_reset``    8 cycles
every other testbench run                     7 cycles
============================================  =================

The ``inverted`` run makes no delta. At commit 781dc19, with the window
restart merged and the construction events moved into the lag run, every
figure is the same, and the burst run (``+test=restart``) reaches 10 cycles
at index 15 of tile 54, an age-0 index of the first inverted tile of its
second burst. Bank 1 held 12 entries when the first four deltas of the read were merged,
and the last four were merged 10 cycles after the read, as the three hold
cycles of stage R for its own index give. The longest figures of the bank
burst and lag runs come from the consecutive bursts of their other events.
The monitor fails the run when the watched read's deltas take more than 11
cycles or its bank holds another count of entries. It was seen failing on a
local copy of the router that passes three deltas per bank and cycle (13
cycles), and on a local copy of the testbench without two of the four
deltas at index 14 (10 entries, which the testbench's own stimulus check
reports as well).
