Mutants
=======

The sign-off's mutation check (``signoff run signoff/jacopever_fec.toml
--only mutants``) was run at commit 0fc530e against the twelve testbench
runs. It took 738 s and passed both bars:

=========  ========  ======  =====  ==============
draw       mutants   caught  bar    survivors
=========  ========  ======  =====  ==============
all        30        29      26     21
control    20        17      14     92, 106, 107
=========  ========  ======  =====  ==============

Fourteen drawn mutants were set aside by the check's own rule (they change
only a RAM's idle pins, unused reads, the order of words or scan mode) and
redrawn. The draw is the same as at commit 45f1867, which caught 28 of 30
and 17 of 20 with survivors 21, 24, 92, 106 and 107. The earlier run at
commit d46a4ca caught 26 of 30 and 14 of 20, with survivors 21, 23, 30, 92,
98, 99, 106 and 107.

Mutant 24
---------

Mutant 24 holds bit 3 of the purge slot at 1 in the compare of one entry of
bank 2's pending-delta buffer. The netlist of the check shows that it is the
compare of entry 13. When the slot of tile n - 10 has bit 3 clear, that entry
is then compared with the slot of tile n - 2 instead, so a live delta for
tile n - 2 in entry 13 is dropped at the start of the sweep of tile n. The
``lag`` run already plants a live bank-2 delta of tile n - 2 at such a sweep
start, but in entry 0, which the mutant does not touch.

Entry 13 is taken only when twelve entries are full and two new words
arrive in one cycle, and it is still full at the next sweep start only when
its delta comes after its word's read. The ``bank_burst`` run now builds
this from the ports at tile 29. The age-4 rows 0 to 7 of plane 0 (tile 25)
each correct two own bits in the sweep of tile 29 at index 68, and the
crossing rows of all sixteen bits lie in bank 2, in sixteen words of tiles
26 to 29, which the sweep has read already. The buffer takes them four a
cycle into entries 0 to 15 and drains the lowest nine, so the two deltas of
decoder 6 (tile 28) stay in entries 12 and 13 until the sweep of tile 30
starts, whose purge slot is 4. Each age-4 row fails with three errors until
a single error in a row of tile 29 corrects its third bit at age 0, and each
crossing row carries two more errors whose own crossing rows arrive four
tiles later. The model confirms sixteen deltas to bank 2 at index 68 and two
flips each at indices 36 and 37 of the next sweep, where the rows of tile 28
decode with the carried deltas.

With the mutant the row of tile 28 whose delta was in entry 13 is not read
again, its two errors reach the rows of tile 32, and the deltas from those
leave it with the syndrome of the bit that was already corrected. It then
flips that bit back and forth with its crossing row until the bit is
frozen. The run reads CORRECTED_BITS 444 against the model's 440 and
FAILED_DECODES 153 against 152, and fails. Without the mutant it passes.

Survivors
---------

None of the four survivors can change the output words or the counters.
Each was traced through the RTL at commit 0fc530e, and the reasoning is
given here, since the check's proof did not finish on this design.

Mutant 21 holds bit 9 of ``~drain_pickable`` at 0 in bank 2's drain pick,
which is ``drain_pickable & (~drain_pickable + 1)``, the lowest pickable
entry. The pick is unchanged when entry 9 is pickable or the lowest
pickable entry is below 9, and it is empty when the lowest pickable entry is
above 9. An empty pick during a drain would read and rewrite word 0 and
drain nothing in that cycle. A bank drains only while it holds 8 or more
entries, and only six lie above entry 9, so at least two entries in 0 to 9
would have to be valid and not pickable. Such an entry is either the one
drained in the cycle before, kept only when a delta of that cycle hits it,
or an entry of tile n - 10 in the cycle of its purge. A purge therefore has
to fall in a drain. An entry of tile n - 10 outlives its age-9 read only
when the sweep of tile n - 1 was disabled, because an enabled sweep retires
every entry of every index it issues, and no later decode of that sweep
makes a delta for the age-9 tile. A disabled sweep receives deltas only
in its first cycles, from decodes issued at the end of the sweep before it,
and its drain ends long before its 80 issue cycles do. The empty pick is
never reached.

Mutant 92 resets bank 1's ``delta_accept`` to 0 instead of 1. The flop is
loaded in every cycle out of reset, so the two differ only while the core is
in reset and in the first cycle after it. In those cycles the buffer's
input lanes are empty, so every term of the buffer that uses
``delta_accept`` is zero. The router's ``delta_load`` (``advance`` or
``delta_accept``) differs only when ``advance`` is low, and then stage R has
nothing to send, because its store is empty after the reset, so the lanes
stay empty either way. The lane data that the mutant does not load is read
only with a valid lane.

Mutant 106 holds bit 0 of the stepped address of an intake request slot at
1 in ring SRAM 5. A slot steps its address by one to reach the second word
of its group in that SRAM, which exists only when the group starts at SRAM
4 or 5. A group starts at ring word L = 32 s + 8 (k - 1), so its first SRAM,
L mod 6, is even, and SRAM 5 holds two of its words only when L mod 6 = 4.
Its first word is then L + 1, at address (L - 4) / 6. With L mod 6 = 4 the
sum s + k is a multiple of 3, so L - 4 = 32 s + 8 k - 12 is a multiple of
12 and the address is even. The stepped address is odd already. A slot
without a second word is no longer waiting after its grant, and its stepped
address is never used before the next request overwrites it.

Mutant 107 inverts ``|slot_waiting`` in the probe pointer of ring SRAM 1.
The pointer then stays on the slot that it probed while any slot waits, so
the single comparator keeps probing the first waiting slot at or after it
until that word is clear, instead of turning over the waiting slots. Every
waiting word becomes clear once the flips queued ahead of it are written,
which the flip unit does in queue order whatever the probe does, so every
group is still read, with every flip queued before its request. Only the
order and cycle of the intake's group reads change, which the specification
leaves free. They can move the hand-off, and with it the sweep's waiting
cycles and the output's start, by a few cycles, which the testbench bounds
but does not predict cycle by cycle.

After the latency and restart merges
------------------------------------

The pending-delta buffer of 32 entries and the window restart changed the
RTL that the check draws from, so the draw changed. At commit a1564f2 the
check took 675 s and passed both bars:

=========  ========  ======  =====  ========================
draw       mutants   caught  bar    survivors
=========  ========  ======  =====  ========================
all        30        28      26     4, 26
control    20        15      14     92, 102, 103, 106, 107
=========  ========  ======  =====  ========================

The first run of this draw, at commit 781dc19, caught 26 of 30 with
survivors 4, 21, 24 and 26 as well. Mutant 24 of this draw inverts the
lookup compare of entry 21 in bank 2 and mutant 21 holds the slot-0 valid
bit of entry 23 in bank 3 at 0, and a buffer reached neither entry. The
``bank_burst`` run now sends banks 2 and 3 the deltas of all 32 of their
words of tiles n - 1 to n - 4 in one sweep (tiles 46 and 54), from the
age-0 indices 7 and 12, and each buffer peaks at 27 entries while it drains.
The plane-1 burst sends the deltas of the rows of tile n - 4 first, whose
other errors are corrected by rows of tile n, so that the entries taken last
hold deltas of rows that still have to decode their own errors. Both
mutants then fail the run on the counters or output words.

Mutants 92, 106 and 107 are the ones argued above, and the arguments still
hold, since ``delta_accept`` is still reloaded from the count in every cycle
out of reset and the ring was not changed. The new survivors are these:

* 4 raises the window restart only at edge 76 and never at edge 60. A late
  sweep is still cut, later and at another index, and the testbench takes
  every restart from RESTART_POINT, so the output stays bit-exact with the
  model. The ports do not show when a sweep starts, so the testbench cannot
  tell a restart at edge 76 from one that the rule puts at edge 60. The
  margin that edge 60 keeps is on the ring limit, which sets OVERRUN, and no
  run comes near it.
* 26 never purges entry 22 of bank 3. It needs a delta left in that entry
  by an enabled sweep, followed by disabled sweeps until its tile leaves the
  window. No run builds that.
* 102 loads bank 2's input lanes in every cycle. It differs only while the
  buffer refuses deltas, above 28 entries, which no run reaches (the deep
  bursts peak at 27).
* 103 lets STALL_CYCLES wrap instead of saturating, after 2^32 stall cycles,
  far beyond any simulation, as the coverage exclusion of the same counter
  says.

Survivors 4, 26 and 102 in the stale run
----------------------------------------

At commit b5b5be8 the check (``--only mutants``, 857 s) gave the same draw
and the same seven survivors as the whole runs at 1e5a081 and f48fddc. Its
notes name the three that a test can reach:

.. code-block:: text

   survivor 4 (all): rtl/tile_intake.sv:603: '|start_late' stuck at 0 in '|start_late || |read_late', in the logic of u_intake.window_restart
   survivor 26 (all): rtl/pending_buffer.sv:254: 'purge && entry_valid[e]' stuck at 0 in 'purge && entry_valid[e] && entry_address[e][6:3] == purge_slot', in the logic of g_bank[3].u_bank.u_pending.purged
   survivor 102 (control): rtl/pending_buffer.sv:157: g_bank[2].u_bank.u_pending.u_lane_gate.enable stuck at 1 as the condition of 'lane_valid <= delta_valid;', in the logic of g_bank[2].u_bank.u_pending.lane_valid

The ``stale`` run now builds all three, each in a sweep that decodes its
window for the first time after disabled sweeps. Every codeword of such a
sweep decodes at its first read, so an error pattern planted in any tile
of the window reaches the buffers at a known index, which the model's
delta counts confirm.

Mutant 102 reloads bank 2's lane valid bits while the buffer refuses
deltas. The refused lanes then take the valid bits of whatever the router
offers next, which is nothing after the last lanes of an index, so those
deltas are lost. In the sweep of tile 13, rows 0 to 7 of both planes at
ages 5 and 0 (indices 0, 4, 8 and 12) correct half-column bits in 51 new
words of bank 2. The buffer peaks at 30 entries and refuses single lanes
for one cycle at a time. The rows that hold the bits carry no other error,
so with a lost delta they later flip their bit back. The last burst has
nine deltas: with fourteen, a two-lane set was refused for three cycles
and the next lane for two, and the ``correction_latency`` assertion failed
on the unchanged RTL, since refusal adds to the correction latency.

Mutant 26 never drops entry 22 of bank 3 at a purge. In the same sweep the
age-4 rows at indices 68 and 76 correct 24 bits in words of tiles 5 to 7,
which the sweep has read already, because the rows holding those bits fail
at that read with two more errors in skipped tiles. The drain leaves the
upper entries, entry 22 with a delta of tile 5 among them (seen with a
monitor bound into a scratch build), and the disabled sweeps after it keep
them until the purges. With the mutant the age-0 read of tile 21, which
takes the bank slot of tile 5, merges the stale delta.

Mutant 4 raises a window restart only at edge 76. From tile 36 on the tiles
come whole at the line rate, and the block is disabled from the sweep of
tile 36 to that of tile 47. In the sweep of tile 48, thirty blocks from
index 16 on (quarters 0 to 2, ages 1 to 3 and 6 to 8) each correct sixteen
bits of one word of one bank, so each holds stage R for three cycles and
opens one buffer entry, with no drain. The ports do not show when a sweep
starts, but they bound its earliest end. The testbench adds 80 issue
cycles and the model's holds to the cycle of the tile's last word, and
when that end is past edge 60 of tile 49 it checks that the first restart
after it names tile 49. The check uses only the port cycles and the model,
since the testbench does not look inside the design.

=========  ===================================================================================
mutant     stale run at commit 0c466f4
=========  ===================================================================================
none       restart 1 at tile 49, the sweep of tile 48 cut at index 75; earliest end at cycle
           5131, edge 60 of tile 49 at cycle 5127; BENCH PASS
102        output tiles 9 and 10 differ in rows 37 and 36; CORRECTED_BITS 731, model 723;
           FAILED_DECODES 115, model 113
26         output tile 21 row 55 differs; CORRECTED_BITS 734, model 723; FAILED_DECODES 114,
           model 113
4          restart 1 at tile 50, the sweep of tile 49 cut at index 10; "window restart at tile
           50 after the sweep of tile 48, 49 expected"
=========  ===================================================================================

These rows come from the check's own mutated netlist, built with the
testbench in a scratch folder and run with ``+signoff_mutant=N``. Mutants
26 and 102 failed the run in the same way at commit 3446d3a, before the
restart case was added.

The check, run alone at each commit (857 s, 785 s and 716 s), then caught
more of the same draw:

=========  ========  ==============  ==============  ==============  =====
draw       mutants   b5b5be8         3446d3a         0c466f4         bar
=========  ========  ==============  ==============  ==============  =====
all        30        28              29              30              26
control    20        15              16              16              14
=========  ========  ==============  ==============  ==============  =====

The survivors at 0c466f4 are 92, 103, 106 and 107, all in the control
draw. Mutants 92, 106 and 107 are argued above, and 103 changes
STALL_CYCLES only after 2^32 stall cycles.

The stale run grew from 36 to 61 tiles and from 4 to 6 us of simulated time.
In the sign-off's bench check it took 0.86 s at 3446d3a and 1.68 s at
0c466f4, and all twelve runs took 17.4 s and 18.8 s, against the check's
40 s. Wall times move with the machine's load: the unchanged bank burst
run took 2.15 s and 2.74 s. The check's bench, coverage (lines 100%,
branches 99.78%) and design items passed at both commits.

Not run
-------

Seeds other than the check's default draw were not tried. The new cases of
the stale run were simulated on the synthesized and final netlists of the
signed-off layout by the sign-off's gate-level check alone (``--only
gatesim``), and not in a whole sign-off. The stale run now sends
consecutive indices of sixteen deltas to one bank, and ``make latency``
measures its longest correction latency at 25 cycles, from the read at
index 22 of the sweep of tile 48, which the specification's table of
measured latencies now lists. The ``correction_latency`` assertion passes
in it, because it leaves out the cycles in which stage R passes on deltas
beyond four per bank.
