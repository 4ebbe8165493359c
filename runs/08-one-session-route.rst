Run 08: every net routed in one session, from a clean checkout, and the ECO on its database
==========================================================================================

Run 08 is ``make signoff`` from a clean clone of commit bc713f9 with ``build/`` empty, the first full run since the flow went back to routing every net in one detailed-routing session (commit 476fc9a). A second clone of commit 816a45d, the same scripts with the ECO stage as the hook before fill cells, ran beside it; the two are the same up to the routed database, and the second shows what the ECO does on a whole database. Both ran on eight threads each on the same machine.

Stage times
-----------

``make signoff`` at bc713f9 took 90 minutes 42 seconds from the clean clone to its verdict.

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
   * - synthesis, floorplan
     - under 1 minute each
   * - global placement, with routability mode
     - 7 min 48 s
   * - clock tree with its repair
     - 6 min 19 s
   * - global routing with repair and antenna diodes
     - 11 min 17 s
   * - detailed routing with two antenna rounds
     - 28 min 14 s
   * - fill, final report, GDS
     - about 4 min
   * - latency, four-state and scan checks, floorplan and clock checks, sign-off with ``-j 8``
     - about 30 min

Global routing
--------------

The scripts of global routing are those of run 07, and the stage gave the same lines: 448 nets with diodes (at most 58 on one), 36 edges over by one at ``u_tmpl_2``'s read edge and none elsewhere, WNS -0.436 ns and hold +0.024 ns in the flow's own timing on the rebuilt routes.

Detailed routing in one session
-------------------------------

Every net, trunk included, was routed in one session with the trunk's rule on its nets. The router reached zero markers in eight passes:

.. code-block:: text

   Completing 100% with 38292 violations.   (pass 0)
   Completing 100% with 20298 violations.
   Completing 100% with 18106 violations.
   Completing 100% with 968 violations.
   Completing 100% with 4 violations.
   Completing 100% with 2 violations.
   Completing 100% with 2 violations.
   Completing 100% with 0 violations.       (pass 7)
   [INFO FLW-0770] 540 antenna violations after detailed routing.
   [INFO FLW-0771] Antenna round 1: 99 violations, 1547 cells added so far.
   [INFO FLW-0771] Antenna round 2: 32 violations, 1935 cells added so far.
   [INFO FLW-0772] 996 nets take antenna diodes, at most 66 on one net.

Each antenna round routed again to zero markers. Sign-off then found no open, no partial parasitics and no routing or DRC marker, where run 07, routed with the trunk in a pass of its own, had 43 open trunk nets and 131 markers at them. Those rows are gone from ``signoff/pending``.

ECO on the routed database
--------------------------

The clone at 816a45d ran ``flow/eco.tcl`` on the same routed database. Its own timing (OpenRCX parasitics, both corners) before and after its one round:

.. list-table::
   :header-rows: 1

   * - mode
     - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - slew pins
     - capacitance pins
     - fanout pins
   * - func
     - before
     - +0.025
     - 0.000
     - -0.019
     - 1,360
     - 7
     - 2
   * - func
     - after one round
     - -0.474
     - -5.548
     - -0.124
     - 330
     - 3
     - 1
   * - shift
     - before
     - +19.103
     - 0.000
     - +0.064
     - 1,360
     - 7
     - 2
   * - shift
     - after one round
     - +18.952
     - 0.000
     - -0.237
     - 330
     - 3
     - 1

It inserted 41 buffers and resized 99 cells, and routed 297 nets again. Its detailed routing ended with 23 markers, and antenna violations rose from 32 nets to 44, two of them trunk nets. It then stopped on its own check (FLW-0752, the pins of ``afe_clk_trunk_hub`` changed): the check compared the clock nets' pins without diodes after the ECO against the pins with diodes before it, and the flow's antenna rounds had put a diode on that net. The check now leaves diodes out on both sides; run again on the same database in ``build/`` with that fix, the stage finished with the same figures and wrote its report:

.. code-block:: text

   3574 clock nets and 1364 tree cells held, 14 masters of registers, clock gates and macros kept
   from resizing, 0 of 1235 clock_trunk nets with FIXED wiring
   round 1: 297 nets changed, none of them a clock net
   round 1: 23 routing violations after detailed routing
   nets whose wiring changed: 2080
   clock nets whose wiring the router changed: 143, clock_trunk nets among them: 67

The repair changed no clock net, but the detailed router reworked the wiring of 143 clock nets next to the new cells, because marking a held net's wiring FIXED does not keep the router's repair iterations off it. The new worst setup path ends at ``u_regs/g_counter[4].u_counter_gate/u_cell_copy_1851``, the clock gate whose enable path had been the worst before, at +0.025 ns; with the moved clock arrivals it stands at -0.474 ns. The ECO as built trades 1,030 slew pins for 0.5 ns of setup and new hold, routing and antenna misses, so commit 86652c8 leaves its hook empty. This is the third database on which the stage was run (run 05's, where it also moved 92 clock nets, run 07's, where it stopped on the cut trunk, and this one). An ECO that is to help here must size and buffer without a detailed router that may reach clock wiring, or must route only the changed nets with every other net's wiring out of its reach.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL yellowhammer_ssp (not signed off): 22 passed; failed: routing, drc, lvs, parasitics;
   open: antenna, slack, electrical

``routing``, ``parasitics``, ``drc`` and ``lvs`` failed on the stale pending rows for the opens and markers of run 07, which nothing failed under, and ``drc`` and ``lvs`` on the metal fill still missing from the GDS (gds/wires). The items that remain open:

.. code-block:: text

   fail nets: 32 nets break an antenna rule: state_b_rdata[4] on met1 at
        u_state_b/read_data[6]$_DFF_P_/SCD (ratio 409.39, at most 400.00), ...
   fail setup/func/ss_100C_1v60: -0.057989 ns (at least 0), u_regs/enable$_DFFE_PN0P_/Q to
        u_capture/g_slot[6].u_low_gate/u_cell_copy_427/GATE; 5 of 15402 endpoints miss, by 0.2674 ns in all
   fail slew/func/ss_100C_1v60: 1696 pins over; worst ANTENNA_3145/DIODE 2.204 ns (at most 1)
   fail capacitance/func/ss_100C_1v60: 9 pins over; worst u_tmpl_1/u_macro/dout1[11] 108.8 fF
        (at most 27.56), u_tmpl_2/place10284/X 411.1 fF (at most 353.4)

Of the 32 antenna nets, 28 end at standard-cell inputs (clock-gate enables, scan inputs, buffers) and 4 at SRAM address pins. The setup path runs from ``u_regs/enable`` through ten levels of the lane's and the capture stage's logic, with seven buffers on long wires, to clock-gate enables; the flow's own timing read +0.025 ns on the same database, so sign-off reads 0.083 ns less.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 08
   * - setup WNS func ss (ns)
     - -0.181 (12 endpoints)
     - -0.058 (5 endpoints)
   * - hold WNS func ss / ff (ns)
     - +0.377 / +0.043
     - +0.442 / +0.065
   * - hold WNS shift ss / ff (ns)
     - +0.377 / +0.043
     - +0.468 / +0.098
   * - open nets, routing and DRC markers
     - 43, 131, 136
     - 0, 0, 0
   * - antenna nets
     - 24
     - 32
   * - slew pins over 1.0 ns at ss
     - 1,688
     - 1,696
   * - capacitance pins at ss
     - 8
     - 9
   * - standard-cell area (um2), utilization with macros
     - 468,095, 49.7%
     - 467,983, 49.7%
   * - power at the workload (mW)
     - 66.55
     - 66.97
   * - clock network: area, power
     - 83,680 um2 (18.5%), 29.48 mW
     - 83,680 um2 (18.5%), 29.90 mW (92.6% of standard-cell power)
   * - static IR drop
     - 0.022%
     - 0.022% (0.388 mV)

The project's checks on the final database: clock slew passes at every clock pin in both modes (worst 0.448 ns at ss, 0.289 ns at typical, 0.215 ns at ff); trunk layers fail with 579 wires below met4 beyond the pin stubs (38,981 um on met4 and met5); signal layers fail with 40 nets outside the trunk above met4 (29 by the floorplan check's count of routed signal nets); keep-out, pins, macros and scan pass. Register clock pins read 135 ps at typical in sign-off's clocks group.

Fill in the GDS
---------------

The GDS held the database's met2 to met5 fill on layers 7/28, 9/28, 11/28 and 13/28, numbers that the stream setup had not given. The cause is in the flow's configuration: the platform's ``config.mk`` sets ``KLAYOUT_TECH_FILE`` after the design's and overrides it, so the stream used the platform's setup and never the project's copy with the fill layers. Commit 86652c8 gives the copy on the command line of every stage. Streaming run 08's final DEF with it, outside the run, put the fill on 41/28 (183,780 shapes), 34/28 (293,968), 51/28 (395,076) and 59/28 (79,017).

Changes that followed
---------------------

- 86652c8: the project's stream setup on the command line; the ECO hook empty; four antenna rounds instead of two; ``signoff/pending`` without the rows that run 08 found nothing under, and with run 08's figures.
- d3d6d1d: setup repaired to a 0.15 ns margin at the clock-tree stage, against the 0.083 ns by which sign-off read less than the flow.
