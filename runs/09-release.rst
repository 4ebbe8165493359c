Run 09: release 1.0, and the trials beside it (runs 09 and 10)
==============================================================

Run 09 is ``make signoff`` from a clean clone of commit d3d6d1d with ``build/`` empty, the release run of 1.0. It carries the changes that followed run 08: the project's stream setup given on the command line so that the fill reaches the GDS, the ECO hook empty, four antenna rounds after detailed routing (86652c8), and setup repaired to a 0.15 ns margin at the clock-tree stage (d3d6d1d). Two more clean clones ran beside it: one of 86652c8, the same without the margin, was stopped in detailed routing once run 09 had passed global routing, since up to there it had repeated run 08 line for line; the other, run 10, tried a wire-length limit (2db91d4) and stopped in global routing.

``make signoff`` at d3d6d1d took 109 minutes 16 seconds on eight threads, while the other clones, the hand-off build of run 08 and a CI run shared the machine (run 08 alone took 91 minutes).

Clock tree and global routing
-----------------------------

With the margin the clock-tree stage ended at WNS +0.145 ns in the flow's own timing (+0.021 ns without it); its first setup repair resized 8 cells and inserted 2 buffers (6 and 2 without the margin). Global routing after repair then ended with 14 edges over by one at macro edges (36 in run 08) and WNS -0.037 ns on the rebuilt routes (-0.436 ns in run 08):

.. code-block:: text

   [INFO FLW-0744] 451 nets take antenna diodes, at most 60 on one net.
   [INFO FLW-0747] 14 edges over by one at macro edges, 0 other overflowing edges.
   worst slack max -0.037
   worst slack min -0.058

Detailed routing and antennas
-----------------------------

Every net routed in one session to zero markers in eleven passes (37,496 at the first). The four antenna rounds then each routed again to zero markers:

.. code-block:: text

   [INFO FLW-0770] 585 antenna violations after detailed routing.
   [INFO FLW-0771] Antenna round 1: 110 violations, 1642 cells added so far.
   [INFO FLW-0771] Antenna round 2: 47 violations, 2070 cells added so far.
   [INFO FLW-0771] Antenna round 3: 17 violations, 2271 cells added so far.
   [INFO FLW-0771] Antenna round 4: 8 violations, 2380 cells added so far.
   [INFO FLW-0772] 1047 nets take antenna diodes, at most 66 on one net.

The stage took 43 minutes (28 in run 08 with two rounds). The GDS holds the fill on the kit's fill layers: 186,623 shapes on 41/28, 295,991 on 34/28, 395,322 on 51/28 and 78,994 on 59/28, the database's 956,930.

Sign-off
--------

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  antenna      0 of 1 items passed
           fail nets: 8 nets break an antenna rule: u_tmpl_3/net10120 on met5 at
                u_tmpl_3/u_macro/addr0[5] (ratio 27602.80, at most 12519.80), ...
   OPEN  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 1746 pins over; worst u_tmpl_2/place10275/A 1.974 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_tmpl_2/place10276/X 394.2 fF
                (at most 353.4), u_tmpl_2/place10292/X 371 fF (at most 353.4)
           fail slew/func/tt_025C_1v80: 73 pins over; worst u_tmpl_0/u_macro/addr0[6] 1.293 ns (at most 1)
   FAIL  slack        42 of 43 items passed
           fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row
                yellowhammer_ssp:slack:setup/func/ss_100C_1v60: remove the row
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL yellowhammer_ssp (not signed off): 26 passed; failed: slack; open: antenna, electrical;
   not applicable: lock, frozen, rebuilt, levels, record

Setup now passes at every corner in both modes; the slack group failed only on the pending row for the run-08 setup miss, which the release commit still carried and which is now gone. With the fill in the GDS, DRC and LVS pass with no marker. What remains open is antenna (8 nets, all at SRAM input pins, six of them on met5 down to an address pin) and electrical: slew on the long nets with their diodes, and two address buffers of ``u_tmpl_2`` over their capacitance limit. ``signoff run --only slack,antenna,electrical`` on the same build with the rewritten ``signoff/pending`` gave slack PASS and the other two OPEN under their rows.

The worst path of each mode and corner (sign-off's timing reports, slack in ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - setup path
     - hold
     - hold path
   * - func, ss_100C_1v60
     - +0.003
     - ``u_regs/enable`` to the clock-gate enable of ``u_capture/g_slot[6].u_low_gate/u_cell_copy_430``
     - +0.460
     - ``u_axi_reset/stage_q[1]`` to ``u_axi/s_axi_rdata[1]`` (removal)
   * - func, tt_025C_1v80
     - +3.835
     - ``scan_in[1]`` to ``u_matcher/...difference_q[24]``
     - +0.231
     - ``u_lane/base_next_4[15]`` to ``u_lane/base_next_5[15]``
   * - func, ff_n40C_1v95
     - +4.521
     - ``scan_in[1]`` to ``u_matcher/...difference_q[24]``
     - +0.061
     - ``u_regs/read_data[1]`` to ``u_axi/s_axi_rdata[1]``
   * - shift, ss_100C_1v60
     - +19.103
     - ``event_ready`` to the clock-gate enable of ``u_events/u_data_gate/u_cell_copy_672``
     - +0.500
     - ``u_matcher/g_tag[10].tag_q[26]`` to ``u_matcher/g_tag[11].tag_q[26]``
   * - shift, tt_025C_1v80
     - +22.038
     - as at ss
     - +0.231
     - ``u_lane/base_next_4[15]`` to ``u_lane/base_next_5[15]``
   * - shift, ff_n40C_1v95
     - +22.887
     - as at ss
     - +0.098
     - ``u_capture/g_slot[7].high_q[10]`` to ``u_capture/g_slot[7].high_q[4]``

Figures of run 09 (sign-off's ``report.json``, ``scripts/clock_share.py``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - setup WNS func ss (ns)
     - -0.058 (5 endpoints)
     - +0.003
   * - hold WNS, func ss / ff, shift ss / ff (ns)
     - +0.442 / +0.065, +0.468 / +0.098
     - +0.460 / +0.061, +0.500 / +0.098
   * - antenna nets
     - 32
     - 8
   * - slew pins over 1.0 ns at ss
     - 1,696
     - 1,746
   * - capacitance pins at ss
     - 9
     - 2
   * - DRC and LVS
     - gds/wires (fill on the wrong layers)
     - pass
   * - cells placed, standard-cell area (um2), utilization with macros
     - 50,181, 467,983, 49.7%
     - 50,509, 468,776, 49.7%
   * - power at the workload (mW), clock network
     - 66.97, 29.90
     - 66.93, 29.86 (92.6% of standard-cell power; 83,680 um2, 18.5% of standard-cell area)
   * - static IR drop
     - 0.022%
     - 0.022% (0.388 mV)
   * - register clock pins at typical (ps), port skew (ns)
     - 135, 0.477
     - 138, 0.448

The project's checks on the final database: clock slew passes at every one of 13,498 clock pins (worst 0.410 ns at ss, 0.265 ns at typical, 0.199 ns at ff, both modes); trunk width passes; trunk layers fail with 603 wires below met4 beyond the pin stubs (39,205 um on met4 and met5); signal layers fail with 44 nets outside the trunk above met4 (33 by the floorplan check's count); keep-out, pins, macros and scan (788 x 7 and 787, crossed-chain case rejected) pass.

Hand-off views
--------------

``make -j2 handoff`` on run 09's build (4 minutes 20 seconds) wrote every view and read each back: the abstract's obstructions cover 5,408,327 um2 on li1 to met5 and OVERLAP outside the keep-out; the netlist links with 50,517 instances (436,589 with supplies and physical cells); each SPEF annotates every loaded driver; each written SDC gives the worst slacks of the session that wrote it (func ss setup +0.0031 ns, hold +0.4599 ns); the Liberty models time 209 setup and 202 hold endpoints at each corner in a one-instance top; the GDS holds the database's fill count on the kit's fill layers and nothing in the keep-out. ``doc/`` takes the generated pin, clock and scan tables of this run.

Run 10: every wire over 500 um buffered
---------------------------------------

Run 10 (``make signoff`` from a clean clone of 2db91d4) buffered every wire longer than 500 um at the clock-tree and global-route repairs, to cut the long two-pin nets that carry the diodes and the slew misses (C12 in the design review). The clock-tree stage found 959 long wires and inserted 1,401 buffers in 989 nets (WNS +0.070 ns), and the first global route ended in congestion:

.. code-block:: text

   met1            889821        244994           27.53%             2 /  0 / 1004
   met5            243355          8230            3.38%             4 /  0 / 114
   Total          2544760        486981           19.14%             8 /  4 / 1245
   [ERROR GRT-0116] Global routing finished with congestion.

The congested edges lie in the strip north of the state row between x = 1,000 and 1,400 um and at the east end of template row 1, where the new buffers were legalised beside the macros. Commit 8d51455 takes the limit out again. This is the third attempt at the slew miss, after buffers at the SRAM pins (run 06) and the ECO's repair on the routed database (run 08); each either overflowed global routing or disturbed the clock wiring.

Run 11: wires over 700 um buffered on the global routes
-------------------------------------------------------

Run 11 moved the wire limit to the repair on the global routes, where the first global route has already placed every net, and raised it to 700 um. It ran ``make signoff`` in a clone of 82d1580 with this change to ``flow/route_repair.tcl`` in the working tree, from synthesis on:

.. code-block:: text

   -repair_design_helper
   +set design_args [list -verbose -max_wire_length 700]
   +append_env_var design_args CAP_MARGIN -cap_margin 1
   +append_env_var design_args SLEW_MARGIN -slew_margin 1
   +append_env_var design_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
   +log_cmd repair_design {*}$design_args

The repair found 738 long wires and inserted 926 buffers in 775 nets. Global routing after repair ended with 16 edges over by one at macro edges and no other overflow, and antenna repair on the global routes put diodes on 388 nets, at most 38 on one (451 and 60 in run 09). Detailed routing reached zero markers, and the antenna rounds went 499, 73, 24, 9, 5 (907 nets with diodes, at most 66). Sign-off's groups that had finished when this record was written:

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 11
   * - slew pins over 1.0 ns at ss / typical
     - 1,746 / 73, worst 1.974 ns
     - 742 / 15, worst 4.101 ns at ``u_state_a/u_macro/din0[28]``
   * - capacitance pins at ss
     - 2 (``u_tmpl_2`` address buffers)
     - 2 (``u_lane/_10700_/Y`` 108.1 fF against 50.36 fF, ``u_matcher/place8327/X``)
   * - antenna nets
     - 8
     - 5
   * - setup WNS func ss
     - +0.003 ns
     - -0.145 ns on 17 endpoints, the same clock-gate enables from ``u_regs/enable``
   * - signal nets above met4 (clock check), trunk wires below met4
     - 44, 603
     - 33, 573
   * - clock slew, worst at ss
     - 0.410 ns
     - 0.420 ns

The limit on the global routes fits the routing and more than halves the slew misses, and it cuts antenna violations, but the buffers lengthen the clock-gate enable paths, which the repair after them did not win back (flow's timing on the rebuilt routes -0.104 ns against -0.037 ns in run 09), and it leaves a few new long nets with worse slew. It is not in the flow: the release keeps run 09's setup. The next step on this line is the same limit with setup repaired to a margin after it, as at the clock tree.
