Window restart on inverted-word bursts
======================================

Two inverted input words in consecutive tiles at the line rate set OVERRUN
at commit cd28da6, after which the output is not defined until a core
reset. The window restart (specification, Window restart) was added at
commit d29f3fd. These runs checked it in RTL simulation before the
testbench has a burst run of its own.

Runs
----

The burst runs used a copy of the testbench, kept outside the repository,
with one added run: inverted words in tiles 20 and 21, 45 to 48 and 75 to 82
(2, 4 and 8 in a row) in 110 tiles at one tile every 85 cycles. The copy
read RESTART_POINT every 60 fabric cycles, gave every restart to the model
and compared every output word and counter with it, as the specification's
Verification section describes. All ran under Verilator with the RTL
assertions on.

==========================================  =======================================  =======
run (seed 3 unless named)                   restarts as tile R : cut index           result
==========================================  =======================================  =======
error-free line, whole tiles                22:67, 47:75, 77:71, 83:60               pass
error-free line, gaps between words         22:14, 47:14, 77:14, 83:14               pass
7,500 ppm, gaps                             50:77, 84:69                             pass
7,500 ppm, whole tiles                      51:65, 85:12                             pass
7,500 ppm, gaps, seed 21                    53:12, 85:16                             pass
2,000 ppm, gaps                             48:72, 77:76                             pass
error-free, bursts from tiles 30, 50, 70    32:67, 52:70, 72:71, 78:60               pass
==========================================  =======================================  =======

Every run was bit-exact with the model at the output and the counters, and
OVERRUN stayed clear. After each restart the sweeps of tiles R to R + 3
issued nothing and started within a few cycles of their tiles' last words,
and the sweep of tile R + 4 started as in normal operation. At the
threshold rate the inverted tiles mostly fail their first decodes, so the
long sweeps come a few tiles later than the burst.

A failing first form
--------------------

The first form counted the lag watch from each tile's own last word. The
testbench's ``+test=inverted`` then failed: its three inverted tiles 34 to
36 come with 150 cycles between the later ones, enough to make up the
lag, but the sweep of tile 35 had not issued index 15 by edge 76 after that
tile's last word, and the block restarted.

::

  FAIL 4450000 output tile 35 word 45 bit 48 (row 48 column 90): 32 bits differ
  FAIL 4450000 output tile 36 word 63 bit 0 (row 0 column 126): 124 bits differ
  FAIL 4458000 CORRECTED_BITS reads 408, model 512

Only the first word of tile m + 2 can find the accumulator of tile m
unread, so the watch on tile m now counts from the first word of tile
m + 1, and a slower line raises no restart. ``+test=inverted`` then passed
with no restart, with the lag after its lone inverted word 48 cycles above
the floor of 9, as before.

Sign-off groups and synthesis
-----------------------------

=============================================  =================  =================
figure                                         cd28da6            33e4979
=============================================  =================  =================
bench group (12 runs)                          pass               pass
coverage, lines and branches                   not run            98.3%, 98.5%
cells after synthesis                          99,752             101,314
registers                                      14,761             14,945
area (um2)                                     24,106             24,239
latest path                                    ``out_data`` port  ``out_data`` port
=============================================  =================  =================

The restart branches are covered only by the burst runs above, which are not
part of sign-off, so the uncovered lines of the coverage report are those
branches and the output's waiting tile.

Ring budget assertion
---------------------

The ring budget of a restart at edge 60 (specification, Ring budget) is not
held by construction, because a read of the output can wait behind flips
to other words. The assertion ``intake_ring_budget`` (commit 800fe94)
flags an intake write that finds the ring full of unsent words. It was
seen to fire on a copy of the RTL, kept outside the repository, whose
output never reads:

::

  [878000] %Error: tile_intake.sv:714: Assertion failed in jacopever_fec_tb.dut.u_intake.intake_ring_budget: 'assert' failed.

and it stayed quiet in the bench group at commit 800fe94 (16 of 16 items
passed, ``bench_sweep_cycles_max=82``). No run has yet built a restart that
exceeds the budget.

Synthesis of the RTL at commit dcc116d, which has the same logic as
800fe94, gave 125,003 cells (10 of them SRAMs), 17,853 registers and
27,566 um2, with the clock estimated to miss by 20 ps before layout. The
RTL changed from commit 33e4979 (101,314 cells) only by the merge of
commit 1608edd (drain holds issue only, pending-delta buffer of 32 entries)
and a comment, so the rise of 23,689 cells is that merge's, though it was
not synthesized on its own.

Testbench burst run
-------------------

``+test=restart +seed=13`` (commit 781dc19) sends 134 tiles at one tile
every 85 cycles, with gaps between words, through 7,500 ppm of line errors,
and inverts one input word in each of tiles 18 and 19, 54 to 57 and 90 to
97. A control thread reads RESTART_POINT every 60 fabric cycles, fails on a
count byte that steps by more than one, and gives each restart to the model
before it decodes the run. After the run the testbench checks that RESTARTS
equals the restarts seen, that every output tile equals a model reset before
each restart tile R up to the next restart, and that the output equals the
data sent from R + 16 up to eight tiles before the next burst.

==========================  ==================  ============================
burst                       restart (R : cut)   output equal to data sent
==========================  ==================  ============================
2 words, tiles 18 and 19    24 : 80             tiles 40 to 45
4 words, tiles 54 to 57     60 : 16             tiles 76 to 81
8 words, tiles 90 to 97     98 : 76             tiles 114 to 123
==========================  ==================  ============================

The output kept its framing (64 words per tile, every tile once and in
order, no unknown bit), was bit-exact with the model at every word and
counter, and OVERRUN stayed clear. Seed 23 gave restarts 24 : 80, 60 : 68
and 96 : 77 and passed. At seed 3 the burst of two was made up without a
restart, bit-exact, and the bursts of four and eight restarted at 61 : 13
and 98 : 68. A burst without a restart is therefore reported as a fault of
the stimulus and not of the design.

The tiles just before a burst lose decodes through it, since the inverted
tiles' codewords hold their half-columns and fail. With the window ending at
tile B - 1 of the next burst, output tiles 43 to 46 and 74 and 75 differed
from the data sent by 3 to 20 bits in an earlier layout of the run (bursts
at 48 and 76), so the comparison stops eight tiles before the next burst.
The other checks were seen failing on local copies of the RTL: RESTARTS
counting by two (the count byte steps from 0 to 2, and RESTARTS reads 6
against the model's 3), and RESTART_POINT giving R + 1 (the output differs
from the model and from the model restarted at the tile read).

With the drain from 14 entries of commit c1357b2 merged, the burst of two
was made up without a restart at seed 13 (bit-exact, so the run failed only
as a fault of the stimulus), and likewise at seeds 3, 5, 7, 17, 23 and 29.
Seeds 11 and 19 restart at every burst and pass. The run in the bench uses
seed 11 (commit d29185d and later), so that each burst length still reaches
the restart.

With the run in sign-off, the restart branches are covered. ``make
coverage`` with it gives 100% of lines and 99.8% of branches.
