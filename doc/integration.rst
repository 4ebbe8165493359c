yellowhammer-ssp integration notes
==================================

``yellowhammer_ssp`` is one flat hard macro of 2,832 x 2,023 um in sky130hd with its own power grid up to met5. These notes are for the owner of the chip top level. Ports, registers and the event format are in *yellowhammer-ssp interface*, function and budgets in *yellowhammer-ssp specification*.

Views
-----

``make handoff`` builds the views from the final database into ``build/handoff/`` and then reads each one back with a tool that consumes it. The views of release 1.1 are those of run 14 (commit 3a2faee), built by ``make -j2 handoff`` on that run's database, and the tables below come from them. A view that is missing, that fails to read, or whose check fails stops the target with an error. ``make handoff-doc`` also copies the generated tables that these notes include into ``doc/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by
   * - ``yellowhammer_ssp.gds``
     - the flow's final GDS with its metal fill
     - KLayout: one top cell of the block's name and size, as many fill shapes on the kit's fill layers (met1 to met5 as 36, 41, 34, 51 and 59, datatype 28) as the database holds, no shape of a kit layer in the keep-out
   * - ``yellowhammer_ssp.lef``
     - abstract: pins, routing obstructions and the rectilinear outline
     - OpenROAD: pins against the database, obstructions and outline exactly the die without the keep-out
   * - ``yellowhammer_ssp.v``
     - netlist without supply pins and without fill, tap and decap cells
     - OpenSTA: linked with the cell and SRAM Liberty, then with each SPEF and SDC
   * - ``yellowhammer_ssp.pg.v``
     - netlist with supply pins and every cell, for LVS
     - OpenROAD: linked with the cell, SRAM and technology LEFs, instance count against the database
   * - ``yellowhammer_ssp.CORNER.spef``
     - parasitics at ss_100C_1v60 and ff_n40C_1v95
     - OpenSTA: every driver with a load annotated
   * - ``yellowhammer_ssp.MODE.CORNER.sdc``
     - constraints of func and shift at each corner, resolved
     - OpenSTA: read with the netlist and SPEF, worst setup and hold slack equal to the session that wrote it
   * - ``yellowhammer_ssp.func.CORNER.lib``
     - timing model of the func mode, late delays
     - OpenROAD: a top level with one instance, timed at both corners
   * - ``yellowhammer_ssp.func.CORNER.early.lib``
     - the same model with early delays, for min analysis
     - as above

How the views are made:

- The GDS is a copy of the flow's ``6_final.gds``.
- The abstract comes from ``write_abstract_lef -bloat_occupied_layers``, which covers the whole die on every occupied layer. ``scripts/handoff_lef.py`` replaces each of those rectangles by the die without the keep-out and adds the same outline on the OVERLAP layer.
- Each SPEF is extracted from the database by OpenRCX with the kit's rules for its corner, max RC at ss_100C_1v60 and min RC at ff_n40C_1v95, as sign-off extracts. The platform's own rule file holds a single nominal corner, so it is not used.
- Each SDC is read in a session with the database, the corner's Liberty and its SPEF, with the clocks propagated, and written out with ``write_sdc``. The mode's SDC computes its port budgets from the mean clock arrival at the block's registers, which the top cannot compute. The written SDC holds the result as a ``-reference_pin`` on one register clock pin of each clock, which any session with the netlist resolves, together with the derates of the corner.
- Each timing model is written by ``write_timing_model`` in a session of its own that loads only its corner. That command sets the SDC's derates aside, so the session reads copies of the cell and SRAM Liberty whose delay tables, and of the SPEF whose wire resistance, are scaled by the SDC's early and late derates, and removes the SDC's own. The scaled views must give the SDC's worst setup and hold slack or up to 0.1 ns less, never more. The model holds one late value per delay arc, so a second session with early views only gives the early twin its clock-to-output delays. A top reads the two as ``read_liberty -max`` and ``read_liberty -min`` of the same corner.

The models describe the func mode only. Shift is timed at the top with the netlist, the SPEF and the shift SDC. The models are written from the func SDC without its port drivers, because ``write_timing_model`` would count the driver of each port, the clock pins' included, into every arc from it, and the top's own drivers then add their delay again. Their input checks and clock-to-output tables follow the input slew and the load that the top gives them, and the worst slacks that the scaled views must give are timed from the same SDC without drivers.

Floorplan and keep-out
----------------------

The north-east corner of the block is a square keep-out for the fuse bank that trims the front-end amplifiers. Its side is a fifth of the block's width, 566.4 um, so it spans x = 2,265.6 to 2,832 um and y = 1,456.6 to 2,023 um. The block has no cells, rows, wires, straps, pins or fill there.

- Outside the keep-out the block is a routing blockage to the chip on every layer. The abstract's obstructions cover nwell, pwell, li1 and met1 to met5 over the die without the keep-out, as a south band below the keep-out and a west part beside it.
- The abstract's SIZE is the full 2,832 x 2,023 um rectangle, because a LEF outline is a rectangle. The rectilinear outline, the same two rectangles, is on the OVERLAP layer. The kit's technology LEF has no OVERLAP layer, so the chip's technology LEF must add one (``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``). Without it OpenROAD warns (ODB-0176) and drops the outline, and keeps the rest.
- The fuse bank is placed inside the keep-out, within the block's rectangle. A tool that checks overlap against the OVERLAP outline accepts it there. One that compares bounding rectangles reports the fuse bank against the block, and that report is expected. The keep-out is open to the chip on its north and east sides, so the fuse bank's routing and supply come from outside without crossing the block.
- The block's wires and straps may run up to the keep-out's edges. The fuse bank keeps the kit's spacing rules to them from inside the square.

Pins are on met2 to met4 and each shape reaches the die edge: AXI, clocks, resets, test ports and the detect strobe on the west edge, the AFE ingress on the south edge, and the event stream on the north edge between the state row and the keep-out. The edges are fixed by the floorplan, but the positions along them are chosen by the flow's pin placer after a first global placement, so they follow the placement: from release 1.1 (run 14) to release 1.2 (run 18), 154 of the 216 signal pins moved along their edges, by up to 104.7 um, on the same edges and layers, from release 1.2 to release 1.3 (run 20, placed from new RTL), 174 moved, by up to 416.8 um, none to another edge, and from release 1.3 to release 1.4 (run 21, placed from new RTL), 162 moved, by up to 100.0 um, none to another edge and 4 to another layer. A top floorplanned against the tables below must take them from the release that it integrates.

.. include:: integration_pins.rst

Power
-----

The block's supply pins are its met5 straps (VDD and VSS, listed under the pins above), which run east-west across the die except the keep-out. sky130 has no layer above met5, so the top cannot reach the straps from above. It feeds them at their ends: every strap reaches the west edge, and the straps below the keep-out also reach the east edge. The top joins each strap end with met5 of its own at the block's edge, from a ring or straps around the block. The straps beside the keep-out end at x = 2,264 um and can be fed from the west edge only.

Sign-off's static IR analysis holds every met5 strap at the rail voltage over its whole length, because the straps are the block's pins, and the top must feed every strap to match that. In run 21 (release 1.4, commit 9103034) it found 0.02% on VDD and on VSS (0.388 mV) at the workload. The drop along each strap, from the point where the top feeds it, is therefore not in the block's figure.

The 2% per rail is shared, since the drops add:

- The block keeps 0.5% (9 mV) below its straps, with the straps held at the rail as sign-off holds them. Run 09 uses 0.022%.
- The top has 1.5% (27 mV) from its supply to the strap ends and along the straps. As an estimate from the kit's met5 sheet resistance (0.0285 ohm per square), a 1.6 um strap across the die is about 50 ohm. At 66.9 mW (run 09) and 1.8 V, about 37 mA shared by about 70 straps per rail is 0.53 mA per strap, which gives about 3.3 mV (0.2%) in the middle of a strap fed at both ends and about 11 mV (0.6%) at the end of a strap fed from the west only. The met4 straps share current between neighbouring met5 straps, so the top's own analysis with the block's straps will find less.

Clocks
------

- ``clk`` is the 78.125 MHz core clock.
- ``axi_clk`` must be ``clk`` divided by two, rising with every other rising edge of ``clk``, so its rising edges coincide with rising edges of ``clk``. The SDC declares it as a clock generated from the ``clk`` pin, divided by two, on the ``axi_clk`` pin, and times the paths between the two as synchronous with 0.5 ns of skew between the two pins in either direction. The top must hold the arrival of ``axi_clk`` at its pin within 0.5 ns of the arrival of ``clk`` at its pin, at every corner.
- ``afe_clk`` is asynchronous to both and may have any phase.
- In shift mode one 20 MHz tester clock drives all three clock pins.

Port budgets count from the mean clock arrival at the block's registers, which lies an insertion delay after the clock pin. The top's registers that talk to the block must be clocked to match, and the SDC's reference pins and the models' arcs carry the delay. The insertion delays:

.. include:: integration_clocks.rst

Resets
------

All three resets are asynchronous, active low, and may be asserted at any time. Each must stay low for its minimum length (``rst_n`` 500 ns, ``axi_rst_n`` 51.2 ns, ``afe_rst_n`` 500 ns) with its clocks running. ``axi_rst_n`` clears the AXI slave at once. ``rst_n`` takes effect in axi_clk just after the second or third axi_clk edge after it falls, so the AXI ready outputs are low from the fourth axi_clk edge, and in clk two clk edges later, so ``detect_valid`` and ``event_valid`` are low from the ninth clk edge. The block's outputs change only after edges of their clocks, and the slave accepts no transfer while the clk domain is in reset. After ``rst_n`` the block clears its state memories for 512 clk cycles, and STATUS bit 0 shows it.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - afe_valid, afe_data
     - afe_clk
     - input 100 ns
   * - detect_valid, detect_channel
     - clk
     - output 6.4 ns
   * - event_valid, event_data
     - clk
     - output 5.8 ns
   * - event_ready
     - clk
     - input 5.8 ns
   * - s_axi_*
     - axi_clk
     - input and output 10.2 ns
   * - scan_in, scan_out (func)
     - clk
     - input and output 6.4 ns
   * - scan and functional ports (shift)
     - the tester clock
     - input and output 25 ns

Port drivers are modelled as sky130_fd_sc_hd__buf_2 and loads as 20 fF.

Test
----

``test_mode`` and ``scan_en`` are held low in functional operation. In shift mode both are high, the three resets are held high, and the reset synchronisers pass the reset pins straight through. While ``scan_en`` is high every clock gate is open and the SRAM chip selects are inactive.

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. Every chain starts and ends on a ``clk`` flop, against which the scan ports are timed. The ``afe_clk`` and ``axi_clk`` flops are all in chain 0, and wherever a chain passes from one clock tree to another it goes through a lockup latch (sky130_fd_sc_hd__dlxtn_1), open while the launching clock is low, so that the next tree's flops take the bit half a cycle later.

.. include:: integration_scan.rst

Corners and derates
-------------------

The block is signed off at ss_100C_1v60 with max RC and at ff_n40C_1v95 with min RC, in the func and shift modes, and the views are at those corners. The SDC selects its derates by corner.

.. list-table::
   :header-rows: 1

   * - derate
     - ss_100C_1v60 early / late
     - ff_n40C_1v95 early / late
   * - cells (OCV and end-of-life aging)
     - 0.95 / 1.092
     - 0.92 / 1.05
   * - nets
     - 0.95 / 1.05
     - 0.95 / 1.05
   * - SRAM macros
     - 0.90 / 1.144
     - 0.873 / 1.10

Setup uncertainty is 0.4 ns and hold uncertainty 50 ps, with 0.5 ns more between ``clk`` and ``axi_clk``. The SRAM timing rests on a typical-only Liberty model (TT, 1.8 V, 25 C) with 10% derate at every corner, so every figure that passes through a macro, in sign-off and in the models alike, is an estimate.

Power at the workload
---------------------

Sign-off measured 68.1 mW in run 21 (commit 9103034), on the sustained workload run of the testbench in the func mode at the typical corner: 34.7 mW in the SRAMs and 30.9 mW in the clock network. The SRAMs' part of it comes from their typical-only Liberty, so the figure is an estimate.
