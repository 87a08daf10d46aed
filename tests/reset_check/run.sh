#!/bin/bash
# Four-state reset check of the top RTL and the tile netlist
set -u
cd "$(dirname "$0")/../.."

out=${RESET_CHECK_OUT:-build/reset_check}
rtl=${RESET_CHECK_RTL:-rtl}
netlist=${1:-build/cgra_row/synth/netlist.v}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
failed=""

# Pass when the simulator exits 0 and the bench printed its pass line
judge() {
  name=$1
  log=$2
  status=$3
  grep -E "^(reset check|tile reset check|ERROR)" "$log" | head -30
  if [ "$status" -eq 0 ] && grep -q "^RESET CHECK PASS" "$log" && ! grep -q "RESET CHECK FAIL" "$log"; then
    echo "reset check: $name passed"
  else
    echo "reset check: $name FAILED (exit $status, log $log)"
    tail -5 "$log"
    failed="$failed $name"
  fi
}

# List the top's RTL in the order of the design description
echo "reset check: top RTL from $rtl"
python3 - "$rtl" > "$out/top.f" <<'PY' || { echo "reset check: cannot list the RTL"; exit 1; }
import json, os, sys
rtl = sys.argv[1]
design = json.load(open("designs/cgra_top.json"))
for name in design["files"]:
    print(os.path.join(rtl, os.path.basename(name)) if name.startswith("rtl/") else name)
PY
for file in sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_R.sv tests/reset_check/reset_check_tb.sv; do
  echo "$file" >> "$out/top.f"
done
SECONDS=0
timeout 900 tools/four_state_sim.sh "$out/top.f" reset_check_tb "$out/top.log"
judge top "$out/top.log" $?
echo "reset check: top took $SECONDS s"

# Simulate the tile netlist with the kit's cells and the project's clock gate and macros
echo "reset check: tile netlist $netlist"
if [ ! -f "$netlist" ]; then
  echo "reset check: tile FAILED, no netlist at $netlist"
  failed="$failed tile"
elif ! python3 tests/reset_check/cell_models.py --kit "$kit" --skip ICGx1_ASAP7_75t_R --out "$out/cells.v"; then
  echo "reset check: tile FAILED, no cell models from $kit"
  failed="$failed tile"
else
  printf '%s\n' "$out/cells.v" sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv sim/fakeram7_128x64.sv \
    "$netlist" tests/reset_check/tile_reset_check_tb.sv > "$out/tile.f"
  SECONDS=0
  timeout 900 tools/four_state_sim.sh "$out/tile.f" tile_reset_check_tb "$out/tile.log"
  judge tile "$out/tile.log" $?
  echo "reset check: tile took $SECONDS s"
fi

if [ -n "$failed" ]; then
  echo "reset check: failed:$failed"
  exit 1
fi
echo "reset check: passed"
