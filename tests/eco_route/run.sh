#!/usr/bin/env bash
# ============================================================================
# run.sh  Fault test of the ECO route loop (eco/route.sh, eco/route.tcl)
# ============================================================================
# eco/route.sh with a stand-in for the flow's run, one scenario a case, and
# the end check of eco/route.tcl with stand-ins for the flow's commands. A
# case passes when the script's verdict is the expected one.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
fails=0

loop_case() {
  local name=$1 expect=$2 scenario=$3
  rm -rf "$work/$name"; mkdir -p "$work/$name"
  SCENARIO=$scenario LOGS=$work/$name/logs \
    bash eco/route.sh "$work/$name/reports" "$work/$name/logs" \
    bash tests/eco_route/stand_in.sh > "$work/$name/out.txt" 2>&1
  local rc=$?
  local got=pass; [ $rc -ne 0 ] && got=fail
  local pins; pins=$(wc -l < "$work/$name/reports/eco_pins_access.txt")
  if [ "$got" = "$expect" ]; then
    echo "PASS loop $name: $got as expected ($pins pins listed)"
  else
    echo "FAIL loop $name: $got, expected $expect"; sed 's/^/   | /' "$work/$name/out.txt"
    fails=$((fails + 1))
  fi
}

loop_case clean          pass "ok"
loop_case one_stop       pass 'a/b\[1\]$_DFF_P_/D ok'
loop_case three_stops    pass "u1/A u2/B u3/C ok"
loop_case same_pin_again fail "u1/A u1/A ok"
loop_case other_error    fail "fail ok"
loop_case no_log         fail "nolog ok"
loop_case four_stops     fail "u1/A u2/B u3/C u4/D ok"

# The pin list of one_stop keeps the name as the router gave it
if ! grep -qxF 'a/b\[1\]$_DFF_P_/D' "$work/one_stop/reports/eco_pins_access.txt"; then
  echo "FAIL loop one_stop: pin name not kept"; fails=$((fails + 1))
fi

marker_case() {
  local name=$1 expect=$2 markers=$3
  mkdir -p "$work/m_$name/reports" "$work/m_$name/results"
  : > "$work/m_$name/route.sdc"
  env ROUTE_TCL=eco/route.tcl STAND_IN_MARKERS=$markers SCRIPTS_DIR=/nonexistent \
    PLATFORM_DIR=/nonexistent REPORTS_DIR=$work/m_$name/reports RESULTS_DIR=$work/m_$name/results \
    M2L_ECO_START_SDC=x.sdc M2L_ECO_START_ROUTE_SDC=$work/m_$name/route.sdc OR_SEED=7 FILL_CELLS=x \
    openroad -no_init -no_splash -exit tests/eco_route/markers.tcl > "$work/m_$name/out.txt" 2>&1
  local rc=$?
  local got=pass; [ $rc -ne 0 ] && got=fail
  if [ "$got" = "$expect" ] && { { [ "$expect" = pass ] && grep -q "^ROUTE_TCL ended" "$work/m_$name/out.txt"; } || grep -q "ended with $markers violations" "$work/m_$name/out.txt"; }; then
    echo "PASS end check $name: $got as expected ($markers violations)"
  else
    echo "FAIL end check $name: $got, expected $expect"; sed 's/^/   | /' "$work/m_$name/out.txt"
    fails=$((fails + 1))
  fi
}

marker_case clean      pass 0
marker_case violations fail 1277

if [ "$fails" -eq 0 ]; then
  echo "ECO ROUTE FAULT TEST PASS"
else
  echo "ECO ROUTE FAULT TEST FAIL: $fails cases"
  exit 1
fi
