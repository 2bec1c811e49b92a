#!/usr/bin/env bash
# ============================================================================
# route.sh  Detailed route of an ECO round, a new session for each attempt
# ============================================================================
# Usage: eco/route.sh REPORTS_DIR LOG_DIR COMMAND...
# COMMAND runs eco/route.tcl through the flow's 'run' target; this script
# appends RUN_LOG_NAME_STEM=5_eco_route_N. When an attempt stops on DRT-1231,
# the named pins are added to REPORTS_DIR/eco_pins_access.txt, and the next
# attempt, in a new session from the edited database, removes their nets'
# wires (eco/route.tcl).
# Any other stop, a DRT-1231 that names no new pin, or a fourth stop fails.
set -uo pipefail
# Pin names hold brackets: no pathname expansion
set -f
reports=$1
logs=$2
shift 2
mkdir -p "$reports" "$logs"
: > "$reports/eco_pins_access.txt"
rm -f "$reports/eco_nets_access.txt"

for attempt in 1 2 3 4; do
  log=$logs/5_eco_route_$attempt.log
  if "$@" RUN_LOG_NAME_STEM=5_eco_route_$attempt; then
    echo "ECO route: attempt $attempt ended clean"
    exit 0
  fi
  if [ ! -f "$log" ]; then
    echo "ECO route: attempt $attempt wrote no log ($log)" >&2
    exit 1
  fi
  pins=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | awk '{print $3}' | sort -u)
  if [ -z "$pins" ]; then
    echo "ECO route: attempt $attempt failed without DRT-1231, last lines of $log:" >&2
    tail -5 "$log" >&2
    exit 1
  fi
  if [ "$attempt" -eq 4 ]; then
    echo "ECO route: attempt 4 stopped on DRT-1231 again" >&2
    exit 1
  fi
  new=0
  for pin in $pins; do
    if ! grep -qxF -- "$pin" "$reports/eco_pins_access.txt"; then
      echo "$pin" >> "$reports/eco_pins_access.txt"
      new=1
    fi
  done
  if [ "$new" -eq 0 ]; then
    echo "ECO route: DRT-1231 in attempt $attempt names only pins already listed" >&2
    exit 1
  fi
  echo "ECO route: attempt $attempt stopped on DRT-1231 at $(echo $pins | tr '\n' ' ')"
done
