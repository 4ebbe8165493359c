#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/resets}
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The kit's SRAM model prints every access unless VERBOSE is cleared, so a run-time copy clears it.
sram=$out/sram_model.v
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$sram"

# The bench's internal probes watch the RTL signals that a running domain samples from a reset
# copy, so this build is of the RTL only. The runs are short, so the C++ is built unoptimised.
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DSSP_INTERNAL_PROBES -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$out/obj" --top-module ssp_tb -o bench \
  "$sram" tests/latency/clock_gate_model.sv $files tb/ssp_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "RESETS FAIL: the bench did not build"; exit 1; }

# RUNS
status=0
for test in core_reset_phases afe_reset_phases axi_reset_phases core_reset_order; do
  for seed in 1 2 3; do
    log=$out/$test.$seed.log
    "$out/obj/bench" +test=$test +seed=$seed +period_ns=12.8 > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|ERROR" "$log"; then
      echo "RESETS $test seed $seed: pass"
    else
      echo "RESETS $test seed $seed: fail"
      grep -m 3 "ERROR\|BENCH FAIL" "$log" || tail -3 "$log"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "RESETS PASS"
else
  echo "RESETS FAIL"
fi
exit $status
