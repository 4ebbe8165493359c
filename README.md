# yellowhammer-ssp

yellowhammer-ssp is the spike detector and online template sorter of an implantable neural recording chip. It filters 512 channels of 10-bit samples from the analog front end, detects spikes against a running noise estimate, drives a detect strobe to the stimulation controller within 7 core cycles, and sorts every captured spike against two templates per channel that it learns itself. Sorted spikes leave as two-beat events on a 32-bit stream. Software configures the block and loads or reads templates over AXI4-Lite.

The block is one flat hard macro in sky130hd (`sky130_fd_sc_hd` with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros), timed for 78.125 MHz at ss, 1.60 V, 100 C with end-of-life aging derates.

![layout](runs/layout.png)

The picture shows the routed GDS of run 19 (`make signoff` of commit 8bf4f08, not a release) on met3 to met5: template rows 0 and 1 in the south, the state row beside the empty north-east keep-out, the met4 and met5 power straps, and the logic with its routing in the channels between them.

## Targets and results

Every figure is from run 19, `make signoff` from a clean checkout of commit 8bf4f08 with `build/` empty (run record 'Run 19' in `runs/`, sign-off figures `runs/signoff.csv`), unless the row names another run. Run 19 is not a release (see Status); release 1.2 is run 18 (commit e4d5d26), whose figures are in the run record 'Runs 16 to 18' and beside run 19's in the record 'Run 19'.

| target | specification | measured | check, run 19 (8bf4f08) |
|---|---|---|---|
| core clock, func | 12.8 ns at ss, 1.60 V, 100 C with aging derates, extracted | setup +0.061 ns at ss (`u_ingress/read_ptr_q[0]` to `u_ingress/read_gray_q[1]`), +3.842 ns at typical, +4.546 ns at ff; hold +0.435 ns at ss, +0.219 ns at typical, +0.093 ns at ff (`u_matcher/g_partial_tmpl[0].partial_q[82]` to `partial_q[70]`) | sign-off slack |
| shift mode | 20 MHz, hold clean | setup +19.252 ns at ss; hold +0.435 ns at ss, +0.219 ns at typical, +0.093 ns at ff | sign-off slack |
| detect latency | at most 9 core cycles | 7 cycles, worst of 1,024 strobes | `make latency` (RTL) |
| throughput | 512 samples per frame | 512 | sign-off bench, run `test=workload` |
| cell count | about 37,000 (limit 74,000) | 35,664 after synthesis; 484,969 um2 of cells at GDS against 312,956 um2 after scan replacement, 49.1% of the core with macros against the frozen 46% (floorplan check) | sign-off size and placement |
| outline (frozen) | 1.4:1, cells after scan and macros 46% of the core | 2,832 x 2,023 um | sign-off goals; run 05 (RTL freeze) for the 45.97% |
| north-east keep-out | a fifth of the width, square, empty | 566.4 um square, no cells, rows, straps, wires, pins or fill | floorplan and clock checks; hand-off GDS check |
| clk port-register skew | 3% of the period or 500 ps | 0.251 ns at ss (func); 0.411 ns worst over every clock and mode (sign-off's figure), within each clock's limit | sign-off clocks |
| clock slew | 0.5 ns at every clock pin, each corner and mode | 0.432 ns worst at ss, 0.267 ns at typical, 0.199 ns at ff, none over, 13,584 pins in both modes | `scripts/check_clock.py` |
| register clock pins | 150 ps at typical | 138.1 ps worst (run 14: 213.8 ps at one pin behind a detoured leaf net) | sign-off clocks |
| data slew and capacitance | 1.0 ns; the cells' capacitance limits | none over at any corner in either mode (run 09: 1,746 slew pins and 2 capacitance pins at ss; run 19 before its ECO repair: 11 and 1) | sign-off electrical |
| antennas | none | none (run 09: 8 nets) | sign-off antenna |
| clock trunks on met4 and met5 at double width | every net above the leaf drivers | 1,269 nets, 55,658 um on met4 and met5, all at double width; **478 wires lower** beyond the pin stubs (run 18's database: 712 with antenna diodes left out of the loads as now, 654 by the earlier check) | `scripts/check_clock.py` (open) |
| signals on met1 to met4 | every signal net | none above met4 by either check (run 18: 57, 48 by the floorplan check's count) | `scripts/check_clock.py`, `scripts/check_floorplan.py` |
| routing, DRC, LVS | no marker | **1 router marker and 1 m5.2 deck marker**, the same same-net met5 gap on the trunk net `clk_trunk_sector_south_west_20` (run 18: none); LVS passes with the fill in the GDS | sign-off routing, drc (open), lvs |
| global routing | no overflow | no overflowing edge after repair (run 14: 20 over by one at macro edges), 0 router markers after detailed routing and in every scratch session of the ECO | flow checks FLW-0747, FLW-0788 |
| static IR drop | 2% per rail | 0.02% on VDD and VSS (0.388 mV), fed at every met5 strap | sign-off ir |
| power | | 66.7 mW at the workload, 29.5 mW of it in the clock network (2,260 gates, 1,358 buffers, inverters and delay cells; 17.8% of the standard-cell area) | sign-off power, `scripts/clock_share.py` |
| scan | eight chains, every flop | 788 x 7 and 787, 6,303 flops, shift simulation passes through every chain, crossed-chain case rejected | `make scan-cases` |
| bench | twelve runs pass | pass, on the RTL and on both netlists | sign-off bench and gatesim |
| mutants | at least 85% of the draw and 70% of the control draw | 30 of 30 counted caught (32 drawn, 1 set aside by rule, 1 equivalent), 20 of 20 control caught | sign-off mutants |
| coverage | 90% of lines and branches | 650 of 652 lines (99.7%), 266 of 269 branches (98.9%) | sign-off coverage |
| equivalence, RTL match, crossings, structure | | pass | sign-off equiv, rtl, crossings, structure |
| CI | 20 minutes on a clean clone | **20.8 min** at commit 0380248 with the machine to itself (CI now runs resizing and legalisation too, about 3 minutes; 14.7 min at 578ede4); 25.0 min at 8bf4f08 with run 19 and a trial beside it, 22.2 min at fa3b975 with a trial beside it; all with an empty HOME | `.ci/run` |

## Status

**Release 1.2 (commit e4d5d26, run 18) remains the release: sign-off passes there, and the block is not signed off, since two layer rules of the specification that the project checks are unmet.** Main has moved on: since 8bf4f08 the ECO stage routes the trunk and signal nets that break those rules again, and its `make signoff` from a clean checkout (run 19, 175 minutes on eight threads with CI and a trial beside it) gave:

```
SIGNOFF FAIL yellowhammer_ssp (not signed off): 27 passed; failed: routing, drc; not applicable: lock, frozen, rebuilt, levels, record
```

Both failures are one shape, a same-net gap of 0.48 um between two met5 legs of the trunk net `clk_trunk_sector_south_west_20` that the new layer pass routed; `make signoff` also failed on the project's clock check, on the trunk layer rule only (478 wires). Every other project check passes: the floorplan check, clock slew at every clock pin for each corner and mode, trunk width, signal layers, keep-out, macros, pins, scan (with its crossed-chain case rejected), detect latency and four-state reset.

Closed in run 19 (record 'Run 19'):

- signal layers: no signal net reaches met5 (run 18: 57, 48 by the floorplan check). The ECO routes the signal nets left on met5 again in a session of their own, every other net held, with met4 as the top layer; all its scratch sessions now route signals so;
- the clock check took the 9 trunk nets that carry an antenna diode for signal nets (14132dc); with diodes left out, run 18's database reads 712 trunk wires below met4, 43 wires under double width and 48 signal nets on met5, and a new damaged-database case is caught that the earlier check let pass;
- setup margin: the ECO repairs setup to 0.05 ns, and setup at ss in func is +0.061 ns (run 18: +0.040).

Open, each in `signoff/pending` with its figure, its attempts and its cause:

- the met5 gap (routing and drc): it came with the rule `clock_trunk_tight` (double width at the layers' own spacing), which the layer pass gives to the four trunk nets that it cannot route at double spacing beside an SRAM's edge; the scratch session's router did not report it. A trial on run 19's routed database with double spacing kept on met5 (met4 relaxed only) left no marker in sign-off's routing group, with those four nets routed without the fence (491 trunk wires); the deck was not run on it and it is not in the flow yet.
- trunk layers: 478 trunk wires lie below met4 beyond a pin stub (run 18's database: 712). The ECO routes the trunk nets with such wire again behind a fence, met1 to met3 closed outside windows of 13.4 um round their pins, but the windows of all those nets together let a net run low between two of its own pins less than 27 um apart (258 wires) or through other nets' windows (220). A trial with 4 um windows on run 18's database left 81 wires, 33 of them on six nets that it had to route without the fence, and took 86 minutes. Five attempts so far (runs 05, 06 twice, the run 15 trial, run 19).

Weaknesses that the figures carry:

- timing rests on the SRAMs' typical-only Liberty with a 10% derate, so every path through a macro, and the power and IR figures of the macros, are estimates;
- the kit's SRAM LEF gives no antenna gate area, and the project's macro view assumes 0.06 um2 on every SRAM input (`flow/macro_views.py`), so the antenna figures at SRAM pins rest on that assumption;
- the ECO's own checks (no router marker, no open, every changed net routed, copied wires equal to the scratch session's) were each seen to fail once on a damaged input during its development on run 11's database, but the stand-in inputs used for that are not in the repository; the layer pass has met only run 18's routed database (in trials and in run 19, which repeats it up to that stage);
- the ECO stage takes 35 minutes (11 in run 18), most of it in the trunk's five scratch sessions, and its report names a net at the relaxed trunk rule once for every attempt that gave it the rule (12 names for 4 nets in the trial with met5 kept at double spacing);
- run 16's routed database has more long detours than run 14's (35 signal nets over twice their span plus 300 um, against 20), the largest across template row 1 round its ends, and why the new placement leaves the gaps between its SRAMs less room was not read;
- CI takes 20.8 minutes with the machine to itself (0380248), over the 20-minute aim, since the floorplan check reads the legalised placement; global placement takes about 10 of those minutes and was left as it is, since it shapes the released placement;
- the hand-off views and the tables in `doc/integration_pins.rst`, `doc/integration_clocks.rst` and `doc/integration_scan.rst` are release 1.2's (run 18); run 19's were not built.

## Documents

- `doc/specification.rst`: function, pipeline, memories, clocks, resets, modes, floorplan, clock tree, power grid and timing budget.
- `doc/interface.rst`: ports, register map, event format, outcome of requests that meet, sample code.
- `doc/integration.rst`: notes for the chip top level.
- `doc/design_review.rst`: review findings against the plan and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `yellowhammer_ssp` |
| `tb/` | self-checking testbench `ssp_tb` (twelve runs) |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/cases/` | generated vector cases (with their generator) and damaged-database cases |
| `tests/latency/`, `tests/fourstate/`, `tests/scan/` | detect latency check (Verilator), four-state reset check and scan shift simulation (Icarus) |
| `tests/faults/` | planted faults that each project check must catch |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's floorplan, power grid, scan, clock and repair hooks |
| `scripts/` | project checks on the placed and routed database, and the layout picture |
| `signoff/` | sign-off configuration; the limits file is locked |

## Tools

The project needs the machine's `signoff` command (the project's sign-off, version 1.6d was used), OpenROAD-flow-scripts with OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3.11, `jq`, and the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` in `$PDK_ROOT`.

## Test command

```
make ci
```

`make ci` runs the reference model's self-test and case check, `signoff run signoff/yellowhammer_ssp.toml --only lock,design,bench,coverage,mutants`, the detect latency and four-state checks, and the flow through detailed placement with its constraint and early sign-off checks on the global placement and the floorplan check on the legalised placement. `.ci/run` calls it.

`make signoff` rebuilds every result from a clean checkout to GDS, runs the project's own checks (detect latency, four-state reset, scan shift simulation with its crossed-chain case, floorplan and keep-out, clock slew at every clock pin for each corner and mode, trunk and signal layers) and then the full sign-off with `--record`, and fails at the end if any of them failed. Between detailed routing and the fill cells it runs the ECO stage on the routed database (`flow/eco.tcl`), which writes what it changed to `5_3_eco.rpt` in the flow's reports. It took 175 minutes on eight threads in run 19, with CI and a trial beside it for part of the time: about 130 minutes of flow, 35 of them in the ECO stage, and 45 of checks and sign-off (141 minutes in run 18).

`make -j4 handoff` builds the views for the chip's top level from the final database into `build/handoff/` (GDS with fill, abstract LEF, netlists with and without supplies, SPEF at ss and ff, the resolved SDC of each mode and corner, Liberty models of the func mode at ss with the end-of-life derates and at ff) and reads each back; `make handoff-doc` copies its generated pin, clock and scan tables into `doc/`. `doc/integration.rst` describes the set. Run 18's set was built in 5 minutes 30 seconds.
