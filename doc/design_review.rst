Design review
=============

The plan was reviewed before any design work against the statement of work
alone, in three parts: ordinary operation, limits and mode changes, and
budgets. Each finding below was shown with a concrete failing case. The
fixes are part of the Jacopever-FEC specification. The last
column names the testbench run (``+test=NAME``), RTL assertion or flow run
that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 3 8 28 28 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - serious
     - Deltas applied by read-modify-write, one word per cycle, miss the
       11-cycle bound. At cycle 0 (plane 0, age 5, rows 0 to 7) the
       decoders can flip half-column bits j in {0, 8, 16, 24} of tiles at
       ages 6 to 9: sixteen deltas to sixteen words of bank 0. The last is
       written at least 15 cycles after the read.
     - Pending-delta buffer per bank, searched by word address. A delta
       reaches its syndrome when it enters the buffer. Every read merges the
       matching entries and its write-back retires them. Drains only while
       issue is held.
     - ``+test=bank_burst`` (sixteen deltas to one bank at issue indices 4
       and 12, bit-exact with the model; position 0 is always clean after an
       enabled sweep, so the case is built on the age-0 blocks); latency
       assertion in the RTL.
   * - 2
     - serious
     - The single write port of a bank is double-booked. A merge that takes
       the read slot of a clean word at cycle 9 writes at cycle 10, where the
       write-back of the new tile's word read at cycle 4 also lands.
     - Every read books its write-back exactly 7 pipeline cycles later, so a
       write slot belongs to one read slot. The new tile's first decode takes
       its syndromes from the intake and its write-back stores them, so the
       intake never writes a bank. Drains use the port only while the
       pipeline is held.
     - Write-port assertion in the RTL; ``+test=overload`` (buffer drains under
       hold); model statistics of reads per bank at the threshold.
   * - 3
     - serious
     - A correction crossing into the tile under construction depended on the
       ring's flip queue. In plane 0, age 3 (cycles 52 to 55) 64 own-column
       flips to tile t - 4 need at least 32 read-modify-writes on one SRAM;
       the flip of row 31, column 127 lands after cycle 116, but tile t row
       31 is decoded at cycle 92.
     - The intake asks for each group of half-column words only after every
       decode that can flip them has queued its flips, and its request goes
       through the same queue, so its read includes them. The router makes no
       delta for the tile under construction. The new tile's first block
       waits for its hand-off.
     - ``+test=lag`` (flips into the half-columns of the tile under
       construction from ages 0 to 3 in four of its long sweeps); intake
       request-order assertion in the RTL.
   * - 4
     - serious
     - The ring's forwarding rule counted corrections twice once the tile was
       live. Tile t - 1 row 3 flips its column 10; the router sends a delta
       to live tile t row 10, and the ring, seeing that the intake had read
       that word, forwarded the same delta; the two cancel.
     - Only the router makes deltas. The ring never forwards.
     - ``+test=workload`` bit-exact with the model; ``+test=lag``.
   * - 5
     - serious
     - Holding issue does not stop deltas already in flight. Seven deltas of
       one decode cycle target bank 1; the bank accepts four, and the decodes
       already in the pipeline keep producing flips with nowhere to go.
     - The whole pipeline holds with issue while the router output cannot be
       transferred, and the router output keeps transferring four deltas per
       bank and cycle during the hold. Hold cycles are stalls and are not
       counted in the correction latency.
     - ``+test=bank_burst`` and ``+test=overload`` (bit-exact, STALL_CYCLES
       grows); no-lost-delta assertion in the RTL.
   * - 6
     - minor
     - The codeword bit index cannot be the field exponent: bits 0 and 255
       would share the locator alpha^0. Bit 127 must carry no locator: tile
       104 row 31 flipping its bit 229 flips tile 100 row 5 column 127, whose
       delta must be (0, 0, 1).
     - e = b up to bit 126 and e = b - 1 from bit 128; bit 127 is parity
       only, in the router's deltas and in the intake's syndromes alike.
     - Model self-test (every one- and two-error pattern);
       ``+test=frozen`` (bits 127 and 255, and a column-127 half-column
       flip).
   * - 7
     - minor
     - The 13-cycle gap fails across a sweep boundary once stalls use the
       spare cycles: plane 0 age 4 is read at cycles 73 to 76 and again, as
       age 5, at 85 to 88. Positions 0 and 2 always find their words clean.
     - A sweep starts at the latest of its tile's hand-off, 85 cycles after
       the previous start, and the previous sweep's end. Every write-back and
       delta lands within 7 pipeline cycles, under the 12-cycle minimum.
       The nine effective decodes are stated.
     - Sweep-spacing assertion in the RTL; ``+test=overload``; model
       statistics.
   * - 8
     - minor
     - SRAM clocks tapped 50 ps early leave about 5 ps of input hold at FF.
     - The SRAM clock pins are tapped at least 60 ps early at FF, about 100
       ps at SS.
     - Hold at FF on the SRAM inputs after clock tree synthesis, in its run
       record.
   * - 9
     - minor
     - Utilization over the core less the keep-out differs from the sign-off
       figure over the whole core by about 3 points at 54%.
     - The project's own floorplan check measures utilization as the
       specification defines it.
     - Floorplan check script in CI.

Review of the ring map and the start rule
-----------------------------------------

The reference model's statistics at the threshold error rate (7,500 ppm)
showed that the first decode of a new tile put up to 14 flips in one issue
index, and 66 in one sweep, on the one SRAM that held that tile. Its flip
unit alone would have cost about 5.7 hold cycles per sweep, over the budget
of 5. The statistics also showed that the intake's request rule named the
wrong block positions. Four changes followed: the ring words of a tile are
striped over the six SRAMs, the request rule uses positions 4k - 3 and
4k - 1, the sweep start drops the 85-cycle spacing, and the enable section
states the dirty bits of a disabled sweep. The changes were reviewed against
the statement of work and the specification alone, by working cases cycle
by cycle in a separate cycle-level model of the schedule, which reproduced
the old figures and gave, for the striped map, a peak of 8 flips per SRAM
per index, 28 per SRAM per sweep and 0.28 hold cycles per sweep.

.. list-table::
   :header-rows: 1
   :widths: 3 8 28 28 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 10
     - serious
     - A delta to a word of tile n - 9 waits in the buffer after the word's
       age-8 read. Sweep n is disabled, so the age-9 read is skipped, and
       the tile leaves the window. Tile n + 7 takes the same bank slot, and
       its first decode merges the stale delta and flips a good bit.
     - At each sweep start every pending entry of tile n - 10 is dropped.
       An assertion checks that no pending entry matches an age-0 read.
     - ``+test=stale`` (one enabled sweep between disabled ones leaves
       deltas for tiles that leave the window); RTL assertion.
   * - 11
     - serious
     - With five hold cycles early in a sweep, index 71 issues at cycle 76;
       three flips queued ahead of a group-4 request delay its data to cycle
       84 and the add to 86. The sweep length reads 85, but the next sweep
       starts at 86. Repeated, the schedule falls behind the line by one
       cycle a tile, and after about 64 cycles tile n + 2 overwrites an
       accumulator that was not yet read. The sweep length alone does not
       show it.
     - The sweep starts once the tile's words and groups 1 to 3 are in, and
       index 4 waits for group 4, so the wait counts in the sweep length.
       A sticky OVERRUN status bit records a schedule that fell behind.
     - ``+test=workload`` (sweep length at most 85 and OVERRUN clear at the
       threshold).
   * - 12
     - minor
     - An index issued at the end of an enabled sweep is decoded in the next
       sweep; if that one is disabled and the decoders take the sweep's
       enable, the decode is lost and the model differs.
     - The enable is carried with each issued index.
     - ``+test=enable``.
   * - 13
     - minor
     - The specification kept start-rule timers and an assertion on an
       85-cycle start spacing, which a legal catch-up start 81 cycles after
       the previous one would trip; the block order text still called
       positions 0 and 2 free after a disabled sweep.
     - Timers removed; the assertion checks that a sweep starts after the
       previous one ended; the block order text is qualified.
     - Review of the text.
   * - 14
     - minor
     - Requirement 9 counts 11 cycles. The specification counts only cycles
       that are not hold cycles. A bank holding 11 entries that receives 12
       deltas to new words in one index takes the last one about 15 real
       cycles after its read.
     - First left unchanged, since the decode that needs the delta is held
       with the pipeline. Requirement 9 counts every core cycle, and the
       case was taken up again as finding 32.
     - See finding 32.

Cases on sweep lag, flip queues and the core reset
--------------------------------------------------

Three more cases were raised by reading the plan and the statement of work,
without a run. Each was checked on the design with a directed run or an
assertion, and all three held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 3 8 28 28 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 15
     - serious
     - With a start held to 85 cycles after the previous start, a sweep
       that overruns by a few cycles leaves a lag that no later sweep makes
       up. After enough overruns the intake writes tile n + 2 into the ring
       slot of tile n - 10 before the output has sent it, and nothing flags
       it.
     - The start floor was already gone (finding 13). The overrun rule now
       also covers the ring: the intake counts the ring words written and
       not yet sent, and sets OVERRUN on a write while all 384 are unsent.
     - ``+test=lag`` (a long sweep every nine tiles at the line rate; the
       lag must fall back to its floor before the next one; seen failing
       with a start floor planted in a copy of the RTL); RTL assertion on
       the unsent count.
   * - 16
     - serious
     - One inverted input word puts two errors into every row of its tile.
       The age-0 decodes make 128 flips to one ring word of one SRAM, up to
       sixteen a cycle. A flip queue without hold would overflow and lose
       corrections silently.
     - Hold on queue room was already part of the design, so no flip is
       lost, but one flip per read-modify-write made a sweep of about 280
       cycles and set OVERRUN at the line rate. The flip unit now applies up
       to four queued flips to one word in one read-modify-write. One
       inverted word at the line rate is made up by the following sweeps.
       Two inverted words in consecutive tiles still set OVERRUN, which
       finding 18 removes.
     - ``+test=inverted``; RTL assertions on queue overflow, lane
       acceptance and the merged write mask.
   * - 17
     - serious
     - After a core reset alone the far encoder keeps running, so tiles 0
       to 3 were encoded with half-columns that the decoder reads as zeros.
       Their codewords have random syndromes and about 6% of their rows
       miscorrect an error-free line. A model that reads the same zeros
       agrees, so a bit-exact test passes.
     - The codewords of tiles 0 to 3 after a core reset are skipped: no
       correction, no flip and no delta, and neither counter counts them,
       in the model and the RTL. The start-up sweeps that follow carry more
       corrections, so SWEEP_MAX counts from the sweep of tile 17.
     - ``+test=core_reset`` (resets with the encoder running on; with an
       error-free line the output must equal the data sent, seen failing
       before the fix with 17, 21, 13 and 17 wrong bits in output tiles 0
       to 3); model self-test; RTL assertion that a skipped codeword makes
       no flip.

Review of the window restart
----------------------------

The window restart (specification, Window restart) changes the schedule
and the intake, so it was worked through against the specification alone,
case by case, before its RTL was written. Finding 18 is the case that it
fixes, and 19 to 22 are cases that the first form of the restart failed.

.. list-table::
   :header-rows: 1
   :widths: 3 8 28 28 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 18
     - serious
     - Inverted input words in tiles n and n + 1 at the line rate. The
       sweep of tile n takes about 135 cycles, so the sweep of tile n + 1
       starts about 50 cycles late and ends about 100 late, and the first
       word of tile n + 4 finds the accumulator of tile n + 2 unread:
       OVERRUN, and the lane stops until software resets the core.
     - Window restart. At edge 60 after the next tile's first word without
       its sweep started, or edge 76 without index 15 issued, the running sweep
       ends, tiles before R are no longer decoded, tiles R to R + 3 are
       skipped as after a core reset and their sweeps issue nothing, and
       the ring and the output run on. RESTARTS and RESTART_POINT tell the
       testbench where the model must restart.
     - ``+test=inverted`` (one inverted word, no restart);
       ``+test=restart`` (2, 4 and 8 inverted words in consecutive tiles at
       the line rate within the threshold rate, one restart each, bit-exact
       with the model given RESTART_POINT, equal to a model restarted at
       each restart tile, and to the data sent from R + 16 on); model
       statistics around a restart.
   * - 19
     - serious
     - A threshold of "tile m complete while the sweep of tile m - 2 has
       not ended" fires too late for gapped input. The last word of tile m
       may come one cycle before the first word of tile m + 1, whose
       accumulator is still held by tile m - 1, whose sweep has not started.
     - The watch on tile m counts from the first word of tile m + 1, and
       the margins are taken against edge 85, the earliest first word of
       tile m + 2. A slower line raises no restart.
       The skipped sweeps that follow issue nothing, so they free the
       accumulators at once instead of after 16 issue cycles and holds.
     - RTL assertions on the unsent ring words and the accumulator limit
       (OVERRUN clear in every run).
   * - 20
     - serious
     - A sweep ended at index 30 still has indices 23 to 29 in flight.
       Deltas from age-5 to age-8 codewords reach tile n - 10 after the
       next sweep start, where the drop of tile n - 10 used to happen, and
       tile n + 6 merges them at its first read.
     - The drop waits until every item of the previous sweep has left
       stage R and no bank holds, and the next sweep waits for the drop.
     - RTL assertions that no delta meets a dropped entry and that no
       pending entry matches an age-0 read.
   * - 21
     - serious
     - After a sweep ended early, "the sweep has ended" let the intake ask
       for the half-column groups of tile R while flips of the ended sweep
       to those words were still in the pipeline, against the ring's rule
       that no flip reaches a word after it is asked for.
     - No group of a skipped tile is asked for, and its syndromes are never
       used. Requests made before the restart were made after their flips
       and complete as before.
     - Ring assertion that no flip reaches an asked word.
   * - 22
     - minor
     - Sweeps that issue nothing can start faster than the output sends a
       tile (64 cycles), and faster than the last items of the ended sweep
       leave the pipeline, whose one-bit sweep tag would then alias.
     - A sweep starts only with at most one output tile waiting and after
       the previous drop, which follows every item of the sweep before.
     - RTL assertions on the output backlog and on the sweep start.

Review of the window restart text
---------------------------------

The specification of the window restart and the interface registers that
go with it were read again against the requirements, case by case, with
times counted in core-clock edges from edge 0 of tile m and the input at
its spacing limit (the first word of tile m + 2 at edge 85). Finding 23 is
open in the design: its text is fixed, and the read wait that it needs
bounded is listed in the sign-off pending list.

.. list-table::
   :header-rows: 1
   :widths: 3 8 28 28 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 23
     - serious
     - Restart at edge 60 with the sweep of tile m - 1 cut late. A flip of
       an age-9 decode to ring word 0 of tile m - 10 leaves stage R at about
       edge 67 and enters its flip queue behind a dozen flips to other
       words. The queue is served in order at one read-modify-write every
       two cycles, so the output's read of that word waits until about edge
       92, while the intake writes word 0 of tile m + 2 into the same slot
       at edge 88: an unsent word is overwritten. The end of the output of
       tile m - 11, which the output also waits for, was not bounded either.
     - The specification now derives the ring budget (Ring budget) from the
       last issue of the sweep of tile m - 1, at edge 60 at the latest with
       or without a restart: 7 pipeline cycles, the hold cycles H after the
       last issue, 4 cycles to the first read and the reads' waits V must
       fit in 16 cycles before edge 87, and the output of tile m - 11 leaves
       35 cycles. The flip unit still serves its queue in order, so V is not
       bounded by the design and the budget is not held by construction. A
       case beyond it sets OVERRUN, which is defined. Serving the entries of
       the word that the output asks for ahead of older entries (flips to
       different words commute) would bound the wait of one read by the
       flips to its own word, up to 32 entries or 8 read-modify-writes,
       which can still exceed 16 cycles. A budget that holds by
       construction therefore also needs a bound on the flips queued to
       one word of tile m - 10. Neither is built.
     - A restart drops every item that has passed no flip to the ring,
       and a ring watch raises one before the writes that it could not
       drop, at three cycles a write, might reach the output's first read
       (specification, Ring budget). The runs of ``make directed`` that
       build the case pass, bit-exact and with OVERRUN clear (run record
       "Ring watch"). The three cycles a write do not count the output's
       and the intake's reads in the same SRAMs, which the pending list
       names.
   * - 24
     - moderate
     - The restart text said that the budget held when the cut items left
       stage R within 16 cycles, seven pipeline and nine hold cycles, and
       that OVERRUN then reported a restart whose items took longer. A bank
       drain from 16 entries alone holds for 10 cycles, and such a drain can
       still meet edge 88, while case 23 sets OVERRUN with no holds at all,
       so the two definitions of OVERRUN disagreed.
     - OVERRUN is set by the two limits of the intake and by nothing else.
       The 16-cycle figure is now the derived slack of the ring budget, with
       its terms.
     - RTL assertion that the ring holds at most 384 unsent words unless
       OVERRUN is set.
   * - 25
     - moderate
     - The restart sets the window start W to R while the items of the cut
       sweep are in flight. A design that took the skip test in D1 or F
       from the current W would skip every in-flight codeword of tiles
       R - 10 to R - 1, which then make no flips and differ from the model.
       The router text still read "tile T - k below 4".
     - Each issued index carries the skip bit of its codewords and the skip
       bits of their crossing codewords from stage I, as it carries the
       enable. The router text reads "below W + 4". The RTL already carried
       both bits from issue.
     - Burst runs of the run record "Window restart on inverted-word
       bursts", bit-exact with the model at cuts from 12 to 77.
   * - 26
     - moderate
     - The interface stated as a rule that the output equals the data sent
       from tile R + 16 on, against 3 runs in 200 that did not, and the
       statistics cut only at indices 20 to 79, while the edge-76 trigger
       cuts below 16.
     - Restart statistics rerun with every cut index 0 to 80 (commit
       c3f0f53): 197 of 200 runs equal the data sent from tile R + 16 on,
       41 runs cut below 16, worst tile 82 bits at R - 1. The interface
       gives it as a measured figure.
     - ``model_stats +restart +ber_ppm=7500 +tiles=40 +seeds=200`` (run
       record "Model statistics").
   * - 27
     - moderate
     - Restart at edge 60 and a core reset 30 core cycles later. The core
       reset clears RESTART_POINT before the next copy, so the restart is
       never reported, while the output of tile R - 10 has already sent
       words that depend on the cut.
     - The output words sent and the register values copied in the last 48
       core cycles before a core reset are not compared with the model
       (specification, Restart before a core reset).
     - Not covered. No run has a core reset within 48 core cycles of a
       restart.
   * - 28
     - moderate
     - Hold cycles after a cut (cut items still in stage R, a drain) fall
       outside any sweep, so "hold cycles inside sweeps" either dropped
       them or counted them, and two designs could differ in STALL_CYCLES
       by that run of holds at each restart.
     - A sweep runs, for STALL_CYCLES, from its start cycle to its last
       issue or to the restart cycle that ends it. Hold cycles after the
       restart cycle and between sweeps are not counted. This is what the
       scheduler counts.
     - The bench checks STALL_CYCLES only against the holds that the
       model's deltas force, in runs with no restart. The count around a
       cut is not checked until the testbench's burst run.
   * - 29
     - minor
     - The SWEEP_MAX row said "from the sweep of tile 17 after the core
       reset" and the text "the 17th sweep after the core reset or the last
       restart", one sweep earlier than the specification's sweep of tile
       W + 17.
     - Both documents say "from the sweep of tile W + 17 on", which the
       scheduler implements.
     - ``+test=workload`` (SWEEP_MAX reads zero until tile 17 is in, W = 0
       only).
   * - 30
     - minor
     - RESTART_POINT bit 23 was not stated. A cut index of 80 was said to
       mean a whole sweep, although a skipped sweep of tile R - 1 issues
       none. The counters exempted only tiles 0 to 3 after a core reset.
       The skipped sweeps were said to start as soon as their tiles were
       in, leaving out the output and drop conditions.
     - Bit 23 reads zero. 80 means that no sweep was issuing. The counters
       exempt tiles W to W + 3 and tiles below W. The skipped sweeps start
       by the start rule.
     - The testbench's register map check reads RESTARTS and
       RESTART_POINT as zero in runs with no restart. Bit 23 under a
       restart and a cut index of 80 are not checked: the bench has no
       restart, and no burst run cut at 80.
   * - 31
     - minor
     - A restart at edge 76 cuts the sweep of tile R - 1 at index 4 while
       it waits for the hand-off, with the group-4 read of tile R - 1
       outstanding. The text covered such reads of tiles R to R + 3 only,
       and did not say when tile R - 1 counts in TILES.
     - The group read of tile R - 1 completes with its data unused, and its
       accumulator is freed in the cycle after the restart cycle. TILES
       counted the tile when its words and groups 1 to 3 were in, before
       its sweep, so the restart leaves TILES as it is.
     - Not run. The burst runs cut the sweep at indices 12 to 77, none at
       index 4.

Correction latency in core cycles
---------------------------------

Finding 14 was worked again against requirement 9, which counts every core
cycle and is not eased by the hold that requirement 8 allows.

.. list-table::
   :header-rows: 1
   :widths: 3 8 28 28 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 32
     - serious
     - A drain froze the whole pipeline, so every delta in flight waited
       through it. In the workload at 7,500 ppm a bank reaches 12 entries,
       drains, and a delta of the read before the drain is merged more than
       11 core cycles after its read.
     - A drain holds issue only, and the stages behind it keep moving. A
       drain read waits for a cycle whose write port no write-back needs.
       The buffer holds 32 entries and takes deltas up to 28, so the deltas
       in flight at a drain start find room. Consecutive indices that each
       send more than four deltas to one bank still exceed 11 cycles (15 in
       the bank burst), because the merge takes four per bank and cycle.
       This is listed as open.
     - Assertion ``merge_window_advances`` (named
       ``correction_latency`` up to release 1.0) in the pending-delta
       buffer, on in every testbench run (at least seven advances or
       delta-overflow cycles among the 11 cycles before each merge),
       seen failing in the workload and overload runs with the drain
       holding the whole pipeline again in a local copy of the RTL;
       ``+test=bank_burst`` and ``+test=lag`` bit-exact at 15 cycles;
       ``+test=workload`` at 9 cycles; in ``+test=bank_burst`` the read
       at index 15 of tile 38 sends sixteen deltas to bank 1 while it
       holds 12 entries, bit-exact, merged within 10 cycles by the
       monitor of ``make latency``.

Review of the ring budget analysis
----------------------------------

For release 1.1 the section Ring budget of the specification was changed to
give the worst cases of its two terms and three designs that were worked
through for a budget held by construction, and the latency assertion of the
pending-delta buffer was renamed. The change was read against the
requirements (8 and 9, the output stream without backpressure, the
keep-out) and the RTL, at limits and at mode changes. One simulation of the
ring alone, kept outside the repository, measured the flip unit's rate.
No fourth design that holds the budget within the outline and the syndrome
loop was found.

.. list-table::
   :header-rows: 1
   :widths: 3 8 28 28 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 33
     - low
     - Cut at 76 with index 75 issued at edge 60. The index in stage R at
       the last issue cannot hold after it, or that issue would not have
       been made, so seven indices (stages I to F) can hold, not eight:
       indices 69 to 74 with sixteen deltas each to one bank hold 18
       cycles and index 75 with sixteen flips to one SRAM 3 more, and the
       first read comes at edge 92. The output start waits for the flips
       of the sweep, not for every item. Refused deltas were missing as a
       source of H, and the flips in flight are 112, not 128.
     - H is 21 cycles from the lanes and 18 from the delta lanes alone;
       the output waits for every flip; refused deltas are listed; only
       the delta lanes are tied to requirement 8.
     - ``+test=ring_budget`` of ``make directed`` (run record "Ring
       budget of a window restart").
   * - 34
     - low
     - 64 flips to distinct words of SRAMs 0 and 3 retired in 128 and 129
       cycles, and of SRAM 0 alone in 128: the facing units' turns cost no
       port cycle. V was given as 64 to 128 cycles, and left out the
       comparator that the output shares with the intake's requests.
     - V is 32 read-modify-writes, 64 cycles, plus the port cycles of
       intake writes to the pair and of intake reads; the shared compare
       is listed.
     - The simulation of the ring alone; ``+test=ring_budget_word``.
   * - 35
     - low
     - Design 1 was given 36 entries and 9 read-modify-writes. At the
       output start every flip is queued, and a queue holds 32 entries, so
       8 read-modify-writes and 16 cycles. The inverted input word that
       was named as its limit flips its tile nine sweeps before it is sent.
     - Worst case 16 cycles or more; limit: one read alone fills the
       budget, and H remains.
     - Review of the figures.
   * - 36
     - low
     - Design 2 needs masks for the 32 words of a tile, and the sweep of
       tile m flips tile m - 9 about 7 cycles after its start while the
       output reads tile m - 10 for 64 cycles or more, so two sets are
       needed. Its H comes from the six indices ahead of index 75, 18
       cycles, not 21.
     - Two sets of 32 masks, about 16,400 flip-flops and 6,000 um2,
       against about 2,000 um2 left on the final layout and 1,400 at the
       floorplan; H 18 cycles.
     - Review of the figures.
   * - 37
     - low
     - The rate of indices with more than four items was quoted as once in
       2,000 sweeps for banks and queues alike. That rate is for deltas to
       one bank; the 0.29 hold cycles a sweep come from the flip queues.
     - The two figures are quoted apart.
     - Run record "Model statistics".
   * - 38
     - low
     - The renamed assertion was described as counting every cycle from the
       read. It checks that seven of the 11 cycles before each merge
       advance or overflow. Flip holds of 5 cycles right after a read and
       five later indices of sixteen deltas each give a latency of 27
       cycles, 12 without the overflow cycles, and the assertion passes.
     - Renamed ``merge_window_advances`` and described as it is; the
       correction latency is measured by ``make latency`` and listed in
       the pending list.
     - Not covered by a run of this shape; the gap is stated in the
       specification, Correction latency.
   * - 39
     - moderate
     - The text named runs of ``make ring_budget`` and their run record
       before they existed, without a pass condition, while other files
       said that no run builds a case beyond the budget.
     - The runs and their record land with the text, as listed misses that
       fail on the overwrite; the README, the pending list and the
       integration notes are brought in line.
     - ``make directed``.
   * - 40
     - low
     - Two references still named Window restart for the ring budget. The
       first read was bounded "at the earliest" where the derivation needs
       the latest. ``intake_ring_budget`` flags the overwrite itself, not
       H + V, so a case beyond 16 cycles on a slower line need not set
       OVERRUN.
     - References and wording fixed; the text says "can set OVERRUN".
     - Review of the text.
   * - 41
     - serious
     - After a re-enable at 6,648 ppm at the line rate, the first enabled
       sweep is held by drains and flips, the restart at edge 60 cuts it at
       index 69 to 75, and the output's read of a word of the tile being
       sent waits behind queued flips past the intake's write of its slot:
       data is lost on legal input.
     - Every restart drops the items that have passed no flip to the ring,
       and the ring watch raises a restart before the writes that a
       restart could not remove might reach the output's first read.
     - ``+test=reenable`` of ``make directed``; ``intake_ring_budget``.
   * - 42
     - moderate
     - The edge-76 term tested the accumulator's release, which follows the
       issue of index 15 by a cycle, so an index 15 issued in the cycle that
       ends at edge 76 still raised a restart with cut 16.
     - An issue of index 15 in that cycle counts as made by edge 76.
     - ``+test=restart_issued`` and ``+test=restart_late`` of ``make
       directed``.
   * - 43
     - moderate
     - ``merge_window_advances`` allowed four hold cycles among the eleven
       before each merge, and a flip burst of 64 flips to one word ahead of
       eight deltas an index to two banks fired it on a legal stream, with
       the output still equal to the model.
     - The assertion checks what bit-exactness needs: each merge comes
       before the eighth pipeline advance after its read
       (``merge_within_eight_advances``).
     - ``+test=merge_window`` of ``make directed``.

Review of the ring write bound
------------------------------

After release 1.1 the ring budget was made to hold by construction: the
flip units of a pair of ring SRAMs own alternate cycles, a flip read goes
before an intake read, the ring watch counts for each SRAM at four cycles a
write from the start of the sweep before, and a restart drops the deltas in
flight (specification, Tile ring, Tile ring operations, Window restart and
Ring budget). The change was reviewed as the plan was, from the
requirements, the specification and the interface alone, working cases
cycle by cycle, and ``make flip_bound`` was run again. Finding 44 is the
fault that the change mends, the others come from the review.

.. list-table::
   :header-rows: 1
   :widths: 3 8 28 28 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 44
     - serious
     - The ring watch took three cycles a write. A flip unit also waited
       for the output's reads of its SRAM, for the intake's reads, which
       went before flip reads, and for the other unit of its pair, with
       which it took turns: with those rules 52 writes can take more than
       243 cycles even without intake reads, and with them one write can
       wait without bound. After a restart the item left in stage R could
       also be held by a pending-delta buffer that refused its deltas, and
       flips_done waited for the dropped items behind it, for cycles that
       the watch did not count.
     - The units of a pair own the even and the odd cycles, a flip read
       goes before an intake read and the output's compare comes first, so
       W writes take at most 4W + 3 cycles. The watch counts each SRAM at
       four cycles a write, and an early watch covers a tile that has not
       begun. A restart drops every delta not yet in a buffer, and
       flips_done passes the dropped items.
     - ``make flip_bound`` (fails with the rules of release 1.1);
       ``make directed``; ``intake_ring_budget``.
   * - 45
     - serious as written, none in the RTL
     - The text did not say when an item's flips enter the lanes, nor that
       an item leaves stage R only as its last lanes enter the queue. Read
       without these rules, an item could leave stage R with flips still in
       its lanes: after a restart flips_done would pass it and the output
       could read word 0 before the flip to it was queued, and the watch's
       count of queues and lanes, taken a cycle late, could miss the item
       that left stage R at the last edge (13 writes left where the rule
       allowed 9, the last of them near edge 93).
     - Both rules are now stated, as the RTL has them: an item's first
       flips enter the lanes at the edge at which it enters stage R, and
       lanes that wait for room hold stage R, so flips_done finds the flips
       of the item left in stage R in the queue, lanes included.
     - Assertions ``no_flip_dropped`` and ``flip_lanes_accepted``.
   * - 46
     - moderate
     - The output of tile m - 11 was said to end by edge 65. Gaps in the
       words of tile m + 1 can keep its writes on the output's reads in the
       same slot, one cycle each, and move the last read to edge 75.
     - The Ring budget counts the meetings of the output with the intake's
       writes: the output stays ahead of the intake's write of every word,
       the last read of tile m - 11 is made by edge 75 and the first of
       tile m - 10 after it by edge 81.
     - Review of the text. No run builds this gap pattern.
   * - 47
     - low
     - The chain to the first read named the drop of the pending deltas of
       tile m - 11 as following the item left in stage R. It follows the
       items of the sweep of tile m - 2.
     - Wording fixed, with the conditions of the skipped sweep's start.
     - Review of the text.
   * - 48
     - low
     - When the watches of tiles m - 1 and m raise at one edge, the text
       did not say which restart is made.
     - The ring watch restart of a tile whose own sweep has started comes
       first, with R the tile of that sweep.
     - Review of the text.
