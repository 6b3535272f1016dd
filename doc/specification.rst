Jacopever-FEC specification
===========================

Jacopever-FEC decodes one FEC lane of an 800G coherent DSP. The code is a
spatially coupled product code whose component code is an extended
BCH(256,239) code correcting two errors. The block is one flat design named
``jacopever_fec`` in ASAP7 at 1.2 GHz, planned at about 50,000 placed cells
and ten SRAMs. This document is the plan of record. It fixes the code, the
decoding order, the memories and their address maps, the units and the
timing rules between them, the clocks, resets and modes, and the floorplan.
What is seen at the ports and registers is specified in the Jacopever-FEC
interface.

.. contents::
   :local:
   :depth: 1

Code
----

Field and locators
~~~~~~~~~~~~~~~~~~

Arithmetic is in GF(2^8) with primitive polynomial x^8+x^4+x^3+x^2+1
(0x11D). An element is stored as eight bits, bit i holding the coefficient
of alpha^i, so alpha is 0x02.

A codeword has 256 bits, numbered 0 to 255. Bit 127 is the extended parity
bit and has no locator. Every other bit b has the locator alpha^e(b) with

=================  ============
bit b              exponent e(b)
=================  ============
0 to 126           b
128 to 255         b - 1
=================  ============

so the 255 locators are all distinct and the BCH parity bits (bits 111 to
126) have the consecutive exponents 111 to 126.

Syndrome
~~~~~~~~

The syndrome of a 256-bit word is the triple (S1, S3, P):

* S1 is the sum of alpha^e(b) over the set bits b other than 127.
* S3 is the sum of alpha^(3 e(b)) over the same bits.
* P is the XOR of all 256 bits, bit 127 included.

A codeword has the syndrome (0, 0, 0). Because the syndrome is linear, the
syndrome of a received word is the syndrome of its error pattern, and the
flip of bit b changes it by the delta (alpha^e(b), alpha^(3 e(b)), 1), or
by (0, 0, 1) for b = 127.

Encoding
~~~~~~~~

Bits 0 to 110 of a row and its 128 half-column bits (bits 128 to 255) carry
information. Bits 111 to 126 are the BCH parity. They are the unique
16 bits that make S1 = S3 = 0 given the other 254 bits, because the map
from bits 111 to 126 to (S1, S3) is invertible (the generator polynomial
m1(x) m3(x) has degree 16). Bit 127 is then set so that P = 0.

Tiles and coupling map
~~~~~~~~~~~~~~~~~~~~~~

A tile is 64 rows by 128 columns. Tiles are numbered in arrival order. The
row r of tile t is a codeword whose bits 0 to 127 are its own columns 0 to
127. Its bits 128 to 255 are four half-columns of earlier tiles. With
h = r div 32 (the half) and m = r mod 32,

  bit 128 + 32 (k - 1) + j of codeword (t, r) is row 32h + j, column
  32 (k - 1) + m of tile t - k, for k = 1 to 4 and j = 0 to 31.

Read the other way round, column c of tile t, half h, belongs to the
codeword of tile t + k with k = 1 + c div 32, row 32h + (c mod 32), and its
bit j is row 32h + j of tile t. Every bit of a tile therefore lies in
exactly two codewords: its own row and one crossing codeword in one of the
next four tiles.

A codeword of half h shares bits only with codewords of half h, so the rows
form two independent planes (plane 0, rows 0 to 31, and plane 1, rows 32 to
63). The half-tiles of tiles t and t' of one plane share bits only when
``1 <= |t - t'| <= 4``. The rate loss is 64 x 17 parity bits per 8192-bit tile,
an overhead of 8192 / (8192 - 1088) - 1 = 15.3%.

Line rate
~~~~~~~~~

A tile carries 8192 coded bits. At one tile every 85 core cycles of 0.833 ns
the coded rate is 8192 / 70.8 ns = 115.7 Gb/s, which is the lane's coded
rate. The core clock is derived from it, so the decoder has exactly 85
cycles per tile on average.

Component decoder
-----------------

A decode takes one syndrome and returns either a correction of one or two
bits or a failure. The rule is bounded-distance decoding of the extended
code (distance 6), evaluated in this order:

======================================  ==================================
condition                               outcome
======================================  ==================================
S1 = 0, S3 = 0, P = 0                   success, no flip
S1 = 0, S3 = 0, P = 1                   success, flip bit 127
S1 = 0, S3 != 0                         failure
S1 != 0, S3 = S1^3, P = 1               success, flip b(log S1)
S1 != 0, S3 = S1^3, P = 0               success, flip b(log S1) and bit 127
S1 != 0, S3 != S1^3, P = 1              failure (three or more errors)
S1 != 0, S3 != S1^3, P = 0, Tr(c) = 1   failure (no roots)
S1 != 0, S3 != S1^3, P = 0, Tr(c) = 0   success, flip b(log X1), b(log X2)
======================================  ==================================

Here c = S3 / S1^3 + 1, Tr is the absolute trace of GF(2^8), z is either
root of z^2 + z = c, X1 = S1 z and X2 = S1 (z + 1), and b(e) is the bit with
exponent e (b = e for e up to 126, b = e + 1 for e from 127 to 254). X1 and
X2 are distinct and non-zero because c is not 0, so z is neither 0 nor 1.
The case c = 1 (S3 = 0 with two errors) is an ordinary two-error case.

Every exponent from 0 to 254 names a bit of the codeword, so a located error
can never fall outside the codeword at this full length. A success is then
rejected, and counted as a failure, when any of its flips would change a
frozen bit (see Frozen bits). An accepted correction changes the syndrome of
its own codeword to (0, 0, 0). The codewords of the first four tiles after a
core reset are not decoded at all (see Skipped codewords).

Decoding schedule
-----------------

Window and ages
~~~~~~~~~~~~~~~

The window holds the ten newest complete tiles. When the sweep of tile n
runs, tile n - a has age a, from 0 (newest) to 9. The tile under
construction is tile n + 1, and tile n - 10 is being sent out.

Block order
~~~~~~~~~~~

A block is one half-tile, (plane, age). Eight decoders take eight rows of
one block per cycle, so a block takes 4 cycles and a sweep of the 20 blocks
of the window takes 80 issue cycles. The sweep issues index i = 4p + q,
where p is the block position and q = 0 to 3 selects rows 32h + 8q to
32h + 8q + 7 of the block. The order is fixed:

========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
position  0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15  16  17  18  19
plane     0   0   1   1   0   0   1   1   0   0   1   1   0   0   1   1   0   0   1   1
age       5   0   5   0   6   1   6   1   7   2   7   2   8   3   8   3   9   4   9   4
========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

The plane is (p div 2) mod 2. The age is 5 + p div 4 for even p and
p div 4 for odd p.

Within a plane, any two blocks closer than 4 positions differ in age by at
least 5, so they share no bit. Within a sweep, two blocks that share bits
are at least 13 cycles apart, from the last read of one to the first read of
the other. Across a sweep boundary the closest pair is the plane's age-4
block at position 17 or 19 and the same half-tile at position 0 or 2 of the
next sweep, as age 5. Its words are read again 12 issue cycles later at the
earliest. Nothing of a plane is decoded between those two blocks, so after an
enabled sweep the blocks at positions 0 and 2 find their words clean. Each
codeword therefore gets nine effective decodes (ages 0 to 4 and 6 to 9),
and positions 0 and 2 are free read slots in every bank, except in the
first enabled sweep after a disabled one (see Enable).

A delta must reach its crossing syndrome before that syndrome is read again.
With at least 12 issue cycles between dependent reads, and every delta
merged into its buffer within 8 pipeline advances of its read (see
Correction latency), every decode sees every earlier correction that
touches it. The hardware is therefore equal, bit for bit, to the reference
model, which decodes the codewords one after another in this order.

Sweep start
~~~~~~~~~~~

The sweep of tile n starts at the latest of these events:

* the intake holds all 64 words of tile n and has added half-column groups
  1 to 3 (see Tile intake),
* the end of the sweep of tile n - 1, which is the cycle after its index 79
  was issued,
* the drop of the pending deltas of tile n - 11 (see Enable), which follows
  the last item of the sweep of tile n - 2 out of stage R,
* the output holds no tile that waits to be sent (see Tile output).

A sweep never starts in the cycle of a window restart. In normal operation
the last two events are long past when the first two come, and they matter
only for the sweeps of skipped tiles, which issue nothing (see Skipped
codewords).

Index 4, the first read of tile n, then waits for the hand-off of tile n,
which adds group 4. Group 4 can only be asked for late in the previous
sweep, and the first four indices (position 0, age 5) do not need the new
tile, so they cover most of that wait. Cycles spent waiting at index 4 are
hold cycles of the sweep.

A sweep ends when all 80 indices are issued. Back-to-back sweeps keep the
12-cycle spacing above, because the end rule alone gives it. The line pace
of one tile every 85 cycles or more reaches the schedule through the
intake. The start is not held to 85 cycles after the previous start, so
that a sweep that started late is made up by the sweeps after it. The sweep
length, start to end, therefore includes every wait that the decoder adds,
and the line rate is kept when it stays at or below 85 cycles. Hold cycles
(see Hold) stop issue and lengthen the sweep. The sweep length, from its
start to its end in core cycles, must stay at or below 85 at the threshold
error rate in steady state, which starts with the sweep of tile W + 17,
where W is the window start (tile 0 after a core reset, see Skipped
codewords). The sweeps before it still decode codewords that cross the
skipped codewords of tiles W to W + 3, whose crossing bits carry the errors
that the skipped decodes left, and they may run longer. Their lag is made up
by the sweeps after them, and a lag that grows too far causes a window
restart (see Window restart). The core keeps the longest sweep that issued
all 80 indices, from the sweep of tile W + 17 on, in SWEEP_MAX, and the
total of hold cycles inside sweeps since the core reset in STALL_CYCLES
(see Hold).

Clean and dirty
~~~~~~~~~~~~~~~

A codeword is dirty when it is new or when one of its bits has been flipped
by another codeword's correction since its last decode. A decode makes its
codeword clean, whether it succeeds or fails. The decode of a clean codeword
is defined to do nothing and is not counted, so a failed codeword is tried
again only after a correction changes it. The decode of a skipped codeword
(see Skipped codewords) makes it clean in the same way. The reference model keeps the
same flag per codeword.

The design keeps a dirty state for each bank word (two codewords) in
flip-flops. A word is dirty while its bank holds a pending entry for it or
while its dirty flag is set. The flag is set by a drain write and by a
write-back of a disabled sweep, and cleared when the word's read is
issued. The scheduler skips the read of a word that is not dirty, except at age 0,
where the data comes from the intake and every word is read. Each 32-bit slot carries a
clean flag as well, so that the decoder knows which of the two codewords of
a word it must decode.

Frozen bits
~~~~~~~~~~~

Tiles of age 10 and older are frozen. A correction that would flip a bit of
a frozen tile is rejected whole. Own-row bits of a window codeword are never
frozen. A half-column bit 128 + 32 (k - 1) + j of a codeword of age a is
frozen when a + k >= 10.

Skipped codewords
~~~~~~~~~~~~~~~~~

The first tile after a core reset is tile 0. The far encoder is not reset
with the core, so the codewords of tiles 0 to 3 were encoded with
half-columns of tiles sent before the reset, which the decoder does not
hold. A word of such a tile (negative index) is read as zero, so those
codewords have unknown syndromes even on an error-free line. A codeword of
tile t is therefore skipped when t < W + 4, where the window start W is 0
after a core reset, which is exactly when it holds a half-column bit of a
negative tile. The rule applies after every core reset, the first after
power-up included. A window restart at tile R sets W to R (see Window
restart), so that the tiles before R are no longer decoded and tiles R to
R + 3 are skipped as tiles 0 to 3 are after a core reset. A tile is called
skipped when its own codewords are.

The sweep of a skipped tile issues no index. It starts as any sweep does,
except that it needs only the 64 words of its tile, and it ends in its start
cycle. It takes ENABLE, drops the pending deltas of tile n - 10 and starts
the output of tile n - 10 as any sweep does, and it frees the tile's
accumulator at once. The syndromes of a skipped tile never reach the banks,
and the intake asks for none of its half-column groups. A word of a
skipped tile's bank slot keeps the state that the slot's earlier tile left,
so a later sweep can find it dirty and read it. That read is a skipped read.

The read of a skipped codeword follows the clean and dirty rules like any
other, and then

* makes no correction, no flip and no delta, and is counted neither in
  CORRECTED_BITS nor in FAILED_DECODES,
* is written back with its merged syndrome and its clean flag set, as a
  failure is.

A half-column flip of a decoded codeword whose crossing codeword is skipped
makes no delta (see Correction router), so once a read has made a skipped
codeword clean it is not read again.

The bits of tiles W to W + 3 are still corrected through the codewords of
tiles W + 4 to W + 7 that they cross. Column c of tile t lies in the codeword
of tile t + 1 + c div 32, so a bit of tile t < W + 4 is in a decoded
codeword only when t + 1 + c div 32 >= W + 4. Columns 0 to 95 of tile W,
columns 0 to 63 of tile W + 1 and columns 0 to 31 of tile W + 2 are in no
decoded codeword and leave the block as received. The half-column bits of
tiles W to W + 3 that a codeword of tile W + 4 to W + 7 holds have only that
codeword to correct them, so the first sweeps after a reset or a restart
carry more corrections than the steady state.

Enable
~~~~~~

The CONTROL register's ENABLE bit is taken at the start of each sweep. In a
disabled sweep nothing is decoded. The sweep still issues its age-0 reads,
so that the new tile's syndromes move from the intake into the banks, and
stores them with their clean flags clear. The dirty state of those words stays
set although their reads were issued. Dirty words stay dirty, nothing is
counted, and the ring passes the data through unchanged. Positions 0 and 2
are free read slots only after an enabled sweep, because the first enabled
sweep after a disabled one finds dirty words there. The enable is carried
with each issued index, like its tile and age, so that a decode issued at
the end of an enabled sweep completes in the next sweep even if that one is
disabled.

A disabled sweep leaves pending deltas of tiles whose reads it skipped.
After the start of the sweep of tile n, once every item issued by the sweep
of tile n - 1 has left stage R and no bank raises hold, every pending-delta
entry of tile n - 10, which has left the window and is never read again, is
dropped in one cycle, so that no stale delta reaches tile n + 6, which takes
the same bank slot. The drop waits for those items because a sweep ended by
a window restart can leave deltas to tile n - 10 in flight, and for the
banks because a delta can wait in a bank's input lanes while the bank holds.
When the block is
enabled again, every dirty codeword is decoded at its next slot. The model
follows the same rule sweep by sweep, and the register ENABLE_TILE gives the
tile of the sweep at which the current setting took effect.

Window restart
~~~~~~~~~~~~~~

The sweeps keep pace with the line as long as the lag that a long sweep
leaves is made up by the sweeps after it. Error patterns far above the
threshold can make several consecutive sweeps long, for example an inverted
input word in each of two or more consecutive tiles at the line rate (see
Tile ring operations), and the lag would then reach the limits of the
intake (see Tile intake). Before it does, the block restarts its decoding
window. It gives up decoding the tiles it has fallen behind on, keeps the
ring and the output running, and decodes the tiles after them as after a
core reset.

The intake watches every tile whose accumulator it holds. Edge 0 of tile m
is the rising edge of ``core_clk`` that takes the first word of tile m + 1.
A restart is raised

* at edge 60 of tile m when the sweep of tile m has not started by then,
* at edge 76 of tile m when that sweep has not issued index 15 by then, so
  that the accumulator is still held,
* by the ring watch of tile m, before the ring writes that a restart could
  no longer remove might delay the output of tile m - 10 past the intake's
  writes to its slot (see Ring budget).

A sweep start or an issue of index 15 in the cycle that ends at edge 60 or
76 counts as made by then. A skipped tile raises no restart, and no tile
raises one at edge 60 or 76 before the next tile begins, since only the
first word of tile m + 2 can find the accumulator of tile m still held. The
cycle after the edge at which a restart is raised is the restart cycle, in
which

* a sweep that is issuing issues no further index,
* every item up to stage F, and an item that entered stage R at the edge
  before, is dropped, because none of them has passed a flip to the ring
  yet. A dropped item still moves through the stages, so that the drop of
  pending deltas waits for it, but it passes on no flip, no delta and no
  count, and its write-back stores what its decode left. flips_done does
  not wait for it, because it carries no flip,
* every delta that has not reached a pending-delta buffer is dropped: those
  still held by the item in stage R and those waiting in a bank's lanes.
  Deltas of the ended sweeps reach only codewords of tiles below R, which
  are no longer decoded, so the output and the counters do not change, and
  no bank holds the pipeline after the restart cycle,
* the restart tile R is the tile after the last sweep started, so the sweep
  that was ended, or the last whole or skipped sweep, is the sweep of tile
  R - 1. The one exception is a ring watch restart of tile m raised after
  the sweep of tile m has started, while items of the sweep of tile m - 1
  can still be dropped. R is then m, and the sweep of tile m, which has
  issued at most six indices, is ended as the sweep of a skipped tile. This
  case comes first when another watch raises a restart at the same edge.
  The dropped items are those of the sweep of tile R - 1 and, in that case,
  those of the sweep of tile R as well,
* the cut index is the first index of the sweep of tile R - 1 that was
  dropped, or else the first that it did not issue, which is 80 when it
  issued all of them,
* the window start W becomes R, so the codewords of tiles R to R + 3 are
  skipped and those of tiles below R are no longer decoded (see Skipped
  codewords). The intake asks for no further half-column group of tiles R to
  R + 3, and a request already made completes with its data unused,
* no sweep starts,
* RESTARTS counts the restart, and RESTART_POINT takes R and the cut index.

Each issued index carries the skip bit of its codewords and the skip bits
of their crossing codewords, fixed in stage I from the window start of its
sweep, as it carries its tile, age and enable. The items below the cut are
therefore decoded, routed and written back as they were issued, and the new
window start acts only on indices issued after the restart.

A half-column group of the tile of the ended sweep that has not returned by
the restart (group 4, when that sweep waits at index 4 for its hand-off)
also completes with its data unused. The tile's accumulator is freed in the
cycle after the restart cycle. TILES counted the tile when its words and
groups 1 to 3 were in, before its sweep started, so the restart does not
change TILES.

The tile count, the ring, the intake's ring writes and the output go on
unchanged, so every tile still leaves the block once, in order, in the sweep
of the tile ten after it. The sweeps of tiles R to R + 3 issue nothing and
start by the start rule (see Sweep start). Their tiles need only their 64
words, so each usually starts in the cycle after its last word, unless the
output still has a tile waiting or the previous drop has not happened. The
sweep of tile R + 4, the first that decodes again, starts as in normal
operation. A restart is raised by edge 69 of tile R at the latest (see Ring
budget). The next one needs a sweep that decodes, and the first, that of
tile R + 4, starts once tile R + 4 is in, at edge 318 of tile R at the
earliest (its first word at edge 255, its last 63 cycles later), so two
restarts are at least 249 core cycles apart.

The restarted window is the window of a core reset with tile R as its tile
0, except that the half-column words of tiles R - 1 to R - 4 hold data
instead of zeros, and only skipped codewords read them. Decoding from the
restart cycle on is therefore bit-exact with a reference model that is
reset before tile R and given tiles R on, and every output tile from R on
equals that model's output tile. A tile below R leaves with the corrections
of the decodes below the cut and none after. The reference model is told R
and the cut index, and then gives the whole output and the counters (see
Verification).

The restart keeps the schedule off the accumulator limit of the intake by
construction. The first word of tile m + 2 is taken at edge 85 of tile m or
later, since first words are at least 85 cycles apart. A restart at edge 76
frees the accumulator of tile m by edge 78, because its sweep ends in the
restart cycle. After a restart at edge 60, or a ring watch restart, which
comes by edge 69, the sweep of tile m is skipped, issues nothing and frees
the accumulator at once. It starts by edge 80, once the item left in stage
R has queued its flips and the drop of pending deltas has followed (see
Ring budget).

Ring budget
~~~~~~~~~~~

Tile m + 2 takes the ring slot of tile m - 10. The intake writes ring word
w of that slot at edge 88 + 2w at the earliest (word 2w + 1 is taken at edge
86 + 2w, and the write follows two cycles later). The output must therefore
read word w of tile m - 10 in the cycle that ends at edge 87 + 2w at the
latest. Both move one ring word every two cycles, so every cycle that the
output loses after its first read comes off the slack of its first read.

The output of tile m - 10 starts in the sweep of tile m, once every item of
the sweep of tile m - 1 that can still pass a flip has left stage R and the
output has sent tile m - 11. A read waits until the last queued flip to its
word is written, and the flip unit writes its queue in order. Every flip to
tile m - 10 is queued by the end of the sweep of tile m - 1 (tile m - 10 is
frozen in the sweep of tile m), so the reads of tile m - 10 wait only for
writes queued by then. A restart removes the writes of the items that it
drops. The ring watch of tile m keeps the other writes short enough.

A flip unit waits only for the intake's writes to its pair of SRAMs and for
the output's reads of its own SRAM (see Tile ring operations). In any twelve
cycles the intake writes each SRAM once and the output reads it once at
most, and each of these costs the unit at most one of the six read cycles
that it owns. A unit that has flips to write therefore writes at least
three times in any twelve cycles, and W writes take at most 4W + 3 cycles.
The program verification/flip_write_bound.cpp (``make flip_bound``) plays
the arbitration against every timing of the intake's writes and reads, the
output's reads and the other unit, and finds 4W + 3 exactly. Under the
rules of release 1.1 (the two units taking turns, intake reads before flip
reads) it finds writes that take longer than any such bound.

The watch of tile m acts while the sweep of tile m - 1 has indices to
issue, items up to stage F, or an item that entered stage R at the last
edge. It judges each cycle by the edge e that ends it, counted from the
earliest edge 0 of tile m, 85 cycles after the first word of tile m, and
standing at 0 until tile m + 1 begins. Until tile m begins, an early watch
stands in for it from the start of the sweep of tile m - 1 and judges as if
the first word of tile m had been taken at the edge that starts the cycle
(e = -84), which is never later than the truth, so that no flip to tile
m - 10 is queued unwatched. A tile that is to be skipped raises no restart.
For each SRAM the watch counts the writes W that a restart could not
remove:

* the groups in its queue and the lanes that wait for it. A group is a run
  of up to four flips to one word in a row, which one write takes, so every
  entry that starts a word or a fifth flip to the same word is marked as it
  is queued,
* one more write, for a group whose head was read before the rest of it
  was queued,
* the flips to that SRAM of the item in stage R, as they were when it
  entered, and at most four writes once it has none left to load into the
  lanes,
* ahead, the flips to that SRAM of the item in stage F, which the next
  cycle would carry out of a restart's reach.

Flips to one word in a row within an item take one write for every four,
so r such runs of n flips count (3r + n) / 4 writes, rounded up, and a run
ends wherever the flip before it goes to another SRAM. The queues and lanes
are taken a cycle late. The item in stage R covers that cycle, since only
its flips enter the lanes at the edge between, and an item that left stage
R at that edge had its last flips in the lanes the cycle before. The watch
raises a restart at edge e when

  e + 4W >= 73

for any SRAM. W counts one write at least, so the watch raises a restart by
edge 69 while it acts.

While it raises none at edge e, the writes that a restart raised at the
next edge would leave satisfy e + 4W <= 72. Their flips are all queued by
edge e + 2, so they are written by edge e + 4W + 5, which is edge 77. A
restart drops the items and the deltas that it can. The item left in stage
R then holds the pipeline only until its flips are in the queue, lanes
included, by edge 77, and flips_done waits for that and passes the dropped
items. The skipped sweep of tile m starts within three cycles, by edge 80:
the restart has ended the sweep of tile m - 1, tile m is in by edge -1, and
the drop of the pending deltas of tile m - 11 waits only for the items of
the sweep of tile m - 2, which are gone or are that item, and for a cycle
in which no bank holds, as none does after the restart. The output's start,
its compare, its announcement and its read take six cycles more, and the
read of word 0 finds every flip to it written, so the first read of tile
m - 10 is made by edge 86, against edge 87. When the sweep of tile m - 1
ends without a restart, its last item leaves the watch's reach with the
same bound on its writes, and the sweep of tile m starts by edge 60 or a
restart is raised there.

After the first read, at edge F, the output reads a word every two cycles,
because every flip to the tile is written and its compare comes first in
its SRAM. An intake write to the SRAM in the same cycle moves a read by one
cycle. To meet the read of word w, the intake must write word w - 6 (or
w - 12, and so on) of the slot then, and its earliest schedule puts the
write of word w - 6 F - 76 cycles before that read. Each gap in the
intake's words moves its writes one cycle later, and each meeting moves the
output's reads one cycle later, so after g gaps the output has met the
intake at most g - (F - 76) + 1 times and reads word w by edge
max(F, g + 77) + 2w, before the intake's write of word w at edge
88 + 2w + g. The output of tile m - 11 meets the writes of tile m + 1 in its
slot in the same way. Its first read is made by edge 86 of tile m - 1,
edge 1 of tile m at the latest, the intake writes word w of tile m + 1 at
edge 3 + 2w at the earliest, and the words of tile m + 1, which must all
arrive by edge 84, leave the intake at most 21 cycles of gaps, so by the
same count its last read is made by edge 62 + max(1, 21 - 8), which is edge
75. If the output of tile m - 10 waits for it, its first read follows by
edge 81.

OVERRUN is set by the two limits of the intake and by nothing else (see
Tile intake), and the output is not defined after it until a core reset.
The assertion ``intake_ring_budget`` in the RTL flags every intake write
that finds the ring full of unsent words, which is the overwrite itself.

Restart statistics
~~~~~~~~~~~~~~~~~~

At the threshold error rate the output carries errors for some tiles around
a restart, as after a core reset. The reference model's statistics program
(``model_stats +restart +ber_ppm=7500 +tiles=40 +seeds=200``, commit
c3f0f53) restarts at tile 40 after cutting the sweep of tile 39 at index
7s mod 81 in run s, so every cut index from 0 to 80 is taken at least twice.
In all 200 runs every output tile from R on equals the output of a model
reset before tile R. Tiles R - 10 to R + 15 carry errors, most of them in
tiles R - 1 to R + 1 (up to 82 bits, in tile R - 1 after a cut at index 3),
from the uncorrected columns of the skipped tiles and the partly decoded
tiles before R. In 197 runs the output equals the data sent from tile R + 16
on. The other three (cuts 13, 15 and 80) have 1 to 3 wrong bits in two or
three later tiles (R + 21 to R + 34), the residual errors of the threshold
rate. Of the 41 runs with a cut below 16, as the edge-76 trigger makes,
39 equal the data sent from tile R + 16 on, and the worst tile has 82 bits.
Tile R + 16 leaves in the
sweep of tile R + 26. This is a measured figure, not a property of the
design.

Restart before a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears RESTARTS and RESTART_POINT. Outside a core reset and
the 31 core cycles that the core waits after it before its first snapshot,
the registers lag the core by at most 11 fabric cycles, which is 26.4 core
cycles, so a restart in the last 27 core cycles before a core reset may
never be seen at the registers, and the model cannot be told of it. The
output words sent and the register values copied in those 27 core cycles
are therefore not defined for comparison with the model.

Memories
--------

Syndrome banks
~~~~~~~~~~~~~~

Four ``fakeregfile_128x64`` macros (one read port and one write port, 64-bit
write mask), one per bank. Row r of a tile is held in bank
b = (r mod 8) div 2. A 64-bit word holds two 32-bit slots, rows 2m (low
slot) and 2m + 1 (high slot), so slot = r mod 2. The word address is

  {tile slot[3:0], half, quarter[1:0]}, with tile slot = tile mod 16,
  half = r div 32 and quarter = (r mod 32) div 8.

A slot holds

========  ===========
bits      content
========  ===========
7:0       S1
15:8      S3
16        P
17        clean flag (1 = clean)
31:18     zero
========  ===========

In one issue cycle, bank b reads the word of rows 32h + 8q + 2b and
32h + 8q + 2b + 1, so the four banks together give the eight rows of the
cycle. Decoder d (0 to 7) takes row 32h + 8q + d, from bank d div 2 and
slot d mod 2.

Tile ring
~~~~~~~~~

Six ``fakeram7_64x256`` single-port macros hold the hard decisions of the
window, the tile under construction and the tile being sent. A ring word is
four columns of one tile, so a tile is 32 ring words, and bit
64 (c mod 4) + r of ring word c div 4 is row r of column c. A tile uses ring
slot s = tile mod 12. Ring word w of slot s has the linear index
L = 32 s + w (0 to 383), and lies in SRAM L mod 6 at address L div 6. The
words of one tile are striped over the six SRAMs, so the flips of one block,
which fall on scattered words of one tile, spread over the six flip units,
and every SRAM takes about a sixth of the intake writes, output reads and
intake reads.

The ring is corrected in place. Each SRAM has a queue of pending flips
served in order by a read-modify-write flip unit. The port of each SRAM is
granted in this priority:

1. an intake write of the tile under construction,
2. an output read,
3. the write of a flip,
4. the read of a flip, issued only when the next cycle is free for its
   write,
5. an intake read.

The intake and the output announce their port cycles one cycle ahead. The
SRAMs p and p + 3 face each other across a channel and share one write
path. The flip unit of SRAM p owns the even cycles and that of SRAM p + 3
the odd ones, and a unit reads in the other's cycle only when the other has
no read to make, so at most one of them writes in a cycle.

Behavioural models
~~~~~~~~~~~~~~~~~~

The platform ships no usable behavioural model for either macro, so the
project models both with the LEF's pin names (rtl/fakeregfile_128x64.sv and
rtl/fakeram7_64x256.sv). Their assumed behaviour, which the design relies
on, is:

* ``fakeregfile_128x64``: on a rising ``rclk`` with ``ren_in`` high,
  ``rdata_out`` takes the word at ``raddr_in``; otherwise it keeps its
  value. On a rising ``wclk`` with ``wen_in`` high, each bit whose
  ``wmask_in`` bit is 1 takes ``wdata_in``. Both clocks are ``core_clk``.
  A read and a write of the same address in one cycle return the old word.
  The design never issues that pair.
* ``fakeram7_64x256``: on a rising ``clk`` with ``ce_in`` high, a write
  (``we_in`` high) stores ``wd_in``, and a read (``we_in`` low) updates
  ``rd_out``. ``rd_out`` keeps its value otherwise.

The design does not rely on ``rdata_out`` or ``rd_out`` keeping their value:
every read is captured in the cycle after it. Read data is valid 218 ps
after the clock edge, and both views are typical only, so they take a 10%
derate at sign-off. Figures that rest on them are estimates.

Units
-----

Every unit is one module in one file under rtl/. The top is
``jacopever_fec``.

====================  ======================  ==========================================
unit                  module                  role
====================  ======================  ==========================================
Tile intake           ``tile_intake``         stream capture, ring writes, syndromes of
                                              the tile under construction
Component decoder     ``component_decoder``   t=2 closed-form decode, 8 instances
Syndrome bank         ``syndrome_bank``       bank SRAM, pending-delta buffer, merge
                                              stage, 4 instances
Correction router     ``correction_router``   flips to ring and deltas to banks
Tile ring             ``tile_ring``           six ring SRAMs, flip units, arbiter
Decode scheduler      ``decode_scheduler``    order, sweep start, hold
Tile output           ``tile_output``         output stream of the age-10 tile
Control               ``control_regs``        AHB-Lite slave, registers, crossings
Wrappers              ``bank_sram``,          SRAMs, clock gates, synchronizers,
                      ``ring_sram``,          reset synchronizers
                      ``clock_gate``,
                      ``sync_cell``,
                      ``reset_sync``
====================  ======================  ==========================================

Decode pipeline
~~~~~~~~~~~~~~~

The scheduler, the banks, the decoders and the router form one pipeline
that advances together. Stage names are used in this document and in the
RTL.

=====  =========================================================================
stage  work
=====  =========================================================================
I      issue: index, block, word addresses, dirty test; bank read launched
M      merge: read data (or intake data at age 0) XOR matching buffer entries
D1-D4  decoder, four stages
F      router: flip targets, frozen test, deltas, destinations
R      router output register: transfer to banks and ring; bank write-back
=====  =========================================================================

The bank write-back of a word read in stage I happens in stage R, 7 pipeline
cycles later. Its data is (0, 0, 0) with the clean flag set for an accepted
correction, and the merged syndrome with the clean flag set for a failure or
a clean slot. Stage F moves up to four deltas per bank into the buffer's
lanes, and they are merged into its entries at the end of stage R, so a
delta reaches its buffer 7 cycles after its read when nothing holds (see
Correction latency).

Hold
~~~~

Hold freezes stages I to R. It is raised when stage R cannot transfer all of
its deltas and flips in one cycle: more than four deltas for one bank, more
than four flips for one ring SRAM's queue, or a queue or buffer without
room. Stage R keeps transferring during hold, up to four items per bank and
per queue each cycle, until it is empty. A flip queue without room gains it
at up to four entries of one word every two cycles (see Tile ring
operations).

A drain (see Pending-delta buffer and merge) and the wait at index 4 for a
hand-off hold issue only. The stages behind I keep advancing with empty
stages, so a delta that is already in the pipeline never waits for a drain.

Hold cycles and cycles in which issue alone is held are stalls when they
fall inside a sweep. They are counted in STALL_CYCLES and in the sweep's
length. A sweep, for this count, runs from its start cycle to the cycle that
issues its index 79, or to the restart cycle when a window restart ends it,
both included. Hold cycles between the end of one sweep and the start of the
next are not counted, and neither are those after a restart cycle or in the
start cycle of a sweep that issues nothing.
A read issued in the cycle before a hold keeps its merged data in a skid
register at the bank, because a drain may use the read port during the
hold. The bank write-back of stage R happens in its first cycle, even when R
then holds.

Pending-delta buffer and merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a buffer of 32 entries. An entry holds a word address and one
17-bit delta per slot, with a valid bit per slot. In one cycle the buffer
takes up to four deltas. A delta whose word already has an entry is XORed
into that entry's slot, and deltas to the same slot in one cycle are XORed
together. Otherwise a free entry is taken. This insert-and-merge is the
one-cycle loop of the statement of work, requirement 8: address compare,
forward select, an XOR of up to four deltas and the write-data select. It
has no exception and is reported as its own path group. A free entry takes
the data of the lane that picks it in every cycle and becomes valid only
when that lane allocates it, so the data path waits for the compare of its
own entry and not for the search over all entries.

When the scheduler issues the read of a word, every entry for that word is
retired, and its deltas are XORed into the read data in stage M. A slot that
receives a delta has its clean flag cleared there. Because the write-back
stores the merged value, no delta is ever lost. A delta that arrives after
the word's read simply waits in a new entry for the next read.

When a buffer holds 14 or more entries, the scheduler holds issue and the
bank drains entries by read-modify-write (read the word, XOR the entry,
clear the slot's clean flag, write it back, keep the word dirty) until it
holds fewer than 12. A drain stops early because an entry that is left alone
retires without cost at its word's next read. The stages behind I keep
moving, so the write port also serves the write-backs of the reads still in
the pipeline. A drain read is made only when no write-back follows in the
next cycle, that is, not in a cycle in which the pipeline advances with a
read word of the bank at stage F. Drains never take the entry drained in the
cycle before, and issue stays held for the cycle of the last drain write, so
that no read meets a word under write. A delta that arrives in the cycle in
which its word's entry is retired opens a new entry for the next read. By
the schedule, no entry ever belongs to a word between its read and its
write-back, so a drain cannot overtake a pipeline write. No entry ever
belongs to the tile under construction or to the age-0 tile before its first
read either (see Tile intake), so every entry can be drained. The entries of
tile n - 10 that a sweep start drops (see Enable) leave the count of entries
one cycle late, which can only start a drain or refuse deltas for that
cycle.

The buffer takes deltas while it holds at most 28 entries, so that a full
set of four lanes always fits. Its size follows from the drain start. A
drain starts with at most 17 entries (13 and a merge of four), and the
deltas of the reads still in the pipeline then arrive without issue. The
buffer takes 12 new words in full sets of lanes before it refuses deltas,
and one more for every entry drained. A drain can run in every hold
cycle of stage R, where no write-back needs the port. The worst single read
sends sixteen deltas to new words of one bank, which take four merge cycles
and three hold cycles, and one drain in those three cycles makes room for
its last four. Sixteen deltas that meet a buffer of 14 entries fit without a
drain. Refusal holds stage R and adds to the correction latency. It needs
more new words for one bank from the indices in flight at a drain start,
which the model statistics do not show at the threshold error rate, where a
buffer peaks at 13 words in all.

Correction router
~~~~~~~~~~~~~~~~~

For every flip of an accepted correction of codeword (tile T, row r, age a)
the router finds the flipped bit's place in the ring and its crossing
codeword:

* bit b <= 127: ring bit (tile T, row r, column b). The crossing codeword is
  row 32h + (b mod 32) of tile T + k, k = 1 + b div 32, at age a - k, and
  the delta's exponent is that of bit 128 + 32 (k - 1) + (r mod 32), which
  is 127 + 32 (k - 1) + (r mod 32).
* bit b >= 128, with k and j as in the coupling map: ring bit (tile T - k,
  row 32h + j, column 32 (k - 1) + (r mod 32)). The crossing codeword is row
  32h + j of tile T - k, at age a + k, and the delta's exponent is that of
  its own column 32 (k - 1) + (r mod 32). For column 127 the delta is
  (0, 0, 1).

Every flip goes to the ring. The delta goes to the crossing codeword's bank
when its age is 0 or more and it is not skipped (tile T - k below W + 4,
see Skipped codewords). Both tests use the skip bits that the index took at
issue (see Window restart). No delta is made for a crossing codeword of
negative age, which is in the tile under construction or a later one,
because the intake asks for those ring words only after every flip to them
has been queued (see Tile intake), so its read includes the flip.

Only the router makes deltas. The ring never forwards a flip to a syndrome.

Tile ring operations
~~~~~~~~~~~~~~~~~~~~

Each SRAM's flip queue holds 32 entries and takes up to four flips per
cycle from stage R. A flip entry is {word address, bit in the word}. The
flip unit takes the head entry together with the entries behind it, in
queue order, up to four in all, and stops at the first entry whose word
address differs from the head's. It reads the word, inverts the bits of
those entries and writes the word back in the next cycle, and the entries
retire together. Two entries for the same bit of the word cancel, which is
the right result because each is a correction that stands. The queue is
built in four banks of eight entries, with consecutive entries in
consecutive banks, so the four oldest entries take one 8-to-1 select per
bank and a rotation. The count and the bits of the merged entries are
registered with the read. Entries that cancel are dropped there, so the write
cycle only ORs the decoded bits into its mask.

The router moves up to four flips for each SRAM from stage R into a
register of four lanes, and the lanes enter the queue in the next cycle. An
item's first flips for each SRAM enter the lanes at the edge at which the
item enters stage R, and the rest follow four at a time. The queue reports
room when it holds at most 28 entries after the inserts and the retire of
the current cycle (up to four entries), so a full set of lanes always fits.
The lanes are loaded again only in a cycle in which the queue takes them,
and lanes that wait for room raise hold, so an item leaves stage R only at
an edge at which its last lanes enter the queue. A burst of flips to one
SRAM therefore only stalls the sweep.

An inverted input word (every bit of one 128-bit ``in_data`` word flipped,
which a cycle slip on the line can cause) is the worst case. The age-0
decodes of its tile correct two bits in every row, and all 128 flips fall
on one ring word of one SRAM, 16 in each of the eight age-0 issue indices.
Written four at a time they take 64 port cycles (256 with one flip per
write), and the sweep of that tile takes about 135 cycles. One such tile at
the line rate is made up by the sweeps after it, with the next sweep
starting about 50 cycles after its tile's last word. Two or more in
consecutive tiles at the line rate would leave a lag of about 100 cycles,
and the block restarts its window instead (see Window restart).

An intake or output read of word X must see every flip to X that was queued
before the read was asked for. Such a read is therefore granted only while
no entry of X's queue holds a flip to X, which the ring finds by comparing
X with every entry. Each SRAM has one comparator. The output's word takes
it first, then a new request of the intake, then the intake's waiting
words in turn, and a new request that finds it taken waits for its turn. A
word found clear stays clear, because no new flip to it can arrive once it
is asked for. Flips to other words delay the read only when they are
queued ahead of the last flip to X, because the flip unit serves its queue
in order.

A flip unit reads only when its port is free in that cycle and the next,
and the shared write path is free in the next. The intake's writes and the
output's reads take the port first, and an intake read takes it only in a
cycle in which the flip unit does not read. In the cycles that a unit owns,
the other unit of its pair never reads, so a unit waits only for the
intake's writes to either SRAM of its pair and for the output's reads of
its own SRAM. Each of them costs the unit at most one read cycle of its
own, which bounds the time of its writes (see Ring budget).

The intake asks for its four groups independently, each once, so a group
that waits for a flip does not hold up the others.

Each entry also carries a mark when it starts a group, that is when its
word differs from that of the entry before it or when it is the fifth flip
in a row to the same word. The queue counts its marks, and it needs at most
that many writes and one more, for a group whose head was read before the
rest of it was queued. The ring watch of the intake reads these counts,
one for each SRAM (see Ring budget).

Tile intake
~~~~~~~~~~~

The intake receives tile n + 1 while the sweep of tile n runs. It has two
syndrome accumulators, used by tile parity, so that one tile can be built
while the previous one waits for its first decode.

For each input word the intake

* packs the word into the ring buffer and writes every second word to the
  ring as one ring word,
* adds the own-column contributions of columns 2i and 2i + 1 to the 64 row
  syndromes.

It also asks the ring for the 32 half-column words of tiles n + 1 - k,
k = 1 to 4 (ring words 8 (k - 1) to 8 (k - 1) + 7 of each), and adds their
contributions. For a skipped tile (see Skipped codewords) it asks for no
group, and takes all four as added, because the tile's syndromes are never
used. This covers the words of negative tiles after a core reset. A read is granted as the Tile ring operations section says,
so the data includes every flip queued before the request.

The bits of group k are flipped only by the own-row decodes of tile
n + 1 - k, which has age k - 1 in the sweep of tile n (positions 4k - 3 and
4k - 1, issue indices 16k - 12 to 16k - 1), and by the codewords of tile
n + 1, which are not decoded before its hand-off. The intake therefore asks
for group k only in the sweep of tile n and only after that sweep has
issued index 16k + 7 (23, 39, 55 and 71 for k = 1 to 4), or after that
sweep has ended. By then every flip of group k has left stage R and is
queued ahead of the request. This is why the router makes no delta for the tile under
construction, and why the age-0 tile has no pending delta before its first
read. An assertion in the RTL checks that no flip to an asked word reaches
the ring.

The hand-off of a tile happens when its 64 words are in, every
contribution is added and all 32 half-column words are in. The tile's sweep
may start before that, once the words and groups 1 to 3 are in, and waits
at index 4 for the hand-off (see Sweep start).

The schedule has fallen behind the line when either of two limits is
reached:

* the first word of tile n + 2 arrives while the accumulator it needs still
  holds tile n, because the sweep of tile n has not read it yet,
* the intake writes a ring word while all 384 ring words hold data that the
  output has not sent yet, so that the write overwrites a word of an unsent
  tile.

The intake then sets the sticky status bit OVERRUN and goes on, and the
output is not defined until a core reset. OVERRUN is set by these two limits
and by nothing else. The window restart keeps the schedule off the first
limit, and its ring watch off the second (see Ring budget). For the second limit the intake counts
the ring words that are written and not yet sent. It adds one for every ring
write, takes one off for every output read, and takes off the words of a
dropped tile, which the restarted tile overwrites in place. The output can
fall behind the intake by the flips queued ahead of its reads, so the first
limit alone does not cover the ring. The tile's first decode
(age 0, positions 1 and 3) takes its syndromes from the intake accumulator
in stage M, with the matching buffer entries merged, and its write-back
stores them in the bank. The intake therefore never writes a bank. The
accumulator is free again after position 3 of that sweep.

Tile output
~~~~~~~~~~~

In the sweep of tile n the output sends tile n - 10, which had its last
decode at age 9 in the previous sweep. Every flip to tile n - 10 comes from
the previous sweep. The output starts once every flip of the previous sweep has
left stage R (the scheduler's flips_done pulse, which does not wait for
items dropped by a window restart), so that every flip to tile n - 10 is
queued. Each of its reads is then granted as the Tile ring
operations section says. It reads one ring word every second cycle when
its SRAM is free and sends each as two 128-bit words. The ring slot of tile
n - 10 is the slot of tile n + 2. A write of tile n + 2 to a word that the
output has not read yet sets OVERRUN (see Tile intake).

A sweep that starts while the output is still sending leaves its tile
waiting, and the output sends it next. At most one tile waits, because no
sweep starts while one does (see Sweep start). This matters only after a
window restart, when the sweeps of skipped tiles follow each other at the
pace of the input words.

Scheduler
~~~~~~~~~

The scheduler holds the sweep's tile index, the issue index, the hold
logic, the start rule and the window restart. It passes the block's tile,
age and plane with each issued index, so that the decoders and the router
use the ages of the sweep that issued the read. It counts the tiles from the
window start up to 17, which gives the skip of each block and the start of
SWEEP_MAX. The intake raises the restart, and the scheduler ends the sweep,
drops the items that have passed nothing to the ring, sets the count of the
next sweep to zero (to one when R is the tile of the ended sweep) and keeps
RESTARTS and RESTART_POINT.

Correction latency
~~~~~~~~~~~~~~~~~~

The correction latency is counted in core cycles, hold cycles included, from
the cycle that issues a syndrome read (stage I) to the cycle at whose end
the delta is merged into an entry of its bank's pending-delta buffer, where
the next read of its word finds it. The bound is 11 cycles (statement of
work, requirement 9).

Without a hold the latency is 7 cycles. A drain holds issue only and the
buffer keeps room for the deltas in flight (see Pending-delta buffer and
merge), so a drain adds nothing to it. The hold cycles of stage R add to the
latency of every delta in the pipeline. An index with n deltas to one bank,
or n flips to one ring SRAM whose queue has room, holds stage R for
ceil(n / 4) - 1 cycles, at most 3 for n = 16, so its own deltas are merged
within 10 cycles. A delta
meets the bound when the holds of stage R for its own index and the six
indices issued before it add up to at most 4 cycles.

Consecutive indices that each send more than four deltas to one bank exceed
the bound, because the merge takes four deltas per bank and cycle
(requirement 8). Two indices of sixteen deltas to one bank need eight merge
cycles, and the second index's last delta is merged 13 cycles after its read.
A flip queue without room holds stage R for as long as it needs to make
room, so the deltas behind a burst of flips to one SRAM wait as well. The
measured worst cases are these (``make latency``, ``make directed`` for the
directed runs, and 2,000-tile runs at commit c1357b2):

=============================================  =======================
run                                            longest latency
=============================================  =======================
``+test=workload``, seeds 1 to 8, 2,000 tiles  10 cycles
``+test=workload``, the testbench's run        9 cycles
``+test=stale``                                25 cycles
``+test=bank_burst`` and ``+test=lag``         15 cycles
``+test=restart``                              11 cycles
``+test=merge_window`` (directed)              19 cycles
``+test=reenable`` (directed)                  10 cycles
every other testbench run                      8 cycles
=============================================  =======================

The 2,000-tile runs are local runs of the testbench's workload with a
longer stream (run record "Sweep tail: a drain in the steady state"). In the
bank burst four consecutive indices send up to sixteen deltas each to one
bank, and in the stale run thirty indices of one sweep from index 16 on
each send sixteen. In the merge_window run, 64 flips to one ring word at
indices 4 to 7 fill that word's queue, and the eight deltas to each of two
banks of index 12 wait behind the holds for queue room. At the threshold error rate an index sends more than four deltas
to one bank about once in 2,000 sweeps (see Model statistics and sizing).

The latency does not decide bit-exactness. A hold of stage R holds issue as
well, so every delta is merged within 8 pipeline advances of its read, before
any read that depends on it, which comes 12 issue cycles or more later.

The assertion ``merge_within_eight_advances`` in the pending-delta buffer
checks this. It counts the pipeline advances from the read of the index
whose deltas wait in the bank's lanes, which take them at the seventh
advance after the read (a second assertion checks that an index was read
then), and each merge must come before the eighth. Hold cycles, refused
deltas and the cycles that pass on deltas beyond four a bank are not
advances, so the assertion holds however long stage R is held. It is not a
check of the correction latency as defined above, which the testbench's
latency monitor measures (``make latency``) and the table gives.

Model statistics and sizing
---------------------------

The threshold error rate, and the bank and ring figures at that rate, come
from the reference model's statistics program (model/model_stats.sv). The
runs are recorded in the run record "Model statistics" (runs/). The figures
assume ideal timing: a delta is merged into its buffer 7 issue cycles after
its read and leaves at the word's next read, and every flip is queued in the
cycle that makes it.

The threshold is the highest error rate on a 500 ppm grid at which 300
tiles after the window leave the model with no output error. It is 7,500
ppm, and 8,000 ppm fails. Longer runs of 2,000 tiles at 7,500 ppm left 3, 0
and 0 output bit errors for seeds 1 to 3, an output error rate below 2e-7,
so the threshold is a working figure for the throughput test, not a quality
target. The runs were repeated with the model that skips the codewords of
tiles 0 to 3 (commit 5be3321). The threshold and the output errors did not
change, and the three figures marked in the table rose in the first sweeps
after the start.

.. list-table:: Load at 7,500 ppm (2,000 tiles, seeds 1 to 3)
   :header-rows: 1

   * - figure
     - value
   * - codewords decoded per sweep, mean and peak
     - 75.9, 116 (105 before the skip)
   * - bank reads per bank per sweep, ages 1 to 9, mean and peak
     - 2.9, 12 (the age-0 tile adds 8 reads per bank)
   * - reads at positions 0 and 2
     - 0
   * - deltas per bank per sweep, mean and peak
     - 4.5, 21
   * - deltas to one bank in one issue index, peak
     - 6 (more than 4 about once in 2,000 sweeps, 5 before the skip)
   * - pending-delta buffer, peak of distinct words
     - 13 (drain at 14, 11 before the skip)
   * - ring flips per SRAM per sweep, mean and peak
     - 11.3, 31
   * - flips to one SRAM in one issue index, peak
     - 8
   * - flip queue, peak (one flip per two cycles)
     - 17 (queue 32)
   * - hold cycles per sweep from more than four items in one index, mean and peak
     - 0.29, 4

The striped ring map is what keeps the flip units inside the budget. With
one SRAM per tile the same runs gave 66 flips to one SRAM in one sweep, 14 in
one index and 5.7 hold cycles per sweep.

Sizing
~~~~~~

The decoder count N is the sizing parameter. A sweep takes 640 / N issue
cycles against 85 cycles per tile. Eight decoders give 80 cycles and leave 5
cycles of stall budget per sweep; seven give 92 and six give 107, which miss
the line rate. The count is therefore 8.

The plan estimated about 50,000 placed cells. The first synthesis of the
full design gave 87,100 cells (13,918 registers, 22,354 um2 with the
macros), and the design with the ring read rule gives 95,131 cells (14,597
registers, 23,570 um2), so the planned size is corrected to about 95,000
cells. The skipped codewords and the count of unsent ring words add 61
registers, and synthesis of commit bef7003 gives 96,199 cells (14,658
registers, 23,673 um2). The pending-delta buffers (about 25,500 cells for four), the
correction router (about 18,600, mostly the exponent tables of sixteen
deltas per cycle), the intake (about 18,900) and the ring (about 17,100)
are larger than planned; the eight decoders (about 12,400) are close to
it. The flip units that write up to four flips at once add about 4,000
cells, mostly the four-bit masks of the three shared write paths, and
synthesis gives 100,213 cells (14,760 registers, 24,119 um2). The
specification's planned size is 100,000 cells, and the sign-off size check
allows half as many again, so the design stands as it is. It was neither
padded nor cut to meet the estimate. The window restart adds 184 registers, for the lag
watch, the restart count and point and their copies in the fabric domain.
Synthesis of commit d29f3fd gives 101,314 cells (14,945 registers,
24,239 um2) against 99,752 cells (14,761 registers, 24,106 um2) for commit
cd28da6 before it, with the same latest path (the output port) in both. The
frozen outline is kept, which raises its utilization by about 0.3 points.
With the pending-delta buffers of 32 entries and the drain that holds issue
only (commit 1608edd), synthesis of commit dcc116d gives 125,003 cells
(17,853 registers, 27,566 um2), within the size check's allowance.

Requirement 9 counts every core cycle (see Correction latency). The buffers
of 32 entries that it needs bring synthesis to 124,389 cells (17,669
registers, 27,461 um2) at commit c1357b2, 24,647 more than with buffers of
16 entries. In the outline frozen for 99,742 cells that is 61.5% of the core
less the keep-out at the floorplan, against 54.0%.

Clocks, resets and modes
------------------------

==============  ===========  ==========  ===============================================
clock           func period  shift       domain
==============  ===========  ==========  ===============================================
``core_clk``    0.833 ns     10 ns       decoding logic, SRAMs, core side of crossings
``fabric_clk``  2.0 ns       10 ns       AHB-Lite slave and registers
==============  ===========  ==========  ===============================================

The clocks are asynchronous to each other. Setup uncertainty is 27 ps on
``core_clk`` and 60 ps on ``fabric_clk``, hold uncertainty 8 ps on both,
with 5% on-chip variation on cells and nets. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF.

Each domain has an active-low reset port, asynchronous at the pin, which
passes a ``reset_sync`` (two flip-flops) into a synchronous reset, because no
ASAP7 scan flip-flop has an asynchronous reset. In scan mode the
synchronizer is bypassed so that the reset is controlled from the pin.

Crossings
~~~~~~~~~

* ENABLE goes from the fabric to the core through a two-stage ``sync_cell``.
  It is a level that changes rarely and is sampled at sweep starts.
* The counters go from the core to the fabric as a snapshot. The core holds
  the snapshot registers steady while a request toggle differs from the
  synchronized acknowledge. The fabric copies them when it sees the request
  change, then returns the acknowledge. The core then takes a new snapshot.
  A snapshot is taken every few fabric cycles, and a register read is never
  delayed.
* The core reset state goes to the fabric through a ``sync_cell`` for
  STATUS.CORE_READY.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A core reset alone clears the whole decoder: tile count, dirty state,
buffers, queues, accumulators, counters, RESTARTS and RESTART_POINT. A
window restart, by contrast, clears nothing (see Window restart). The ring and bank contents are
not cleared and are never read before they are written again. While the
core is in reset the input stream is not accepted and ``out_valid`` is low.
After the reset the intake waits for a word with ``in_first``, and the first
tile after reset is tile 0. Tiles -1 to -4 read as zeros, and the codewords
of tiles 0 to 3, which hold their half-columns, are skipped (see Skipped
codewords). An error-free stream therefore leaves the block unchanged
although the far encoder kept running through the reset. The first output
tile leaves in the sweep of tile 10. The fabric keeps running. Its
register reads stay valid and show the snapshot taken before the reset until
the core sends its first snapshot after it.

A fabric reset alone returns CONTROL to its reset value (decoding enabled)
and clears the shadow registers until the next snapshot. No AHB transfer is
accepted while the fabric is in reset. The core keeps decoding. A change of
ENABLE caused by the reset takes effect at the next sweep start.

Modes
~~~~~

The modes are ``func`` and ``shift``. Every flip-flop is a scan flip-flop in
a chain of its own domain: eight chains in the core and one in the fabric,
stitched by placement. Clock gates have a test enable driven from
``scan_en``, and ``scan_mode`` bypasses the reset synchronizers. The scan
ports are in the RTL with their outputs tied low until the chains are
stitched.

Floorplan
---------

The outline is a 1.6:1 rectangle, sized at RTL freeze for 54% starting
utilization, taken as standard-cell plus macro area over the core less the
keep-out. The plan estimated it at 240 um by 150 um. The RTL was frozen at
commit cf2cf44. Its synthesis gives 99,742 cells with 14,977 um2 of
standard cells, counted at the size of the scan flip-flops that replace the
flops, and 10,460 um2 of SRAMs (four fakeregfile_128x64 and six
fakeram7_64x256). That fixes the die at 285.822 um by 178.740 um, with a
core of 283.662 um by 176.580 um inside a 1.08 um margin, and 54.0%
utilization of the core less the keep-out. The floorplan stage takes this
outline as given from then on. A later RTL change needs a reason from a
report, a review or a failing test. The window restart and the 32-entry
pending-delta buffers raise the utilization at the floorplan to 62.1%
(commit c4793c5) in the same outline. The floorplan check holds it to at
most 65% once the outline is frozen, and the layout at 62.1% routes with
no marker. The keep-out is
the north-east corner, 20% of the width by 30% of the height. It holds no
cell, SRAM, power strap or pin, and carries block routing on M6 and M7
only.

Data flows from the west edge to the east edge through the ring, while the
decoders work with the banks in a tight loop. The intake sits against the
west pins. The ring SRAMs run along the north edge up to the keep-out and
continue along its south side, so the ring's wide buses run from the intake
to the output, which sits south of the keep-out against the east pins. The
SRAM pins are on one vertical edge, so SRAMs stand in facing pairs around a
channel that holds their flip units. The four banks form a 2 x 2 cluster in
the centre of the remaining area, with each merge unit against its bank,
the eight decoders around the cluster and the router between them. Control
and the clock roots sit near the south-edge pins. Every signal pin is
placed where the release 1.0 layout has it, layer and shape included
(signoff/start_v1.0.def), so that a change of the RTL leaves the pins and
their order as the parent has them.

Signals route on M1 to M7. M8 and M9 carry only the power grid. On both
layers the two rails alternate in 2.0 um straps at 1.15 um spacing, so that
each rail has a strap every 6.3 um. Below them each rail has an M7 strap
every 10.8 um, an M6 strap every 10.8 um and an M5 strap every 5.4 um, the
last so that rows ending beside an SRAM reach a strap within a few microns.
Each SRAM has a grid of its own: M5 straps on its M4 supply bars and M7
straps above them, both kept 1.2 um clear of the pin edge, where the router
needs M5 to reach the pins. The grid is fed from bumps assumed on a 50 um
square grid for each rail. The VDD bumps start over the first VDD strap of
M9 from the west edge, 25 um from the south edge, and the VSS bumps over the
next VSS strap east of it and 25 um further north, so that the two rails
interleave. Each bump feeds its rail at one point on the M9 strap under it.
The keep-out has no strap and gets no bump, which leaves 22 VDD and 17 VSS
bumps, as the sign-off configuration lists them.

The static drop must stay within 2% per rail at full-load activity, with
each 64x256 SRAM drawing 3.0 mW and each 128x64 SRAM 1.5 mW. Sign-off adds
these figures to the power of an SRAM's own Liberty view, so the flow and
sign-off read views that make builds from the kit's Liberty files without
their internal and leakage power. The ten SRAMs then draw 24 mW, plus the
switching power of the nets that they drive, which is counted as for any
cell. On the routed layout of commit cca2590 the workload draws 58.6 mW, of
which the SRAMs draw 25.0 mW, and the worst drop is 1.39% on VDD and 1.14%
on VSS, both at an SRAM clock buffer beside the bank cluster. These figures
are estimates, since the SRAM power is the assumed one. SLVT cells are at most 35% of cells, and LVT is unrestricted.

The SRAM clock pins hang on a clock tree of their own from the clock port,
and the flop tree is delayed behind it, so that each SRAM is clocked at
least 60 ps before the flops that drive its inputs at the fast corner (64 to
76 ps on the routed layout of commit b3b846c, 116 to 131 ps at the slow
corner). The SRAMs' 50 ps input hold is then met without a hold buffer on
each of their inputs, and the SRAM read paths keep the lead as setup
margin, while the address and write paths give it up.

Every pin of a clock net, tree buffer inputs included, is held to the
60 ps that sign-off allows at clock pins at TT. The tree builder aims its
slew at register clock pins alone, so the flop trees are built with a
tighter aim until every net meets 60 ps at SS on estimated wires, and the
SRAM tree, whose sinks lie far apart, keeps its cells within 100 um.

Spare cells for fixes in metal alone stand in clusters on a square grid
over the rows, about 100 clusters of 14 gates and flops, 1% of the cells,
none in the keep-out or within an SRAM's halo. A cluster holds two NAND2,
two NOR2, an INVx1 and an INVx3, a BUFx2 and a BUFx4, an XOR2, an AOI21, an
OAI21, an AO22 that serves as the 2:1 mux, and two SDFHx1, with a TIELO
and a TIEHI that hold their inputs. The flops are clocked by ``core_clk``
and stand on no scan chain.

Verification
------------

The reference model is in SystemVerilog (model/). It encodes a coupled
stream, adds errors at a seeded rate, and decodes sequentially in the order
above, so that the RTL is bit-exact with it at the output stream and the
counters. The top-level testbench (tb/) drives the block from this
specification, compares every output word and the registers with the model,
and has a watchdog. Its runs are listed with the review table in the
Jacopever-FEC design review. One run is the sustained workload at the threshold
error rate, which prints ``FIGURE sweep_cycles_max N`` from the SWEEP_MAX
register and gives the activity for power.

A window restart depends on cycle timing that the model does not see, so
the testbench reads RESTART_POINT, whose top byte counts the restarts, often
enough to see each one (restarts are at least 249 core cycles apart). Before
it runs the model over a core reset epoch it gives the model every restart
of that epoch as R and the cut index, in order. The model then decodes the
sweep of tile R - 1 only up to the index before the cut index, and sets the
window start to R when it takes tile R. Everything after that is bit-exact,
the output words and the counters included, and the model counts the
restarts for RESTARTS.

Assertions in the RTL check the pipeline advances before each merge, that no
bank write port takes two writes in a cycle, that no delta is lost at the
router, that no pending entry matches an age-0 read, and that a sweep starts
only after the previous one has ended. For the ring they check that a flip
lane of stage R is loaded again only when its queue takes its flips, that no
flip queue takes a flip beyond its 32 entries or retires more than it holds,
that a flip write retires only entries of the word at its port and applies
exactly the bits it retires, that the ring never holds more than 384 unsent
words unless OVERRUN is set, and that no intake write finds the ring full of
unsent words, which is the overwrite that the section Ring budget bounds.
They also check that at most one flip unit of a pair writes in a cycle,
that a flip write never meets an intake write or an output read, and that
the words that the router compares a stage early are those of the flips in
stage F. The write bound of the Ring budget is checked apart from the RTL,
by ``make flip_bound``, against every timing of the other users of a ring
SRAM's port. A skipped codeword is checked to make no flip. For the window restart they
check that the sweep of a skipped tile issues no index, that no index is
issued in a restart cycle, that a sweep starts only with at most one output
tile waiting and after the previous drop of pending deltas, and that no
half-column group of a skipped tile is asked for.
