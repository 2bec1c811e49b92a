#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Rebuild to GDS, sign-off and the project's own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/make_signoff

results=build/flow/results/asap7/m2l/base
threads=${SIGNOFF_THREADS:-8}
steps=build/make_signoff/steps.txt
: > "$steps"

# Each level's checks run in the background while the next level is built,
# so a step records its verdict in a file rather than in shell variables.
step() {
  local name=$1
  shift
  local start=$SECONDS
  local log="build/make_signoff/$name.log"
  if "$@" > "$log" 2>&1; then
    echo "pass $name" >> "$steps"
    echo "== $name: pass ($((SECONDS - start)) s): $*"
  else
    echo "FAIL $name" >> "$steps"
    { echo "== $name: FAIL ($((SECONDS - start)) s): $*, last lines of $log:"
      tail -25 "$log" | sed 's/^/   | /'; } | flock build/make_signoff/print.lock cat
  fi
}

missing() {
  echo "FAIL $1" >> "$steps"
  echo "   $2"
}

# Sign-off runs one at a time, since each rewrites runs/signoff.csv
signoff_run() {
  flock build/make_signoff/record.lock signoff run "$@"
}

echo "commit $(git rev-parse HEAD)$(git diff --quiet HEAD || echo ' with uncommitted changes')"

# The flow to GDS, the ECO stage included. Nothing else can run without it.
step flow make route-image
if [ ! -f "$results/6_final.odb" ] || [ ! -f "$results/6_final.gds" ]; then
  echo "no final database: nothing else can run"
  exit 1
fi

# Release 1.0 checks
(
  step signoff   signoff_run signoff/m2l.toml --record --out build/signoff/m2l -j "$threads"
  step scan      bash scripts/scan_flush.sh "$results/6_final.v"
  step fourstate bash tests/fourstate/run.sh "$results/6_final.v"
  step powerup   bash tests/fourstate/powerup.sh . "$results/6_final.v"
  step step_check bash tests/step_check/run.sh
  step step_order bash tests/step_order/run.sh .
  step event_reset bash tests/event_reset/run.sh .
  step seq_proof  bash tests/formal/seq_stall/run.sh
  step targets   env M2L_TARGETS_ODB="$results/6_final.odb" openroad -no_init -threads 4 -exit scripts/check_targets.tcl
  step floorplan env M2L_CHECK_ODB="$results/6_final.odb" openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl
  step handoff   make handoff
  step handoff_bad make handoff-fault
) &

# Release 1.1: the ECO on the 1.0 database, its sign-off and the same checks
eco=build/flow/results/asap7/m2l/eco1
step eco1 make eco1
if [ -f "$eco/6_final.odb" ] && [ -f "$eco/6_final.v" ]; then
  mkdir -p build/eco1
  cp "$eco/6_final.v" build/eco1/m2l_eco1.v
  (
    step eco1_signoff   signoff_run signoff/m2l_eco1.toml --record --out build/signoff/m2l_eco1 -j "$threads"
    step eco1_scan      bash scripts/scan_flush.sh build/eco1/m2l_eco1.v
    step eco1_fourstate bash build/eco1/src/tests/fourstate/run.sh "$(pwd)/build/eco1/m2l_eco1.v"
    step eco1_powerup   bash tests/fourstate/powerup.sh build/eco1/src build/eco1/m2l_eco1.v
    step eco1_unit      sh build/eco1/src/tests/unit/apb/run.sh
    step eco1_step_check bash tests/step_check/run.sh build/eco1/src
    step eco1_step_order bash tests/step_order/run.sh build/eco1/src
    step eco1_event_reset bash tests/event_reset/run.sh build/eco1/src
    step eco1_targets   env M2L_TARGETS_ODB="$eco/6_final.odb" openroad -no_init -threads 4 -exit scripts/check_targets.tcl
    step eco1_floorplan env M2L_CHECK_ODB="$eco/6_final.odb" openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl
    step eco1_handoff   make handoff HANDOFF_RESULTS="$eco" HANDOFF_OUT=build/handoff-1.1
  ) &
else
  missing eco1_checks "no ECO database: its checks are not run"
fi

# Release 1.2: the grade m2l_1100 at 1.1 GHz, a swap round on the 1.1
# database (m2l 1.1 GHz Speed Grade Plan, section 7). Each step fails on its
# own; without the 1.1 database none can run.
grade=build/flow/results/asap7/m2l/grade1100
if [ -f "$eco/6_final.odb" ]; then
  step grade_src        make m2l_1100-src
  step grade_views      make m2l_1100-views
  step grade_eco        make m2l_1100-eco
  if [ -f "$grade/6_final.odb" ] && [ -f "$grade/6_final.v" ]; then
    mkdir -p build/m2l_1100
    cp "$grade/6_final.v" build/m2l_1100/m2l_1100.v
    (
      step grade_signoff   signoff_run signoff/m2l_1100.toml --record --out build/signoff/m2l_1100 -j "$threads"
      step grade_scan      bash scripts/scan_flush.sh build/m2l_1100/m2l_1100.v
      step grade_fourstate bash build/m2l_1100/src/tests/fourstate/run.sh "$(pwd)/build/m2l_1100/m2l_1100.v"
      step grade_powerup   bash tests/fourstate/powerup.sh build/m2l_1100/src build/m2l_1100/m2l_1100.v
      step grade_unit      sh build/m2l_1100/src/tests/unit/apb/run.sh
      step grade_step_check bash tests/step_check/run.sh build/m2l_1100/src
      step grade_step_order bash tests/step_order/run.sh build/m2l_1100/src
      step grade_event_reset bash tests/event_reset/run.sh build/m2l_1100/src
      step grade_targets   env M2L_TARGETS_ODB="$grade/6_final.odb" M2L_TARGETS_SDC=build/m2l_1100/src/constraints/m2l_func.sdc openroad -no_init -threads 4 -exit scripts/check_targets.tcl
      step grade_slvt      bash tests/targets_slvt.sh "$grade/6_final.odb"
      step grade_floorplan env M2L_CHECK_ODB="$grade/6_final.odb" openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl
      step grade_handoff   make handoff HANDOFF_RESULTS="$grade" HANDOFF_OUT=build/handoff-1.2 HANDOFF_SDC_DIR=build/m2l_1100/src/constraints
    ) &
  else
    missing grade_checks "no grade database: its checks are not run"
  fi
else
  missing grade_steps "no 1.1 database: the grade's steps are not run"
fi

# The views of 1.1 and the grade against those of 1.0
wait
if [ -f "$eco/6_final.odb" ]; then
  step eco1_views     bash scripts/compare_views.sh build/handoff build/handoff-1.1
  step eco1_views_bad bash tests/views_fault.sh build/handoff
fi
if [ -f "$grade/6_final.odb" ]; then
  step grade_ports    bash scripts/compare_views.sh build/handoff build/handoff-1.2
fi

grep -h '^SIGNOFF' build/make_signoff/signoff.log | tail -1
grep -h '^SIGNOFF' build/make_signoff/eco1_signoff.log 2>/dev/null | tail -1
grep -h '^SIGNOFF' build/make_signoff/grade_signoff.log 2>/dev/null | tail -1
passed=$(grep -c '^pass ' "$steps")
failed=$(grep -c '^FAIL ' "$steps")
echo "failed steps: $(grep '^FAIL ' "$steps" | cut -d' ' -f2 | paste -sd' ' - | sed 's/^$/none/')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
