#!/usr/bin/env bash
# ============================================================================
# views_fault.sh  The view comparison fails on damaged copies
# ============================================================================
# Usage: tests/views_fault.sh FOLDER
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
views=${1:?hand-off folder}
work=$root/build/views_fault
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0
try() {
  local name=$1
  local edit=$2
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp "$views/m2l.lef" "$views/m2l_pins.csv" "$work/$name/"
  (cd "$work/$name" && eval "$edit")
  if bash "$root/scripts/compare_views.sh" "$views" "$work/$name" > "$work/$name.log" 2>&1; then
    echo "MISSED $name"
    missed=$((missed + 1))
  else
    echo "caught $name: $(tail -1 "$work/$name.log")"
    caught=$((caught + 1))
  fi
}

# Each copy differs from the reference in one way
try moved_pin   "sed -i '3s/,[0-9.]*,/,1.000,/' m2l_pins.csv"
try lost_pin    "sed -i '4d' m2l_pins.csv"
try outline     "sed -i 's/^\(  SIZE [0-9.]*\) BY [0-9.]*/\1 BY 200.0/' m2l.lef"
try renamed_pin "sed -i '0,/^  PIN [a-z]/s/^  PIN \([a-z]\)/  PIN x\1/' m2l.lef"
try empty_table ": > m2l_pins.csv"

echo "views fault test: $caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -eq 5 ]
