#!/usr/bin/env bash
# ============================================================================
# handoff_fault.sh  Port check must fail on damaged hand-off views
# ============================================================================
# Usage: tests/handoff_fault.sh [VIEWS_DIR]
# The views as built must pass scripts/check_handoff_ports.py. Each damaged
# copy below must then fail it, naming the fault, or this test fails.
# HANDOFF_CHECK names another check script, to see this test fail.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

views=${1:-build/handoff}
checker=${HANDOFF_CHECK:-scripts/check_handoff_ports.py}
build=build/handoff-fault
rm -rf "$build"
mkdir -p "$build"

for file in m2l.v m2l_pg.v m2l.lef m2l_ss.lib m2l_ff.lib m2l_func.sdc; do
  if [ ! -f "$views/$file" ]; then
    echo "FAIL $views/$file is missing; run make handoff first"
    echo "HANDOFF FAULT TEST FAIL"
    exit 1
  fi
done

failures=0

# Runs the check on the views with one file replaced, and expects the
# outcome (pass or fail) and, for a fail, a line matching the pattern.
run() {
  local name=$1 expect=$2 pattern=$3
  shift 3
  local files=(--netlist "$views/m2l.v" --pg-netlist "$views/m2l_pg.v" --lef "$views/m2l.lef"
               --liberty "$views/m2l_ss.lib" "$views/m2l_ff.lib" --sdc "$views/m2l_func.sdc")
  local index
  for replacement in "$@"; do
    for index in "${!files[@]}"; do
      if [ "${files[$index]}" = "$views/${replacement%%=*}" ]; then
        files[$index]=${replacement#*=}
      fi
    done
  done
  python3 "$checker" "${files[@]}" > "$build/$name.log" 2>&1
  local status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ]; then
      echo "PASS $name: check passes"
    else
      echo "FAIL $name: check fails on the views as built"
      sed 's/^/   | /' "$build/$name.log"
      failures=$((failures + 1))
    fi
  elif [ $status -eq 0 ]; then
    echo "FAIL $name: check passed a damaged copy"
    failures=$((failures + 1))
  elif ! grep -Eq "$pattern" "$build/$name.log"; then
    echo "FAIL $name: check failed, but not on the fault"
    sed 's/^/   | /' "$build/$name.log"
    failures=$((failures + 1))
  else
    echo "PASS $name: $(grep -E "$pattern" "$build/$name.log" | head -1)"
  fi
}

# ----------------------------------------------------------------------------
# Views as built
# ----------------------------------------------------------------------------
run intact pass ""

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------
# A pin dropped from the abstract
python3 - "$views/m2l.lef" "$build/drop_pin.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
damaged = re.sub(r"  PIN le_tvalid\n.*?END le_tvalid\n", "", text, flags=re.S)
assert damaged != text
open(sys.argv[2], "w").write(damaged)
PY
run lef_pin_dropped fail "FAIL .*drop_pin.lef: port le_tvalid is missing" m2l.lef="$build/drop_pin.lef"

# A supply pin that lost its USE
sed '/PIN VSS/,/END VSS/s/USE GROUND/USE SIGNAL/' "$views/m2l.lef" > "$build/supply_use.lef"
run lef_supply_use fail "FAIL .*supply_use.lef: (supply pin VSS|port VSS)" m2l.lef="$build/supply_use.lef"

# An output turned into an input in the SS model
python3 - "$views/m2l_ss.lib" "$build/flip.lib" <<'PY'
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("le_tvalid")')
at = text.index("direction : output;", start)
open(sys.argv[2], "w").write(text[:at] + "direction : input;" + text[at + len("direction : output;"):])
PY
run liberty_direction fail "FAIL .*flip.lib: port le_tvalid is input, the netlist has output" m2l_ss.lib="$build/flip.lib"

# A bus one bit narrower in the FF model
python3 - "$views/m2l_ff.lib" "$build/narrow.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
damaged = re.sub(r'(type \("op_tdata"\) \{.*?bit_from : )127', r"\g<1>126", text, count=1, flags=re.S)
assert damaged != text
open(sys.argv[2], "w").write(damaged)
PY
run liberty_width fail "FAIL .*narrow.lib: port op_tdata is input \[126:0\]" m2l_ff.lib="$build/narrow.lib"

# A Liberty model cut off halfway
head -c 400000 "$views/m2l_ss.lib" > "$build/truncated.lib"
run liberty_truncated fail "FAIL .*truncated.lib" m2l_ss.lib="$build/truncated.lib"

# A netlist with supply pins that lost VDD
sed 's/^ inout VDD;$//; s/^    VDD,$//' "$views/m2l_pg.v" > "$build/no_vdd.v"
run pg_netlist_supply fail "FAIL .*no_vdd.v: supply port VDD is missing" m2l_pg.v="$build/no_vdd.v"

# A constraint on a port that the block does not have
cp "$views/m2l_func.sdc" "$build/typo.sdc"
echo "set_input_delay 100 -clock clk [get_ports {op_tvlaid}]" >> "$build/typo.sdc"
run sdc_unknown_port fail "FAIL .*typo.sdc:[0-9]+: get_ports op_tvlaid matches no port" m2l_func.sdc="$build/typo.sdc"

# A file that is not there
run missing_file fail "FAIL .*absent.lef: cannot read" m2l.lef="$build/absent.lef"

if [ $failures -eq 0 ]; then
  echo "HANDOFF FAULT TEST PASS"
  exit 0
fi
echo "HANDOFF FAULT TEST FAIL: $failures cases"
exit 1
