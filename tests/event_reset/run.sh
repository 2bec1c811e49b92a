#!/usr/bin/env bash
# ============================================================================
# run.sh  A core reset across the delivery of an event (tb/m2l_event_reset_tb.sv)
# ============================================================================
# Usage: run.sh [design folder], by default the project root; build/eco1/src
# and build/m2l_1100/src are the 1.1 and grade copies. The bench runs on the
# folder's RTL and must pass, then on a copy whose register side takes every
# answer of the status handshake, phase or not, and must fail with a second
# report of the event.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source_dir=$(cd "${1:-$root}" && pwd)
case $source_dir in
  "$root") relative=main ;;
  "$root"/*) relative=${source_dir#"$root"/} ;;
  *) relative=${source_dir#/} ;;
esac
work=$root/build/event_reset/${relative//\//_}
rm -rf "$work"
mkdir -p "$work"

run_bench() {
  local name=$1 rtl=$2 folder=$work/$1
  mkdir -p "$folder"
  verilator --binary --timing -j 4 --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module m2l_event_reset_tb -Mdir "$folder" -I"$rtl" \
      "$rtl/m2l_pkg.sv" $(ls "$rtl"/*.sv | grep -v m2l_pkg.sv) "$source_dir"/sim/models/*.sv \
      "$root/tests/unit/top/icg_model.sv" "$root/tb/m2l_event_reset_tb.sv" > "$folder/build.log" 2>&1 \
      || { tail -40 "$folder/build.log"; return 1; }
  "$folder/Vm2l_event_reset_tb" > "$folder/run.log" 2>&1 || true
  grep -E "BENCH|FIGURE|%Error|Assertion" "$folder/run.log" | head -12 | sed "s/^/$name: /"
}

# The design
run_bench design "$source_dir/rtl"
mended=0
if grep -q "^BENCH PASS" "$work/design/run.log" && ! grep -qE "BENCH FAIL|%Error" "$work/design/run.log"; then
  mended=1
fi

# The counter-run: the register side takes every answer
mkdir -p "$work/weak_rtl"
cp "$source_dir"/rtl/*.sv "$work/weak_rtl/"
python3 - "$work/weak_rtl/m2l_apb.sv" <<'PYTHON'
import pathlib
import sys

path = pathlib.Path(sys.argv[1])
text = path.read_text()
old = "assign capture  = answered && (snapshot_phase == request);"
if text.count(old) != 1:
    sys.exit("run.sh: the capture line is not found once in m2l_apb.sv")
path.write_text(text.replace(old, "assign capture  = answered;"))
PYTHON
run_bench weak "$work/weak_rtl"
caught=0
if grep -q "^BENCH FAIL" "$work/weak/run.log" && grep -q "irq rose [2-9]\|high at [3-9]" "$work/weak/run.log"; then
  caught=1
fi

if [[ $mended -eq 1 && $caught -eq 1 ]]; then
  echo "EVENT RESET PASS"
elif [[ $caught -eq 0 ]]; then
  echo "EVENT RESET FAIL: the counter-run without the phase check did not fail on a second report"
  exit 1
else
  echo "EVENT RESET FAIL"
  exit 1
fi
