Jacopever-FEC interface
=======================

This page specifies what is seen at the ports and registers of
``jacopever_fec``, enough to verify the block from. The code, the decoding
order and the units are in the Jacopever-FEC specification.

Ports
-----

===================  =====  =====  ==========  ===============================================
port                 dir    width  clock       function
===================  =====  =====  ==========  ===============================================
``core_clk``         in     1                  core clock, 1.2 GHz
``core_rst_n``       in     1      async       core reset, active low
``fabric_clk``       in     1                  fabric clock, 500 MHz
``fabric_rst_n``     in     1      async       fabric reset, active low
``in_valid``         in     1      core_clk    input word valid
``in_first``         in     1      core_clk    first word of a tile
``in_data``          in     128    core_clk    input word
``out_valid``        out    1      core_clk    output word valid
``out_first``        out    1      core_clk    first word of a tile
``out_data``         out    128    core_clk    output word
``ahb_hsel``         in     1      fabric_clk  AHB-Lite slave select
``ahb_haddr``        in     8      fabric_clk  byte address
``ahb_htrans``       in     2      fabric_clk  transfer type
``ahb_hwrite``       in     1      fabric_clk  write
``ahb_hsize``        in     3      fabric_clk  transfer size
``ahb_hwdata``       in     32     fabric_clk  write data
``ahb_hready``       in     1      fabric_clk  bus ready
``ahb_hreadyout``    out    1      fabric_clk  slave ready
``ahb_hresp``        out    1      fabric_clk  response (1 = ERROR)
``ahb_hrdata``       out    32     fabric_clk  read data
``scan_en``          in     1      both        scan shift enable
``scan_mode``        in     1      static      scan test mode
``scan_core_in``     in     8      core_clk    core chain inputs
``scan_core_out``    out    8      core_clk    core chain outputs
``scan_fabric_in``   in     1      fabric_clk  fabric chain input
``scan_fabric_out``  out    1      fabric_clk  fabric chain output
===================  =====  =====  ==========  ===============================================

``scan_en`` and ``scan_mode`` must be low in functional operation. The scan
outputs are low in the RTL and are driven by the chains once they are
stitched.

Input stream
------------

The input is a valid-only stream with no backpressure. A word is taken on a
rising ``core_clk`` edge with ``in_valid`` high. A tile is 64 words, and its
first word has ``in_first`` high. Word i (0 to 63) holds columns 2i and
2i + 1: ``in_data[63:0]`` is column 2i and ``in_data[127:64]`` is column
2i + 1, each with row 0 in its lowest bit.

The source must keep these rules:

* The first words of two consecutive tiles are at least 85 cycles apart.
* All 64 words of a tile arrive before the first word of the next tile.
* ``in_first`` is high on word 0 of each tile and low on the other words.

Words may have gaps between them. The block keeps up with a tile every 85
cycles at error rates up to the threshold of the specification (Model
statistics and sizing). At higher error rates, or after a stretch of
disabled sweeps, its sweeps can take longer. When the sweeps fall too far
behind the tiles, the block restarts its decoding window (specification,
Window restart) and goes on at the line rate: the
tiles it had fallen behind on leave partly decoded, the next four are
decoded only through the tiles after them, and decoding is bit-exact again
from the restart on. STATUS.OVERRUN reports that the schedule reached a
limit of the intake in spite of the restart (specification, Tile intake),
after which the output is not defined and the decoder can stop sending
altogether until a core reset. A word with ``in_first`` high that
arrives before the 64th word of the current tile starts a new tile, and the
incomplete tile is dropped. After a core reset, words are ignored until a
word with ``in_first``. The block's behaviour is not defined for a stream
that breaks the spacing rules.

Output stream
-------------

The output has the same format and is valid-only. It sends the decoded tile
n - 10 during the sweep of tile n, in word order 0 to 63, with ``out_first``
on word 0. ``out_valid`` is high for exactly 64 cycles per tile, and words
of one tile can have gaps. ``out_data`` is the hard decision of all 8192
bits, parity bits included. ``out_first`` and ``out_data`` are zero when
``out_valid`` is low.

The first tile after a core reset (tile 0) leaves during the sweep of tile
10, so the stream must carry ten more tiles before a tile comes out. The
codewords of tiles 0 to 3 are not decoded, because they hold half-columns of
tiles sent before the reset. Columns 0 to 95 of tile 0, columns 0 to 63 of
tile 1 and columns 0 to 31 of tile 2 therefore leave the block as they were
received, and the other bits of tiles 0 to 3 are corrected only through
codewords of tiles 4 to 7. The
latency from a tile's last input word to its first output word is therefore
about 10 tile periods. At full rate it is 850 to 900 cycles in steady state
(from the sweep of tile W + 17 on, W as for SWEEP_MAX) at error rates up to
the threshold.

Decoding is bit-exact with the reference model (model/): for the same input
stream, the same enable history and the same window restarts (RESTART_POINT),
the output words and the counters equal the model's. A restart keeps the
output stream whole: every tile leaves once, in order, 64 words each, in the
sweep of the tile ten after it. Output tiles from the restart tile R on equal
those of a model reset before tile R. How soon the output equals the data
sent again is a measured figure (specification, Restart statistics), not a
rule.

AHB-Lite slave
--------------

The slave takes 32-bit word transfers. A transfer is started in the address
phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high
(NONSEQ or SEQ). IDLE and BUSY get an OKAY response and have no effect.
Every OKAY response has no wait state. A read returns the register in the
data phase. A write takes ``ahb_hwdata`` in the data phase.

An ERROR response takes two cycles, as AHB-Lite requires: ``ahb_hresp``
high with ``ahb_hreadyout`` low, then ``ahb_hresp`` high with
``ahb_hreadyout`` high. A transfer gets ERROR when

* its address is not in the register map,
* ``ahb_haddr[1:0]`` is not zero,
* ``ahb_hsize`` is not 2 (word),
* it writes a read-only register.

A transfer with an ERROR response has no effect. While the fabric domain is
in reset (see Resets), no transfer is accepted, ``ahb_hreadyout`` is high,
``ahb_hresp`` is low and ``ahb_hrdata`` is zero. A transfer in the first cycle after the
reset is accepted as normal.

Registers
---------

=======  ================  ======  ============  =========================================================
offset   name              access  reset         content
=======  ================  ======  ============  =========================================================
0x00     ID                RO      0x4A464543    design identifier ("JFEC")
0x04     CONTROL           RW      0x00000001    bit 0 ENABLE; bits 31:1 read as zero, writes ignored
0x08     STATUS            RO      0x00000000    bit 0 ENABLE_ACTIVE, bit 1 CORE_READY, bit 2 OVERRUN
0x0C     ENABLE_TILE       RO      0x00000000    bits 15:0 tile of the sweep at which ENABLE_ACTIVE last
                                                 took its value
0x10     TILES             RO      0x00000000    tiles handed off since the core reset
0x14     CORRECTED_BITS    RO      0x00000000    bits flipped by accepted corrections, skipped codewords
                                                 excluded
0x18     FAILED_DECODES    RO      0x00000000    decode attempts that failed or were rejected, skipped
                                                 codewords excluded
0x1C     SWEEP_MAX         RO      0x00000000    longest sweep in core cycles, from the sweep of tile
                                                 W + 17 on (W = 0 after a core reset, R after a restart)
0x20     STALL_CYCLES      RO      0x00000000    hold cycles inside sweeps since the core reset
0x24     RESTARTS          RO      0x00000000    window restarts since the core reset
0x28     RESTART_POINT     RO      0x00000000    bits 15:0 tile R of the last restart (low 16 bits), bits 22:16
                                                 its cut index (0 to 80), bit 23 zero, bits 31:24 RESTARTS
                                                 (low 8 bits)
=======  ================  ======  ============  =========================================================

The reset values of CONTROL and ID are set by the fabric reset. The other
read-only registers, STATUS.ENABLE_ACTIVE and STATUS.OVERRUN included, are
shadows of core values and read zero after a fabric reset until the first
copy after it, while STATUS.CORE_READY comes from the core reset through a
separate synchronizer.

ENABLE is sampled by the core at the start of each sweep. ENABLE_ACTIVE is
the value taken at the last sweep start, and ENABLE_TILE the index (low 16
bits) of the first sweep that took it. After a core reset ENABLE_ACTIVE is
1 and ENABLE_TILE is 0 until the first sweep sets them. CORE_READY is 1 when
the core is out of reset. OVERRUN is set when the decoder has fallen behind
the line, so that a tile arrives before its syndrome accumulator is free or
overwrites ring words that have not been sent (specification, Tile intake).
OVERRUN is set by these two limits only. The window restart keeps the
decoder from both by construction, the second through its ring watch
(specification, Ring budget), so on input that keeps the rules above
OVERRUN stays clear. It is cleared only by a core reset.

The counters are kept in the core, are 32 bits wide and saturate at
0xFFFFFFFF. A core reset clears them. CORRECTED_BITS adds 1 or 2 for each
accepted correction, bit 127 included. FAILED_DECODES adds 1 for each
decode of a dirty codeword that fails or whose correction is rejected
because it would flip a frozen bit. A clean codeword is not decoded and is
not counted. The codewords of tiles W to W + 3 are skipped (specification,
Skipped codewords), where W is tile 0 after a core reset and the restart
tile R after a window restart, and add to neither counter, and neither do
the codewords of tiles below W after a restart, which are no longer
decoded. TILES counts each tile once its 64 words and its half-column
groups 1 to 3 are in (a skipped tile needs its words only), so it is the
index of the newest complete tile plus one. SWEEP_MAX and STALL_CYCLES are
defined in the specification (Sweep start, Hold). SWEEP_MAX takes only
sweeps that issue all 80 indices, from the sweep of tile W + 17 on.
STALL_CYCLES counts hold cycles from a sweep's start to its last issue or
to the restart cycle that ends it, and none between sweeps.

RESTARTS adds 1 for each window restart. RESTART_POINT holds the restart
tile R and the cut index of the last restart: the decodes of the sweep of
tile R - 1 below the cut index took effect and no other. 80 means that the
sweep of tile R - 1 had issued all 80 indices and none of them was dropped,
or was the sweep of a skipped tile, which issues none. Its top byte is the
low byte of RESTARTS, so that one read tells whether a restart was missed.
Two restarts are at least 249 core cycles (about 103 fabric cycles) apart,
so reads of RESTART_POINT less than about 90 fabric cycles apart see each
one, within the copy lag below. Both read zero until the first
restart. A restart in the last 27 core cycles before a core reset may never
be seen, because the core reset clears both before the next copy, so the
output words sent and the values copied in those cycles are not compared
with the model (specification, Restart before a core reset).

The registers are copied from the core every few fabric cycles, so a value
read can lag the core by at most 11 fabric cycles, counted to the end of the
data phase. A read is never delayed by the copy. After a core reset the core
waits 31 core cycles before its first snapshot, so that a copy in progress
at the reset completes with the values from before it. The bound does not
count the core reset or this wait.

``ahb_hrdata`` is zero in every cycle that is not the data phase of a read
with an OKAY response.
Offsets 0x2C to 0xFF give ERROR. ``ahb_htrans[0]`` is not decoded. A read
of CONTROL right after a write to it returns the new value. A transfer whose
address phase was accepted before a fabric reset completes its data phase
normally if the reset leaves that phase whole. A write to CONTROL whose data
phase ends at the reset edge is lost, while a read whose data phase ends
there returns the register. An ERROR response cut by a reset ends with
``ahb_hreadyout`` high and ``ahb_hresp`` low, with no effect.
STATUS.CORE_READY lags the core reset by two to three fabric cycles and
reads 0 for two fabric cycles after a fabric reset.

Resets
------

=================  =================================================================================
event              effect
=================  =================================================================================
core reset         decoder state cleared; input ignored and ``out_valid`` low while the domain is in
                   reset; after it the intake waits for ``in_first`` and numbers the next tile 0;
                   counters, RESTARTS and RESTART_POINT cleared; registers stay readable and keep
                   the last snapshot until a new one
fabric reset       CONTROL, STATUS and the shadows return to their reset values; no AHB transfer is
                   accepted while the domain is in reset; decoding goes on, and ENABLE at its reset
                   value 1 takes effect at the next sweep start
=================  =================================================================================

Each reset is asynchronous at the pin and passes a two-stage synchronizer
on its own clock. The domain is in reset from the third rising edge at
which the pin is low. A stream word or an AHB address phase sampled at the
third rising edge at which the pin is high, or later, is taken as normal,
and one sampled earlier is ignored. Both clocks must run while a reset is
asserted.

Timing at the ports
-------------------

=================  ==================  ================  ==========
ports              clock               budget            load
=================  ==================  ================  ==========
``in_*``           ``core_clk``        input 355 ps      driver BUFx2
``out_*``          ``core_clk``        output 444 ps     10 fF
``ahb_*`` inputs   ``fabric_clk``      input 1,100 ps    driver BUFx2
``ahb_*`` outputs  ``fabric_clk``      output 1,000 ps   5 fF
=================  ==================  ================  ==========

The budgets count from the mean clock arrival at the registers. In scan
shift (10 ns on both clocks) the scan ports are timed against their own
domain's clock.
