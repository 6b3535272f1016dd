Model statistics
================

The reference model's statistics program was run to find the threshold error
rate and the load on the banks and the ring at that rate, before the bank
and ring RTL were settled.

Runs
----

All runs were built with Verilator 5.046 from model/model_stats.sv and ran
the same way in the simulator, which gave the same output line for line.

=============================================================  =================================
command                                                        result
=============================================================  =================================
``model_stats +scan +tiles=300 +seed=1``                       threshold 7,500 ppm, 8,000 fails
``model_stats +scan +tiles=300 +seed=2..4`` (250 ppm steps)    8,250, 8,250 and 8,000 ppm
``model_stats +ber_ppm=7500 +tiles=2000 +seed=1..3``           3, 0 and 0 output bit errors
``model_stats +ber_ppm=6500 +tiles=2000 +seed=1..3``           0, 0 and 0 output bit errors
``model_stats +restart +ber_ppm=7500 +tiles=40 +seeds=200``    restart at tile 40: output equals
                                                               a model reset at R in 200 runs;
                                                               equals the data sent from R + 16
                                                               on in 197 (commit 65443e5, run
                                                               with Verilator only)
=============================================================  =================================

The threshold is taken as 7,500 ppm, the lowest of the four scans.

Load on the ring
----------------

The first runs used the plan's ring map, in which a tile lies whole in one
SRAM. At 7,500 ppm the first decode of a new tile put most of its
corrections on that one SRAM:

=====================================  ====================  ====================
figure (7,500 ppm, 2,000 tiles)        one SRAM per tile     striped map
=====================================  ====================  ====================
flips to one SRAM in one issue index   14                    8
flips to one SRAM in one sweep         66                    31
flip queue peak                        51 to 61              17
hold cycles per sweep, mean and peak   5.7, 12               0.29, 4
=====================================  ====================  ====================

With a flip unit that takes four flips a cycle and applies one every two
cycles, the plan's map alone would have used more than the stall budget of
5 cycles per sweep. The ring words of a tile were therefore striped over the
six SRAMs (word w of ring slot s in SRAM (32 s + w) mod 6), which spreads
the flips of one block over the six flip units. The change was reviewed
again; the review table keeps its findings.

Load on the banks
-----------------

The banks were not the limit. At 7,500 ppm the pending-delta buffer peaked
at 11 distinct words (it holds 16 and holds issue at 12), more than four
deltas reached one bank in one index about once in 2,000 sweeps, and no word
was read at positions 0 and 2.

Not covered
-----------

The figures assume ideal timing. They leave out drains, the feedback of
holds on later indices, and the ring port cycles taken by intake writes,
intake reads and output reads. The sustained workload of the testbench
measures the sweep length on the RTL itself.
