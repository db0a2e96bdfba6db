#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/tnr/results/sky130hd/tnr/base/6_final.v}
[[ "$netlist" = /* ]] || netlist=$PWD/$netlist
cd "$root"

out=${SCAN_SHIFT_OUT:-build/scan-shift/$(basename "$netlist" .v)}
seconds=${SCAN_SHIFT_SECONDS:-1200}
log=$out/simulation.log
mkdir -p "$out"
rm -f "$log" "$out/chains.svh" "$out/scan_shift.vvp"

fail() {
  echo "SCAN-SHIFT FAIL $1"
  exit 1
}

# TOOLS, KIT AND NETLIST
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
            "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
  [ -f "$file" ] || fail "missing $file"
done
[ -s "$netlist" ] || fail "missing netlist $netlist"

# CHAINS
# The lengths come from the netlist. A chain whose trace is broken keeps a FAIL line of its own.
python3 tests/scan/trace_chains.py "$netlist" "$out/chains.svh" > "$out/trace.log" 2>&1 \
  || fail "cannot trace the chains of $netlist, see $out/trace.log"

# SRAM MODELS
# Icarus 13 rejects the OpenRAM models because they read the array mem in a $display before
# declaring it. A run-time copy with the declaration moved ahead of the first always block is
# simulated instead, and the copy must differ from the kit file by that one line only.
declaration='reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];'
models=()
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  source_model=$macros/$macro.v
  copy=$out/$macro.v
  [ "$(grep -cxF "$declaration" "$source_model")" = 1 ] || fail "unexpected mem declaration in $source_model"
  awk -v line="$declaration" '
    $0 == line { next }
    /^  always @\(posedge clk0\)/ && !moved { print line; moved = 1 }
    { print }
  ' "$source_model" > "$copy"
  cmp -s <(sort "$source_model") <(sort "$copy") || fail "the copy of $macro differs from the kit file"
  [ "$(grep -nxF "$declaration" "$copy" | cut -d: -f1)" -lt "$(grep -n 'posedge clk0' "$copy" | head -1 | cut -d: -f1)" ] \
    || fail "mem declaration not moved in the copy of $macro"
  models+=(-l "$copy")
done

# COMPILE
# Only the flops and latches of the kit's models carry UNIT_DELAY, so the clock tree has no delay
# and every clock-to-Q is 1 ns. That keeps shift free of races between tree branches.
timeout 600 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$out" -s tnr_scan_shift_tb -o "$out/scan_shift.vvp" \
  tests/scan/tnr_scan_shift_tb.sv "$netlist" \
  -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" "${models[@]}" \
  > "$out/compile.log" 2>&1 || fail "compilation failed, see $out/compile.log"

# SIMULATE
timeout "$seconds" vvp -n "$out/scan_shift.vvp" > "$log" 2>&1 \
  || fail "simulation failed or ran past $seconds s, see $log"

# VERDICT
# Exactly one line for each of the eight chains and a last line, or the run has failed.
grep -E '^SCAN-SHIFT (PASS|FAIL) ' "$log" > "$out/verdict.txt" || true
status=0
for chain in 0 1 2 3 4 5 6 7; do
  line=$(grep -E "^SCAN-SHIFT (PASS|FAIL) chain $chain: " "$out/verdict.txt" || true)
  [ "$(printf '%s' "$line" | grep -c .)" = 1 ] || fail "no single line for chain $chain in $log"
  echo "$line"
  case "$line" in
    "SCAN-SHIFT PASS "*) ;;
    *) status=1 ;;
  esac
done
last=$(tail -n 1 "$out/verdict.txt")
case "$last" in
  "SCAN-SHIFT PASS "[0-9]*" chains, "*)
    [ "$status" = 0 ] || fail "a chain failed under a passing last line in $log"
    echo "$last"
    ;;
  "SCAN-SHIFT FAIL "*)
    echo "$last"
    exit 1
    ;;
  *)
    fail "no verdict at the end of $log"
    ;;
esac
