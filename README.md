# yellowhammer-ssp

yellowhammer-ssp is the spike detector and online template sorter of an implantable neural recording chip. It filters 512 channels of 10-bit samples from the analog front end, detects spikes against a running noise estimate, drives a detect strobe to the stimulation controller within 7 core cycles, and sorts every captured spike against two templates per channel that it learns itself. Sorted spikes leave as two-beat events on a 32-bit stream. Software configures the block and loads or reads templates over AXI4-Lite.

The block is one flat hard macro in sky130hd (`sky130_fd_sc_hd` with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros), timed for 78.125 MHz at ss, 1.60 V, 100 C with end-of-life aging derates.

![layout](runs/layout.png)

The picture shows the routed GDS of run 09, the release run, on met3 to met5: template rows 0 and 1 in the south, the state row beside the empty north-east keep-out, the met4 and met5 power straps, and the logic with its routing in the channels between them.

## Targets and results

Every figure is from run 09, `make signoff` from a clean checkout of commit d3d6d1d with `build/` empty (record `runs/09-release.rst`, sign-off figures `runs/signoff.csv`), unless the row names another run.

| target | specification | measured | check, run 09 (d3d6d1d) |
|---|---|---|---|
| core clock, func | 12.8 ns at ss, 1.60 V, 100 C with aging derates, extracted | setup +0.003 ns at ss (u_regs/enable to a clock-gate enable in u_capture), +3.835 ns at typical, +4.521 ns at ff; hold +0.460 ns at ss, +0.231 ns at typical, +0.061 ns at ff | sign-off slack |
| shift mode | 20 MHz, hold clean | setup +19.103 ns at ss; hold +0.500 ns at ss, +0.231 ns at typical, +0.098 ns at ff | sign-off slack |
| detect latency | at most 9 core cycles | 7 cycles, worst of 1,024 strobes | `make latency` (RTL) |
| throughput | 512 samples per frame | 512 | sign-off bench, run `test=workload` |
| cell count | about 37,000 (limit 74,000) | 35,664 after synthesis; 468,776 um2 of cells at GDS against 312,956 um2 after scan replacement, 49.7% of the core with macros against the frozen 46% | sign-off size and placement |
| outline (frozen) | 1.4:1, cells after scan and macros 46% of the core | 2,832 x 2,023 um | sign-off goals; run 05 (RTL freeze) for the 45.97% |
| north-east keep-out | a fifth of the width, square, empty | 566.4 um square, no cells, rows, straps, wires, pins or fill | floorplan and clock checks; hand-off GDS check |
| clk port-register skew | 3% of the period or 500 ps | 0.448 ns | sign-off clocks |
| clock slew | 0.5 ns at every clock pin, each corner and mode | 0.410 ns worst at ss, 0.265 ns at typical, 0.199 ns at ff, none over, 13,498 pins in both modes | `scripts/check_clock.py` |
| register clock pins | 150 ps at typical | 138 ps | sign-off clocks |
| data slew and capacitance | 1.0 ns; the cells' capacitance limits | **1,746 pins over 1.0 ns at ss** (worst 1.974 ns), 73 at typical; **2 pins over capacitance** (394.2 fF against 353.4 fF) | sign-off electrical (open) |
| antennas | none | **8 nets**, all at SRAM input pins | sign-off antenna (open) |
| clock trunks on met4 and met5 at double width | every net above the leaf drivers | 1,230 nets, 39,205 um on met4 and met5, all at double width; **603 wires lower** beyond the pin stubs | `scripts/check_clock.py` (open) |
| signals on met1 to met4 | every signal net | **44 nets reach met5** (33 by the floorplan check's count) | `scripts/check_clock.py`, `scripts/check_floorplan.py` (open) |
| routing, DRC, LVS | no marker | 0 router markers, DRC and LVS pass with the fill in the GDS | sign-off routing, drc, lvs |
| global routing | no overflow | 14 edges over by one at macro edges after repair, none elsewhere, 0 router markers after detailed routing | flow check FLW-0747 |
| static IR drop | 2% per rail | 0.022% on VDD and VSS (0.388 mV), fed at every met5 strap | sign-off ir |
| power | | 66.9 mW at the workload, 29.9 mW of it in the clock network (2,240 gates, 1,331 buffers and delay cells; 18.5% of the standard-cell area) | sign-off power, `scripts/clock_share.py` |
| scan | eight chains, every flop | 788 x 7 and 787, 6,303 flops, shift simulation passes through every chain, crossed-chain case rejected | `make scan-cases` |
| bench | twelve runs pass | pass, on the RTL and on both netlists | sign-off bench and gatesim |
| mutants | at least 85% of the draw and 70% of the control draw | 30 of 30 counted caught (32 drawn, 1 set aside by rule, 1 equivalent), 20 of 20 control caught | sign-off mutants |
| coverage | 90% of lines and branches | 650 of 652 lines (99.7%), 266 of 269 branches (98.9%) | sign-off coverage |
| equivalence, RTL match, crossings, structure | | pass | sign-off equiv, rtl, crossings, structure |
| CI | 20 minutes on a clean clone | 12.1 min at commit 82d1580, 14.0 min at 5744413 with a flow run beside it, with an empty HOME | `.ci/run` |

## Status

**Release 1.0 is commit d3d6d1d, and the block is not signed off.** Its `make signoff` from a clean checkout (run 09, 109 minutes on eight threads while other runs shared the machine) gave:

```
SIGNOFF FAIL yellowhammer_ssp (not signed off): 26 passed; failed: slack; open: antenna, electrical;
not applicable: lock, frozen, rebuilt, levels, record
```

The slack group failed only on the pending row for run 08's setup miss, which the release commit still carried and which nothing failed under: setup and hold pass at every corner in both modes. The row is gone since; on run 09's build `signoff run --only slack,antenna,electrical` with the current `signoff/pending` gives slack PASS. Commits after d3d6d1d change records, documents, `signoff/pending` and the hand-off GDS check only, not the design or the flow's stages, except that commit 2db91d4 tried a wire-length limit that 8d51455 took out again.

Closed, and passing in run 09: setup at ss (was -0.058 ns in run 08, -0.181 ns in run 07), the opens and markers of the trunk routed in a pass of its own (every net now routes in one session), metal fill in the GDS and with it DRC and LVS, read-data capacitance at the SRAM pins, clock slew at every clock pin, shift-mode hold and port skew, parasitics, IR drop and every function, coverage and mutant check.

Open, each in `signoff/pending` with its figure, its attempts and its cause:

- electrical: 1,746 pins over the 1.0 ns slew limit at ss, on long nets that cross a macro row and carry up to 66 antenna diodes, and 2 address buffers of `u_tmpl_2` over their capacitance limit. Buffers at the SRAM pins (run 06) and every wire over 500 um buffered at the clock tree (run 10) both overflowed global routing; the ECO's repair on the routed database (run 08) reworked clock wiring; wires over 700 um buffered on the global routes (run 11, a trial) left 742 slew pins and 5 antenna nets but setup at -0.145 ns, and are not in the flow;
- antenna: 8 nets at SRAM input pins after four rounds of repair on the detailed routes, six of them on met5 down to an address pin;
- signal layers: 44 nets reach met5, and trunk layers: 603 trunk wires below met4 beyond a pin stub; three attempts each (runs 05 to 07). With met4 closed over the SRAMs, the 60 um macro gaps are the cause, and wider gaps are the change the floorplan needs;
- the ECO stage: `flow/eco.tcl` stays in the flow with its hook empty. On run 08's routed database its detailed routing reworked 143 clock nets and made setup worse (-0.474 ns), so the last fixes are not made by an ECO on the routed database.

Weaknesses that the figures carry:

- setup at ss passes by 3 ps in run 09, so a small change in placement or routing can turn it;
- timing rests on the SRAMs' typical-only Liberty with a 10% derate, so every path through a macro, and the power and IR figures of the macros, are estimates;
- the kit's SRAM LEF gives no antenna gate area, and the project's macro view assumes 0.06 um2 on every SRAM input (`flow/macro_views.py`), so the antenna figures at SRAM pins rest on that assumption.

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

`make ci` runs the reference model's self-test and case check, `signoff run signoff/yellowhammer_ssp.toml --only lock,design,bench,coverage,mutants`, the detect latency and four-state checks, and the flow through global placement with its constraint, floorplan and early sign-off checks. `.ci/run` calls it.

`make signoff` rebuilds every result from a clean checkout to GDS, runs the project's own checks (detect latency, four-state reset, scan shift simulation with its crossed-chain case, floorplan and keep-out, clock slew at every clock pin for each corner and mode, trunk and signal layers) and then the full sign-off with `--record`, and fails at the end if any of them failed. It took 91 minutes on eight threads in run 08 with the machine to itself and 109 minutes in run 09 with other runs beside it: about 75 minutes of flow and 30 of checks and sign-off.

`make -j4 handoff` builds the views for the chip's top level from the final database into `build/handoff/` (GDS with fill, abstract LEF, netlists with and without supplies, SPEF at ss and ff, the resolved SDC of each mode and corner, Liberty models of the func mode at ss with the end-of-life derates and at ff) and reads each back; `make handoff-doc` copies its generated pin, clock and scan tables into `doc/`. `doc/integration.rst` describes the set. Run 09's set was built in 4 minutes 20 seconds.
