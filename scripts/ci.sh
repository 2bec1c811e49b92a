#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks of the m2l block
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

placed=build/flow/results/asap7/m2l/base/3_3_place_gp.odb

# Model and function
step model         python3 -m pytest -q model
step function      signoff run signoff/m2l.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 8
step fourstate     bash tests/fourstate/run.sh
step powerup       bash tests/fourstate/powerup.sh
step step_check    bash tests/step_check/run.sh
step step_order    bash tests/step_order/run.sh .
step event_reset   bash tests/event_reset/run.sh .
step seq_proof     bash tests/formal/seq_stall/run.sh

# 1.1 GHz grade: its bench at 0.909 ns and the SRAM view check
step grade_bench   make m2l_1100-bench
step grade_views   make m2l_1100-views-fault

# Power-up order on the RTL of 1.1 and the grade
step eco1_src       make eco1-src
step eco1_powerup   bash tests/fourstate/powerup.sh build/eco1/src
step grade_powerup  bash tests/fourstate/powerup.sh build/m2l_1100/src

# Flow through global placement
step flow          make flow-ci
step early         signoff run signoff/m2l.toml --early "$placed" --out build/signoff/ci_early -j 8
step floorplan     env M2L_CHECK_ODB="$placed" openroad -no_init -exit scripts/check_floorplan.tcl
step floorplan_bad python3 tests/floorplan_fault_orientation.py "$placed"
step placed_bad    python3 tests/flow_fault_checks.py

# The ECO route loop and its end check on stand-in runs
step eco_route_bad bash tests/eco_route/run.sh

echo "failed steps: ${names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
