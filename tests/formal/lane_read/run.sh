#!/usr/bin/env bash
# ============================================================================
# run.sh  Proof that a valid S4 entry has a bank read behind it
# ============================================================================
# A valid S4 entry of a lane always has its working-bank read pending or held,
# so bank data from an edge without a requested read never reaches a valid
# product. The proof runs on the lane with every input free and scan_en low,
# then once with the hold term left out of the property, which must fail.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/formal/lane_read}
rm -rf "$work"
mkdir -p "$work"

files="m2l_pkg.sv m2l_accbank.sv m2l_clock_gate.sv m2l_cmac.sv m2l_lane.sv m2l_round.sv m2l_workbank.sv"

# Lane copy with the property in place of its concurrent port assertions,
# which read_slang's formal front end does not take
make_copy() {
  local folder=$1 expression=$2
  mkdir -p "$folder"
  for file in $files; do
    cp "$root/rtl/$file" "$folder/$file"
  done
  python3 - "$folder/m2l_lane.sv" "$expression" <<'EOF'
import sys
path, expression = sys.argv[1], sys.argv[2]
text = open(path).read()
lines = [line for line in text.splitlines() if "assert property" not in line]
if len(lines) != len(text.splitlines()) - 2:
    sys.exit("run.sh: expected two concurrent assertions in m2l_lane.sv")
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
    f"      valid_entry_has_read : assert ({expression});",
    "    end",
    "  end",
]
open(path, "w").write("\n".join(lines) + "\n")
EOF
}

prove() {
  local name=$1 expression=$2
  local folder=$work/$name
  make_copy "$folder/rtl" "$expression"
  local sources="$here/models.sv"
  for file in $files; do
    sources="$sources $folder/rtl/$file"
  done
  cat > "$folder/$name.sby" <<EOF
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top lane_top $sources $here/lane_top.sv
prep -top lane_top
setattr -unset keep
opt_clean
EOF
  local status=0
  (cd "$folder" && timeout 900 sby -f "$name.sby" > "$folder/sby.log" 2>&1) || status=$?
  local verdict
  verdict=$(grep -o "DONE ([A-Z]*" "$folder/sby.log" | tail -1 | sed 's/DONE (//' || true)
  echo "${verdict:-NONE} (exit $status)"
}

result=$(prove hold "!s4_valid || bank_read_pending || bank_hold_valid")
echo "valid S4 entry has a read pending or held: $result"
weak=$(prove no_hold "!s4_valid || bank_read_pending")
echo "the same without the hold term (must fail): $weak"

if [[ $result == PASS* && $weak == FAIL* ]]; then
  echo "LANE READ PROOF PASS"
else
  echo "LANE READ PROOF FAIL"
  exit 1
fi
