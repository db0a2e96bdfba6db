#!/bin/bash
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 VIEWS_DIR" >&2
  exit 2
fi
views=$1
scripts=$(dirname "$0")
kit=${KIT_DIR:-build/kit}
logs=${VIEWS_CHECK_LOGS:-$views/logs}
limit=${VIEWS_CHECK_SECONDS:-600}
python=${PYTHON_EXE:-python3}

fail() {
  echo "VIEWS-CHECK FAIL $*"
  exit 1
}

# TOOLS AND INPUTS
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v sta > /dev/null || fail "sta not found"
command -v timeout > /dev/null || fail "timeout not found"
"$python" -c "import klayout.db" 2> /dev/null || fail "$python has no klayout module"
cell_libs=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
sram_libs="$kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
for lib in $sram_libs; do
  [ -s "$lib" ] || fail "missing input $lib"
done
for corner in $corners; do
  [ -s "$cell_libs/sky130_fd_sc_hd__$corner.lib" ] || fail "missing input $cell_libs/sky130_fd_sc_hd__$corner.lib"
done

# VIEWS
views_list="tnr_top.gds tnr_top.lef tnr_top.v tnr_top_ihp.v tnr_top_func.sdc tnr_top_shift.sdc"
for corner in $corners; do
  views_list="$views_list tnr_top_$corner.lib tnr_top_$corner.spef"
done
missing=0
for view in $views_list; do
  if [ ! -s "$views/$view" ]; then
    echo "VIEWS-CHECK FAIL file $view: missing or empty in $views"
    missing=$((missing + 1))
  fi
done
[ $missing -eq 0 ] || fail "$missing views missing or empty in $views"
echo "VIEWS-CHECK ok files: all $(echo $views_list | wc -w) views present and non-empty in $views"
mkdir -p "$logs" || fail "cannot write $logs"

# PHYSICAL VIEWS AND NETLISTS
timeout "$limit" "$python" "$scripts/check_views.py" "$views" > "$logs/check_physical.log" 2>&1

# TIMING VIEWS
# One session a corner, with its own cell Liberty, and one for the shift constraints. Each takes
# one thread, so the four together stay within four.
sessions="$corners shift"
for session in $sessions; do
  case $session in
    shift) corner=ss_100C_1v60 mode=shift ;;
    *) corner=$session mode=func ;;
  esac
  VIEWS_CHECK_DIR=$views VIEWS_CHECK_CORNER=$corner VIEWS_CHECK_MODE=$mode \
    VIEWS_CHECK_LIBS="$cell_libs/sky130_fd_sc_hd__$corner.lib $sram_libs" \
    timeout "$limit" sta -no_init -no_splash -threads 1 -exit "$scripts/check_views.tcl" \
    > "$logs/check_$session.log" 2>&1 &
done
wait

# RESULT
failed=0
checks=1
for session in physical $sessions; do
  log=$logs/check_$session.log
  grep -E '^VIEWS-CHECK (ok|FAIL) ' "$log"
  checks=$((checks + $(grep -cE '^VIEWS-CHECK (ok|FAIL) ' "$log")))
  failed=$((failed + $(grep -c '^VIEWS-CHECK FAIL ' "$log")))
  if ! grep -q '^VIEWS-CHECK DONE ' "$log"; then
    echo "VIEWS-CHECK FAIL session $session ended early, see $log"
    tail -n 5 "$log"
    failed=$((failed + 1))
  fi
done
[ $failed -eq 0 ] || fail "$failed of $checks checks in $views, logs in $logs"
echo "VIEWS-CHECK PASS $checks checks in $views"
