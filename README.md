# yellowhammer-ssp

yellowhammer-ssp is the spike detector and online template sorter of an implantable neural recording chip. It filters 512 channels of 10-bit samples from the analog front end, detects spikes against a running noise estimate, drives a detect strobe to the stimulation controller within 7 core cycles, and sorts every captured spike against two templates per channel that it learns itself. Sorted spikes leave as two-beat events on a 32-bit stream. Software configures the block and loads or reads templates over AXI4-Lite.

The block is one flat hard macro in sky130hd (`sky130_fd_sc_hd` with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros), timed for 78.125 MHz at ss, 1.60 V, 100 C with end-of-life aging derates.

![layout](runs/layout.png)

The picture shows the routed GDS of run 21 (commit 9103034) on met3 to met5: template rows 0 and 1 in the south, the state row beside the empty north-east keep-out, the met4 and met5 power straps, and the logic with its routing in the channels between them.

## Targets and results

Every figure is from run 21, unless the row names another run: `make signoff` in a clean clone of 709518b with `build/` empty, moved to commit 9103034 (a change to the ECO stage's script alone) before its ECO stage began, so that every stage ran once from synthesis with the scripts of 9103034 (run record 'Run 21' in `runs/`, sign-off figures `runs/signoff.csv`).

| target | specification | measured | check, run 21 (9103034) |
|---|---|---|---|
| core clock, func | 12.8 ns at ss, 1.60 V, 100 C with aging derates, extracted | setup +0.223 ns at ss (`u_ingress/read_ptr_q[0]` to `u_ingress/read_ptr_q[1]`), +4.124 ns at typical, +4.704 ns at ff; hold +0.483 ns at ss, +0.218 ns at typical, +0.097 ns at ff (`u_ingress/g_entry[2].word_q[21]` to `g_entry[3]`) | sign-off slack |
| shift mode | 20 MHz, hold clean | setup +18.921 ns at ss; hold +0.517 ns at ss, +0.228 ns at typical, +0.097 ns at ff | sign-off slack |
| detect latency | at most 9 core cycles | 7 cycles, worst of 1,024 strobes | `make latency` (RTL) |
| throughput | 512 samples per frame | 512 | sign-off bench, run `test=workload` |
| cell count | about 37,000 (limit 74,000) | 35,175 after synthesis; 487,854 um2 of cells at GDS, 50.0% of the core with macros against the frozen 46% (floorplan check) | sign-off size and placement |
| outline (frozen) | 1.4:1, cells after scan and macros 46% of the core | 2,832 x 2,023 um | sign-off goals; run 05 (RTL freeze) for the 45.97% |
| north-east keep-out | a fifth of the width, square, empty | 566.4 um square, no cells, rows, straps, wires, pins or fill | floorplan and clock checks; hand-off GDS check |
| clk port-register skew | 3% of the period or 500 ps | 0.191 ns at ss (func); 0.647 ns worst over every clock and mode (sign-off's figure: scan_clk in shift, at most 1.5 ns), within each clock's limit | sign-off clocks |
| clock slew | 0.5 ns at every clock pin, each corner and mode | **0.616 ns worst at ss, 7 pins over, all on the afe_clk trunk net `afe_clk_trunk_run_1`**; 0.387 ns at typical, 0.280 ns at ff, none over; 13,673 pins in both modes (run 20: 0.420 ns at ss) | `scripts/check_clock.py` (open) |
| register clock pins | 150 ps at typical | 140.0 ps worst | sign-off clocks |
| data slew and capacitance | 1.0 ns; the cells' capacitance limits | none over at any corner in either mode (worst 0.999 ns at ss, `u_state_a/u_macro/addr0[3]`) | sign-off electrical |
| antennas | none | none (first clone of run 21: 3 nets at standard-cell inputs, since buffered by the ECO) | sign-off antenna |
| clock trunks on met4 and met5 at double width | every net above the leaf drivers | 1,304 nets, 53,128 um on met4 and met5, all at double width; **607 wires lower** beyond the pin stubs (run 20: 485) | `scripts/check_clock.py` (open) |
| signals on met1 to met4 | every signal net | none above met4 by either check | `scripts/check_clock.py`, `scripts/check_floorplan.py` |
| routing, DRC, LVS | no marker | none; LVS passes with the fill in the GDS | sign-off routing, drc, lvs |
| global routing | no overflow | no overflowing edge after repair, 0 router markers after detailed routing and in every scratch session of the ECO | flow checks FLW-0747, FLW-0788 |
| static IR drop | 2% per rail | 0.02% on VDD and VSS (0.388 mV), fed at every met5 strap | sign-off ir |
| power | | 68.1 mW at the workload, 30.9 mW of it in the clock network (2,266 gates, 1,389 buffers, inverters and delay cells; 18.0% of the standard-cell area; run 20: 65.5 and 28.2 mW) | sign-off power, `scripts/clock_share.py` |
| scan | eight chains, every flop | 789 x 5 and 790 x 3, 6,315 flops, shift simulation passes through every chain, crossed-chain case rejected | `make scan-cases` |
| bench | twelve runs pass | pass, on the RTL and on both netlists; the six tests of release 1.3's mends fail on the RTL before them, and `core_reset_order` on the RTL of release 1.3 | sign-off bench and gatesim |
| reset phases | every signal that a running domain samples from a reset copy changes only at its clock edges, and no AXI request is taken while the clk domain is in reset | pass, four tests at three seeds with internal probes on the RTL; three deliberate faults caught | `make resets`, sign-off faults |
| mutants | at least 85% of the draw and 70% of the control draw | 30 of 30 counted caught (32 drawn, 1 set aside by rule, 1 equivalent), 20 of 20 control caught | sign-off mutants |
| coverage | 90% of lines and branches | 651 of 653 lines (99.7%), 266 of 269 branches (98.9%) | sign-off coverage |
| equivalence, RTL match, crossings, structure | | pass | sign-off equiv, rtl, crossings, structure |
| CI | 20 minutes on a clean clone | 14.3 min at 6d36414 with an empty HOME and the machine to itself; 17.8 min at 4ee9f12 with run 21's ECO stage running again beside it (20.8 min at 0380248 on the machine of the earlier runs) | `.ci/run` |

## Status

**Release 1.4 is commit 9103034 (run 21). Sign-off passes there, and every project check passes but two: the trunk layer rule and the clock slew limit of the specification, both open in `signoff/pending`. The block is therefore not signed off.** Run 21 (130 minutes from a clean clone, with a second clone beside it for the first 65) gave:

```
SIGNOFF PASS yellowhammer_ssp: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
```

The project's own checks in that run: the floorplan check, clock slew at typical and ff, trunk width, signal layers, keep-out, macros, pins, scan (with its crossed-chain case rejected), detect latency, four-state reset and reset phases pass; the clock check fails on the trunk layer rule (607 wires) and on clock slew at ss (7 pins, worst 0.616 ns).

Closed in run 21 (record 'Run 21'):

- `rst_n` reaches clk only through the axi_clk synchroniser that also asserts the AXI link copy, so the AXI ready outputs fall just after the second or third axi_clk edge and the clk domain enters reset two clk edges later; no AXI request is taken while the clk domain is in reset (bench test `core_reset_order`, which fails on the RTL of release 1.3 at every phase it tries). `detect_valid` and `event_valid` are now low from the ninth clk edge after `rst_n` falls, which the interface states;
- the specification gives the FIFO write pointer's three-stage synchroniser in its Clocks section and `ssp_sync`'s depth in its Units table;
- the hand-off timing models are written from the func SDC without port drivers, since `write_timing_model` counted each port's driving cell, the clock pins' too, into every arc from it (20 to 40 ps at ff on run 20's views);
- the ECO moves a met5 guide of a signal net that it routes with met4 on top to met3, since a held net released into such a route keeps the routed database's guides and the scratch router stopped on one (DRT-0155), and it puts a buf_8 beside each standard-cell input left in antenna violation (first clone of run 21: 3 nets at sign-off).

Open, in `signoff/pending` with its figure, its attempts and its cause:

- trunk layers: 607 trunk wires lie below met4 beyond a pin stub (run 20: 485). The ECO routes the trunk nets with such wire again behind a fence, met1 to met3 closed outside windows of 13.4 um round their pins, but the windows of all those nets together let a net run low between two of its own pins less than 27 um apart or through other nets' windows. A trial with 4 um windows on run 18's database left 81 wires, 33 of them on six nets that it had to route without the fence, and took 86 minutes. Five attempts so far (runs 05, 06 twice, the run 15 trial, run 19);
- clock slew at ss: 7 pins over 0.5 ns, worst 0.616 ns, all on the afe_clk trunk net `afe_clk_trunk_run_1`, whose global route runs round the west end of template row 3 (2,100 um) where run 20's went through the gap between `u_tmpl_3` and `u_tmpl_4` (694 um). Why the global router went round the row was not read, and no fix has been tried on this placement.

Weaknesses that the figures carry:

- timing rests on the SRAMs' typical-only Liberty with a 10% derate, so every path through a macro, and the power and IR figures of the macros, are estimates;
- the kit's SRAM LEF gives no antenna gate area, and the project's macro view assumes 0.06 um2 on every SRAM input (`flow/macro_views.py`), so the antenna figures at SRAM pins rest on that assumption; it also makes antenna repair put up to 99 diodes on one SRAM input, which the ECO puts behind a buffer beside the pin where the slew limit breaks;
- the ECO's own checks (no router marker, no open, every changed net routed, copied wires equal to the scratch session's) were each seen to fail once on a damaged input during its development on run 11's database, but the stand-in inputs used for that are not in the repository; the slew fixes of run 20 met only run 20's routed database, the guide and antenna fixes of run 21 only run 21's, and the crash of the scratch session's antenna repair with destroyed diodes (run 20, third pass) was not read;
- `afe_reset_phases` and `axi_reset_phases` show the mid-cycle change only through the bench's internal probes, which `make resets` builds on the RTL; signoff's bench and gatesim runs, which take no define and no hierarchical name, see only their port checks, which the RTL before the mend also passes;
- the template test holds the template within one unit of its segments' mean on average and every sample within three units, since a running average rounded to nearest moves only when a segment sample is half a step away, so a single sample can stay more than one unit off the mean;
- the afe and axi resets are checked in the bench at eight and twenty phases of a cycle and `rst_n` against the AXI slave at twelve phases of an axi_clk cycle, not at every phase, and metastability of the synchronisers is not simulated, so the outcomes in which a synchroniser takes its third edge (the clk domain entering reset after its seventh or eighth clk edge) are not reached;
- run 16's routed database has more long detours than run 14's, and why the new placement leaves the gaps between its SRAMs less room was not read;
- CI took 20.8 minutes at 0380248 with the machine to itself, over the 20-minute aim, on the machine of the earlier runs; on this one it took 14.3 minutes alone (6d36414) and 17.8 minutes with an ECO stage beside it (4ee9f12), `make resets` included.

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
| `tests/latency/`, `tests/fourstate/`, `tests/resets/`, `tests/scan/` | detect latency check (Verilator), four-state reset check (Icarus), the bench's reset-phase tests with internal probes (Verilator, RTL) and scan shift simulation (Icarus) |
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

`make ci` runs the reference model's self-test and case check, `signoff run signoff/yellowhammer_ssp.toml --only lock,design,bench,coverage,mutants`, the detect latency and four-state checks, the reset-phase check (`make resets`: the bench's four reset-phase tests at three seeds, built with internal probes that require `sample_valid`, `sample_channel`, `sample_data`, `write_enable` and `read_enable` to change only at clk edges and no AXI request to be taken while `core_rst_n` is low), and the flow through detailed placement with its constraint and early sign-off checks on the global placement and the floorplan check on the legalised placement. `.ci/run` calls it.

`make signoff` rebuilds every result from a clean checkout to GDS, runs the project's own checks (detect latency, four-state reset, reset phases, scan shift simulation with its crossed-chain case, floorplan and keep-out, clock slew at every clock pin for each corner and mode, trunk and signal layers) and then the full sign-off with `--record`, and fails at the end if any of them failed. Between detailed routing and the fill cells it runs the ECO stage on the routed database (`flow/eco.tcl`), which writes what it changed to `5_3_eco.rpt` in the flow's reports. From a clean checkout it took 130 minutes on eight threads in run 21, with a second clone's ECO stage and checks beside it for the first 65: about 98 minutes of flow, 24 of them in the ECO stage, and 32 of checks and sign-off (run 20: 113 minutes).

`make -j4 handoff` builds the views for the chip's top level from the final database into `build/handoff/` (GDS with fill, abstract LEF, netlists with and without supplies, SPEF at ss and ff, the resolved SDC of each mode and corner, Liberty models of the func mode at ss with the end-of-life derates and at ff) and reads each back; `make handoff-doc` copies its generated pin, clock and scan tables into `doc/`. `doc/integration.rst` describes the set. Run 21's set (release 1.4) was built in 33 minutes, most of them in the ECO stage and fill, which the target ran again from the same routed database (the final DEF is identical to sign-off's export), and every view read back; `doc/` holds its tables.
