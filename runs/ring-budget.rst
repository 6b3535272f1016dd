Ring budget of a window restart
===============================

Tile m + 2 takes the ring slot of tile m - 10, so the output must read word
w of tile m - 10 by edge 87 + 2w, before the intake writes it again. After
the last issue of the sweep of tile m - 1, at edge 60 at the latest, the
hold cycles H and the waits V of those reads must fit in 16 cycles
(specification, Ring budget). A read waits until the last flip to its word
is written, and the flip unit serves its queue in order, so V has no bound
in the design. Finding 23 of the Jacopever-FEC design review is this case.
Two testbench runs now build it on the RTL of release 1.0, which is
unchanged at commit 41db242, and both fail.

Runs
----

Both runs use an error-free line with planted errors, whole tiles at one
tile every 85 cycles, and m = 24. Decoding is disabled from the sweep of
tile 1 to that of tile 22, so that the first enabled sweep, that of tile 23,
decodes a window that no sweep has decoded, including the own rows of tile
14 at age 9 (indices 64 to 67 and 72 to 75). Rows of tiles 21 to 23 carry two
errors each in ring words of SRAM 0, in columns whose crossing codewords are
in tile 25 or later, so that they make no delta and delay no half-column read
of tile 24. Their flips, one read-modify-write each, hold the sweep for about
90 cycles, so that it is still issuing at edge 60 of tile 24. The gap after tile 24 (87 or 94
cycles) places edge 60 after index 75. The restart then cuts the sweep of
tile 23 late, and the output of tile 14 starts in the sweep of tile 24 while
tile 26 comes at the line rate.

* ``+test=ring_budget``: triples of rows of tile 14 correct two bits each in
  words 6 to 30, which share SRAM 4 with word 0. The crossing codeword of
  each such column holds three errors and fails ahead of the rows. The last
  triple (rows 47, 55 and 63) flips word 0, last in its indices, so its
  flips queue behind those to the other words.
* ``+test=ring_budget_word``: every row of tile 14 has two errors within
  columns 0 to 3, so the age-9 decodes flip word 0 itself 128 times. The
  columns hold 15 or 17 errors in each half, and their crossing codewords
  fail.

The testbench checks from the model that every planted error is corrected
by its own row in the sweep of tile 23 and that nothing else is flipped, that
the enable took effect at the planned sweeps, and that RESTART_POINT gives
tile 24 with a cut from 76 to 79. A miss of any of these fails the run as a
fault of the stimulus. The model is given the restart, and the output and
counters are compared with it. ``make ring_budget`` builds the testbench
once, with a monitor bound in that follows the flip queues entry by entry,
runs both and prints a line for each.

Results
-------

Edges count from edge 0 of tile 24, which takes the first word of tile 25.

=================================================  ======================  ======================
figure                                             ``ring_budget``         ``ring_budget_word``
=================================================  ======================  ======================
load rows a quarter at ages 0, 1 and 2             3, 2 and 0              2, 2 and 1
gap after tile 24                                  87                      94
restart tile R : cut index                         24 : 78                 24 : 79
hold cycles after the last issue, H                2                       27
flips done                                         edge 69                 edge 94
flips to word 0 of tile 14                         6                       128
entries ahead of its last flip when queued         29 (24 other words)     31 (none)
entries ahead of it when the output asks           27 (22 other words)     23 (none)
the output asks for word 0                         edge 71                 edge 96
its last flip is written                           edge 128                edge 109
first read of tile 14                              edge 130                edge 111
H + V against 16                                   2 + 57                  27 + 13
tile 26 writes word 0                              edge 88                 edge 88
words of tile 14 written over before their read    32                      32
RTL assertions that fired                          intake_ring_budget      intake_ring_budget,
                                                                           merge_window_advances
                                                                           (5)
STATUS.OVERRUN                                     set                     set
output words that differ from the model            194                     130
outcome                                            FAIL                    FAIL
=================================================  ======================  ======================

The flip unit wrote one entry every two cycles, since the flip unit of the
facing SRAM writes in the other cycle, so the 27 entries ahead of the last
flip to word 0 took 57 cycles. Word 0 was read 43 cycles late, and every
later word of tile 14 as well, so the output sent tile 26 in its place, and
the flips still queued for tile 14 were written into tile 26. In the first
run CORRECTED_BITS then reads 117 against the model's 116. In the word run the flips to word 0 hold
stage R for 27 cycles after the restart, and the 23 entries left take 6
read-modify-writes.

::

  ring_budget: FAIL; assertions: intake_ring_budget x1; stimulus faults: 0; restart at tile 24, cut index 78; output tile 14 starts at edge 131, tile 26 comes from edge 85; OVERRUN set; 194 output words differ from the model
  ring: word 0 of tile 14 (SRAM 4, address 10) takes 6 flips in the cut sweep, the last queued at edge 67 behind 29 entries (24 to other words)
  ring: the output reads word 0 at edge 130 against edge 87, tile 26 writes it at edge 88; 32 words of tile 14 are written over before they are read, from word 0
  ring_budget_word: FAIL; assertions: intake_ring_budget x1, merge_window_advances x5; stimulus faults: 0; restart at tile 24, cut index 79; output tile 14 starts at edge 112, tile 26 comes from edge 85; OVERRUN set; 130 output words differ from the model

The assertion merge_window_advances (named correction_latency up to release
1.0) fires in the word run before the restart: the 16 flips to one SRAM in
each age-9 index hold stage R for more than four cycles while the deltas of
those decodes wait. That is the open correction latency case of
signoff/pending (correction_latency_bank_bursts), and 128 flips to one word
in the eight age-9 indices cannot avoid it.

Without the five triples of words 6 to 30, the first run restarts at 24 : 78
as well, reads word 0 at edge 71 (H and V both 0), and passes with OVERRUN
clear, so the failure comes from the entries ahead of the last flip to word
0. With a lighter load (2, 2 and 0 rows, gap 85) the sweep of tile 23 takes
135 cycles and ends before edge 60, no restart is raised, and tile 14 is
still read at edge 104 with OVERRUN set. The budget is therefore missed
without a restart as well.

The cut moves with the gap: 76 at gaps of 85 and 86, 78 at 87 and 88, and no
restart at 89 for the first run; 77 at 92 and 93, 79 from 94 to 97 and 80 at
99 for the word run. A change of a few hold cycles in the sweep of tile 23
moves the cut out of range, and the runs then fail on their stimulus check
until the gap is set again.

What was run
------------

``make ring_budget`` at commit 41db242, and again at commit b4dcf0c after
the latency assertion was renamed, with the same figures, with the simulator
of the project (tools/), about 10 s with its build, each run simulating 3.4
us of core time. The runs were also built with Verilator 5.046 outside make,
with the same restart at 24 : 78 and 24 : 79. That simulator stops at the
first failed assertion: intake_ring_budget at 1,871 ns in the first run and
the latency assertion at 1,866 ns in the word run, before the ring is
written over. The twelve runs of sign-off's bench pass with the changed
testbench in the project's simulator. The runs are not in sign-off's bench,
and sign-off, coverage, mutants and gate-level simulation were not run.
