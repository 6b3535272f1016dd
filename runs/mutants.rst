Mutants
=======

The sign-off's mutation check (``--only mutants``) was run at commit
d46a4ca against the ten testbench runs. It took 479 s and passed the bars:
26 of 30 mutants over all modules and 14 of 20 in control logic must be
caught, and 14 drawn mutants were set aside by the check's own rule (they
change only a RAM's idle pins, unused reads, the order of words or scan
mode) and redrawn.

Survivors
---------

=====  ========  ==================================================================
no.    draw      mutant
=====  ========  ==================================================================
21     all       pending_buffer.sv:225, bit 9 of the drain pick's priority term
                 stuck at 0
23     all       pending_buffer.sv:218, bit 3 of the purge slot stuck at 1 in the
                 compare of an entry's tile slot
30     all       pending_buffer.sv:195, ``matched[0]`` stuck at 1 in the hit term
92     control   pending_buffer.sv:371, reset value of ``delta_accept`` inverted
98     control   tile_ring.sv:153, ``|slot_waiting`` stuck at 1 in the read probe
99     control   decode_scheduler.sv:234, ``late[7]`` inverted
106    control   tile_ring.sv:216, bit 0 of a request slot's address step stuck
                 at 1
107    control   tile_ring.sv:236, ``|slot_waiting`` inverted in the probe pointer
=====  ========  ==================================================================

The drain pick (21) and the ring's probe order (98, 107) choose which of
several waiting items goes first. Any order gives the same output, so these
mutants can change only the sweep length, which the testbench bounds but
does not predict cycle by cycle.

Mutant 23 sits in bank 2 alone. There it keeps the entries that the purge
should drop when the slot of tile n - 10 has bit 3 clear, and the ``stale``
run leaves exactly such entries in bank 2 (tile 5). They are never merged
into a decode, because the first read of the tile that takes the slot next
(tile 21, at age 0) comes from the intake and drops them, so the output
stays right and only the RTL assertion ``age0_read_finds_no_entry`` sees
them. The mutation check runs without assertions. The same mutant forced in
all four banks fails six runs, because the purge then hits live entries of
tile n - 2. A test that catches mutant 23 needs live pending entries of
tile n - 2 in bank 2 at a sweep start whose tile n - 10 slot has bit 3
clear. Seeds 1 to 16 of the existing runs did not produce that.

Mutant 99 (``late[7]``) moves the cycle in which the previous sweep's flips
count as queued for the output. It can let the output start one or two
cycles early or late. Whether the early case can reach a word of tile
n - 10 before its last flip was not settled.

The others were not analysed further. No test was added for any survivor at
this commit.
