#!/usr/bin/env bash
# ============================================================================
# swap_choose.sh  Choice of the grade's Vt swaps on sign-off's extraction
# ============================================================================
set -uo pipefail
timing=${1:?sign-off timing run}
out=${2:?output folder}
iterations=${M2L_SWAP_ITERATIONS:-8}
export M2L_SWAP_SETUP_PS=${M2L_SWAP_SETUP_PS:-25}
# The hold bound lies above the +9.8 ps of release 1.1 at FF, so no swap
# takes a hold path down to that figure.
export M2L_SWAP_HOLD_PS=${M2L_SWAP_HOLD_PS:-12}
rm -rf "$out"
mkdir -p "$out"
printf 'instance\tmaster\ttwin\toutput\n' > "$out/excluded.tsv"
printf 'instance\tmaster\ttwin\toutput\n' > "$out/start.tsv"

session() {
  local log=$1
  shift
  env M2L_SWAP_SIGNOFF="$timing" "$@" \
    openroad -no_splash -no_init -threads 1 -exit grade/swap_choose.tcl > "$log" 2>&1
  # a session counts only when it ends with its SWAP line
  if ! grep -Eq '^SWAP (setup|hold) worst' "$log"; then
    echo "swap_choose: session $log did not finish"
    tail -n 5 "$log"
    exit 1
  fi
}

start=$out/start.tsv
for i in $(seq 1 "$iterations"); do
  session "$out/setup_$i.log" M2L_SWAP_CHECK=setup M2L_SWAP_MODE=func M2L_SWAP_CORNER=SS \
    M2L_SWAP_SET="$start" M2L_SWAP_EXCLUDE="$out/excluded.tsv" M2L_SWAP_OUT="$out/set_$i.tsv"
  grep -E '^SWAP setup worst' "$out/setup_$i.log"
  for mode in func shift; do
    session "$out/hold_${i}_$mode.log" M2L_SWAP_CHECK=hold M2L_SWAP_MODE=$mode M2L_SWAP_CORNER=FF \
      M2L_SWAP_SET="$out/set_$i.tsv" M2L_SWAP_OUT="$out/exclude_${i}_$mode.tsv" &
  done
  wait
  for mode in func shift; do
    grep -E '^SWAP hold worst' "$out/hold_${i}_$mode.log" || { echo "swap_choose: hold session $i $mode failed"; exit 1; }
    [ -f "$out/exclude_${i}_$mode.tsv" ] || { echo "swap_choose: no exclude list of session $i $mode"; exit 1; }
  done
  new=$(tail -q -n +2 "$out/exclude_${i}_func.tsv" "$out/exclude_${i}_shift.tsv" | sort -u)
  # done when the hold sessions take back no cell
  if [ -z "$new" ]; then
    cp "$out/set_$i.tsv" "$out/set.tsv"
    echo "swap_choose: $(($(wc -l < "$out/set.tsv") - 1)) cells after $i iterations, excluded $(($(wc -l < "$out/excluded.tsv") - 1))"
    exit 0
  fi
  printf '%s\n' "$new" >> "$out/excluded.tsv"
  # the next start is this set without the excluded cells
  awk -F'\t' 'NR == FNR { if (FNR > 1) drop[$1] = 1; next } FNR == 1 || !($1 in drop)' \
    "$out/excluded.tsv" "$out/set_$i.tsv" > "$out/start_$((i + 1)).tsv"
  start=$out/start_$((i + 1)).tsv
done
echo "swap_choose: FAIL no set without hold cells after $iterations iterations"
exit 1
