#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Rebuild to GDS, sign-off and the project's own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/make_signoff

results=build/flow/results/asap7/m2l/base
threads=${SIGNOFF_THREADS:-12}
passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "build/make_signoff/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of build/make_signoff/$name.log:"
    tail -25 "build/make_signoff/$name.log" | sed 's/^/   | /'
  fi
}

echo "commit $(git rev-parse HEAD)$(git diff --quiet HEAD || echo ' with uncommitted changes')"

# The flow to GDS, the ECO stage included. Nothing else can run without it.
step flow make route-image
if [ ! -f "$results/6_final.odb" ] || [ ! -f "$results/6_final.gds" ]; then
  echo "failed steps: ${names[*]}"
  echo "$passed passed, $failed failed: no final database"
  exit 1
fi

step signoff   signoff run signoff/m2l.toml --record --out build/signoff/m2l -j "$threads"
step scan      bash scripts/scan_flush.sh "$results/6_final.v"
step fourstate bash tests/fourstate/run.sh "$results/6_final.v"
step targets   env M2L_TARGETS_ODB="$results/6_final.odb" openroad -no_init -threads 4 -exit scripts/check_targets.tcl
step floorplan env M2L_CHECK_ODB="$results/6_final.odb" openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl
step handoff   make handoff
step handoff_bad make handoff-fault

grep -h '^SIGNOFF' build/make_signoff/signoff.log | tail -1
echo "failed steps: ${names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
