Mutants
=======

The sign-off's mutation check (``signoff run signoff/jacopever_fec.toml
--only mutants``) was run at commit 45f1867 against the twelve testbench
runs. It took 468 s and passed both bars:

=========  ========  ======  =====  =========
draw       mutants   caught  bar    survivors
=========  ========  ======  =====  =========
all        30        28      26     21, 24
control    20        17      14     92, 106, 107
=========  ========  ======  =====  =========

Fourteen drawn mutants were set aside by the check's own rule (they change
only a RAM's idle pins, unused reads, the order of words or scan mode) and
redrawn. The earlier run at commit d46a4ca caught 26 of 30 and 14 of 20,
with survivors 21, 23, 30, 92, 98, 99, 106 and 107.

Changes since that run
----------------------

Mutant 23 of that run is number 24 in this draw, and mutant 30 of that run
(``matched[0]`` stuck at 1 in the hit term of ``pending_buffer.sv``) is no
longer drawn. Mutants 98 (``|slot_waiting`` stuck at 1 in the ring's read
probe) and 99 (``late[7]`` inverted in the scheduler) are now caught by the
``inverted`` run, whose lone inverted word at the line rate leaves a long
flip backlog and a late sweep start.

The draw holds three mutants in the queue code that the merged flips
changed (3, 23, 102, all in ``op_queue.sv``) and one in the SWEEP_MAX shadow
(7), and all are caught. No mutant was drawn in the merge and cancel logic
of ``tile_ring.sv`` or in the steady-state flag of ``decode_scheduler.sv``.
These were mutated by hand in scratch copies of the RTL, built without
assertions where an assertion would have hidden the bench's own verdict:

========================================================  =========================================
change                                                    result
========================================================  =========================================
steady state from the sweep of tile 16                    ``ahb`` fails (SWEEP_MAX 80 with 17 tiles)
steady state from the sweep of tile 18                    ``ahb`` fails (SWEEP_MAX 0 after tile 17)
SWEEP_MAX kept from the first sweep                       ``workload``, ``ahb``, ``core_reset`` fail
one flip per write (merge count held at 1)                ``inverted`` fails, output stops at tile 24
two flips of one bit in a merge no longer cancel          ``workload`` fails, one bit of output tile 34
========================================================  =========================================

The last row shows that the workload at seed 1 already merges two flips of
one bit of a ring word, so no separate pattern was written for it. That is
a property of this seed and error rate, and not a planned case.

Survivors
---------

The drain pick (21) and the ring's probe pointer (107) choose which of
several waiting items goes first. Any order gives the same output, so these
mutants can change only the sweep length, which the testbench bounds but
does not predict cycle by cycle.

Mutant 24 sits in bank 2 alone. There it keeps the entries that the purge
should drop when the slot of tile n - 10 has bit 3 clear. The ``lag`` run
plants a live bank-2 delta of tile n - 2 at such a sweep start, and the
model confirms that delta, but the mutant still survives. The entries that
it keeps are never merged into a decode, because the first read of the tile
that takes the slot next comes from the intake and drops them, so only the
RTL assertion ``age0_read_finds_no_entry`` sees them, and the mutation
check runs without assertions. The same mutant forced in all four banks
fails six runs.

Mutant 92 starts one bank's ``delta_accept`` at 0 after the reset, and
mutant 106 forces bit 0 of the second address of a ring request slot in one
SRAM. Whether either can change an output was not analysed at this commit.

Not run
-------

Seeds other than the check's default draw were not tried. No test was added
for 21, 24, 92, 106 or 107 at this commit.
