#!/usr/bin/env bash
# ============================================================================
# grade_round_fault.sh  The grade's choice and round fail on bad inputs
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

# Inputs from a build of make signoff
start=build/flow/results/asap7/m2l/eco1
timing=build/signoff/m2l_1100_timing
swaps=$root/build/m2l_1100/swaps/set.tsv
work=$root/build/grade_fault
for file in "$start/6_final.odb" "$timing/report.json" "$swaps"; do
  [ -f "$file" ] || { echo "FAULT FAIL $file is missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

failures=0
expect() {
  local name=$1 pattern=$2 log=$3 status=$4
  if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $status, no '$pattern' in $log)"
    failures=$((failures + 1))
  fi
}

header=$(printf 'instance\tmaster\ttwin\toutput')

# ----------------------------------------------------------------------------
# Choice: a register in the start set
# ----------------------------------------------------------------------------
printf '%s\n%s\n' "$header" "$(printf 'u_apb/irq_register$_SDFF_PP0_\tSDFHx1_ASAP7_75t_L\t-\t-')" > "$work/register.tsv"
M2L_SWAP_SIGNOFF=$timing M2L_SWAP_CHECK=setup M2L_SWAP_SET=$work/register.tsv M2L_SWAP_OUT=$work/out.tsv \
  openroad -no_splash -no_init -threads 1 -exit grade/swap_choose.tcl > "$work/choose_register.log" 2>&1
expect "choice refuses a register" "SWAP FAIL .* has no SLVT twin" "$work/choose_register.log" $?

# ----------------------------------------------------------------------------
# Classes: a swapped cell that no path names
# ----------------------------------------------------------------------------
printf 'instance\tmaster\ttwin\toutput\tclass\n' > "$work/cells.tsv"
python3 grade/swap_classes.py "$swaps" "$work/cells.tsv" > "$work/classes.log" 2>&1
expect "classes refuse an unnamed cell" "have no class" "$work/classes.log" $?

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------
results=$work/results/asap7/m2l/fault
mkdir -p "$results" "$work/logs/asap7/m2l/fault"
cp grade/eco_round.tcl "$work/eco_round.tcl"
round() {
  local name=$1 set=$2
  shift 2
  make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$root/grade/config.mk" \
    WORK_HOME="$work" FLOW_VARIANT=fault \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
    run RUN_SCRIPT="$work/eco_round.tcl" RUN_LOG_NAME_STEM="round_$name" \
    M2L_GRADE_START="$(realpath --relative-to="$results" "$start/6_final.odb")" \
    M2L_GRADE_START_SDC="$(realpath --relative-to="$results" "$start/6_final.sdc")" \
    M2L_GRADE_SET="$set" "$@" > "$work/round_$name.log" 2>&1
}

printf '%s\n%s\n' "$header" "$(printf 'no_such_cell\tBUFx2_ASAP7_75t_R\tBUFx2_ASAP7_75t_SL\t-')" > "$work/unknown.tsv"
round unknown "$work/unknown.tsv"
expect "round refuses an unknown cell" "GRADE FAIL no instance no_such_cell" "$work/round_unknown.log" $?

printf '%s\n%s\n' "$header" "$(printf 'hold8612\tBUFx2_ASAP7_75t_L\tBUFx2_ASAP7_75t_SL\t-')" > "$work/master.tsv"
round master "$work/master.tsv"
expect "round refuses a wrong start master" "GRADE FAIL hold8612 is BUFx2_ASAP7_75t_R" "$work/round_master.log" $?

printf '%s\n%s\n' "$header" "$(printf 'hold8612\tBUFx2_ASAP7_75t_R\tBUFx4_ASAP7_75t_SL\t-')" > "$work/size.tsv"
round size "$work/size.tsv"
expect "round refuses another footprint" "GRADE FAIL BUFx4_ASAP7_75t_SL is not a twin" "$work/round_size.log" $?

round move "$swaps" M2L_GRADE_TEST_FAULT=move:hold8612
expect "round sees a moved cell" "GRADE FAIL hold8612 moved" "$work/round_move.log" $?

round wire "$swaps" M2L_GRADE_TEST_FAULT=wire:net8594
expect "round sees a stripped wire" "GRADE FAIL 1 nets changed" "$work/round_wire.log" $?

round good "$swaps"
status=$?
if [ "$status" -eq 0 ] && grep -q "GRADE cells added 0, removed 0, moved 0" "$work/round_good.log"; then
  echo "PASS round passes the chosen set"
else
  echo "FAIL round on the chosen set (exit $status)"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "GRADE FAULT TEST FAIL: $failures cases"
  exit 1
fi
echo "GRADE FAULT TEST PASS: 8 cases"
