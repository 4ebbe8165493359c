# yellowhammer-ssp

yellowhammer-ssp is the spike detector and online template sorter of an implantable neural recording chip. It filters 512 channels of 10-bit samples from the analog front end, detects spikes against a running noise estimate, drives a detect strobe to the stimulation controller within 7 core cycles, and sorts every captured spike against two templates per channel that it learns itself. Sorted spikes leave as two-beat events on a 32-bit stream. Software configures the block and loads or reads templates over AXI4-Lite.

The block is one flat hard macro in sky130hd (`sky130_fd_sc_hd` with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros), timed for 78.125 MHz at ss, 1.60 V, 100 C with end-of-life aging derates.

![layout](runs/layout.png)

The picture shows the routed GDS of run 18, the release run, on met3 to met5: template rows 0 and 1 in the south, the state row beside the empty north-east keep-out, the met4 and met5 power straps, and the logic with its routing in the channels between them.

## Targets and results

Every figure is from run 18, `make signoff` from a clean checkout of commit e4d5d26 with `build/` empty (run record 'Runs 16 to 18' in `runs/`, sign-off figures `runs/signoff.csv`), unless the row names another run.

| target | specification | measured | check, run 18 (e4d5d26) |
|---|---|---|---|
| core clock, func | 12.8 ns at ss, 1.60 V, 100 C with aging derates, extracted | setup +0.040 ns at ss (`u_ingress/read_ptr_q[1]` to `u_ingress/read_gray_q[1]`), +3.820 ns at typical, +4.551 ns at ff; hold +0.424 ns at ss, +0.216 ns at typical, +0.091 ns at ff (`u_matcher/g_partial_tmpl[0].partial_q[82]` to `partial_q[70]`) | sign-off slack |
| shift mode | 20 MHz, hold clean | setup +19.143 ns at ss; hold +0.424 ns at ss, +0.216 ns at typical, +0.091 ns at ff | sign-off slack |
| detect latency | at most 9 core cycles | 7 cycles, worst of 1,024 strobes | `make latency` (RTL) |
| throughput | 512 samples per frame | 512 | sign-off bench, run `test=workload` |
| cell count | about 37,000 (limit 74,000) | 35,664 after synthesis; 485,054 um2 of cells at GDS against 312,956 um2 after scan replacement, 49.1% of the core with macros against the frozen 46% (floorplan check) | sign-off size and placement |
| outline (frozen) | 1.4:1, cells after scan and macros 46% of the core | 2,832 x 2,023 um | sign-off goals; run 05 (RTL freeze) for the 45.97% |
| north-east keep-out | a fifth of the width, square, empty | 566.4 um square, no cells, rows, straps, wires, pins or fill | floorplan and clock checks; hand-off GDS check |
| clk port-register skew | 3% of the period or 500 ps | 0.236 ns at ss (func); 0.470 ns worst over every clock and mode (sign-off's figure), within each clock's limit | sign-off clocks |
| clock slew | 0.5 ns at every clock pin, each corner and mode | 0.413 ns worst at ss, 0.263 ns at typical, 0.192 ns at ff, none over, 13,584 pins in both modes | `scripts/check_clock.py` |
| register clock pins | 150 ps at typical | 137.9 ps worst (run 14: 213.8 ps at one pin behind a detoured leaf net) | sign-off clocks |
| data slew and capacitance | 1.0 ns; the cells' capacitance limits | none over at any corner in either mode (run 09: 1,746 slew pins and 2 capacitance pins at ss; run 18 before its ECO stage: 15 and 2) | sign-off electrical |
| antennas | none | none (run 09: 8 nets) | sign-off antenna |
| clock trunks on met4 and met5 at double width | every net above the leaf drivers | 1,256 nets, 37,824 um on met4 and met5, all at double width; **654 wires lower** beyond the pin stubs (575 in run 14) | `scripts/check_clock.py` (open) |
| signals on met1 to met4 | every signal net | **57 nets reach met5** (48 by the floorplan check's count; 29 in run 14) | `scripts/check_clock.py`, `scripts/check_floorplan.py` (open) |
| routing, DRC, LVS | no marker | 0 router markers, DRC and LVS pass with the fill in the GDS | sign-off routing, drc, lvs |
| global routing | no overflow | no overflowing edge after repair (run 14: 20 over by one at macro edges), 0 router markers after detailed routing and after the ECO | flow checks FLW-0747, FLW-0788 |
| static IR drop | 2% per rail | 0.02% on VDD and VSS (0.388 mV), fed at every met5 strap | sign-off ir |
| power | | 66.6 mW at the workload, 29.4 mW of it in the clock network (2,260 gates, 1,358 buffers, inverters and delay cells; 17.8% of the standard-cell area) | sign-off power, `scripts/clock_share.py` |
| scan | eight chains, every flop | 788 x 7 and 787, 6,303 flops, shift simulation passes through every chain, crossed-chain case rejected | `make scan-cases` |
| bench | twelve runs pass | pass, on the RTL and on both netlists | sign-off bench and gatesim |
| mutants | at least 85% of the draw and 70% of the control draw | 30 of 30 counted caught (32 drawn, 1 set aside by rule, 1 equivalent), 20 of 20 control caught | sign-off mutants |
| coverage | 90% of lines and branches | 650 of 652 lines (99.7%), 266 of 269 branches (98.9%) | sign-off coverage |
| equivalence, RTL match, crossings, structure | | pass | sign-off equiv, rtl, crossings, structure |
| CI | 20 minutes on a clean clone | **20.8 min** at commit 0380248 with the machine to itself (CI now runs resizing and legalisation too, about 3 minutes; 14.7 min at 578ede4), 22.1 min at 9272d29 with run 18 beside it; both with an empty HOME | `.ci/run` |

## Status

**Release 1.2 is commit e4d5d26. Sign-off passes; the block is not signed off, since two layer rules of the specification that the project checks are unmet.** Its `make signoff` from a clean checkout (run 18, 141 minutes on eight threads, with CI runs beside it for part of the time) gave:

```
SIGNOFF PASS yellowhammer_ssp: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
```

and `make signoff` itself failed, as it must, on the project's floorplan and clock checks: 654 trunk wires lie below met4 beyond a pin stub, and 57 signal nets reach met5 (48 by the floorplan check's count). Every other project check passes: clock slew at every clock pin for each corner and mode, trunk width, keep-out, macros, pins, scan (with its crossed-chain case rejected), detect latency and four-state reset.

Closed since release 1.1 (run 14):

- register clock pins: 213.8 ps at one pin went to 137.9 ps worst. The miss was a leaf net detoured by the global router, which takes a tile that a macro covers in part as blocked up to the tile's north edge, so the one cell row between each SRAM's top edge and that edge could leave only along the macro. The rows are cut out of those strips (9c0e91e), so no cell stands there, and in run 18 global routing ended with no overflowing edge at all;
- the ECO stage crashed on a router marker against a supply rail (13681de), and it now also buffers halfway along two-pin nets in violation whose route exceeds 1,000 um (16a58e9). In run 18 it took 15 slew pins, 2 capacitance pins and 4 antenna nets to none, buffering 4 SRAM pins and 10 nets (8 of them halfway as well), and routed 71 nets again with no marker and no clock net changed;
- the clock check's damaged-database cases each fail for their own reason again (ec18a2b);
- CI's floorplan check reads the legalised placement (9272d29).

Open, each in `signoff/pending` with its figure, its attempts and its cause:

- signal layers: 57 nets reach met5, and trunk layers: 654 trunk wires lie below met4 beyond a pin stub. Both rose after the strips were cut (29 and 575 in run 14), for reasons not read. Besides the three attempts of runs 05 to 07, macro gaps widened from 60 to 150 um (run 15, a trial) gave 33 and 582, so the gap width is not the cause; the router takes met5 to reach SRAM pins across a macro row, since met4 is closed over the SRAMs.

Setup at ss in func passes by 0.040 ns, less than run 14's 0.118 ns: the ECO's own timing ended at -0.011 ns on a clk to axi_clk path, and its setup repair works to no margin.

Weaknesses that the figures carry:

- timing rests on the SRAMs' typical-only Liberty with a 10% derate, so every path through a macro, and the power and IR figures of the macros, are estimates;
- the kit's SRAM LEF gives no antenna gate area, and the project's macro view assumes 0.06 um2 on every SRAM input (`flow/macro_views.py`), so the antenna figures at SRAM pins rest on that assumption;
- the ECO's own checks (no router marker, no open, every changed net routed, copied wires equal to the scratch session's) were each seen to fail once on a damaged input during its development on run 11's database, but the stand-in inputs used for that are not in the repository; the midway buffer has met only the nets of run 16's routed database, in a trial on a copy of it and in run 18, which repeats it up to that stage;
- run 16's routed database has more long detours than run 14's (35 signal nets over twice their span plus 300 um, against 20; 16 of them over 800 um beyond their span, against 5), the largest across template row 1 round its ends, and why the new placement leaves the gaps between its SRAMs less room was not read;
- CI takes 20.8 minutes with the machine to itself (0380248), over the 20-minute aim, since the floorplan check now reads the legalised placement; global placement takes about 10 of those minutes (10 min 21 s in run 18) and was left as it is, since it shapes the released placement.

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

`make signoff` rebuilds every result from a clean checkout to GDS, runs the project's own checks (detect latency, four-state reset, scan shift simulation with its crossed-chain case, floorplan and keep-out, clock slew at every clock pin for each corner and mode, trunk and signal layers) and then the full sign-off with `--record`, and fails at the end if any of them failed. Between detailed routing and the fill cells it runs the ECO stage on the routed database (`flow/eco.tcl`), which writes what it changed to `5_3_eco.rpt` in the flow's reports. It took 141 minutes on eight threads in run 18, with CI runs beside it for part of the time: about 102 minutes of flow, 11 of them in the ECO stage, and 39 of checks and sign-off (91 minutes in run 08 with the machine to itself).

`make -j4 handoff` builds the views for the chip's top level from the final database into `build/handoff/` (GDS with fill, abstract LEF, netlists with and without supplies, SPEF at ss and ff, the resolved SDC of each mode and corner, Liberty models of the func mode at ss with the end-of-life derates and at ff) and reads each back; `make handoff-doc` copies its generated pin, clock and scan tables into `doc/`. `doc/integration.rst` describes the set. Run 18's set was built in 5 minutes 30 seconds.
