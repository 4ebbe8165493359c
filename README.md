# yellowhammer-ssp

yellowhammer-ssp is the spike detector and online template sorter of an implantable neural recording chip. It filters 512 channels of 10-bit samples from the analog front end, detects spikes against a running noise estimate, drives a detect strobe to the stimulation controller within 7 core cycles, and sorts every captured spike against two templates per channel that it learns itself. Sorted spikes leave as two-beat events on a 32-bit stream. Software configures the block and loads or reads templates over AXI4-Lite.

The block is one flat hard macro in sky130hd (`sky130_fd_sc_hd` with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros), timed for 78.125 MHz at ss, 1.60 V, 100 C with end-of-life aging derates.

![layout](runs/layout.png)

The picture shows the routed GDS of run 20 (commit d9dde59) on met3 to met5: template rows 0 and 1 in the south, the state row beside the empty north-east keep-out, the met4 and met5 power straps, and the logic with its routing in the channels between them.

## Targets and results

Every figure is from run 20, unless the row names another run: `make signoff` in a clean clone with `build/` empty, whose ECO stage and checks were run again in that clone at each ECO fix up to commit d9dde59, from the same routed database, since no earlier stage's input changed (run record 'Run 20' in `runs/`, sign-off figures `runs/signoff.csv`).

| target | specification | measured | check, run 20 (d9dde59) |
|---|---|---|---|
| core clock, func | 12.8 ns at ss, 1.60 V, 100 C with aging derates, extracted | setup +0.268 ns at ss (`u_regs/dist_limit[4]` to `u_matcher/current_11[14]`), +4.035 ns at typical, +4.654 ns at ff; hold +0.435 ns at ss, +0.234 ns at typical, +0.104 ns at ff (`u_matcher/g_carry[9].g_bank[2].bank_q[283]` to `g_carry[10]`) | sign-off slack |
| shift mode | 20 MHz, hold clean | setup +18.971 ns at ss; hold +0.435 ns at ss, +0.234 ns at typical, +0.104 ns at ff | sign-off slack |
| detect latency | at most 9 core cycles | 7 cycles, worst of 1,024 strobes | `make latency` (RTL) |
| throughput | 512 samples per frame | 512 | sign-off bench, run `test=workload` |
| cell count | about 37,000 (limit 74,000) | 35,171 after synthesis; 478,887 um2 of cells at GDS, 49.8% of the core with macros against the frozen 46% (floorplan check) | sign-off size and placement |
| outline (frozen) | 1.4:1, cells after scan and macros 46% of the core | 2,832 x 2,023 um | sign-off goals; run 05 (RTL freeze) for the 45.97% |
| north-east keep-out | a fifth of the width, square, empty | 566.4 um square, no cells, rows, straps, wires, pins or fill | floorplan and clock checks; hand-off GDS check |
| clk port-register skew | 3% of the period or 500 ps | 0.262 ns at ss (func); 0.480 ns worst over every clock and mode (sign-off's figure), within each clock's limit | sign-off clocks |
| clock slew | 0.5 ns at every clock pin, each corner and mode | 0.420 ns worst at ss, 0.264 ns at typical, 0.195 ns at ff, none over, 13,233 pins in both modes | `scripts/check_clock.py` |
| register clock pins | 150 ps at typical | 139.4 ps worst | sign-off clocks |
| data slew and capacitance | 1.0 ns; the cells' capacitance limits | none over at any corner in either mode (first pass of run 20: 11 slew pins at ss, second pass: 1) | sign-off electrical |
| antennas | none | none | sign-off antenna |
| clock trunks on met4 and met5 at double width | every net above the leaf drivers | 1,147 nets, 51,888 um on met4 and met5, all at double width; **485 wires lower** beyond the pin stubs (run 19: 478) | `scripts/check_clock.py` (open) |
| signals on met1 to met4 | every signal net | none above met4 by either check | `scripts/check_clock.py`, `scripts/check_floorplan.py` |
| routing, DRC, LVS | no marker | none; LVS passes with the fill in the GDS (run 19: one same-net met5 gap on a trunk net, gone with met5's double spacing kept in the relaxed trunk rule) | sign-off routing, drc, lvs |
| global routing | no overflow | no overflowing edge after repair, 0 router markers after detailed routing and in every scratch session of the ECO | flow checks FLW-0747, FLW-0788 |
| static IR drop | 2% per rail | 0.02% on VDD and VSS (0.388 mV), fed at every met5 strap | sign-off ir |
| power | | 65.5 mW at the workload, 28.2 mW of it in the clock network (2,202 gates, 1,235 buffers, inverters and delay cells; 17.1% of the standard-cell area) | sign-off power, `scripts/clock_share.py` |
| scan | eight chains, every flop | 789 x 5 and 790 x 3, 6,315 flops, shift simulation passes through every chain, crossed-chain case rejected | `make scan-cases` |
| bench | twelve runs pass | pass, on the RTL and on both netlists; the six tests of the RTL mends fail on the RTL before them | sign-off bench and gatesim |
| reset phases | every signal that a running domain samples from a reset copy changes only at its clock edges | pass, three tests at three seeds with internal probes on the RTL; two deliberate faults caught | `make resets`, sign-off faults |
| mutants | at least 85% of the draw and 70% of the control draw | 30 of 30 counted caught (32 drawn, 1 set aside by rule, 1 equivalent), 20 of 20 control caught | sign-off mutants |
| coverage | 90% of lines and branches | 651 of 653 lines (99.7%), 266 of 269 branches (98.9%) | sign-off coverage |
| equivalence, RTL match, crossings, structure | | pass | sign-off equiv, rtl, crossings, structure |
| CI | 20 minutes on a clean clone | 14.8 min at 78b84dd with an empty HOME and the machine to itself; 17.3 min at 7758172 with run 20 beside it (20.8 min at 0380248 on the machine of the earlier runs) | `.ci/run` |

## Status

**Release 1.3 is commit d9dde59 (run 20). Sign-off passes there, and every project check passes but one: the trunk layer rule of the specification, which stays open in `signoff/pending` after five attempts. The block is therefore not signed off.** Run 20 (113 minutes from a clean clone to the first pass, and three later passes of the ECO stage and the checks) gave:

```
SIGNOFF PASS yellowhammer_ssp: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
```

The project's own checks in that run: the floorplan check, clock slew at every clock pin for each corner and mode, trunk width, signal layers, keep-out, macros, pins, scan (with its crossed-chain case rejected), detect latency, four-state reset and reset phases pass; the clock check fails on the trunk layer rule only (485 wires).

Closed in run 20 (record 'Run 20'):

- the filter and template steps round to nearest: a template settles on the mean of its segments (bench test `template_rounding`: within one unit on average, where the RTL before the mend read 3.37 units below), and the high-pass residue of a steady level of 500 at HP_SHIFT 10 reads 7 as a window sample (`highpass_rounding`; 15 before). At AVG_SHIFT 7 a template no longer moves at all, since no difference of two 6-bit samples reaches half a step;
- short frames free the windows of the channels that they skip, without a match and counted in ABORT_COUNT, so the windows of the channels still delivered are captured and sorted;
- the reset copies that feed a running domain assert just after an edge of its clock, so no AXI output changes between axi_clk edges on `rst_n` alone, and the samples and register strobes that clk takes change only at clk edges on `afe_rst_n` or `axi_rst_n` alone. `rst_n` now takes effect after two or three edges of each clock, which the interface states at each port;
- the met5 gap of run 19: the ECO's relaxed trunk rule keeps met5's double spacing, and sign-off's routing and drc groups pass;
- data slew: the ECO moves a long net's far diodes with its loads to the midway buffer, and puts an SRAM input in violation that carries diodes behind a buf_12 beside the pin, which drives the pin and the diodes beside it (run 20's first and second passes: 11 and 1 slew pins at ss).

Open, in `signoff/pending` with its figure, its attempts and its cause:

- trunk layers: 485 trunk wires lie below met4 beyond a pin stub (run 19: 478). The ECO routes the trunk nets with such wire again behind a fence, met1 to met3 closed outside windows of 13.4 um round their pins, but the windows of all those nets together let a net run low between two of its own pins less than 27 um apart or through other nets' windows. A trial with 4 um windows on run 18's database left 81 wires, 33 of them on six nets that it had to route without the fence, and took 86 minutes. Five attempts so far (runs 05, 06 twice, the run 15 trial, run 19).

Weaknesses that the figures carry:

- timing rests on the SRAMs' typical-only Liberty with a 10% derate, so every path through a macro, and the power and IR figures of the macros, are estimates;
- the kit's SRAM LEF gives no antenna gate area, and the project's macro view assumes 0.06 um2 on every SRAM input (`flow/macro_views.py`), so the antenna figures at SRAM pins rest on that assumption; it also makes antenna repair put up to 99 diodes on one SRAM input, which the ECO puts behind a buffer beside the pin where the slew limit breaks;
- the ECO's own checks (no router marker, no open, every changed net routed, copied wires equal to the scratch session's) were each seen to fail once on a damaged input during its development on run 11's database, but the stand-in inputs used for that are not in the repository; the slew fixes of run 20 met only run 20's routed database, and the crash of the scratch session's antenna repair with destroyed diodes (run 20, third pass) was not read;
- `afe_reset_phases` and `axi_reset_phases` show the mid-cycle change only through the bench's internal probes, which `make resets` builds on the RTL; signoff's bench and gatesim runs, which take no define and no hierarchical name, see only their port checks, which the RTL before the mend also passes;
- the template test holds the template within one unit of its segments' mean on average and every sample within three units, since a running average rounded to nearest moves only when a segment sample is half a step away, so a single sample can stay more than one unit off the mean;
- the afe and axi resets are checked in the bench at eight and twenty phases of a cycle, not at every phase, and metastability of the synchronisers is not simulated;
- run 16's routed database has more long detours than run 14's, and why the new placement leaves the gaps between its SRAMs less room was not read;
- CI took 20.8 minutes at 0380248 with the machine to itself, over the 20-minute aim, on the machine of the earlier runs; on this one it takes 14.8 minutes (78b84dd), `make resets` included.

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

`make ci` runs the reference model's self-test and case check, `signoff run signoff/yellowhammer_ssp.toml --only lock,design,bench,coverage,mutants`, the detect latency and four-state checks, the reset-phase check (`make resets`: the bench's three reset-phase tests at three seeds, built with internal probes that require `sample_valid`, `sample_channel`, `sample_data`, `write_enable` and `read_enable` to change only at clk edges), and the flow through detailed placement with its constraint and early sign-off checks on the global placement and the floorplan check on the legalised placement. `.ci/run` calls it.

`make signoff` rebuilds every result from a clean checkout to GDS, runs the project's own checks (detect latency, four-state reset, reset phases, scan shift simulation with its crossed-chain case, floorplan and keep-out, clock slew at every clock pin for each corner and mode, trunk and signal layers) and then the full sign-off with `--record`, and fails at the end if any of them failed. Between detailed routing and the fill cells it runs the ECO stage on the routed database (`flow/eco.tcl`), which writes what it changed to `5_3_eco.rpt` in the flow's reports. From a clean checkout it took 113 minutes on eight threads in run 20's first pass, with CI beside it for part of the time: 82 minutes of flow, 20 of them in the ECO stage, and 31 of checks and sign-off (run 19: 175 minutes).

`make -j4 handoff` builds the views for the chip's top level from the final database into `build/handoff/` (GDS with fill, abstract LEF, netlists with and without supplies, SPEF at ss and ff, the resolved SDC of each mode and corner, Liberty models of the func mode at ss with the end-of-life derates and at ff) and reads each back; `make handoff-doc` copies its generated pin, clock and scan tables into `doc/`. `doc/integration.rst` describes the set. Run 20's set (release 1.3) was built in 3 minutes and every view read back; `doc/` holds its tables.
