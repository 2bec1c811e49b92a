#!/usr/bin/env bash
# ============================================================================
# run.sh  Core reset across a status delivery
# ============================================================================
# Usage: run.sh [design folder], the project root by default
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

period=$(python3 - "$source_dir/design.json" <<'PYTHON'
import json
import sys

clocks = [clock for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit("run.sh: design.json has no single clk entry")
print(f"{clocks[0]['period_ns']:g}")
PYTHON
)

build_bench() {
  local name=$1 rtl=$2 folder=$work/$1
  mkdir -p "$folder"
  verilator --binary --timing -j 4 --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module m2l_event_reset_tb -Mdir "$folder" -I"$rtl" \
      "$rtl/m2l_pkg.sv" $(ls "$rtl"/*.sv | grep -v m2l_pkg.sv) "$source_dir"/sim/models/*.sv \
      "$root/tests/unit/top/icg_model.sv" "$root/tb/m2l_event_reset_tb.sv" > "$folder/build.log" 2>&1 \
      || { tail -40 "$folder/build.log"; return 1; }
}

# A run passes on BENCH PASS with no failure line
run_bench() {
  local name=$1 offset=$2 log=$work/$1/run_$2.log
  "$work/$name/Vm2l_event_reset_tb" +clk_period_ns="$period" +pclk_offset_ns="$offset" > "$log" 2>&1 || true
  grep -E "BENCH|FIGURE|%Error|Assertion" "$log" | head -6 | sed "s/^/$name, pclk offset $offset ns: /"
  grep -q "^BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|%Error" "$log"
}

# The design at four phases of pclk against clk
build_bench design "$source_dir/rtl"
mended=1
for offset in 0 0.3 0.55 0.8; do
  run_bench design "$offset" || mended=0
done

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
build_bench weak "$work/weak_rtl"
caught=0
if ! run_bench weak 0 && grep -q "irq rose [2-9]\|high at [3-9]" "$work/weak/run_0.log"; then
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
