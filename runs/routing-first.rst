First routed layout
===================

The flow ran from synthesis to GDS on the netlist of commit d46a4ca with the
stages of commits 58568ac to c6905ae: clock tree, repair at both corners,
global routing with repair on the global routes, detailed routing, fill and
extraction, the ECO stage and the GDS. Each stage was started by its make
target (``make cts`` to ``make gds``) on 8 threads. Slack is in ps, setup at
SS and hold at SS and FF, on the ``func`` constraints, with placement
estimates up to global routing and extracted parasitics after detailed
routing (one set of RC rules serves both corners).

Clock tree
----------

The stock tree put the ten SRAMs 47 ps ahead of the flops at SS. Their lead
over the flops that drive their inputs was then -9 to -12 ps at FF, so their
50 ps input hold would have needed buffers on most inputs. The SRAM clock pins
were therefore taken off the tree and given a tree of their own from the
clock port, built without balancing to the flop tree. That tree alone came
out at 172 ps, still close to the flop tree, so the stage inserts buffers
ahead of the flop tree's root until every SRAM leads its launching flops by
60 ps at FF. Four buffers were needed. Leads are taken with arrivals midway
between early and late, as the port budgets are.

================================  ===============  ===============
figure (clock report, repair)     SS               FF
================================  ===============  ===============
core_clk insertion min/mean/max   414 / 422 / 434  235 / 247 / 262
core_clk skew at the flops        20.5             26.6
fabric_clk insertion mean         153.5            88.3
fabric_clk skew                   1.4              1.4
SRAM clock to mean flop           -160 to -162     -76 to -82
SRAM lead over launching flops    137 to 141       64 to 73
clock slew, most                  64.8             48.4
================================  ===============  ===============

The clock report failed, as it should, on a copy of the DEF whose bank 0
``rclk`` was taken off its net ("reached by no rising clock edge", exit 1).

Timing and routing by stage
---------------------------

=============  =========  ==============  ===========  ===========  ========  =========
stage          core_clk   syndrome loop   hold SS      hold FF      overflow  DRC
=============  =========  ==============  ===========  ===========  ========  =========
repair         +31.9      +63.6           +11.9        +9.2         -         -
global route   +7.0       +61.1           +17.6        +10.0        0         -
finish         +24.4      +61.2           +6.7         +4.7         -         957
ECO            +24.4      +61.2           +21.7        +9.6         -         738
=============  =========  ==============  ===========  ===========  ========  =========

No TNS: no endpoint fails setup or hold at either corner from repair on.
Repair added 7,779 hold buffers, most of them on shift paths, since scan_en
is left free while it runs, and global routing 2,280 more. The SLVT share
after repair is 12.0%. check_antennas finds nothing (ASAP7 has no antenna
rules).

Global routing ended with no overflow after six extra rounds, but reported
11.2% of the die above what detailed routing can fill, the tightest place
at the ring SRAMs' north edge (124%).

Routing violations
------------------

Detailed routing stopped after five rounds with 957 violations (332 shorts,
247 end-of-line keep-outs, 215 metal spacing, 63 end-of-line spacing, 41 cut
spacing). Of the markers, 355 lie on M4 and 478 on M6, and most lie between
x = 100 and 140 um, y = 20 and 100 um, which is the bank cluster
(``g_bank[0..3]`` at x = 118.8 to 135.5 um). The router names the cause
itself::

  [WARNING DRT-9910] 957 violations are left after 5 rounds; this call does not close the route.
  [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move. Cure: fewer wires
  over blocks (most over g_bank\[2\].u_bank.u_memory.u_mem): move or turn them so that buses go round

Each bank has over 200 pins on M4 along one 33.6 um edge, and the west and
east pairs face outward, so every pin is reached from a narrow strip beside
the bank, between the bank's M4 supply bars. The ECO rerouted the 326 nets that its hold repair touched and
left 738 violations. The next run widens the strip at each bank's pin edge
(a placement blockage beside the pin edge, in the floorplan) and keeps the
cluster's halo clear of cells.

Sign-off groups
---------------

``signoff run signoff/jacopever_fec.toml --only slack,electrical --out
build/signoff_slack`` on the final DEF and GDS (34 minutes, 5.0 GB) gave::

  PASS  electrical   13 of 13 items passed, 2048 s
  FAIL  slack        30 of 36 items passed, 2051 s
        fail setup/shift/SS: -3.7005 ns (at least 0), core_rst_n to u_control.u_core_ready_sync.stage1$_DFF_P_/D
        fail hold/shift/SS: -0.035242 ns (at least 0), core_rst_n to u_core_reset.stage1$_DFF_P_/D

Every setup and hold item of the ``func`` mode passes at SS, TT and FF, with
sign-off's worst setup slack at SS of +33 ps against the flow's +24.4 ps. The
six failing items are the two paths of ``core_rst_n`` in the ``shift`` mode,
at each corner. The setup miss is a constraint question: the shift
constraints bound every path from core_clk to fabric_clk to 833 ps, and that
bound also takes the pin's 4 ns input delay on its way to the fabric's
synchronizer. The hold miss is a port path that exists only in scan mode,
where the pin reaches the reset synchronizer directly. The flow repairs hold
under the ``func`` constraints alone, so it never saw this path.

The floorplan check passes on the final DEF (utilization 58.2% placed, no
signal wire below M6 over the keep-out and none above M7, nine whole scan
chains), once it could read routed wires and trace scan inputs that repair
moved onto inverter pairs.

``signoff run signoff/jacopever_fec.toml --only routing --out
build/signoff_routing`` (26 minutes) counted 759 router markers and 284
shorts, with no open net and no wire above M7::

  FAIL  routing      4 of 25 items passed, 1539 s
        fail rules/Short/M4: 98 ... VDD and _016137_ at 118.861 59.088 um
        fail rules/Metal_Spacing/M4: 188 ... VDD and _016136_ at ...
        fail rules/Short/M6: 189 ... _010046_ and net8802 at 119. ...
  figures: wire_length_um=1.1552e+06 vias=1368123 router_violations=759

Most M4 markers lie at x = 118.861 um, on the west edge of the west banks,
between signal wires and the banks' own VDD and VSS pins. Those pins are M4
bars across the whole macro, from 0.048 um off its edge, between the
signal pins, so a signal pin reached on M4 meets a supply bar at its end.
The M6 markers lie over the cluster. The next run reaches the bank pins from
M5 above them and keeps the cells back from the pin edges, as said above.

Not run or not checked here: the layout and decks groups of the sign-off
(placement, grid, power, static drop, DRC, LVS), and equivalence of the
routed netlist.
