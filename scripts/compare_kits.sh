#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

sky130_netlist=${1:-build/tnr/results/sky130hd/tnr/base/6_final.v}
ihp_netlist=${2:-build/ihp/results/ihp-sg13g2/tnr_ihp/base/1_2_yosys.v}
out=${COMPARE_KITS_OUT:-build/compare-kits}
jobs=${COMPARE_KITS_JOBS:-3}
build_limit=${COMPARE_KITS_BUILD_SECONDS:-900}
run_limit=${COMPARE_KITS_RUN_SECONDS:-600}
tests=${COMPARE_KITS_TESTS:-workload}

fail() {
  echo "COMPARE-KITS FAIL $1"
  exit 1
}

# TOOLS AND KITS
for tool in verilator yosys awk timeout cmp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

sky130_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sky130_macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
ihp_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ihp_macros=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ihp_core=$ihp_macros/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
for file in "$sky130_netlist" "$ihp_netlist" "$sky130_lib" "$ihp_lib" "$ihp_core" \
            tb/tnr_tb.sv tests/kits/tnr_kits_tb.sv tests/kits/sky130_clock_gate.v tests/kits/ihp_clock_gate.v \
            $(for test in $tests; do echo "tests/cases/$test/count.memh"; done); do
  [ -s "$file" ] || fail "missing or empty $file"
done

mkdir -p "$out"

# NETLIST COPY
# Physical cells without connections (taps, fill) have no model, so the run-time copy leaves
# them out.
copy_netlist() {
  local source=$1 copy=$2
  awk '/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ *\(\); *$/ { dropped++; next } { print }
       END { print dropped + 0 > "/dev/stderr" }' "$source" > "$copy" 2> "$copy.dropped" \
    || fail "cannot copy $source"
  grep -q '^module tnr_top' "$copy" || fail "no module tnr_top in $source"
}

# CELL MODELS
# Every cell with a function in the typical Liberty becomes a zero-delay model. The clock gates
# have only a state table there and come from tests/kits.
cell_models() {
  local lib=$1 models=$2
  TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $lib; write_verilog -noattr $models" \
    > "$models.log" 2>&1 || fail "yosys could not read $lib, see $models.log"
  grep -q '^module' "$models" || fail "no cell models from $lib"
}

# SKY130 SRAM MODELS
# The OpenRAM models print every access. A run-time copy with VERBOSE set to 0 is simulated, and
# it must differ from the kit file in that line only.
sky130_sram_models() {
  local dir=$1 macro source_model copy
  for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    source_model=$sky130_macros/$macro.v
    copy=$dir/$macro.v
    [ -f "$source_model" ] || fail "missing $source_model"
    sed 's/^\( *parameter VERBOSE = \)1 ;/\10 ;/' "$source_model" > "$copy"
    [ "$(diff "$source_model" "$copy" | grep -c '^[<>] *parameter VERBOSE = [01] ;')" = 2 ] \
      && [ "$(diff "$source_model" "$copy" | grep -c '^[<>]')" = 2 ] \
      || fail "the copy of $macro does not differ from the kit file in VERBOSE alone"
    files+=("$copy")
  done
}

# BUILD AND RUN
# Verilator runs the netlist two-state from a random start with a fixed seed, so both kits see
# the same stimulus and only reset can bring their registers and memories to a known state.
simulate() {
  local kit=$1 netlist=$2 dir=$out/$1 start
  files=()
  rm -rf "$dir"
  mkdir -p "$dir"

  copy_netlist "$netlist" "$dir/netlist.v"
  case "$kit" in
    sky130)
      cell_models "$sky130_lib" "$dir/cells.v"
      sky130_sram_models "$dir"
      files+=(tests/kits/sky130_clock_gate.v)
      ;;
    ihp)
      cell_models "$ihp_lib" "$dir/cells.v"
      for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
        [ -f "$ihp_macros/$macro.v" ] || fail "missing $ihp_macros/$macro.v"
        files+=("$ihp_macros/$macro.v")
      done
      files+=("$ihp_core" tests/kits/ihp_clock_gate.v)
      ;;
  esac

  start=$(date +%s)
  timeout "$build_limit" verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --x-assign unique --x-initial unique \
    --top-module tnr_kits_tb -Mdir "$dir/obj" -o tnr_kits_tb \
    tests/kits/tnr_kits_tb.sv tb/tnr_tb.sv "$dir/netlist.v" "$dir/cells.v" "${files[@]}" \
    > "$dir/build.log" 2>&1 || fail "$kit build failed or timed out after $build_limit s, see $dir/build.log"
  echo "$kit build $(( $(date +%s) - start )) s" >> "$out/times.txt"

  for test in $tests; do
    mkdir -p "$dir/$test"
    start=$(date +%s)
    timeout "$run_limit" "$dir/obj/tnr_kits_tb" +test="$test" +record="$dir/$test/streams.txt" \
      +verilator+rand+reset+2 +verilator+seed+5 > "$dir/$test/sim.log" 2>&1
    local status=$?
    echo "$kit run $test $(( $(date +%s) - start )) s" >> "$out/times.txt"
    [ "$status" != 124 ] || fail "$kit simulation of $test timed out after $run_limit s, see $dir/$test/sim.log"
    # A failing bench ends with a non-zero status, which the verdicts below report.
    echo "$status" > "$dir/$test/status"
  done
}

rm -f "$out/times.txt"
echo "sky130 netlist $sky130_netlist"
echo "IHP netlist $ihp_netlist"
simulate sky130 "$sky130_netlist"
simulate ihp "$ihp_netlist"

# VERDICTS AND RECORDS
# Each test is judged on its own, and the first failure of each is printed.
declare -A latency
failures=()
summary=()
for test in $tests; do
  test_failures=()
  for kit in sky130 ihp; do
    log=$out/$kit/$test/sim.log
    record=$out/$kit/$test/streams.txt
    # Verilator adds its own report after the bench's verdict.
    [ "$(grep -cx 'BENCH PASS' "$log")" = 1 ] && ! grep -qE '^(BENCH FAIL|%Error|%Fatal)|Assertion failed' "$log" \
      && [ "$(cat "$out/$kit/$test/status")" = 0 ] \
      || test_failures+=("$kit bench: $(grep -m 1 -E '^(MISMATCH|BENCH FAIL|%Error|%Fatal)|Assertion failed' "$log" \
                                        || echo "no verdict in $log")")
    [ -s "$record" ] || fail "$kit wrote no stream record for $test"
    # Every recorded pair must also have been timed by the bench, all at one latency.
    latency[$kit]=$(awk '$1 == "pix" { pairs++ } $1 == "latency" && $2 == $3 && $5 == pairs { print $2 }' "$record")
    [ -n "${latency[$kit]}" ] \
      || test_failures+=("$kit latency: $(grep '^latency' "$record" || echo 'not recorded') for $(grep -c '^pix ' "$record") recorded pairs")
  done

  sky130_record=$out/sky130/$test/streams.txt
  ihp_record=$out/ihp/$test/streams.txt
  pairs=$(grep -c '^pix ' "$sky130_record")
  beats=$(grep -c '^wb ' "$sky130_record")
  [ "$pairs" -gt 0 ] && [ "$beats" -gt 0 ] || test_failures+=("sky130 record holds $pairs pairs and $beats beats")
  grep -q '^total ' "$sky130_record" && grep -q '^total ' "$ihp_record" \
    || test_failures+=("a record has no total line, so the run did not end cleanly")

  # The first differing line is printed from both records.
  if ! cmp -s "$sky130_record" "$ihp_record"; then
    line=$(awk 'NR == FNR { first[FNR] = $0; count = FNR; next }
                FNR > count || first[FNR] != $0 { print FNR; found = 1; exit }
                END { if (!found) print FNR + 1 }' "$sky130_record" "$ihp_record")
    test_failures=("record line $line: sky130 '$(sed -n "${line}p" "$sky130_record")' ihp '$(sed -n "${line}p" "$ihp_record")'" \
                   "${test_failures[@]}")
  fi

  if [ "${#test_failures[@]}" -gt 0 ]; then
    echo "COMPARE-KITS FAIL $test: ${test_failures[0]}"
    for failure in "${test_failures[@]:1}"; do
      echo "also: $failure"
    done
    failures+=("$test")
  else
    summary+=("$test: $pairs pixel pairs and $beats write-back beats identical, latency one line plus ${latency[sky130]} cycles on sky130 and ${latency[ihp]} on IHP")
    echo "COMPARE-KITS PASS ${summary[-1]}"
  fi
done

[ "${#failures[@]}" = 0 ] || fail "${failures[*]}"
echo "COMPARE-KITS PASS ${summary[*]}"
