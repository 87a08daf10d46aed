#!/bin/bash
# Bench runs in the four-state simulator
# Runs every plusargs entry of a design description's bench: 1 description, 2 output folder, 3 more sources.
description=$1
out=$2
shift 2
mkdir -p "$out"
command -v poppy > /dev/null || { echo "bench: the simulator is not installed"; exit 1; }

# List the sources and the runs
python3 - "$description" "$out" "$@" <<'PY' || exit 1
import glob, json, sys
description, out, extra = sys.argv[1], sys.argv[2], sys.argv[3:]
design = json.load(open(description))
files = list(design["files"])
for pattern in design["bench"]["files"]:
    files += sorted(glob.glob(pattern))
files += extra
period = design["clocks"][0]["period_ns"]
open(f"{out}/files.f", "w").write("\n".join(files) + "\n")
open(f"{out}/runs.txt", "w").write("\n".join(f"{args} +period_ns={period}" for args in design["bench"]["plusargs"]) + "\n")
open(f"{out}/top.txt", "w").write(design["bench"]["top"] + "\n")
PY

# Run each and pass only on BENCH PASS as the last line
top=$(cat "$out/top.txt")
passed=0
failed=0
number=0
while read -r args; do
  number=$((number + 1))
  log="$out/run$number.log"
  timeout 300 poppy sim -f "$out/files.f" --top "$top" $args --threads 1 > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "bench: run $number ($args) passed"
  else
    failed=$((failed + 1))
    echo "bench: run $number ($args) failed with status $status, see $log"
  fi
done < "$out/runs.txt"
echo "bench: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
