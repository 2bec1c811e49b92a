#!/usr/bin/env bash
# ============================================================================
# run.sh  Bench runs with the step start check bound in
# ============================================================================
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
design=${1:-.}
work=${2:-$root/build/step_check/$(echo "$design" | sed 's#^build/##; s#/src$##; s#^\.$#m2l#; s#/#_#g')}
cd "$root"
rm -rf "$work"
mkdir -p "$work"

# Sources, runs and clk period of the design or patched copy
python3 - "$design/design.json" "$work" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
work = sys.argv[2]
bench = design["bench"]
clk = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clk) != 1:
    sys.exit("run.sh: design.json has no single clk entry")
with open(f"{work}/sources.f", "w") as stream:
    stream.write("\n".join(design["files"] + bench["files"]) + "\n")
with open(f"{work}/runs.txt", "w") as stream:
    for plusargs in bench["plusargs"]:
        stream.write(f"{plusargs} +period_ns={clk[0]['period_ns']:g}\n")
with open(f"{work}/timescale.txt", "w") as stream:
    stream.write(bench.get("timescale") or "1ns/1ps")
PYTHON

# The copy's own SRAM models, and the latch model of the clock gate cell
verilator --binary --timing --assert -j 2 --timescale "$(cat "$work/timescale.txt")" \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module m2l_tb -Mdir "$work/obj" -o bench \
    "$design"/sim/models/*.sv tests/unit/top/icg_model.sv \
    $(cat "$work/sources.f") "$here/m2l_step_check.sv" > "$work/build.log" 2>&1 \
    || { tail -40 "$work/build.log"; echo "STEP CHECK FAIL: the bench does not build"; exit 1; }

status=0
runs=0
passed=0
total=0
while read -r line; do
  read -r -a plusargs <<< "$line"
  name=$(printf '%s\n' "${plusargs[@]}" | grep -v '^+period_ns=' | sed 's/^+//' | paste -sd, -)
  log="$work/run.$name.log"
  runs=$((runs + 1))
  code=0
  "$work/obj/bench" +verilator+seed+1 "${plusargs[@]}" > "$log" 2>&1 < /dev/null || code=$?
  summary=$(grep "^m2l_step_check: [0-9]* clk cycles checked" "$log" | tail -1 || true)
  cycles=$(echo "$summary" | awk '{print $2}')
  violations=$(echo "$summary" | sed -n 's/.*, \([0-9]*\) with step start and stall$/\1/p')
  last=$(grep "^BENCH " "$log" | tail -1 || true)
  verdict=FAIL
  if [[ $code == 0 && $last == "BENCH PASS" && -n $cycles && $violations == 0 ]] \
     && ! grep -q "^BENCH FAIL\|%Error" "$log"; then
    verdict=PASS
    passed=$((passed + 1))
    total=$((total + cycles))
  else
    status=1
    grep -m 3 "%Error\|BENCH FAIL" "$log" || true
  fi
  printf '%-26s %-4s %8s cycles checked, %s violations (exit %s)\n' \
    "$name" "$verdict" "${cycles:-no}" "${violations:-no count of}" "$code"
done < "$work/runs.txt"

if [[ $status == 0 && $runs -gt 0 ]]; then
  echo "STEP CHECK PASS: $passed of $runs runs, $total clk cycles checked in $design"
else
  echo "STEP CHECK FAIL: $passed of $runs runs passed in $design"
  exit 1
fi
