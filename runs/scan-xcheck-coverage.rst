Scan shift, four-state and coverage checks
==========================================

Three checks of the project's own cover what the sign-off command does not
judge on the layout netlist (scan shift and the state after reset) and break
the sign-off's coverage figure down by module. The make targets are in
verification/checks.mk. The two netlist checks read ``LAYOUT_NETLIST``, which
defaults to the netlist of the last layout stage in build/ (final, route,
cts, then place), and can be given any other netlist on the command line.

The netlist checks were run at commit f7c4ba3 on the placed netlist that was
in the build folder at the time (build/place/jacopever_fec.v). That netlist
was written by an earlier placement than the one of the run record
"Placement after the ring read rule": its chains hold 1,753 and 1,754 core
flops against 1,796 and 1,797 there, so the figures below describe that
netlist and must be taken again on the next placement.

Scan shift
----------

``make scan_shift`` first traces every chain in the netlist with
scripts/scan_chains.py. Each chain is followed from its scan input port
through buffers and inverters to an SI pin, from that flop's QN to the next
SI, and so on to its scan output port. The SDFH flops have QN only, so every
flop inverts and the polarity of a chain is that of its length plus any
inverters on the way. The trace fails when a net reaches no SI pin or more
than one, when a flop is on no chain or on two, when a chain holds flops of
both clocks (each flop's clock is traced back through buffers, inverters and
clock gates to ``core_clk`` or ``fabric_clk``), when a chain ends on the
first stage of a ``sync_cell`` or ``reset_sync``, or on a flop that samples a
port or the other domain, and when a flop is not a scan flop. The first
stages are found by their instance names (``stage1`` under an instance of
either module in the RTL), so the trace also fails when no flop carries such
a name.

The lengths and polarities go to build/scan_shift/chains.svh, which the
testbench verification/scan_shift_tb.sv includes. It holds ``scan_mode`` and
``scan_en`` high, runs both clocks at the shift period of 10 ns (the fabric
clock 2.5 ns later), and shifts 64 bits of 0011 followed by a single 1 in
zeros into all nine chains at once. Every chain output is compared in each
cycle in which the pattern is due at it, at the traced length and polarity,
and must equal it in every bit (an unknown fails). The flush is made twice,
first with both reset pins low and then with both high, since ``scan_mode``
takes the reset from the pins and ``scan_en`` must override it. The kit's
cell views are used, copied at run time under the LVT and SLVT names, with
the kit's view of ``ICGx1_ASAP7_75t_L`` and the SRAM models of rtl/macros.

===================  ==========  ======  ===========
chain                clock       flops   polarity
===================  ==========  ======  ===========
``scan_core_in[0]``  core_clk    1,753   inverted
``scan_core_in[1]``  core_clk    1,754   true
``scan_core_in[2]``  core_clk    1,753   inverted
``scan_core_in[3]``  core_clk    1,754   true
``scan_core_in[4]``  core_clk    1,753   inverted
``scan_core_in[5]``  core_clk    1,754   true
``scan_core_in[6]``  core_clk    1,753   inverted
``scan_core_in[7]``  core_clk    1,754   true
``scan_fabric_in``   fabric_clk  222     true
===================  ==========  ======  ===========

All 14,250 flops are on exactly one chain, and the 112 pattern bits of every
chain came out at the expected shift in both flushes. The target took about
10 seconds, and both netlist checks together 24 seconds.

Scratch netlists, not kept, showed that each part fails:

=====================================================  =============================================
netlist change                                         result
=====================================================  =============================================
SI of flop 900 of chain 3 moved to the QN of flop 898  trace: two SI pins after flop 898, 855 flops
                                                       on no chain; simulation with the good lengths:
                                                       156 mismatches on chain 3
SE of flop 899 of chain 3 tied low                     trace passes; simulation: 224 mismatches on
                                                       chain 3 (unknown from that flop on)
``u_control.ahb_hresp`` moved to the end of chain 2    trace: chain 2 holds core_clk and fabric_clk
``u_control.u_core_ready_sync.stage1`` moved to the    trace: the fabric chain ends on the first
end of the fabric chain                                stage of a synchronizer
every ``stage1`` flop renamed                          trace: no flop is named as the first stage of
                                                       a synchronizer
=====================================================  =============================================

Four-state check
----------------

``make xcheck`` simulates the same netlist with verification/xcheck_tb.sv
from unknown registers and SRAMs, in functional mode (``scan_en`` and
``scan_mode`` low, no input words). Both reset pins are low for 16 fabric
cycles, the core reset is released first and the fabric reset five fabric
cycles later. From the third rising edge with a pin low, as the interface's
Resets section gives it, the testbench checks in the middle of every cycle
of that domain:

* ``out_valid``, ``out_first``, ``ahb_hreadyout`` and ``ahb_hresp`` are never
  unknown;
* ``out_data`` and ``out_first`` are zero while ``out_valid`` is low, and
  ``out_data`` is known while it is high;
* ``ahb_hrdata`` is known in a read data phase and zero in every other cycle;
* during the reset, ``out_valid`` is low, and ``ahb_hreadyout`` is high with
  ``ahb_hresp`` and ``ahb_hrdata`` zero.

Forty fabric cycles after the reset, all nine registers and STATUS once more
are read with single idle transfers. Every read must be known, with an OKAY
response, ID must read 0x4A464543 and CONTROL 0x00000001. The check ran for
635 core and 263 fabric cycles and passed. The reads gave ID 0x4A464543,
CONTROL 0x00000001, STATUS 0x00000003 and zero for the others.

The scan outputs are not judged in functional mode. They show the last flop
of each chain, and after reset six of the eight core chain outputs were
unknown (``1xx1xxxx``), because their last flops hold data without reset.

Two scratch netlists failed as they should:

====================================================  ==============================================
netlist change                                        result
====================================================  ==============================================
reset term of ``u_control.control_enable`` removed    ``ahb_hrdata`` unknown in the read of CONTROL,
(its NAND reads the next value on both inputs)        3 findings
reset of ``u_scheduler.active`` removed (its NOR      TILES, CORRECTED_BITS, FAILED_DECODES,
input tied low)                                       SWEEP_MAX and STALL_CYCLES read unknown,
                                                      8 findings
====================================================  ==============================================

Coverage
--------

``make coverage`` runs the sign-off's coverage check alone
(``signoff run signoff/jacopever_fec.toml --only coverage``), which builds
the RTL with Verilator's line coverage, runs all ten testbench runs of
design.json, merges them and requires 90% of lines and 90% of branches
(every arm of if and ``?:``, and every case item). Its verdict is the
target's, and the target then prints the sign-off's own list of what no run
reached. ``make ci`` runs the target after the testbench runs.

Three exclusions stand in the sign-off configuration as
``[[coverage.exclude]]`` tables, each with its reason: the scan-mode reset
bypass in ``reset_sync``, the saturation of the 32-bit counters in
``correction_router`` and the wrap count of the ring slot assertion in
``decode_scheduler``. Together they leave out 8 of 1,085 points.

``make coverage`` at commit f7c4ba3 (RTL as at 1aaf48d) took three minutes
and gave the figures with the exclusions. The figures without them come
from the same check run before the exclusions were added.

=====================  =========================  =========================
                       lines                      branches
=====================  =========================  =========================
without exclusions     1,608 of 1,625, 98.95%     847 of 857, 98.83%
with the exclusions    1,607 of 1,622, 99.08%     844 of 849, 99.41%
=====================  =========================  =========================

Not reached by any run, and not excluded:

* ``tile_output``, lines 93 to 94 and 106 to 118: the output slot never
  reaches ``finish`` with a tile still pending (``pending``), nor a sweep
  start while it is still reading. These are the branches of an output
  hand-off that overlaps the next sweep.
* ``decode_scheduler``, line 121: the else arm of the count since the last
  sweep start, taken only when 65,535 cycles pass without a sweep start.
* ``correction_router``, line 312: the else arm of a lane's ``load``, taken
  in a cycle in which the router does not advance and the lane's ring SRAM
  has no room for flips (``flip_ready`` low), that is a hold while a ring
  port is busy.

Removing a single run need not lower the figures. Without the
``core_reset`` run they stayed at 99.08% and 99.41%, because the other runs
reach everything it reaches, and the check passed. With only the ``ahb`` and
``construction`` runs it failed at 82.61% of lines and 66.31% of branches,
and with the limits raised to 99.5% in a scratch configuration it failed at
the full figures above. Both failing runs exited 1.
