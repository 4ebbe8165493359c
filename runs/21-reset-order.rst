Run 21: the reset order laid out from synthesis
===============================================

Run 21 takes one RTL mend through the whole flow from synthesis: ``rst_n`` now reaches clk only through the axi_clk synchroniser that also asserts the AXI link copy, so the AXI ready outputs fall one axi_clk cycle before the clk domain enters reset (1be72c0, test ``core_reset_order`` in cecaa0a). Three ECO fixes came out of the run on its way.

Run 21 is ``make signoff`` in a clean clone of 709518b with ``build/`` empty, started on eight threads while a first clone (below) ran its ECO stage and checks beside it. Before its ECO stage began the clone was moved to 9103034, whose only change is to ``flow/eco.tcl``, an input of the ECO stage alone, so every stage ran once from synthesis with the scripts of 9103034. Since its make had taken the stage digests at its start, the ``make -j4 handoff`` that followed in the clone ran the ECO stage and the fill again from the same routed database; the DEF of the new final database is identical to the one that sign-off exported in the run (``diff`` of the two DEF files, no difference).

The RTL
-------

- ``u_axi_link_reset`` samples ``rst_n`` on axi_clk with stages that ``axi_rst_n`` does not clear. The AXI link copy is its output ANDed with the AXI copy, and the core copy ``u_core_reset`` samples the same output on clk, so it asserts two clk edges after the ready outputs fall and is released two clk edges after the link copy. Synthesis gave 35,175 cells (run 20: 35,171).
- The four-state check now starts at the ninth clk edge after ``rst_n`` falls, since the clk domain enters reset just after its fifth to eighth edge; with the old start, 20 ns after the fall, it failed on three cycles of an unknown ``event_valid``.
- The bench's ``core_reset_order`` fails on 41e7865 at every phase (for example "rst_n 0.05 ns after an axi_clk edge: AW W AR taken at clk edge 4, after event_valid fell at clk edge 2") and passes here. A deliberate fault (``tests/faults/unordered_core_reset.patch``) is caught by ``make resets`` in sign-off's faults group.

First clone
-----------

The first clone (1be72c0) routed with the same inputs of every stage before the ECO, and its ECO stage stopped twice:

- At 1be72c0 the layer pass's signal route left 6 markers, released the three held nets at them and stopped in the second scratch session: ``[ERROR DRT-0155] Guide in net u_regs/net9771 uses layer met5 (12) that is outside the allowed routing range [met1 (4), met4 (10)]``. The routed database of detailed routing gives 66 signal nets without a rule a met5 guide, and a held net keeps those guides. A first fix (2d2da4f) routed such nets globally again alone, which lifted that net but left the repair round's later global routing without guides for the new net of an SRAM pin buffer (``FLW-0745``), the trap that the ECO's own comments record for a session in which nets were once routed alone. The fix that stands (709518b) moves each met5 guide of a net routed with met4 on top to met3 in the scratch session's guide file, since each is a horizontal run between two met4 guides. On run 21's database it moved one guide, of ``u_regs/net9771``.
- At 709518b the ECO ran through, and sign-off failed in one group:

.. code-block:: text

   SIGNOFF FAIL yellowhammer_ssp (not signed off): 28 passed; failed: antenna; not applicable: lock, frozen, rebuilt, levels, record
   fail nets: 3 nets break an antenna rule: net10631 on met1 at place10631/A (ratio 431.19, at most 400.00), u_matcher/net8746 on met1 at u_matcher/place8741/A (ratio 595.20, at most 400.00), u_matcher/net15246 on met3 at u_matcher/place8704/A (ratio 4312.00, at most 3817.16)

Detailed routing's four antenna rounds left 9 nets in violation (run 20: 2), 5 at the ECO. The ECO buffers SRAM inputs in violation and had left these three standard-cell inputs, all buffers at the ends of long nets. With 9103034 each such input takes a buf_8 beside it, so the long wire and its diodes end at a gate area of 0.74 um2 (buf_2: 0.159, buf_4: 0.2475).

The run
-------

The flow took about 98 minutes with the first clone beside it, 24 of them in the ECO stage, and the checks and sign-off about 32. The ECO's report:

.. code-block:: text

   mode   stage     setup WNS  setup TNS   hold WNS   slew    cap fanout
   func   before        0.140      0.000      0.034      6      0      0
   func   round 1       0.140      0.000      0.050      0      0      0
   round 1: 3 cell inputs in antenna violation buffered place10631/A u_matcher/place8741/A u_matcher/place8704/A
   round 1: 3 SRAM inputs in violation buffered beside the pin, with 297 diodes beside it {u_state_a/u_macro/addr0[6]} {u_tmpl_3/u_macro/addr0[3]} {u_tmpl_0/u_macro/addr0[3]}
   routing layers after: 607 lower-layer trunk shapes beyond the stubs, 0 of the signal nets routed again on met5
   antenna nets: 5 before, 0 after

Sign-off passed in every group:

.. code-block:: text

   SIGNOFF PASS yellowhammer_ssp: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Two of the project's clock checks fail, and both stand in ``signoff/pending``:

- trunk layers: 735 lower shapes beyond a pin stub on 190 trunk nets before the layer pass, 607 wires after it (run 20: 643 and 485);
- clock slew at ss, in both modes: 7 pins over 0.5 ns, worst 0.616 ns at ``ANTENNA_1073/DIODE``, all on the afe_clk trunk net ``afe_clk_trunk_run_1`` (typical 0.387 ns and ff 0.280 ns pass; run 20: 0.420 ns at ss). The net runs 2,100 um, 1,433 um of it on met5, from its clkbuf_16 at (690, 1433) um round the west end of template row 3 to the next clkbuf_16 at (840, 778) um. Run 20 took the same net 694 um straight through the 60 um gap between ``u_tmpl_3`` and ``u_tmpl_4``. The detour is already in the global routes, whose guides for the net run west to x = 14 um. The gap holds 53 signal nets on met4 here and 52 in run 20, but no trunk net here against two there, and why the global router went round the row was not read.

Every other project check passes: floorplan, trunk width, signal layers (none above met4), keep-out, scan (8 chains, 6,315 flops, crossed-chain case rejected), detect latency (7 cycles), four-state reset and reset phases (four tests at three seeds).

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 (d9dde59)
     - first clone (709518b)
     - run 21 (9103034)
   * - setup at ss, func (ns)
     - +0.268
     - 
     - +0.223 (``u_ingress/read_ptr_q[0]`` to ``read_ptr_q[1]``)
   * - hold at ss / typical / ff, func (ns)
     - +0.435 / +0.234 / +0.104
     - 
     - +0.483 / +0.218 / +0.097
   * - antenna nets at sign-off
     - 0
     - 3
     - 0
   * - routing and deck markers
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - cells after synthesis
     - 35,171
     - 35,175
     - 35,175
   * - sign-off cell area (um2)
     - 478,887
     - 487,809
     - 487,854
   * - power at the workload (mW)
     - 65.47
     - 68.07
     - 68.07
   * - clock network (mW, gates, buffers)
     - 28.24, 2,202, 1,235
     - 30.87
     - 30.87, 2,266, 1,389
   * - register clock pins at typical (ps)
     - 139.4
     - 
     - 140.0
   * - clock slew at ss (ns)
     - 0.420
     - 0.616
     - 0.616
   * - trunk wires below met4
     - 485
     - 607
     - 607
   * - ECO stage (minutes)
     - 21
     - 
     - 24

The first clone's timing figures are left out, since its sign-off was read only for its failing group.

Not run on this database: the damaged-database cases of the clock check (``tests/cases/bad_clock.py``, last run on run 18's database) and of the floorplan check, and the ECO's own checks on damaged inputs.
