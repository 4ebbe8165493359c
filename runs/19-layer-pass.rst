Run 19: the ECO's layer pass for the trunk and signal layer rules
=================================================================

Run 19 is ``make signoff`` from a clean clone of commit 8bf4f08 with ``build/`` empty. It adds a layer pass to the ECO stage and a setup margin to the ECO's repair; every stage before the ECO has the scripts of run 18, so run 19's routed database before the ECO is run 18's (the flow repeats exactly at eight threads). The layer pass was developed on run 18's routed database (``5_2_route.odb``) in the trials below.

The causes
----------

Run 18's routed database had 57 signal nets above met4 and 654 trunk wires below met4 beyond a pin stub, by the clock check of that release. Reading the wires (``net.getWire`` of each net, on ``6_final.odb`` and ``5_2_route.odb``):

- The signal nets on met5 are long two-pin nets of the matcher and the template units, most of them behind the wire buffers of global routing, that cross a macro row on met5: ``u_tmpl_2/net10431`` runs on met3 to the west edge of ``u_tmpl_5``, 687 um east across it on met5, north up its east side and 555 um back west on met1 along its north edge, to a load 155 um east of where it started. Before the ECO buffered it, its global route (``route.guide``) ran in the 60 um gap west of the macro on met2 to met4; the router leaves a net's guides when it meets congestion, and met5 over a macro is nearly empty.
- The trunk wires below met4 are short: half of them under 20 um and nine in ten under 42 um beyond the stubs, 442 of them on the tap nets that join a tap buffer to its clock gates (met3 363, met1 175, met2 116). Four in five (588 of 654 in the routed database before the ECO) lie outside the net's own guides on that layer, so the global routes had them on met4 and met5 and the detailed router moved them down, since the double-width rule covers only met4 and met5 and a minimum-width wire below is cheaper.
- Nine trunk nets carried an antenna diode, whose pin is a load that is neither a tree buffer nor a clock gate, and the clock check counted them as signal nets: their met5 failed the signal rule and their lower wire escaped the trunk rule. The check now leaves diodes out of a trunk net's loads (14132dc). Run 18's final database then reads 712 trunk wires below met4 beyond a stub, 43 wires narrower than double width (trunk nets whose rule the global router had dropped, GRT-0273) and 48 signal nets on met5. A new damaged-database case puts a diode and a 30 um met3 run on a trunk net: the corrected check reads 713 against 712 and fails, and the previous check read 654, its undamaged figure, so it would have let the case pass. All eight cases and both input cases were caught on run 18's database (27 minutes).

The layer pass
--------------

The detailed router takes one layer range for a whole session, and the trunk needs met5, so detailed routing still routes every net with met5 open. The ECO stage then routes the two sets again before its timing repair, each in a scratch session in which every other net keeps its shapes as special wiring (``flow/eco_route.tcl``):

1. the trunk nets with lower wire beyond a stub, or without the trunk rule, with obstructions on met1 to met3 everywhere except windows of 13.4 um round their pins (inside the 13.8 um stub), and on met4 over each macro and 1 um round it;
2. the signal nets on met5, and any held signal net that was in the trunk's way, with met4 as the top layer.

Trials on run 18's routed database, each a scratch session of its own:

.. list-table::
   :header-rows: 1

   * - trial
     - nets
     - router markers by pass
     - result
   * - signals, met4 on top
     - 58 signal nets on met5
     - 28, 1, 1, 0; one antenna round, 15 diodes
     - 0 markers, none on met5; 40.6 mm of wire against 48.7 mm before
   * - trunk behind the fence, other nets held
     - 196 trunk nets (712 lower shapes, 8 without the rule)
     - 2,465, 228, 139, 64, 62, 60, 60
     - stopped: 43 markers against held signal wires on met4, 6 between trunk nets, the rest at macros and the fence
   * - ECO, held signals in the way lose their wires
     - 196, then 2 signal nets displaced
     - 11 after 6 passes, then 2 through 20 passes
     - FLW-0788: met4 of ``clk_trunk_tap_43`` and ``afe_clk_root`` 0.59 um from ``u_state_a``'s obstruction, against the rule's 0.60 um
   * - same, met4 closed over the macros, nets without a marker kept
     - 196, then 4, 5, 4
     - 30; 7; 20; 14; without the fence 1
     - FLW-0788: ``clk_trunk_tap_43`` still 0.59 um from the macro
   * - same, double width at the layers' own spacing from the fifth attempt
     - 196, then 4, 5, 4
     - 30; 7; 20; 14; 0
     - trunk routed, 4 nets at the layers' own spacing; signal pass 62 nets, 0 markers; stopped in the repair round (FLW-0745, a new net without guides)

The four nets that needed the layers' own spacing are ``afe_clk_root``, ``afe_clk_trunk_hub``, ``clk_trunk_sector_south_west_20`` and ``clk_trunk_tap_43``: each has pins in the cell row against an SRAM's edge (``clk_trunk_tap_43`` drives a clock gate copy at (583, 1,440) um, 7 um under ``u_state_a``), where a met4 via at double spacing has no room between the row and the macro's obstruction or the met5 straps. They keep double width, which is what the specification asks of the trunk.

The last trial stopped because the layer pass had routed a few nets alone in the global router (``grt::add_net_to_route``) before the repair round: a trial session showed that a full ``global_route`` after that leaves a new net without guides (0 guides against 7 with two full runs). The pass now routes every net globally each time.

With every net routed globally each time, the whole ECO stage ran through on run 18's routed database (34 minutes on eight threads, ``make do-5_3_fillcell`` on a copy of run 18's work folder). Its report (``5_3_eco.rpt``):

.. code-block:: text

   mode   stage     setup WNS  setup TNS   hold WNS   slew    cap fanout
   func   before       -0.060     -0.061      0.047     11      1      0
   func   round 1       0.009      0.000      0.066      0      0      0
   shift  before       19.118      0.000      0.061     11      1      0
   shift  round 1      19.111      0.000      0.059      0      0      0

   routing layers: 1269 trunk nets traced from afe_clk axi_clk clk, 712 lower-layer shapes beyond the stubs on 194 of them, 8 without the trunk rule; 54 signal nets on met5
   routing layers: 196 trunk nets routed again with met1 to met3 closed outside their pin windows, 4 of them at the layers' own spacing afe_clk_root afe_clk_trunk_hub clk_trunk_sector_south_west_20 clk_trunk_tap_43, 0 of them at last without the fence , 7 signal nets in their way left to the signal pass
   routing layers: 61 signal nets routed again with met4 on top, 1 held nets in their way with them
   routing layers after: 478 lower-layer trunk shapes beyond the stubs, 0 of the signal nets routed again on met5

The clock check's layer rules on the result (``check_trunk`` and ``check_signal_layers`` of ``scripts/check_clock.py``, without the slew sessions):

.. code-block:: text

   FAIL trunk layers 55658 um on met4 and met5, 478 wires elsewhere beyond the pin stubs, first axi_clk_delay_16_in on met2
   PASS trunk width 0 wires narrower than 2 x minimum
   PASS signal layers 44064 routed nets outside the trunk, 0 above met4

So the signal rule is met and the trunk rule is not. Of the 478 wires, 258 lie between two pins of their own net less than 27 um apart, where the two windows meet, and 220 run through the windows of other nets' pins: with 2,556 windows of 13.4 um, the fence is porous wherever clock gates stand close together. Half of them are under 18 um long. The ECO's setup repair worked to its 0.05 ns margin on placement estimates for the nets it changed (+0.085 ns at the end of its first setup pass), and the extraction after routing read +0.009 ns.

Trial: windows of 4 um
----------------------

Alongside the release run, the same ECO stage ran on run 18's routed database with windows of 4 um instead of 13.4 um (a copy of the scripts, six threads). The trunk pass needed seven attempts (229, 87, 66, 163, 19 and 17 markers, then none): 30 held signal nets were displaced in the first, 26 trunk nets ended at the layers' own spacing and 6 without the fence (``afe_clk_trunk_hub``, ``afe_clk_trunk_sector_3``, ``afe_clk_trunk_tap_154``, ``afe_clk_trunk_tap_158``, ``afe_clk_trunk_tap_160``, ``clk_trunk_side_south_west``). The signal pass routed 87 nets with met4 on top (3 held nets with them, 60 diodes) and no marker, and the repair ended at +0.035 ns setup and +0.033 ns hold in func at ss in the ECO's own timing:

.. code-block:: text

   FAIL trunk layers 77707 um on met4 and met5, 81 wires elsewhere beyond the pin stubs, first axi_clk_delay_16_in on met2
   PASS trunk width 0 wires narrower than 2 x minimum
   PASS signal layers 44070 routed nets outside the trunk, 0 above met4

33 of the 81 wires are on the six nets routed without the fence, 18 of them on ``afe_clk_trunk_hub``. The stage took 86 minutes against 34 with 13.4 um windows, most of it in antenna rounds that the scratch sessions make behind the fence while markers remain, each a full set of router passes. Narrower windows are therefore the next change, with antenna rounds only in the attempt whose wires are kept and a way for the last few nets other than dropping the fence; they are not in this release.

Run 19: ``make signoff`` at 8bf4f08
-----------------------------------

The clean clone took 175 minutes on eight threads (CI and the 4 um trial beside it for part of the time): the stages up to detailed routing repeated run 18 exactly (the same 507 antenna violations after detailed routing, the same marker counts in every pass), and the ECO stage repeated the trial above line for line (its report equals the trial's) in 35 minutes, against 11 in run 18. The project's checks:

.. code-block:: text

   FLOORPLAN CHECK PASS   (signal layers: 41712 routed signal nets, 0 above met4)
   PASS  clock slew func slow: 13584 clock pins, worst 0.432 ns at afe_clk_trunk_reach_5_1_buffer/A, 0 over 0.5 ns
   PASS  clock slew func typical: 13584 clock pins, worst 0.267 ns at clk_leaf_delay_73213621/A, 0 over 0.5 ns
   PASS  clock slew func fast: 13584 clock pins, worst 0.199 ns at clk_leaf_delay_73213621/A, 0 over 0.5 ns
   FAIL  trunk layers: 55658 um on met4 and met5, 478 wires elsewhere beyond the pin stubs, first afe_clk_delay_5_in on met2
   PASS  trunk width: 0 wires narrower than 2 x minimum
   PASS  signal layers: 44064 routed nets outside the trunk, 0 above met4
   register clock pins func typical: worst 138 ps at u_regs/seq_tmpl_wdata[61]$_DFFE_PN0P_/CLK, sign-off allows 150 ps
   CLOCK CHECK FAIL

and sign-off:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1072 s
           fail rules/Metal_Spacing/met5: 1 in .../routing/violations.txt: clk_trunk_sector_south_west_20 at 740.140 125.800 um
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   FAIL  drc          3 of 4 items passed, 2076 s
           fail rule/m5.2: 1 of 'm5.2 : min. m5 spacing : 1.6um' at (740.14, 124.20) in yellowhammer_ssp
   SIGNOFF FAIL yellowhammer_ssp (not signed off): 27 passed; failed: routing, drc; not applicable: lock, frozen, rebuilt, levels, record

Both failures are one shape. ``clk_trunk_sector_south_west_20``, one of the four nets that the layer pass routed at the layers' own spacing, has two wrong-way met5 legs of 3.2 um at x = 736.7 to 739.9 and 740.38 to 743.58 um, from y = 122.5 to 129.1 um, joined by a met5 run along their top: a same-net gap of 0.48 um, 3.4 um deep, in the 12 um between the VDD strap (y = 120.48 um) and the VSS strap (y = 132.48 um) south of template row 0. The scratch session's router held the net to its rule and reported no marker; sign-off's router check holds every net to the LEF's spacing and the kit's deck finds m5.2. Release 1.2 (run 18) had neither. So run 19 is not a release, and release 1.2 remains the release; the gap is in ``signoff/pending`` without an attempt yet.

Figures of run 19 against run 18 (sign-off's ``report.json``, ``scripts/clock_share.py``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 18 (release 1.2)
     - run 19
   * - setup WNS at ss, func
     - +0.040 ns
     - +0.061 ns (``u_ingress/read_ptr_q[0]`` to ``u_ingress/read_gray_q[1]``)
   * - setup WNS at typical and ff, func
     - +3.820, +4.551 ns
     - +3.842, +4.546 ns
   * - hold WNS at ss, typical, ff (both modes)
     - +0.424, +0.216, +0.091 ns
     - +0.435, +0.219, +0.093 ns
   * - shift setup at ss
     - +19.143 ns
     - +19.252 ns
   * - clk port-register skew at ss, func; worst over every clock and mode
     - 0.236 ns; 0.470 ns
     - 0.251 ns; 0.411 ns
   * - register clock pins at typical
     - 137.9 ps
     - 138.1 ps
   * - clock slew at ss, typical, ff
     - 0.413, 0.263, 0.192 ns
     - 0.432, 0.267, 0.199 ns
   * - signal nets above met4 (clock check; floorplan check)
     - 57 (48 with diodes left out); 48
     - 0; 0
   * - trunk wires below met4 beyond a stub; wires narrower than double width
     - 654; 0 (712; 43 with diodes left out)
     - 478; 0
   * - trunk wire on met4 and met5
     - 37,824 um (44,546 with diodes left out)
     - 55,658 um
   * - cell area; power; clock network
     - 485,054 um2; 66.59 mW; 29.44 mW
     - 484,969 um2; 66.69 mW; 29.54 mW (2,260 gates, 1,358 buffers, 17.8% of the area)
   * - IR drop
     - 0.02% (0.388 mV)
     - 0.02% (0.388 mV)
   * - sign-off
     - SIGNOFF PASS, 29 groups
     - SIGNOFF FAIL, 27 passed, routing and drc failed on one met5 gap

CI (``.ci/run`` on a clean clone of 8bf4f08 with an empty HOME) passed in 25.0 minutes with run 19 and the 4 um trial beside it.

Trial: double spacing kept on met5
----------------------------------

After run 19, the ECO stage ran again on its routed database with the relaxed rule at the layers' own spacing on met4 only and double spacing kept on met5 (a copy of the scripts, eight threads, CI beside it). The trunk's fifth and sixth attempts left 18 and 13 markers, and the seventh routed the same four nets without the fence, with no marker; the signal pass routed 64 nets (2 held nets with them) and the repair ended at +0.010 ns setup in the ECO's own timing. After the fill and the final report (``make do-finish``), sign-off's routing group alone on that database (``signoff run --only routing``, 5 minutes) found no marker; it failed only on the pending row, which nothing failed under:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 278 s
           fail pending/rules/Metal_Spacing/met5: nothing fails under the pending row yellowhammer_ssp:routing:rules/Metal_Spacing/met5: remove the row

The clock check's layer rules on it read 491 trunk wires below met4 beyond a stub (four nets routed without the fence), trunk width and signal layers passing. The deck (drc) was not run on it. This is the first attempt at the met5 gap; it is not in this commit, and a full run must confirm it before a release.

Next
----

- The met5 gap: the relaxed rule left the router free to make a notch that it did not check. Keeping the double spacing on met5 and relaxing met4 alone cleared sign-off's routing group in the trial above; it needs a full ``make signoff`` with the deck, and a fence that those four nets can route behind.
- Narrower windows (4 um left 81 wires, the trial above), with antenna rounds only in the attempt whose wires are kept and a last step for the few nets that do not route behind the fence.
