#!/usr/bin/env bash
# ============================================================================
# run.sh  Step start, source stall and accumulator read proofs
# ============================================================================
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/formal/seq_stall}
limit=${SEQ_STALL_SECONDS:-600}
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

files="m2l_pkg.sv m2l_seq.sv m2l_bcast.sv m2l_stall.sv m2l_leout.sv m2l_mpload.sv m2l_clock_gate.sv m2l_round.sv"

# RTL copy without its concurrent assertions, which read_slang's formal front
# end does not take, and with the property placed in the sequencer. A
# weakened copy also gets one exact text replacement.
make_copy() {
  local folder=$1 file=$2 old=$3 new=$4 rtl_file
  mkdir -p "$folder"
  for rtl_file in $files; do
    cp "$root/rtl/$rtl_file" "$folder/$rtl_file"
  done
  python3 - "$folder" "$file" "$old" "$new" <<'PYTHON'
import pathlib
import re
import sys

folder, file, old, new = sys.argv[1:]
expected = {"m2l_seq.sv": 4, "m2l_bcast.sv": 1, "m2l_leout.sv": 3, "m2l_mpload.sv": 2}
for name, count in expected.items():
    path = pathlib.Path(folder) / name
    lines = path.read_text().splitlines()
    kept = [line for line in lines if "assert property" not in line]
    if len(lines) - len(kept) != count:
        sys.exit(f"run.sh: expected {count} concurrent assertions in {name}")
    path.write_text("\n".join(kept) + "\n")

path = pathlib.Path(folder) / "m2l_seq.sv"
lines = path.read_text().splitlines()
end = max(i for i, line in enumerate(lines) if line.strip() == "endmodule")
lines[end:end] = [
    "  logic reset_seen = 1'b0;",
    "  always_ff @(posedge clk) begin",
    "    if (rst) begin",
    "      reset_seen <= 1'b1;",
    "    end",
    "  end",
    "  always_comb begin",
    "    if (reset_seen && !rst) begin",
    "      no_start_under_stall : assert (!(step_start && stall));",
    "    end",
    "  end",
]
path.write_text("\n".join(lines) + "\n")

# Each flop behind a clock gate becomes a flop of clk with the gate's enable.
# The enables come from flops and scan_en is low, so the latch of the gate
# passes exactly the enable of the cycle before each edge.
gate = re.compile(r"m2l_clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*"
                  r"\.test_enable\s*\(scan_en\),\s*\.gated_clk\s*\((\w+)\)\s*\);", re.S)
for name in ["m2l_seq.sv", "m2l_bcast.sv", "m2l_leout.sv", "m2l_mpload.sv"]:
    path = pathlib.Path(folder) / name
    text = path.read_text()
    for enable, gated in gate.findall(text):
        clocked = f"always_ff @(posedge {gated}) begin"
        if clocked not in text:
            sys.exit(f"run.sh: no flop on {gated} in {name}")
        text = text.replace(clocked, f"always_ff @(posedge clk) if ({enable}) begin")
    if re.search(r"posedge (?!clk\))", text):
        sys.exit(f"run.sh: a flop in {name} is still on a gated clock")
    path.write_text(text)

if file:
    path = pathlib.Path(folder) / file
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"run.sh: the weakened text is not found once in {file}")
    path.write_text(text.replace(old, new))
PYTHON
}

prove() {
  local name=$1 top=$2 extra=$3 engine=$4 options=$5 file=$6 old=$7 new=$8
  local folder=$work/$name
  make_copy "$folder/rtl" "$file" "$old" "$new"
  local sources="$here/models.sv" rtl_file
  for rtl_file in $files; do
    sources="$sources $folder/rtl/$rtl_file"
  done
  # The walk tables become ROMs, whose words k-induction would take as free
  # state, so they are mapped to logic.
  cat > "$folder/$name.sby" <<EOF2
[options]
$options
multiclock off
timeout $limit

[engines]
$engine

[script]
read_slang --top $top $sources $extra
prep -top ${top%% *}
memory_map -rom-only
setattr -unset keep
opt_clean
EOF2
  local status=0
  local start=$SECONDS
  (cd "$folder" && timeout $((limit + 120)) sby -f "$name.sby" > "$folder/sby.log" 2>&1) || status=$?
  local verdict
  verdict=$(grep -o "DONE ([A-Z]*" "$folder/sby.log" | tail -1 | sed 's/DONE (//' || true)
  local step
  step=$(grep -o "failed assertion .* step [0-9]*$" "$folder/sby.log" | grep -o "step [0-9]*$" | head -1 || true)
  local failed
  failed=$(grep -o "Assert failed in [^:]*: [^ ]*" "$folder/sby.log" | sed 's/.*: //' | paste -sd ' ' || true)
  echo "${verdict:-NONE} (exit $status, $((SECONDS - start)) s${step:+, failed at $step}${failed:+, $failed})"
  grep -o "engine_[0-9] (.*) \(returned\|did not return\).*" "$folder/sby.log" | sed 's/^/  /' || true
}

# Release 1.2.1 rule of the step start, and the two long counter-runs on it
# in the background while the short runs go ahead
pre_mend_old="assign source_ready  = vector_written || (!active && (pipeline_empty || step_done));"
pre_mend_new="assign source_ready  = 1'b1;"

# Counter-run of the source stall: without the source_ready term the second
# step starts behind the first before its vector is written. The trace is
# about 970 edges long, so the host is scripted and only edge 1000 is
# checked, because a free search of that depth does not finish in time.
prove any_vector "seq_top -G HOST_WAITS=1" "$here/seq_top.sv" "smtbmc yices" "mode bmc
depth 1001
skip 1000" m2l_seq.sv "$pre_mend_old" "$pre_mend_new" > "$work/any_vector.txt" &
early_job=$!

# Counter-run of the accumulator read on the same rule. The host sends two
# vectors and the first eight beats of a third. The third step starts behind
# the second, a non-first step, and pass 1 stalls at coefficient 5 while the
# second step's last row end has just been read in S9. Writing the VCD of
# this trace takes about 90 s, so only the witness file is kept.
prove later_step "seq_top -G HOST_WAITS=1 -G HOST_BEATS=152" "$here/seq_top.sv" "smtbmc yices" "mode bmc
depth 2001
skip 2000
vcd off" m2l_seq.sv "$pre_mend_old" "$pre_mend_new" > "$work/later_step.txt" &
later_job=$!

# Counter-run of the step start: a step start at any valid S0 entry, not
# only at the last pass 3 entry, must give a failing trace
weak=$(prove any_entry "seq_top -G LOADER=0" "$here/seq_top.sv" "abc pdr" "mode prove
depth 24" m2l_seq.sv \
  "assign at_boundary   = !active || (s0_valid && s0_pass_end && (s0_pass == 2'd3));" \
  "assign at_boundary   = !active || s0_valid;")

# All properties and the helper invariants together by k-induction
python3 "$here/walk.py" "$work/seq_walk.sv"
result=$(prove start seq_proof "$work/seq_walk.sv $here/seq_top.sv $here/seq_proof.sv" "smtbmc yices" "mode prove
depth 4" "" "" "")

wait $early_job || true
wait $later_job || true
early=$(cat "$work/any_vector.txt")
later=$(cat "$work/later_step.txt")
echo "step start at any entry (must fail): $weak"
echo "step start before its vector (must fail): $early"
echo "later step's pass 3 entries under the stall (must fail): $later"
echo "step start never under the spine stall, no source stall with two steps in flight, no later step's pass 3 entry in S4 to S10 under the stall, no stall in the cycle after an accumulator read: $result"

if [[ $weak != FAIL*no_start_under_stall* ]]; then
  echo "STEP STALL PROOF FAIL: the step start counter-run did not fail"
  exit 1
elif [[ $early != FAIL*no_source_stall_in_flight* ]]; then
  echo "STEP STALL PROOF FAIL: the source stall counter-run did not fail"
  exit 1
elif [[ $later != FAIL*no_later_pass3_under_stall* || $later != FAIL*accum_read_unstalled* ]]; then
  echo "STEP STALL PROOF FAIL: the accumulator read counter-run did not fail"
  exit 1
elif [[ $result == PASS* ]]; then
  echo "STEP STALL PROOF PASS"
elif [[ $result == FAIL* ]]; then
  echo "STEP STALL PROOF FAIL"
  exit 1
else
  echo "STEP STALL PROOF UNDECIDED"
  exit 2
fi
