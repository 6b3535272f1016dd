Design review
=============

The plan was reviewed before any design work against the statement of work
alone, in three parts: ordinary operation, limits and mode changes, and
budgets. Each finding below was shown with a concrete failing case. The
fixes are part of the specification (doc/specification.rst). The last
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
     - ``+test=burst16`` (sixteen deltas to one bank at one index, bit-exact
       with the model); latency assertion in the RTL.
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
     - Write-port assertion in the RTL; ``+test=stress`` (buffer drains under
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
     - ``+test=intake_flips``; intake request-order assertion in the RTL.
   * - 4
     - serious
     - The ring's forwarding rule counted corrections twice once the tile was
       live. Tile t - 1 row 3 flips its column 10; the router sends a delta
       to live tile t row 10, and the ring, seeing that the intake had read
       that word, forwarded the same delta; the two cancel.
     - Only the router makes deltas. The ring never forwards.
     - ``+test=workload`` bit-exact with the model; ``+test=intake_flips``.
   * - 5
     - serious
     - Holding issue does not stop deltas already in flight. Seven deltas of
       one decode cycle target bank 1; the bank accepts four, and the decodes
       already in the pipeline keep producing flips with nowhere to go.
     - The whole pipeline holds with issue while the router output cannot be
       transferred, and the router output keeps transferring four deltas per
       bank and cycle during the hold. Hold cycles are stalls and are not
       counted in the correction latency.
     - ``+test=burst16`` and ``+test=stress`` (bit-exact, STALL_CYCLES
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
       ``+test=corner_bits`` (bits 127 and 255, and a column-127 half-column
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
     - Sweep-spacing assertion in the RTL; ``+test=stress``; model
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
