Run 07: new placement through routing, antenna rounds and the ECO stage
========================================================================

Run 07 takes the new placement of run 06 (floorplan of commit cb42554, read-data registers at their pins, afe_clk matched to clk, shift-mode hold repair) from global routing to GDS and a full ``make signoff`` with the scripts of commit 19d239c. It is the first database in which the trunk was routed in a pass of its own and then kept by the detailed routing of the signals. The stages were run one at a time in ``build/flow``; each section below gives the tool's lines, the cause and the change that followed. The ECO stage stopped on this database and the GDS was made without it (``PRE_FILLCELL_TCL`` left empty on the command line), so run 07 is not what ``make signoff`` at 19d239c alone would give. A release run from a clean checkout was started twice and stopped both times when these findings changed the routing scripts.

Global routing after repair
---------------------------

Global routing on the clock-tree database converged with no overflow. After timing repair, antenna repair and the rebuilt routes, the project's check found 36 edges over by one, every one of them within one gcell of ``u_tmpl_2``'s read edge, where the read-data registers sit at the pins, and no other overflow. Commit b09526e lets such edges through to the detailed router (at most 50, each over by one and at a macro edge) and still stops on any other overflow; it was seen failing on a planted entry over by two at the macro and on one over by one away from it. The stage took 23 minutes.

.. code-block:: text

   [INFO FLW-0744] 448 nets take antenna diodes, at most 58 on one net.
   [INFO FLW-0747] 36 edges over by one at macro edges, 0 other overflowing edges.
   worst slack max -0.436
   worst slack min 0.024
   [INFO FLW-0722] 1235 clock trunk nets take the clock_trunk rule.

The flow's own timing (both corners, global-route parasitics) read WNS -0.436 ns and TNS -3.727 ns after the rebuilt routes, against -0.110 ns on the routes that timing repair had seen. The ECO stage is where this is repaired on extracted parasitics.

Detailed routing with the trunk held
------------------------------------

The first detailed routing took the trunk from its own pass as FIXED wiring. It stalled: 538 markers at pass 7, 516 at pass 10 and 505 at pass 11, every one of them a met1 short or spacing marker against the pin-access wire of a trunk tap net (``clk_trunk_tap_117`` alone in 22). The trunk pass had routed those wires without the signals, and a FIXED wire is never ripped up, so the signal pins beside them could not be reached. The run was stopped and commit 803c352 leaves the trunk's wiring ROUTED. The detailed router then adds the signals to the routed trunk and moves a trunk wire only where it meets a marker:

.. code-block:: text

   [INFO FLW-0735] 1235 trunk nets arrive routed.
   [INFO DRT-0199]   Number of violations = 45108.
   [INFO DRT-0199]   Number of violations = 19012.
   [INFO DRT-0199]   Number of violations = 15170.
   [INFO DRT-0199]   Number of violations = 955.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Zero markers after five passes in 26.5 minutes on eight threads, where run 05 needed 20 passes for 12.

Antennas after detailed routing
-------------------------------

The antenna checker then found 563 nets in violation. The flow's own rounds inserted 1,561 diodes and stopped in the global router's reroute of those nets, after it had dropped the trunk rule from two trunk nets:

.. code-block:: text

   [INFO GRT-0012] Found 563 antenna violations.
   [INFO GRT-0015] Inserted 1561 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_run_2
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_root
   [ERROR GRT-0183] Net u_matcher/net8313: heap underflow during 3D maze routing.

Commit 19d239c makes the two rounds in ``flow/route_antennas.tcl`` instead, with the trunk rule taken off every trunk net while the diodes go in and put back before the detailed routing. The reroute then passed.

The 563 violations have a cause in global routing. Antenna repair there inserts jumpers as well as diodes (1,274 jumpers in its five rounds in this run), and the routes were then rebuilt from the start, which keeps the diodes but not the jumpers, so the detailed router followed guides that the repair had never checked. A trial in ``build/flow-c`` rebuilt the routes first and repaired antennas after: 5 violations were left on the global routes and the flow's timing read WNS -0.203 ns instead of -0.436 ns. The router's quick reroute after that repair ended with congestion (GRT-0115) but writes no congestion report, so the project's overflow check could not read it, and the order was not adopted.

Signal layers, third attempt
----------------------------

On run 05's routed database, the 117 signal nets with wire on met5 lost their wiring and were routed again in a session whose top layer was met4, with every other net kept. The router started at 5,477 markers and stood at 943 after nine passes, all in 200 um squares at the macro gaps and ends, and was stopped. With met4 closed over the SRAMs (their obstruction covers 98% of a macro's met4) and met5 closed to signals, every signal that crosses a macro row must pass one of the 60 um gaps, and the gaps do not have the room. This is the third attempt at the signal layer rule, after one range for every net (run 05, 118 nets) and the signal pass with met4 on top (run 06, 1,235 markers after 16 passes). The rule stays open. Wider macro gaps, which the east strip beside the template rows has room for, are the change that the floorplan needs.

ECO stage
---------

``flow/eco.tcl`` runs in the fill cells' session (``PRE_FILLCELL_TCL``), on the routed database, before any router in that session has read a layer range. It extracts the database with OpenRCX in a process of its own, times both modes, and makes one round of ``repair_design``, setup and hold repair in func, hold repair in shift and setup repair again in func. Every unchanged cell is locked while the new and resized cells are legalised, and the changed nets are routed globally and in detail again with met4 as the top layer, while clock nets and nets on met5 are held. Nets that break the antenna rule after it take diodes unless a trunk net is among them. The stage reports every change in ``reports/5_3_eco.rpt`` and fails if a clock net changes, a routed cell moves, a rerouted net reaches met5 or a net is left open.

Before the run, the stage was tried on run 05's routed database (flow's view with OpenRCX parasitics, both corners):

.. list-table::
   :header-rows: 1

   * - mode
     - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - slew pins
     - capacitance pins
     - fanout pins
   * - func
     - before
     - +0.014
     - +0.060
     - 2,261
     - 20
     - 6
   * - func
     - after one round
     - +0.116
     - +0.003
     - 436
     - 6
     - 0
   * - shift
     - before
     - +19.127
     - -1.181
     - 2,261
     - 20
     - 6
   * - shift
     - after one round
     - +19.138
     - +0.017
     - 436
     - 6
     - 0

It inserted 104 buffers, resized 96 cells and routed 372 nets again, with 45 routing markers after its detailed routing. The router still changed the wiring of 92 clock nets next to the new cells, 37 of them trunk nets, and 13 nets broke the antenna rule anew besides one trunk net. The trunk net then kept the stage from adding diodes at all, which is why the committed stage releases the other clock nets for the repair and blocks it only for a trunk net.

Results
-------

``make signoff`` on the run-07 GDS gave SIGNOFF FAIL. The opens are the finding of this run: the detailed router, started on a database whose trunk was already routed, cut pieces out of 43 trunk nets. ``afe_clk_trunk_reach_6_1`` had a 190 um met4 riser in the trunk pass's database and a single point in its place in the final one, and each such stub shows as a Min_Area or Min_Width marker.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail ss_100C_1v60: 43 of 44545 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  routing      4 of 8 items passed
           fail opens: 43 of 44554 signal nets open: axi_clk_trunk_tap_144 (...)
           fail rules/Min_Area/met4: 59, rules/Min_Area/met5: 34, rules/Min_Width/met5: 38
   FAIL  lvs          8 of 10 items passed
           fail opens: 43 opens: axi_clk_trunk_tap_144 is in 2 pieces, ...
           fail gds/wires: 4 shapes of the database are missing from the GDS: met2 fill, which belongs on
                layer 41/28, met3 fill, which belongs on layer 34/28, ...
   OPEN  antenna      0 of 1 items passed
           fail nets: 24 nets break an antenna rule
   FAIL  slack        41 of 43 items passed
           fail setup/func/ss_100C_1v60: -0.18083 ns, u_regs/enable$_DFFE_PN0P_/Q to
                u_capture/g_slot[6].u_low_gate/u_cell_copy_430/GATE; 12 of 15402 endpoints miss
   OPEN  electrical   9 of 19 items passed
           fail slew/func/ss_100C_1v60: 1688 pins over; worst ANTENNA_3145/DIODE 2.195 ns
           fail capacitance/func/ss_100C_1v60: 8 pins over; worst u_tmpl_1/u_macro/dout1[11] 110.9 fF

The kit's DRC deck found the same cut trunk nets (59 m4.4a minimum-area, 40 m5.1 minimum-width and 37 m5.4 minimum-area markers) and the missing fill (gds/wires). The run took 58 minutes from the finished GDS (scan simulations, project checks and sign-off with ``-j 8``), and its figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL yellowhammer_ssp (not signed off): 22 passed; failed: routing, drc, lvs, parasitics,
   slack, clocks; open: antenna, electrical

The clocks group failed only on the stale pending row for shift port skew, which now passes, as does shift hold; both rows are gone from ``signoff/pending``.

Against run 05, by class:

.. list-table::
   :header-rows: 1

   * - class
     - run 05
     - run 07
   * - setup, func at ss
     - -0.041 ns, 2 endpoints
     - -0.181 ns, 12 endpoints (clock-gate enables, with 43 clock nets open)
   * - hold, shift at ss
     - -1.100 ns
     - passes (the pending row is now stale)
   * - port skew, shift
     - 1.619 ns against 1.5 ns
     - passes
   * - clock slew (project check, 0.5 ns)
     - 1.262 ns, 35 pins over
     - 0.404 ns worst at ss, none over, every corner and mode
   * - slew pins over 1.0 ns at ss
     - 2,591
     - 1,688
   * - capacitance pins at ss
     - 21
     - 8
   * - antenna nets
     - 8
     - 24
   * - routing markers and opens
     - 3 markers
     - 43 opens, 131 Min_Area and Min_Width markers on the cut trunk nets
   * - signal nets above met4 (clock check)
     - 118
     - 34
   * - trunk wires below met4 beyond a stub
     - 572
     - 621
   * - fill in the GDS
     - missing
     - on the wrong layers

Passed: lock, design, size, structure, equivalence, coverage, bench, grid, crossings, corners, placement, power, macros, exceptions, constraints, sdc, ir, gatesim, mutants and rtl. The project's checks: the keep-out, pins, macros, scan chains (8 chains, 788 x 7 and 787) and every floorplan setting pass; the floorplan check fails on 25 signal nets above met4 and the clock check on the trunk layers and 34 nets above met4 (leaf clock nets count as signals there).

The hand-off target stopped at its SPEF check: the ss extraction left 187 loaded drivers unannotated, the first on ``afe_clk_trunk_reach_6_1``, the same cut trunk nets.

Changes after this run
----------------------

- The route stage goes back to one session with met5 open for every net (commit 476fc9a), since both forms of the trunk pass failed: held FIXED it stalled the router, left ROUTED it was cut. The trunk layer rule keeps run 05's way of routing and its figure.
- The ECO stopped in ``repair_timing`` with GRT-0703 (the global routes kept in the database miss the diodes that went in after detailed routing). It now routes every net globally again before routing the changed nets (476fc9a). Tried on run 07's routed database, it reached its detailed routing and stopped there on DRT-0206 (checkConnectivity), with the cut trunk nets in the database; it has not yet run on a whole database.
- The metal fill maps to the kit's fill layers, the mask layers with datatype 28 (36, 41, 34, 51 and 59), as lvs named them.

Clock network share
-------------------

``scripts/clock_share.py`` counts every buffer, inverter and clock gate from the three clock ports down to the register clock pins, and adds their area and the per-instance power of the sign-off power run at the workload. On run 05 the clock network held 2,250 clock gates and 1,600 buffers, inverters and delay cells, 90,517 um2 or 19.7% of the standard-cell area (fill, decap and tap cells excluded), and drew 33.95 mW of the 71.07 mW, which is 93% of the standard cells' power. On run 07 it held 2,240 gates and 1,331 buffers, inverters and delay cells, 83,680 um2 (18.5%), and drew 29.48 mW of 66.55 mW (92.5% of the standard cells' power). The final utilisation is 49.7% of the core with macros, against the frozen 46% at scan replacement. Internal power of the 2,250 sdlclkp_4 gates, which toggle every cycle whatever their enable, is most of it. Gates with fewer copies and registers of one gate placed together are where the power is.
