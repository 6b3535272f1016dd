Sustained workload and the ring read rule
=========================================

The testbench's sustained workload (``+test=workload +seed=1``: 50 tiles,
one every 85 cycles, 7,500 ppm) failed at commit c392c5e. The block fell
behind the line: sweeps of 88 to 103 cycles, OVERRUN set at about tile 21,
and the scheduler's assertion ``first_read_after_hand_off`` fired.

Cause
-----

An intake read of a half-column word waited for every flip queued ahead of
it in that SRAM. With the striped ring map each group of eight words touches
all six SRAMs, so a group waited for the longest of six queues. Group 1
waited behind the first decode's flips for up to 35 cycles, groups 2 to 4
queued behind group 1, and the next sweep waited at index 4 for its
hand-off.

Fix
---

A read now compares its word with every entry of its SRAM's flip queue and
is granted once none is a flip to that word. The intake asks for its four
groups independently, and its hand-off is taken one cycle earlier. The
output names the word it wants once the previous sweep's flips are queued.

=====================================  ==============  ==============
figure                                 c392c5e         d46a4ca
=====================================  ==============  ==============
workload, longest sweep (SWEEP_MAX)    over 95         82
workload, OVERRUN                      set             clear
testbench runs passing                 9 of 10         10 of 10
cells after synthesis                  90,782          95,131
=====================================  ==============  ==============

The longest sweep was 82 or 83 cycles for seeds 1 to 8 of the workload.

Not covered
-----------

A run of 65,560 tiles at 7,500 ppm with the workload's stimulus, through the
wrap of the 16-bit tile index, matched the model on every output tile and
never set OVERRUN, but 27 sweeps (0.04%) took more than 85 cycles, the
longest 92. About two thirds of them waited at index 4 for a group-4 word
behind an in-order flip queue that runs at one flip every 3 to 4 cycles
while intake writes and output reads take its port. The rest were holds
of 6 to 8 cycles at stage R. The decoder made the time up in the following
sweeps. The 50-tile workload of the testbench does not reach this tail. The
run was a local one and is not part of the committed testbench.
