#!/usr/bin/env bash
# ============================================================================
# run.sh  Bench run with vectors sent in step order
# ============================================================================
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
design=${1:-.}
work=${2:-$root/build/step_order/$(echo "$design" | sed 's#^build/##; s#/src$##; s#^\.$#m2l#; s#/#_#g')}
cd "$root"

fail() {
  echo "STEP ORDER FAIL: $* ($design)"
  exit 1
}

rm -rf "$work"
mkdir -p "$work" || fail "no work folder $work"

# Sources, clk period and bench of the design or patched copy. Every file
# must lie inside the design folder, so that a copy whose paths resolve to
# another tree cannot pass on that tree's RTL.
python3 - "$design" "$work" <<'PYTHON' || fail "design description not usable"
import json
import os
import sys

design_folder, work = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(design_folder, "design.json")))
bench = design["bench"]
clk = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clk) != 1:
    sys.exit("run.sh: design.json has no single clk entry")
if len(bench["files"]) != 1:
    sys.exit("run.sh: the bench is expected as one file")
inside = os.path.realpath(design_folder)
for path in design["files"] + bench["files"]:
    real = os.path.realpath(path)
    if not os.path.isfile(real):
        sys.exit(f"run.sh: {path} is missing")
    if os.path.commonpath([real, inside]) != inside:
        sys.exit(f"run.sh: {path} lies outside {design_folder}")
with open(f"{work}/sources.f", "w") as stream:
    stream.write("\n".join(design["files"]) + "\n")
with open(f"{work}/bench.txt", "w") as stream:
    stream.write(bench["files"][0] + "\n")
with open(f"{work}/period.txt", "w") as stream:
    stream.write(f"{clk[0]['period_ns']:g}\n")
with open(f"{work}/timescale.txt", "w") as stream:
    stream.write(bench.get("timescale") or "1ns/1ps")
PYTHON

# Bench copy with the run patched in
mkdir -p "$work/tb"
cp "$(cat "$work/bench.txt")" "$work/tb/m2l_tb.sv" || fail "bench file missing"
(cd "$work" && patch -p1 --fuzz=0 --no-backup-if-mismatch < "$here/bench.patch") > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; fail "bench.patch does not apply"; }

# STEP_TARGET is in the bench of release 1.1 and later
step_match=0
if grep -q "ADDRESS_STEP_TARGET" "$work/tb/m2l_tb.sv"; then
  step_match=1
fi

# The copy's own SRAM models, and the latch model of the clock gate cell
models=("$design"/sim/models/*.sv)
[[ -f ${models[0]} ]] || fail "no SRAM models in $design/sim/models"
timeout 3600 verilator --binary --timing --assert -j 2 --timescale "$(cat "$work/timescale.txt")" \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module m2l_tb -Mdir "$work/obj" -o bench \
    "${models[@]}" tests/unit/top/icg_model.sv \
    $(cat "$work/sources.f") "$work/tb/m2l_tb.sv" > "$work/build.log" 2>&1 \
    || { tail -40 "$work/build.log"; fail "the bench does not build"; }

# Run
log="$work/run.order.log"
period=$(cat "$work/period.txt")
code=0
timeout 900 "$work/obj/bench" +verilator+seed+1 +test=order +step_match=$step_match +period_ns="$period" \
    > "$log" 2>&1 < /dev/null || code=$?
summary=$(grep "^order: [0-9]* steps" "$log" | tail -1)
last=$(grep "^BENCH " "$log" | tail -1)
matches=$(echo "$summary" | sed -n 's/.*, \([0-9]*\) seen by STEP_MATCH,.*/\1/p')
cycles=$(sed -n 's/^m2l_tb summary: .*, \([0-9]*\) clk cycles, \([0-9]*\) le beats checked.*/\1 clk cycles, \2 le beats checked/p' "$log")
grep "^order: " "$log" | grep -v "^order: [0-9]* steps"

# The STEP_MATCH phase must have run exactly where it was asked for
phase_ok=0
if [[ -n $matches ]] && (( (matches > 0) == step_match )); then
  phase_ok=1
fi
if [[ $code != 0 || $last != "BENCH PASS" || -z $summary || -z $cycles || $phase_ok != 1 ]] \
   || grep -q "^BENCH FAIL\|%Error" "$log"; then
  grep -m 3 "%Error\|BENCH FAIL" "$log"
  [[ $code == 124 ]] && echo "time-out after 900 s"
  fail "test=order at $period ns, exit $code, step_match=$step_match"
fi
echo "$summary"
echo "STEP ORDER PASS: test=order at $period ns, step_match=$step_match, $cycles ($design)"
