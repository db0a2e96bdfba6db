#!/usr/bin/env bash
# Four-state Icarus simulation of tnr_top: no control output may be unknown after reset.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/fourstate
log=$out/fourstate.log
mkdir -p "$out"
rm -f "$log" "$out/tnr_fourstate.vvp"

fail() {
  echo "FOURSTATE FAIL $1"
  exit 1
}

# TOOLS AND KIT
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
            "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
  [ -f "$file" ] || fail "missing $file"
done

# DESIGN FILES
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
[ -n "$files" ] || fail "design.json lists no files"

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
# The bench comes first, so its timescale also holds for the models, which have none.
# shellcheck disable=SC2086
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s tnr_fourstate_tb -o "$out/tnr_fourstate.vvp" \
  tests/fourstate/tnr_fourstate_tb.sv $files \
  -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" "${models[@]}" \
  > "$out/compile.log" 2>&1 || fail "compilation failed, see $out/compile.log"

# SIMULATE
timeout 900 vvp -n "$out/tnr_fourstate.vvp" > "$log" 2>&1 || fail "simulation failed or timed out, see $log"

verdict=$(tail -n 1 "$log")
case "$verdict" in
  "FOURSTATE PASS")
    echo "$verdict"
    ;;
  "FOURSTATE FAIL "*)
    echo "$verdict"
    exit 1
    ;;
  *)
    fail "no verdict at the end of $log"
    ;;
esac
