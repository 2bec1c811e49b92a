#!/usr/bin/env bash
# ============================================================================
# compare_views.sh  Pins and outline of two hand-off view sets
# ============================================================================
# Usage: scripts/compare_views.sh REFERENCE_FOLDER FOLDER
# An ECO release must keep the pins and the outline of the release it
# patches: the pin tables (from scripts/pin_table.py) must agree row by row
# and the LEF's SIZE and PIN lists must be equal.
set -uo pipefail
reference=${1:?reference folder}
candidate=${2:?folder}

fail() {
  echo "VIEWS FAIL: $*"
  exit 1
}

for folder in "$reference" "$candidate"; do
  for file in m2l.lef m2l_pins.csv; do
    [ -s "$folder/$file" ] || fail "$folder/$file is missing or empty"
  done
done

rows() {
  grep -v '^#' "$1/m2l_pins.csv"
}
[ "$(rows "$reference" | wc -l)" -gt 1 ] || fail "no pin rows in $reference/m2l_pins.csv"
diff <(rows "$reference") <(rows "$candidate") > /dev/null \
  || fail "pin tables differ: $(diff <(rows "$reference") <(rows "$candidate") | grep -c '^[<>]') rows"

size() {
  grep -m1 '^ *SIZE ' "$1/m2l.lef"
}
[ -n "$(size "$reference")" ] || fail "no SIZE in $reference/m2l.lef"
[ "$(size "$reference")" = "$(size "$candidate")" ] \
  || fail "outline differs: $(size "$reference") against $(size "$candidate")"

pins() {
  grep '^ *PIN ' "$1/m2l.lef" | sort
}
[ "$(pins "$reference")" = "$(pins "$candidate")" ] || fail "LEF pin lists differ"

echo "VIEWS PASS: $(rows "$candidate" | tail -n +2 | wc -l) pins and the outline ($(size "$candidate" | xargs)) agree"
