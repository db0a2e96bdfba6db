#!/bin/bash
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 RESULTS_DIR VIEWS_DIR [STAGE]" >&2
  exit 2
fi
results=$1
views=$2
stage=${3:-6_final}
ihp_results=${IHP_RESULTS:-build/ihp/results/ihp-sg13g2/tnr_ihp/base}
kit=${KIT_DIR:-build/kit}
threads=${THREADS:-2}
parasitics=${PARASITICS:-extract}
: "${PDK_ROOT:?PDK_ROOT is not set}"

cell_libs=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
rcx_rules=$PDK_ROOT/sky130A/libs.tech/openlane
sram_libs="$kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
database=$results/$stage.odb

fail() {
  echo "VIEWS FAIL $*" >&2
  exit 1
}

corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
outputs="tnr_top.gds tnr_top.lef tnr_top.v tnr_top_ihp.v tnr_top_func.sdc tnr_top_shift.sdc"
for corner in $corners; do
  outputs="$outputs tnr_top_$corner.lib tnr_top_$corner.spef"
done

# Old views are removed first, so a failed run leaves none that look current. Only the
# script's own files go, in case the folder holds anything else.
for view in $outputs; do
  rm -f "$views/$view"
done
rm -rf "$views/logs"

# INPUTS
# PARASITICS=placement writes early views of a database that is not routed yet: timing models
# from placement estimates, and neither SPEF nor GDS.
case $parasitics in
  extract) layout=$results/$stage.gds ;;
  placement) layout= ;;
  *) fail "PARASITICS is $parasitics, not extract or placement" ;;
esac
for input in $database $layout $ihp_results/1_2_yosys.v \
  constraints/tnr_func.sdc constraints/tnr_shift.sdc $sram_libs; do
  [ -s "$input" ] || fail "missing input $input"
done
mkdir -p "$views/logs"

session() {
  local step=$1 script=$2
  echo "== $step"
  if ! openroad -no_splash -exit -threads "$threads" "$script" > "$views/logs/$step.log" 2>&1; then
    tail -n 20 "$views/logs/$step.log" >&2
    fail "$step, see $views/logs/$step.log"
  fi
  grep '^VIEWS DONE' "$views/logs/$step.log" || fail "$step ended early, see $views/logs/$step.log"
}

# GDS AND REFERENCE NETLIST
if [ -n "$layout" ]; then
  cp "$layout" "$views/tnr_top.gds"
fi
cp "$ihp_results/1_2_yosys.v" "$views/tnr_top_ihp.v"

# ABSTRACT AND NETLIST
VIEWS_DB=$database VIEWS_DIR=$views session physical scripts/views_physical.tcl

# CONSTRAINTS
for mode in func shift; do
  VIEWS_DB=$database VIEWS_MODE=$mode VIEWS_SDC=constraints/tnr_$mode.sdc VIEWS_DIR=$views \
    VIEWS_LIBS="$cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_libs" \
    session "sdc_$mode" scripts/views_sdc.tcl
done

# TIMING MODELS AND PARASITICS
# One session a corner: with several corners loaded, every model would get the slow corner's
# clock-to-output. Each corner takes the kit's extraction rules of its own RC corner.
# The SRAMs have a typical Liberty only, which every corner reads.
for corner in $corners; do
  case $corner in
    ss_*) rules=max ;;
    tt_*) rules=nom ;;
    ff_*) rules=min ;;
  esac
  rules=$rcx_rules/rules.openrcx.sky130A.$rules.calibre
  [ -s "$rules" ] || fail "missing extraction rules $rules"
  VIEWS_DB=$database VIEWS_CORNER=$corner VIEWS_RCX_RULES=$rules VIEWS_PARASITICS=$parasitics \
    VIEWS_SDC=constraints/tnr_func.sdc \
    VIEWS_DIR=$views VIEWS_LIBS="$cell_libs/sky130_fd_sc_hd__$corner.lib $sram_libs" \
    session "corner_$corner" scripts/views_corner.tcl
done

# CHECK
for view in $outputs; do
  case $parasitics:$view in
    placement:*.spef | placement:*.gds) continue ;;
  esac
  [ -s "$views/$view" ] || fail "no $views/$view"
done
if [ "$parasitics" = extract ]; then
  echo "VIEWS PASS $database into $views"
else
  echo "VIEWS EARLY $database into $views, placement parasitics, no SPEF or GDS"
fi
