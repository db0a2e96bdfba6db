#!/bin/bash
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 GOOD_VIEWS_DIR WORK_DIR" >&2
  exit 2
fi
good=$1
links=$(cd "$good" && pwd) || exit 2
work=$2
check=$(cd "$(dirname "$0")/../.." && pwd)/scripts/check_views.sh
python=${PYTHON_EXE:-python3}

fail() {
  echo "VIEWS-TEST FAIL $*"
  exit 1
}

# Every bad copy links to the good views and replaces one file of its own.
copy_views() {
  local copy=$work/$1
  rm -rf "$copy"
  mkdir -p "$copy"
  for view in "$links"/tnr_top*; do
    ln -s "$view" "$copy/$(basename "$view")"
  done
  echo "$copy"
}

expect_fail() {
  local name=$1 pattern=$2
  local log=$work/$name.log
  if VIEWS_CHECK_LOGS=$work/$name.logs "$check" "$work/$name" > "$log" 2>&1; then
    fail "$name passed the check, see $log"
  fi
  grep -q -- "$pattern" "$log" || fail "$name failed without \"$pattern\", see $log"
  echo "VIEWS-TEST ok $name: $(grep -m 1 -- "$pattern" "$log" | cut -c 1-200)"
}

mkdir -p "$work"

# GOOD COPY
VIEWS_CHECK_LOGS=$work/good.logs "$check" "$good" > "$work/good.log" 2>&1 \
  || fail "the good views fail the check, see $work/good.log"
echo "VIEWS-TEST ok good: $(tail -n 1 "$work/good.log")"

# LEF WITHOUT ONE PIN
copy=$(copy_views lef_pin)
rm "$copy/tnr_top.lef"
awk '$1 == "PIN" && $2 == "pix_out_data[3]" { skip = 1 } !skip { print } $1 == "END" && $2 == "pix_out_data[3]" { skip = 0 }' \
  "$good/tnr_top.lef" > "$copy/tnr_top.lef"
expect_fail lef_pin "VIEWS-CHECK FAIL lef pins"

# GDS WITHOUT ONE PIN LABEL
copy=$(copy_views gds_label)
rm "$copy/tnr_top.gds"
"$python" - "$good/tnr_top.gds" "$copy/tnr_top.gds" <<'EOF' || fail "cannot write the GDS copy"
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for index in layout.layer_indexes():
    doomed = [shape for shape in top.shapes(index).each(kdb.Shapes.STexts) if shape.text_string == "pix_in_sof"]
    for shape in doomed:
        top.shapes(index).erase(shape)
layout.write(sys.argv[2])
EOF
expect_fail gds_label "VIEWS-CHECK FAIL gds pin labels"

# LIBERTY WITHOUT ONE PORT
copy=$(copy_views lib_pin)
rm "$copy/tnr_top_ss_100C_1v60.lib"
awk '/^ *pin\("pix_in_valid"\)/ { skip = 1; depth = 0 }
     skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next }
     { print }' "$good/tnr_top_ss_100C_1v60.lib" > "$copy/tnr_top_ss_100C_1v60.lib"
expect_fail lib_pin "VIEWS-CHECK FAIL liberty ss_100C_1v60 pins"

# EMPTY SPEF
copy=$(copy_views empty_spef)
rm "$copy/tnr_top_tt_025C_1v80.spef"
: > "$copy/tnr_top_tt_025C_1v80.spef"
expect_fail empty_spef "VIEWS-CHECK FAIL file tnr_top_tt_025C_1v80.spef"

# MISSING SDC
copy=$(copy_views missing_sdc)
rm "$copy/tnr_top_shift.sdc"
expect_fail missing_sdc "VIEWS-CHECK FAIL file tnr_top_shift.sdc"

# IHP NETLIST WITH A RENAMED PORT
copy=$(copy_views ihp_port)
rm "$copy/tnr_top_ihp.v"
sed 's/\bapb_pslverr\b/apb_perror/g' "$good/tnr_top_ihp.v" > "$copy/tnr_top_ihp.v"
expect_fail ihp_port "VIEWS-CHECK FAIL ihp netlist"

echo "VIEWS-TEST PASS every bad copy of $good failed"
