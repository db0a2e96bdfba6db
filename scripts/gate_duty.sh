#!/usr/bin/env bash
# Share of the workload's clk cycles that each clock gate passes, from the RTL on the locked bench.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${GATE_DUTY_OUT:-build/power}
jobs=${GATE_DUTY_JOBS:-4}
duty=$out/gate_duty.txt

fail() {
  echo "GATE-DUTY FAIL $1"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

mkdir -p "$out"
rm -rf "$out/obj" "$duty"

# DESIGN FILES
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
[ -n "$files" ] || fail "design.json lists no files"

# SRAM MODELS
# The OpenRAM models print every access. The run-time copies set VERBOSE to 0 and must differ
# from the kit files in that line only.
models=()
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  source_model=$macros/$macro.v
  copy=$out/$macro.v
  [ -f "$source_model" ] || fail "missing $source_model"
  sed 's/^\( *parameter VERBOSE = \)1 ;/\10 ;/' "$source_model" > "$copy"
  [ "$(diff "$source_model" "$copy" | grep -c '^[<>]')" = 2 ] \
    || fail "the copy of $macro does not differ from the kit file in VERBOSE alone"
  models+=("$copy")
done

# BUILD AND RUN
# shellcheck disable=SC2086
timeout 900 verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module tnr_tb -Mdir "$out/obj" -o tnr_tb \
  tb/tnr_tb.sv $files tests/power/sky130_clock_gate_duty.v "${models[@]}" \
  > "$out/build.log" 2>&1 || fail "build failed, see $out/build.log"
timeout 600 "$out/obj/tnr_tb" +test=workload > "$out/sim.log" 2>&1 || fail "simulation failed, see $out/sim.log"
grep -qx 'BENCH PASS' "$out/sim.log" || fail "the workload did not pass, see $out/sim.log"

# Instance names as in the flat netlist: hierarchy separated by '/' and without the bench's prefix.
grep '^GATE ' "$out/sim.log" | sed 's/^GATE tnr_tb\.dut\./GATE /' > "$duty"
gates=$(grep -c '^GATE ' "$duty")
[ "$gates" -gt 0 ] || fail "no clock gate reported its cycles"
awk '$4 == 0 { bad++ } END { exit bad > 0 }' "$duty" || fail "a clock gate saw no clock cycle"
echo "GATE-DUTY PASS $gates clock gates, $(awk '{ s += $3 / $4 } END { printf "%.3f", s / NR }' "$duty") mean share"
