# yellowhammer-ssp

yellowhammer-ssp is the spike detector and online template sorter of an implantable neural recording chip. It filters 512 channels of 10-bit samples from the analog front end, detects spikes against a running noise estimate, drives a detect strobe to the stimulation controller within 7 core cycles, and sorts every captured spike against two templates per channel that it learns itself. Sorted spikes leave as two-beat events on a 32-bit stream. Software configures the block and loads or reads templates over AXI4-Lite.

The block is one flat hard macro in sky130hd (`sky130_fd_sc_hd` with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros), timed for 78.125 MHz at ss, 1.60 V, 100 C with end-of-life aging derates.

![layout](runs/layout.png)

The picture shows the routed GDS of run 07 on met3 to met5: template rows 0 and 1 in the south, the state row beside the empty north-east keep-out, the met4 and met5 power straps, and the logic with its routing in the channels between them.

## Status

The block is **not signed off**, and release 1.0 has not been made. RTL is frozen since run 05, with the outline fixed at 2,832 x 2,023 um (core box (10, 10) to (2,822, 2,013) um, keep-out 566.4 um square). Run 07 (record `runs/07-closure-eco.rst`) is the latest run through GDS and a full `make signoff`: SIGNOFF FAIL. It was made with the scripts of commit 19d239c, without the ECO stage, which stopped on its database. Every failing item stands in `signoff/pending` with its figure and cause.

Closed since run 05, and passing in run 07: shift-mode hold (was -1.100 ns), shift port skew (was 1.619 ns against 1.5 ns) and clock slew (0.404 ns worst at ss against 0.5 ns, was 1.262 ns), after afe_clk was matched to clk and hold was repaired in the shift mode as well.

Open, by class:

- routing: in run 07 the trunk was routed in a pass of its own and the detailed router then cut pieces out of 43 trunk nets, which sign-off finds as opens, partial parasitics and Min_Area markers. Commit 476fc9a routes every net in one session again, as run 05 did;
- setup in func at ss: -0.181 ns on 12 clock-gate enables, timed with those open clock nets (run 05: -0.041 ns). The ECO stage (`flow/eco.tcl`) that repairs timing, slew and capacitance on the routed database took run 05's database to +0.116 ns and 436 slew pins in the flow's own timing, but stopped on run 07's (the record gives both causes and the fixes);
- slew (1,688 pins over 1.0 ns at ss) and antennas (24 nets), both at the SRAM address nets that one register drives to up to six macros, with up to 64 diodes on one net;
- signals on met1 to met4 (34 nets reach met5) and the trunk on met4 and met5 (621 lower wires): three attempts each, recorded; the 60 um macro gaps are the cause of the first;
- metal fill was streamed to the wrong layers; the map is corrected (the kit's fill layers 41, 34, 51 and 59 with datatype 28) and not yet signed off.

Timing rests on the SRAMs' typical-only Liberty with a 10% derate, so SRAM paths are estimates.

## Targets and results

| target | specification | measured | run or check |
|---|---|---|---|
| core clock | 12.8 ns at ss, 1.60 V, 100 C with aging derates, extracted | setup WNS -0.181 ns (12 endpoints, clock-gate enables, with 43 clock nets open), hold +0.377 ns at ss, +0.043 ns at ff | sign-off, run 07 (19d239c) |
| shift mode | 20 MHz, hold clean | setup +19.06 ns, hold +0.377 ns at ss, +0.043 ns at ff | sign-off, run 07 (19d239c) |
| detect latency | at most 9 core cycles | 7 cycles, worst of 1,024 strobes | `make latency` (RTL) |
| throughput | 512 samples per frame | 512 | bench run `test=workload` |
| cell count | about 37,000 (limit 74,000) | 35,664 after synthesis; 468,095 um2 of cells at GDS against 312,956 um2 after scan replacement, 49.7% of the core with macros against the frozen 46% | sign-off size and placement, run 07 (19d239c) |
| outline (frozen) | 1.4:1, cells after scan and macros 46% of the core | 2,832 x 2,023 um, 45.97% | run 05 (RTL freeze) |
| north-east keep-out | a fifth of the width, square, empty | 566.4 um square, no cells, rows, straps, wires, pins or fill | floorplan and clock checks, run 07 (19d239c) |
| clk port-register skew | 3% of the period or 500 ps | pass in both modes | sign-off clocks, run 07 (19d239c) |
| clock slew | 0.5 ns at every clock pin, each corner and mode | 0.404 ns worst at ss, 0.253 ns at typical, 0.187 ns at ff, none over, both modes | `scripts/check_clock.py`, run 07 (19d239c) |
| register clock pins | 150 ps at typical | 135 ps in both modes | `scripts/check_clock.py`, sign-off clocks, run 07 (19d239c) |
| clock trunks on met4 and met5 at double width | every net above the leaf drivers | 1,231 nets, 37,686 um on met4 and met5, all at double width; 621 wires lower beyond the pin stubs; 43 nets cut open by the detailed router | `scripts/check_clock.py`, sign-off routing, run 07 (19d239c) |
| signals on met1 to met4 | every signal net | 34 nets reach met5 (25 outside the clock trees) | `scripts/check_clock.py`, `scripts/check_floorplan.py`, run 07 (19d239c) |
| global routing | no overflow | 0 on every layer before repair; after repair 36 edges over by one at one macro edge, none elsewhere | flow check FLW-0747, run 07 (19d239c) |
| static IR drop | 2% per rail | 0.022% on VDD and VSS (0.388 mV), fed at every met5 strap | sign-off ir, run 07 (19d239c) |
| power | | 66.5 mW at the workload, 29.5 mW of it in the clock network (2,240 gates, 1,331 buffers and delay cells) | sign-off power, `scripts/clock_share.py`, run 07 (19d239c) |
| scan | eight chains, every flop | 788 x 7 and 787, 6,303 flops, shift simulation passes, crossed-chain case rejected | `make scan-cases`, run 07 (19d239c) |
| bench | twelve runs pass | pass | sign-off bench, run 07 (19d239c) |
| mutants | at least 85% of the draw and 70% of the control draw | 30 of 30 caught (100%), 20 of 20 control caught (100%) | sign-off mutants, run 07 (19d239c) |
| coverage | 90% of lines and branches | 650 of 652 lines (99.7%), 266 of 269 branches (98.9%) | sign-off coverage, run 07 (19d239c) |
| gate-level bench | every run on both netlists | pass | sign-off gatesim, run 07 (19d239c) |
| equivalence, RTL match, crossings | | pass | sign-off equiv, rtl, crossings, run 07 (19d239c) |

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

`make signoff` rebuilds every result from a clean checkout to GDS, runs the project's own checks (detect latency, four-state reset, scan shift simulation with its crossed-chain case, floorplan and keep-out, clock slew at every clock pin for each corner and mode, trunk and signal layers) and then the full sign-off. It takes about three and a half hours on eight threads: the flow about two and a half, sign-off with the project's checks about one (58 minutes in run 07).

`make -j4 handoff` builds the views for the chip's top level from the final database into `build/handoff/` (GDS with fill, abstract LEF, netlists with and without supplies, SPEF at ss and ff, the resolved SDC of each mode and corner, Liberty models of the func mode at ss with the end-of-life derates and at ff) and reads each back; `make handoff-doc` copies its generated pin, clock and scan tables into `doc/`. `doc/integration.rst` describes the set.
