Runs
====

Each row is one run of the flow that decided something. Slack is in ps at
the slow corner (SS, 0.63 V, 100 C) with the ``func`` constraints, on
``core_clk`` unless a group is named. Before the clock tree the clocks are
ideal. Area is standard-cell area with taps, then macro area. The run records
named in the last column give the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial placement
     - c392c5e
     - detailed placement
     - -5.6 (syndrome loop +50.3)
     - -5.6
     - +6.7
     - not routed
     - not routed
     - 14,635 + 10,460
     - Trial placement
   * - workload at line rate
     - d46a4ca
     - RTL simulation
     - longest sweep 82 cycles
     -
     -
     -
     -
     - 95,131 cells after synthesis
     - Sustained workload and the ring read rule
   * - placement after the read rule
     - d46a4ca
     - detailed placement
     - -23.7 (syndrome loop +47.4)
     - -100.6
     - +6.7
     - not routed
     - not routed
     - 15,183 + 10,460
     - Placement after the ring read rule
   * - scan shift, four-state and coverage checks
     - f7c4ba3
     - gate-level simulation of a placed netlist; RTL coverage
     - 9 chains pass; no unknown control output; lines 99.08%, branches 99.41%
     -
     -
     -
     -
     - 14,250 scan flops
     - Scan shift, four-state and coverage checks
   * - clock tree and repair
     - c6905ae
     - repair at both corners
     - +31.9 (syndrome loop +63.6)
     - 0
     - +9.2 (FF)
     - not routed
     - not routed
     - 112,062 cells
     - First routed layout
   * - first route
     - c6905ae
     - GDS after ECO
     - +24.4 (syndrome loop +61.2)
     - 0
     - +9.6 (FF)
     - 0
     - 738
     - utilization 54.3% at the floorplan
     - First routed layout
   * - bank pins between M5 tracks
     - 584efa7
     - detailed routing
     - +31.4 at global route (syndrome loop +69.9)
     - 0
     - +10.0 (FF)
     - 0
     - 354
     - 119,472 cells
     - Clean routed layout of the frozen netlist
   * - write-bus pairs, M6 held back over the macros
     - 9026cf1
     - GDS, ECO found nothing to fix
     - +43.3 (syndrome loop +82.6)
     - 0
     - +7.8 (FF)
     - 46 over the adjusted capacity, 0 over the tracks
     - 0
     - 117,752 cells, utilization 58.0%
     - Clean routed layout of the frozen netlist
   * - sign-off groups on the clean layout
     - 9026cf1, f80ce62
     - sign-off by group, no whole run
     - +49.9 by sign-off (hold +7.9 at FF)
     - 0
     - +7.9 (FF)
     - -
     - 0 router markers, LVS pass; static drop 15.3% on VDD
     - 105 mW
     - Sign-off groups on the clean routed layout
   * - whole sign-off of the first full pass
     - b3b846c
     - GDS; whole sign-off stopped after 95 minutes in its timing audit
     - +49.9 by sign-off (hold +7.9 at FF)
     - 0
     - +7.9 (FF)
     - 0
     - 0 router markers; DRC and LVS pass; static drop 15.3% on VDD
     - 117,752 cells, 104.5 mW
     - Whole sign-off of the first full pass
   * - hand-off views and their check
     - 0f6aa05, c586ccf (layout of 33d761f)
     - hand-off views; SS and FF timing views against the netlist with its SPEF
     - port slack at SS: ``out_data`` +81.4, ``in_data`` +195.4; views within 1.9 of the netlist
     -
     - +12.4 at the ports (FF)
     -
     -
     -
     - Hand-off views and their check
   * - inverted-word bursts with the window restart
     - d29f3fd
     - RTL simulation
     - bit-exact through 2 to 4 restarts a run, OVERRUN clear
     -
     -
     -
     -
     - 101,314 cells after synthesis
     - Window restart on inverted-word bursts
   * - pending-delta buffers of 32 entries, drain holding issue only
     - 1608edd
     - detailed placement
     - -81.4 (syndrome loop +19.3)
     - -2,141.6
     - +6.7
     - not routed
     - not routed
     - 19,594 + 10,460
     - Correction latency in core cycles
   * - 2,000-tile workload with the drain from 14 entries
     - c1357b2
     - RTL simulation; detailed placement
     - longest steady-state sweep 84 cycles; -80.4 (syndrome loop +17.2)
     - -5,705.3
     - +6.6
     - not routed
     - not routed
     - 124,389 cells after synthesis
     - Sweep tail: a drain in the steady state
   * - power grid to the drop limit
     - cca2590
     - GDS, ECO found nothing to fix; sign-off power, ir and drc
     - +15.1 (syndrome loop +61.9)
     - 0
     - +8.2 (FF)
     - 34 over the adjusted capacity, 0 over the tracks
     - 0 router markers; DRC pass; static drop 1.39% on VDD, 1.14% on VSS
     - 117,476 cells, 58.6 mW
     - Power grid to the static drop limit
   * - layout of the closure changes
     - 3977b52
     - GDS; own checks of the final layout
     - +18.5 (syndrome loop +45.0)
     - 0
     - +6.7 (FF)
     - 0 over the tracks
     - 0 router markers after two calls
     - 150,296 cells, 21,090 + 10,460
     - Layout of the closure changes
   * - hand-off of the release candidate, project checks on the final layout
     - 3977b52
     - hand-off views; clock report, four-state, floorplan, Vt and scan shift checks
     - +18.5 (syndrome loop +45.0); port slack at SS: ``out_data`` +35.8
     - 0
     - +6.7 (FF); ``in_data`` -1.8 at the ports without their drivers
     -
     - 0 router markers
     - 150,296 cells, utilization 66.9%
     - Hand-off views and their check
   * - whole sign-off of the closure build
     - 3977b52
     - ``make signoff`` from a clean checkout; SIGNOFF FAIL on clock slew at TT
     - +28.6
     - 0
     - +6.7 (FF)
     - 0 over the tracks
     - 0 violations; DRC and LVS pass; static drop 1.84% on VDD, 1.63% on VSS
     - 125,309 cells after synthesis, 61.6 mW
     - Whole sign-off of the closure build
   * - clock slew ECO on the routed layout
     - 1e5a081
     - GDS; clock slew at TT before and after the ECO; own checks and hand-off views of the final layout
     - +18.5 (syndrome loop +45.0); worst register clock pin 42.5 ps at TT, from 70.5
     - 0
     - +9.0 (FF); ``in_data`` +3.6 at the ports without their drivers
     - 0 over the tracks
     - 0 router markers after the ECO's routing
     - 150,474 cells, utilization 67.0%
     - Clock slew ECO on the routed layout
   * - whole sign-offs after the clock slew ECO
     - 1e5a081, f48fddc
     - ``make signoff`` from a clean checkout; SIGNOFF FAIL at f48fddc on the timing audit's time-out (clocks, sdc, constrained, exceptions), at 1e5a081 on the void clock slew row
     - +28.6
     - 0
     - +7.5 (FF)
     - 0 over the tracks
     - 0 violations; DRC and LVS pass; static drop 1.79% on VDD, 1.50% on VSS
     - 125,309 cells after synthesis, 150,474 placed, 61.6 mW
     - Whole sign-offs after the clock slew ECO
   * - release 1.0 sign-off
     - b5b5be8
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, own checks pass; ``make handoff`` at 40d58d2: views pass their check
     - +28.6
     - 0
     - +7.5 (FF)
     - 0 over the tracks
     - 0 violations; DRC and LVS pass; static drop 1.79% on VDD, 1.50% on VSS
     - 125,309 cells after synthesis, 150,474 placed, 61.6 mW
     - Release 1.0 sign-off
   * - ring budget of a window restart, on the release 1.0 RTL
     - 41db242
     - RTL simulation (``make ring_budget``): both runs fail, OVERRUN set
     - restart 24 : 78 and 24 : 79; word 0 of tile 14 read at edge 130 and 111 against 87
     -
     -
     -
     -
     - 125,309 cells after synthesis, RTL of release 1.0
     - Ring budget of a window restart
   * - spare cells and slew on every clock net
     - 8f5c8f4
     - GDS; own checks of the final layout; sign-off by group (slack, electrical, DRC, LVS, equivalence, structure, gate simulation, power, drop)
     - +0.3 (syndrome loop +53.4); +17.9 by sign-off; clock slew at TT 48.4 ps on every clock net, from 91.8
     - 0
     - +7.2 (FF); +4.9 by sign-off
     - 77 over the adjusted capacity, 0 over the tracks
     - 0 router markers after two calls; DRC and LVS pass; static drop 1.56% on VDD, 1.48% on VSS
     - 152,368 cells with 1,568 spares, utilization 67.6%, 62.6 mW
     - Spare cells and slew on every clock net
   * - release 1.1 sign-off
     - d8adbbd
     - whole sign-off (``make signoff`` on a clean checkout): SIGNOFF PASS, 29 checks, frozen among them
     - +17.9 (SS)
     - 0
     - +4.9 (FF)
     - 0 over the tracks
     - 0 violations; DRC and LVS pass; static drop 1.56% on VDD, 1.48% on VSS
     - 125,309 cells after synthesis, 152,368 placed with 1,568 spares, 62.6 mW
     - Release 1.1 sign-off
   * - release 1.1 release run
     - 99bab80
     - ``make handoff`` from a clean checkout (every stage, then the views; final DEF equal to d8adbbd's): views pass their check; ``signoff run --release``: SIGNOFF PASS, 30 checks, record among them; tagged ``v1.1``
     - +17.9 (SS)
     - 0
     - +4.9 (FF); ``in_data`` -9.5 at FF with an ideal edge and no driver, in the views
     - 0 over the tracks
     - 0 violations; DRC and LVS pass; static drop 1.56% on VDD, 1.48% on VSS
     - 152,368 placed with 1,568 spares, 62.6 mW
     - Release 1.1 sign-off
   * - release 1.1 whole run at the tag
     - 99bab80
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, 29 checks, own checks pass; runs/signoff.csv unchanged
     - +17.9 (SS)
     - 0
     - +4.9 (FF)
     - 0 over the tracks
     - 0 violations; DRC and LVS pass; static drop 1.56% on VDD, 1.48% on VSS
     - 125,309 cells after synthesis, 152,368 placed with 1,568 spares, 62.6 mW
     - Release 1.1 sign-off
   * - ring watch and directed runs
     - 44a432d
     - ``make directed`` (six runs: five fail on the release 1.1 RTL, all pass here); local flow to GDS; whole sign-off stopped at its frozen check (204 pins moved)
     - +16.8 (syndrome loop +45.6), local flow
     - 0
     - +8.7 (FF), local flow
     - not judged
     - not judged
     - about 128,400 cells after synthesis
     - Ring watch
   * - mended RTL, whole sign-off
     - 73ee600
     - whole sign-off (``make signoff`` on a clean checkout): SIGNOFF PASS, 29 checks, frozen among them; own checks pass; pins placed from the 1.0 layout
     - +23.5 (SS) by sign-off; +15.1 in the flow's report (syndrome loop +45.7)
     - 0
     - +9.0 (FF)
     - 88 over the adjusted capacity, 0 over the tracks
     - 0 violations; DRC and LVS pass; static drop 1.41% on VDD, 1.12% on VSS
     - 127,976 cells after synthesis, 157,052 routed with 1,568 spares, 62.5 mW
     - Ring watch
   * - ring write bound, whole sign-off
     - cd0e2ed
     - whole sign-off (``make signoff`` on a clean checkout): SIGNOFF PASS, 29 checks, frozen among them; own checks pass
     - +31.6 (SS) by sign-off; +22.7 in the flow's report (syndrome loop +58.2)
     - 0
     - +5.7 (FF)
     - not judged
     - 0 violations; DRC and LVS pass; static drop 1.33% on VDD, 1.22% on VSS
     - 131,320 cells after synthesis, 159,832 routed with 1,568 spares, 62.5 mW
     - Ring write bound
