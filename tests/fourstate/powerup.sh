#!/usr/bin/env bash
# ============================================================================
# powerup.sh  Four-state check of the power-up reset order
# ============================================================================
# Usage: powerup.sh [--leads "NS ..."] [design folder] [netlist or database]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

leads=""
if [ "${1:-}" = "--leads" ]; then
  leads=$2
  shift 2
fi
source_dir=$(cd "${1:-$root}" && pwd) || { echo "FOURSTATE FAIL: no design folder ${1:-}"; exit 1; }
netlist_input=${2:-}
case $source_dir in
  "$root") relative=main ;;
  "$root"/*) relative=${source_dir#"$root"/} ;;
  *) relative=${source_dir#/} ;;
esac
mode=rtl
[ -n "$netlist_input" ] && mode=netlist
work=$root/build/tb/powerup/${relative//\//_}_$mode
rm -rf "$work"
mkdir -p "$work"

period=$(python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0])' \
  "$source_dir/design.json") || { echo "FOURSTATE FAIL: no clk period in $source_dir/design.json"; exit 1; }
phases="0 0.9 1.8 2.7 3.6 4.4"
models=$(ls "$source_dir"/sim/models/*.sv)

# ----------------------------------------------------------------------------
# Design: the RTL elaborated by Yosys, or a netlist with the kit's cell models
# ----------------------------------------------------------------------------
if [ "$mode" = netlist ]; then
  [ -f "$netlist_input" ] || { echo "FOURSTATE FAIL: $netlist_input is missing"; exit 1; }
  netlist=$netlist_input
  case $netlist_input in
    *.odb)
      netlist=$work/netlist.v
      printf 'read_db %s\nwrite_verilog %s\n' "$netlist_input" "$netlist" > "$work/write_verilog.tcl"
      openroad -no_init -no_splash -exit "$work/write_verilog.tcl" > "$work/write_verilog.log" 2>&1 \
        || { echo "FOURSTATE FAIL: write_verilog from $netlist_input"; exit 1; }
      ;;
  esac
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  python3 "$root/scripts/scan_cells.py" --kit "$kit" --out "$work/cells" > /dev/null \
    || { echo "FOURSTATE FAIL: cell models"; exit 1; }
  if ! iverilog -g2012 -o "$work/m2l_powerup" -s m2l_powerup_tb "$netlist" -f "$work/cells/cells.f" \
       $models "$here/powerup_tb.sv" > "$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | head -20
    echo "FOURSTATE FAIL: iverilog could not compile the netlist"
    exit 1
  fi
else
  # the macros and the ICG cell as black boxes, so that their models are used
  python3 - "$work/blackboxes.sv" $models <<'PYTHON' || { echo "FOURSTATE FAIL: black boxes"; exit 1; }
import re
import sys
lines = ["(* blackbox *) module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK); endmodule"]
for path in sys.argv[2:]:
    text = open(path).read()
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    ports = re.sub(r"//.*", "", header.group(2))
    lines.append("(* blackbox *) module %s (%s); endmodule" % (header.group(1), ports))
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PYTHON
  rtl="$source_dir/rtl/m2l_pkg.sv $(ls "$source_dir"/rtl/*.sv | grep -v m2l_pkg.sv | tr '\n' ' ')"
  if ! yosys -q -l "$work/yosys.log" -p "read_slang $work/blackboxes.sv $rtl --top m2l; hierarchy -top m2l; proc; opt_clean; write_verilog -noattr $work/m2l_elaborated.v" \
       > /dev/null 2>&1; then
    tail -20 "$work/yosys.log"
    echo "FOURSTATE FAIL: yosys could not elaborate the RTL"
    exit 1
  fi
  if ! iverilog -g2012 -o "$work/m2l_powerup" -s m2l_powerup_tb "$work/m2l_elaborated.v" $models \
       "$here/icg_model.sv" "$here/powerup_tb.sv" > "$work/compile.log" 2>&1; then
    cat "$work/compile.log"
    echo "FOURSTATE FAIL: iverilog could not compile the design"
    exit 1
  fi
fi

# ----------------------------------------------------------------------------
# Runs, one for each pclk phase, side by side
# ----------------------------------------------------------------------------
# The RTL's assertions fire on unknown values before the core's first reset.
# One that fires after its order is judged is a failure.
assertions() {
  python3 - "$1" <<'PYTHON' >> "$1"
import re
import sys
text = open(sys.argv[1]).read()
judged = {int(order): float(time) for order, time in re.findall(r"^powerup: order (\d+), .* judged from ([\d.]+) ns", text, re.M)}
if not judged:
    print("FOURSTATE FAIL: no judge times in the log")
    sys.exit(0)
before = 0
for time, order in re.findall(r"Time: (\d+)\s+Scope: m2l_powerup_tb\.order_case\[(\d+)\]", text):
    if int(time) / 1000.0 < judged[int(order)]:
        before += 1
    else:
        print("FOURSTATE FAIL reset order %s, assertion at %.3f ns" % (order, int(time) / 1000.0))
print("powerup: %d assertion messages before the orders are judged" % before)
PYTHON
}

# run_phases NAME [LEAD]: prints one line for each phase, and returns the
# number of phases that passed
run_phases() {
  local name=$1 lead=${2:-} offset passed=0 log
  local -a plusargs=("+period_ns=$period")
  [ -n "$lead" ] && plusargs+=("+lead_ns=$lead")
  for offset in $phases; do
    vvp -n "$work/m2l_powerup" "${plusargs[@]}" "+pclk_offset_ns=$offset" > "$work/${name}_$offset.log" 2>&1 &
  done
  wait
  for offset in $phases; do
    log=$work/${name}_$offset.log
    assertions "$log"
    if grep -q "^FOURSTATE PASS" "$log" && ! grep -q "FOURSTATE FAIL" "$log"; then
      passed=$((passed + 1))
      echo "$name, pclk $offset ns after clk: $(grep '^FOURSTATE PASS' "$log")"
    elif grep -q "FOURSTATE FAIL" "$log"; then
      echo "$name, pclk $offset ns after clk: $(grep 'FOURSTATE FAIL' "$log" | head -1)"
    else
      echo "$name, pclk $offset ns after clk: no verdict"
      tail -5 "$log"
    fi
  done
  return $passed
}

count=$(echo $phases | wc -w)

# The lead of rst_n before presetn, swept
if [ -n "$leads" ]; then
  for lead in $leads; do
    run_phases "lead_$lead" "$lead" > "$work/lead_$lead.txt"
    echo "rst_n falls $lead ns before presetn rises: $? of $count phases pass"
  done
  exit 0
fi

# The orders that the Interface Specification allows at power-up
run_phases allowed
allowed=$?

# The counter-run: rst_n falls 20 ns after presetn rises, as the Interface
# Specification does not allow, and the check must fail at every phase
run_phases late -20
late=$?

echo "allowed orders: $allowed of $count phases pass; rst_n after presetn: $((count - late)) of $count phases fail"
if [ "$allowed" -ne "$count" ]; then
  echo "FOURSTATE FAIL: an allowed power-up order leaves an output unknown or wrong"
  exit 1
fi
if [ "$late" -ne 0 ]; then
  echo "FOURSTATE FAIL: the counter-run passed, so the check cannot see the fault"
  exit 1
fi
echo "FOURSTATE PASS: power-up orders of $relative ($mode)"
