Runs 16 to 18: the tile strips above the SRAMs, and the ECO's midway buffers
============================================================================

Run 16 is ``make signoff`` from a clean clone of commit 9c0e91e, which cuts the cell rows out of the strip between each SRAM's north edge and the next global-routing tile boundary. Its ECO stage stopped on a crash, which 13681de mends; run 17, from a clean clone of that commit, was stopped by hand in placement once a trial of the mended ECO on run 16's routed database had shown four slew pins left, which 16a58e9 treats. Run 18 is ``make signoff`` from a clean clone of e4d5d26 and the release run of 1.2.

The cause of the register clock pin miss
----------------------------------------

Runs 12 and 14 failed sign-off's clocks group on one register clock pin at typical, ``u_matcher/data_12[44]`` (179 ps, then 213.8 ps, against 150 ps). Its gate copy at (1,205, 1,207) drives it alone, 8 um to the north, and the router took the net 150 um west and back on met3. The global route of run 14 (``route.guide``) already has the detour: from the gate copy's tile the net runs west on met3 and met1 to x = 1,000 um and crosses to the next tile row on met4 there.

The gate copy stood in the one cell row between the top edge of ``u_tmpl_4`` (y = 1,201.4 um) and the tile boundary 6.1 um above it (y = 1,207.5 um, tiles of 6.9 um). The global router takes a tile that a macro covers in part as blocked for the vertical layers up to the tile's north edge (and for the horizontal ones up to its east edge). In run 14's guides, the met2 routes crossing a boundary over the width of an SRAM:

.. list-table::
   :header-rows: 1

   * - boundary over u_tmpl_3 to u_tmpl_5
     - met2 routes crossing
     - met4 routes crossing
   * - y = 1,207.5 um (the strip's north edge)
     - 0
     - 39
   * - y = 1,214.4 um
     - 98
     - 5
   * - y = 1,221.3 um
     - 154
     - 4

and the nets with a pin in such a strip, over all eight SRAMs, against those one and two tiles higher, on run 14's routed database (a net counts as far round when its wire exceeds twice its bounding box's half perimeter plus 60 um):

.. list-table::
   :header-rows: 1

   * - cells in
     - nets
     - far round
   * - the strips (6.1 um above each SRAM)
     - 402
     - 23 (5.7%)
   * - the next tile row
     - 1,552
     - 11 (0.7%)
   * - the tile row after
     - 1,829
     - 6 (0.3%)

Among the 23 were the register clock pin's leaf net (255 um for a 14 um span) and ``u_matcher/partial_8[19]`` (439 um for 16 um), which was run 12's capacitance pin. The strips east of each SRAM, up to the next tile boundary (0.9 to 6.0 um), gave 2 of 55 against 0 of 208 one tile further east.

The rows in both strips are now cut out in ``flow/macro_place.tcl`` before tapcell, 1,256 row pieces in all. A first start at 3d84c8d put a hard placement blockage over the strips instead: tapcell still put its taps in the rows under it, and the detailed placement check stopped the run after 17 minutes (DPL-0033 on ``TAP_TAPCELL_ROW_683_*``).

Run 16: the strips cut
----------------------

Global routing after repair ended with no overflowing edge at all (runs 12 and 14: 20 edges over by one at macro edges), at +0.020 ns setup and +0.094 ns hold in the flow's timing (run 14: +0.064 and +0.032), with 407 nets taking diodes (363). The four antenna rounds of detailed routing went 70, 9, 6, 4 (run 14: 469, 49, 16, 10, 6), and 935 nets took diodes, at most 99 on one net. The clock check on the routed database, before the ECO (``scripts/check_clock.py``):

.. code-block:: text

   PASS  clock slew func slow: 13584 clock pins, worst 0.411 ns at clk_trunk_split_below_buffer/A, 0 over 0.5 ns
   PASS  clock slew func typical: 13584 clock pins, worst 0.264 ns at afe_clk_trunk_reach_5_1_buffer/A, 0 over 0.5 ns
   FAIL  trunk layers: 37824 um on met4 and met5, 654 wires elsewhere beyond the pin stubs, first clk_trunk_run_2 on met2
   FAIL  signal layers: 44056 routed nets outside the trunk, 63 above met4, first u_tmpl_0/net10353
   register clock pins func typical: worst 138 ps at u_regs/seq_tmpl_wdata[61]$_DFFE_PN0P_/CLK, sign-off allows 150 ps

Every register clock pin is within the limit, the worst now one of an ordinary eight-register leaf (run 14's second worst was 140.6 ps, on the same kind of leaf). No net has a pin in the strips. The layer rules came out worse than in run 14 (575 and 29 after its ECO; 575 and 32 on run 12's routed database): 654 trunk wires below met4 and 63 signal nets above it.

The routed database also has more long detours: 35 signal nets over twice their span plus 300 um, with 31.5 mm of wire beyond their spans, against 20 and 13.4 mm in run 14, and 16 of them over 800 um beyond their spans against 5. Most of the 16 cross template row 1 from the matcher channel to the lane channel and go round the row's east or west end (for example ``u_matcher/net11892``, 1,901 um for a 440 um span) where in run 14 they went through the 60 um gaps between its SRAMs. Why this placement fills the gaps more than run 14's was not read.

The ECO stage found 15 slew pins, 2 capacitance pins and setup at -0.058 ns on the kit's extraction, repaired them, and then stopped with SIGSEGV in ``dbWire::destroy``: one of the scratch router's 18 markers was a short against VDD, so the supply net joined the held nets to be routed again, and the stage destroyed its empty wire. Only signal nets are released now, and a released net without a wire is routed without destroying one (13681de).

Run 17 and the ECO's midway buffers
-----------------------------------

Run 17 was ``make signoff`` from a clean clone of 13681de. Beside it, the mended ECO ran on a copy of run 16's routed database (which run 17 repeats up to that stage) and completed, with no marker after releasing 10 held nets, but left 4 slew pins at ss in its own timing (1.08 to 1.24 ns) and setup at -0.012 ns. The four were two-pin nets of those detours, each already behind a new buf_12 at its driver: no driver brings the far end of 1.7 to 1.9 mm of wire within 1.0 ns. A two-pin net in violation whose route exceeds 1,000 um now also takes a buf_12 halfway along its route, found by walking the routed segments from the driver to the load (16a58e9), and run 17 was stopped in placement. On the same copy of run 16's database:

.. list-table::
   :header-rows: 1

   * - ECO's own timing (kit's extraction)
     - setup WNS func (ns)
     - hold WNS func (ns)
     - slew pins
     - capacitance pins
   * - run 16 as routed
     - -0.058
     - +0.033
     - 15
     - 2
   * - after the ECO at 13681de
     - -0.012
     - +0.063
     - 4
     - 0
   * - after the ECO at 16a58e9
     - -0.011
     - +0.063
     - 0
     - 0

At 16a58e9 the stage buffered 4 SRAM pins and 10 nets at their drivers, 8 of them halfway along their routes as well (1,363 to 2,195 um), routed 71 nets with no marker, changed no clock net, and left no antenna violation. Its worst setup path, -0.011 ns, runs from ``u_ingress/read_ptr_q[1]`` in clk to the enable of the AXI read-data clock gate copy ``u_axi/u_read_data_gate/u_cell_copy_1989`` in axi_clk, through 1.3 ns of buffered wire across the die; the stage's setup repair works to no margin, and the routes it makes afterwards cost the last picoseconds.

The register clock pin row left ``signoff/pending`` at e4d5d26, since a row under which nothing fails must go, and run 18 started from a clean clone of that commit.

Run 18: release 1.2
-------------------

Run 18 is ``make signoff`` from a clean clone of e4d5d26 with ``build/`` empty. It repeated run 16 line for line up to the routed database (the same 407 diode nets and no overflowing edge on the global routes, the same antenna rounds), and its ECO stage repeated the trial of 16a58e9 above:

.. code-block:: text

   mode   stage     setup WNS  setup TNS   hold WNS   slew    cap fanout
   func   before       -0.058     -0.058      0.033     15      2      0
   func   round 1      -0.011     -0.016      0.063      0      0      0
   shift  before       19.005      0.000      0.042     15      2      0
   shift  round 1      19.006      0.000      0.056      0      0      0
   round 1: 8 of them buffered halfway along their routes {u_regs/net15308 (2195 um)} ...
   round 1: 0 routing violations after detailed routing
   held nets in the way of new pins, routed again: 11, clock nets among them: 0
   clock nets whose wiring the router changed: 0, clock_trunk nets among them: 0
   antenna nets: 4 before, 0 after

One rerouted net reaches met5 (``u_matcher/eco_midway_net15892``). Sign-off:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS yellowhammer_ssp: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The register clock pins' worst at typical is 137.87 ps (``u_regs/seq_tmpl_wdata[71]``), none of 6,306 over. ``make signoff`` took 141 minutes on eight threads, with CI runs beside it for part of the time, and failed, as it must, on the project's checks:

.. code-block:: text

   FAIL  signal layers: 41718 routed signal nets, 48 above met4                     (floorplan check)
   FAIL  trunk layers: 37824 um on met4 and met5, 654 wires elsewhere beyond the pin stubs, first axi_clk_delay_16_in on met2
   FAIL  signal layers: 44083 routed nets outside the trunk, 57 above met4, first u_tmpl_0/net10353

Worst slacks of run 18 (sign-off's ``report.json`` and reports):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, ss_100C_1v60
     - +0.040 (``u_ingress/read_ptr_q[1]`` to ``u_ingress/read_gray_q[1]``)
     - +0.424 (``u_matcher/g_partial_tmpl[0].partial_q[82]`` to ``partial_q[70]``)
   * - func, tt_025C_1v80
     - +3.820
     - +0.216
   * - func, ff_n40C_1v95
     - +4.551
     - +0.091 (the same pair)
   * - shift, ss_100C_1v60
     - +19.143 (``scan_lockup_2`` to ``u_ingress/g_write_gray_sync[2].u_sync/stage_q[0]``)
     - +0.424
   * - shift, ff_n40C_1v95
     - +22.769
     - +0.091

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 18
   * - sign-off
     - FAIL (clocks)
     - PASS
   * - register clock pins at typical, worst (ps)
     - 213.8
     - 137.9
   * - setup WNS func ss (ns)
     - +0.118
     - +0.040
   * - hold WNS func ss / ff (ns)
     - +0.439 / +0.074
     - +0.424 / +0.091
   * - overflowing edges after repair on the global routes
     - 20 (over by one at macro edges)
     - 0
   * - slew / capacitance pins at ss before the ECO, after it
     - 28 / 1, 0 / 0
     - 15 / 2, 0 / 0
   * - clock slew worst at ss / typical / ff (ns)
     - 0.421 / 0.272 / 0.204
     - 0.413 / 0.263 / 0.192
   * - port skew at ss, clk in func (ns)
     - 0.159
     - 0.236
   * - sign-off cell area (um2), utilization with macros
     - 483,510, 49.0%
     - 485,054, 49.1%
   * - power at the workload (mW), clock network
     - 67.07, 29.92 (17.6% of standard-cell area)
     - 66.59, 29.44 (17.8%; 2,260 gates, 1,358 buffers, inverters and delay cells)
   * - IR drop, VDD and VSS
     - 0.02% (0.388 mV)
     - 0.02% (0.388 mV)
   * - trunk wires below met4, signal nets above met4 (clock check)
     - 575, 29
     - 654, 57

The setup margin fell from 0.118 to 0.040 ns: the ECO's timing ended at -0.011 ns, and sign-off read 0.051 ns more, about as in run 14 (0.069 against 0.118). The worst path is the ingress read pointer to its Gray register, the path that run 05 missed by 0.041 ns. The layer rules are further from their targets than in run 14; the strips were cut for the register clock pins, and why the trunk and the signals then left their layers more often was not read.

``make -j2 handoff`` on run 18's build (5 minutes 30 seconds) wrote and read back every view; the written SDC reproduces sign-off's func ss setup (+0.0396 ns) and hold (+0.4244 ns) on the hand-off SPEF. ``doc/`` takes its generated pin, clock and scan tables. The pin placer runs after a first global placement, so with the new placement 154 of the 216 signal pins moved along their edges (by up to 104.7 um) against run 14; edges and layers are unchanged, and the integration notes say so. CI (``.ci/run`` with an empty HOME on a clean clone) passed in 22.1 minutes at 9272d29 with run 18 beside it and in 20.8 minutes at 0380248 with the machine to itself, over the 20-minute aim, after two misses: at e4d5d26 the floorplan check read the global placement, where a flop stood 2 um over the keep-out's edge (``u_capture/g_slot[0].low_q[47]``, legalised out of it), and with every CI check on the legalised placement (fc0bcc6) the flow check found 444 supply pins of the resizer's buffers not yet connected, which the flow connects later. Now only the floorplan check reads the legalised placement.

The clock check's damaged-database cases (``tests/cases/bad_clock.py``) were run on run 14's final database after the check took the kit's cut resistances: the old cases took a net's wire off its pins, so the extraction had no connections for it, the slew sessions stopped on the SPEF, no clock port was traced, and the trunk cases were passed as caught through an empty trunk. Since ec18a2b the damage joins the net's wire, and a case counts only when its check's figures change and every other check keeps its verdict; all seven cases are caught (trunk layers 575 to 576, trunk width 0 to 1, signal layers 29 to 30, keep-out 0 to 1, clock slew 1.720 ns at ss, a missing and an unreadable database), and the judge misses a result of the old kind.
