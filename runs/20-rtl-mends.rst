Run 20: the RTL mends laid out from synthesis
=============================================

Run 20 takes three RTL mends through the whole flow from synthesis: the filter and template steps round to nearest, short frames free the windows of the channels that they skip, and the reset copies that feed a running domain assert at a clock edge (commits 4a5e061 and 86de8eb, tests in 33a08a4). It also carries the ECO's relaxed trunk rule with met5's double spacing kept (b421921), the change for run 19's one sign-off miss.

It is ``make signoff`` in a clean clone of commit b421921 with ``build/`` empty, started on eight threads with CI beside it for 17 minutes. Before its checks began, the clone was moved to 7758172, whose commits change the bench, its run list in design.json, the project's Makefile targets, the sign-off configuration's faults, the documents and ``signoff/pending``, and no input of a flow stage (the synthesis stamp follows design.json's flow keys only, f7e6138). Its first pass failed one sign-off group, electrical, on slew at ss. ECO fixes followed, each pulled into the clone and followed by ``make signoff`` there, which ran the ECO stage and everything after it again from the same routed database and then every check: 7d98236 (second pass), 8e11db5 with c97f6bd (third pass, stopped in the ECO stage) and d9dde59 (fourth pass). Since every stage before the ECO has the same inputs, the fourth pass is what ``make signoff`` at d9dde59 gives from a clean checkout.

The RTL
-------

- Rounding: the high-pass baseline, low-pass and running-average steps take the last bit shifted out as the carry-in of their existing add, so no adder was added in series. Synthesis gave 35,171 cells (run 19: 35,664).
- Short frames: each capture slot keeps a seen bit, and at the first sample of a frame a window whose channel the ending frame did not deliver is freed without a match and counted in ABORT_COUNT.
- Resets: the core copy, the AXI link copy for ``rst_n`` and the FIFO read side's copy sample their reset like data and assert just after the second or third edge of their clock. The AXI, AXI link (for ``axi_rst_n``) and AFE copies, which clear their whole domain, still assert at once. The request toggles enter clk through two-flop synchronisers, the done levels follow them and are cleared only by the core copy, and the FIFO write pointer crosses into clk through three stages. Signoff's crossings group passes with the write pointer's entry at three stages.

The bench gained six tests (``template_rounding``, ``highpass_rounding``, ``skipped_windows``, ``core_reset_phases``, ``afe_reset_phases``, ``axi_reset_phases``), each failing on b1f6f72 and passing here, and ``make resets`` runs the three reset-phase tests with internal probes on the RTL. Two deliberate faults (``tests/faults/async_read_reset.patch``, ``tests/faults/unsynchronised_requests.patch``) are caught by it in sign-off's faults group.

First pass
----------

The flow from synthesis to GDS took 82 minutes, 20 of them in the ECO stage (run 19: 35), and sign-off 31. The ECO's layer pass routed 199 trunk nets behind the fence (643 lower shapes on 197 nets, 10 without the trunk rule). Two nets, ``afe_clk_trunk_hub`` and ``clk_trunk_sector_south_west_19``, needed the relaxed rule and, from the sixth attempt, no fence; with met5 at double spacing they routed with no marker, and sign-off's routing and drc groups passed, so the met5 gap of run 19 is gone.

.. code-block:: text

   SIGNOFF FAIL yellowhammer_ssp (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, record
   fail slew/func/ss_100C_1v60: 11 pins over; worst ANTENNA_914/DIODE 1.262 ns (at most 1), ANTENNA_915/DIODE 1.262 ns (at most 1)

The listing shows eight antenna diodes on two nets (1.26 ns on ``u_regs/net10267``, 1.22 ns on ``u_lane/net15123``), the inputs of the midway buffers on those two nets (1.04 and 1.06 ns) and the SRAM pin ``u_state_a/u_macro/addr0[7]`` (1.085 ns). Both nets are long two-pin nets that the ECO buffers at the driver and halfway along the route (1,798 and 1,803 um). Reading the nets on the final database showed the cause: the midway buffer took the loads, but the diodes, which antenna repair had put beside the old loads at the far end, stayed on the driver's half, so that half still ran the whole way out to them (``u_regs/net10267``: driver buffer at y = 775 um, diodes at y = 1,235 to 1,240 um).

The fix (7d98236) moves each diode that stands nearer a load than the driver with the loads. On run 20's routed database it moves 3, 5, 3 and 3 diodes on the four nets with diodes among the five that took a midway buffer.

Second pass
-----------

The second pass (7d98236) ran the ECO stage in 21 minutes and sign-off's groups up to gatesim, all passing but electrical, before it was stopped to start the third:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1 pins over; worst u_state_a/u_macro/addr0[7] 1.085 ns (at most 1)

That net runs 700 um from the ECO's buf_12 at its driver, east of ``u_state_a``, over the macro to its pin on the west edge, and ends in a cluster of 99 antenna diodes beside the pin. Antenna repair sized them for the SRAM input's gate area of 0.06 um2, which the project's macro view assumes, and they were most of the net's load (signoff's extraction at ss: 0.163 pF of wire, 3.1 kOhm summed over 198 segments, about 0.1 pF of diodes). Third pass
----------

The first form of the fix (8e11db5) destroyed such a net's diodes and put its SRAM pin behind a buf_12 beside the macro's edge, so that the long wire would end at a gate area of 0.99 um2 and the ECO's antenna rounds add what it still needed. 8e11db5 alone stopped the ECO stage on a Tcl error (an unclosed bracket, c97f6bd). With c97f6bd the repair round's second scratch routing crashed in antenna repair:

.. code-block:: text

   [ERROR FLW-0785] The scratch routing session failed (child killed: segmentation violation)
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...

The cause of the crash inside the tool was not read. The fix as it stands (d9dde59) destroys no diode: the buf_12 beside the pin takes the pin and the diodes that stand nearer the pin than the driver (all 99 here), so the long wire ends at the buffer's gate without them and the buffer drives the short net with the diodes.

Fourth pass
-----------

The fourth pass ran the ECO stage in 21 minutes. Its report (``5_3_eco.rpt``) shows the pin buffer and no slew pin left in its own timing:

.. code-block:: text

   mode   stage     setup WNS  setup TNS   hold WNS   slew    cap fanout
   func   before       -0.024     -0.024      0.011     35      1      0
   func   round 1       0.174      0.000      0.050      0      0      0
   round 1: 1 SRAM inputs in violation buffered beside the pin, with 99 diodes beside it {u_state_a/u_macro/addr0[7]}
   round 1: 5 of them buffered halfway along their routes {u_regs/net10267 (1798 um)} {u_regs/net10264 (1828 um)} ...
   routing layers after: 485 lower-layer trunk shapes beyond the stubs, 0 of the signal nets routed again on met5

Sign-off then passed in every group:

.. code-block:: text

   SIGNOFF PASS yellowhammer_ssp: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

``make signoff`` still ends with a failure, since the project's clock check fails on the trunk layer rule: before the layer pass 643 lower shapes beyond a pin stub lay on 197 trunk nets, and 485 wires remain after it (run 19: 478). Every other project check passes: floorplan, clock slew (0.420 ns worst at ss over 13,233 clock pins in both modes), trunk width, signal layers (none above met4), keep-out, scan (8 chains, 6,315 flops, crossed-chain case rejected), detect latency (7 cycles), four-state reset and reset phases.

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (8bf4f08)
     - run 20, first pass
     - run 20, fourth pass (d9dde59)
   * - setup at ss, func (ns)
     - +0.061
     - +0.268
     - +0.268
   * - hold at ss / ff (ns)
     - +0.435 / +0.093
     - +0.435 / +0.104
     - +0.435 / +0.104
   * - slew pins over 1.0 ns at ss
     - 0
     - 11
     - 0
   * - routing and deck markers
     - 1 and 1 (met5 gap)
     - 0 and 0
     - 0 and 0
   * - cells after synthesis
     - 35,664
     - 35,171
     - 35,171
   * - sign-off cell area (um2)
     - 484,969
     - 478,867
     - 478,887
   * - power at the workload (mW)
     - 66.69
     - 65.48
     - 65.47
   * - clock network (mW, gates, buffers)
     - 29.54, 2,260, 1,358
     - 28.24
     - 28.24, 2,202, 1,235
   * - trunk wires below met4
     - 478
     - 485
     - 485
   * - ECO stage (minutes)
     - 35
     - 20
     - 21

Not run on this database: the damaged-database cases of the clock check (``tests/cases/bad_clock.py``, last run on run 18's database) and of the floorplan check, and the ECO's own checks on damaged inputs.
