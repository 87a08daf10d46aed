#!/bin/bash
# Assertion arming check of the row load unit
set -u
cd "$(dirname "$0")/../.."

out=${ASSERTION_ARMING_OUT:-build/assert_arming}
rtl=${ASSERTION_ARMING_RTL:-rtl}
mkdir -p "$out"
failed=""
SECONDS=0

# Stop at once when a tool is missing
for tool in verilator make timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "assertion arming: FAILED, $tool is not on PATH"
    exit 1
  fi
done

# Build the bench with a drawn start state, on one thread
# A later release's row_load may carry outputs that the bench leaves open, such as release 2.1's agu_hold.
echo "assertion arming: building the bench on $rtl/row_load.sv"
rm -f "$out/obj/arming"
if ! verilator --binary --timing --assert --x-initial unique --timescale 1ns/1ps -Wno-PINMISSING \
    --threads 1 --build-jobs 2 --top-module assertion_arming_tb --Mdir "$out/obj" -o arming \
    "$rtl/cgra_pkg.sv" "$rtl/reset_observer.sv" "$rtl/clock_gate.sv" sim/ICGx1_ASAP7_75t_R.sv \
    "$rtl/row_load.sv" tests/assertion_arming/assertion_arming_tb.sv > "$out/build.log" 2>&1 \
    || [ ! -x "$out/obj/arming" ]; then
  echo "assertion arming: FAILED, the bench did not build (log $out/build.log)"
  grep -E "%(Error|Warning)" "$out/build.log" | head -10
  exit 1
fi
echo "assertion arming: built in $SECONDS s"

# Run one case and judge it by its outcome, pass or assert
# The simulator stops on a failed assertion with exit 1, or with SIGABRT (134) in
# some releases, so either counts when the log shows the assertion and its stop.
run_case() {
  name=$1
  expect=$2
  shift 2
  log="$out/$name.log"
  echo "assertion arming: case $name, $*"
  timeout 30 "$out/obj/arming" "$@" > "$log" 2>&1
  status=$?
  grep -E "^(assertion arming|ERROR)|Assertion failed" "$log" | head -20
  outcome=bad
  if grep -q "^ERROR" "$log" || grep -q "ASSERTION ARMING FAIL" "$log"; then
    outcome=bad
  elif [ "$status" -eq 0 ] && grep -q "^ASSERTION ARMING PASS" "$log" && ! grep -q "Assertion failed" "$log"; then
    outcome=pass
  elif { [ "$status" -eq 1 ] || [ "$status" -eq 134 ]; } && grep -q "Verilog \$stop" "$log" \
      && grep -q "Assertion failed in .*load_read_exclusive" "$log" \
      && grep -q "meet at memory select .*, armed 1" "$log" && ! grep -q "ASSERTION ARMING PASS" "$log"; then
    outcome=assert
  fi
  if [ "$outcome" = "$expect" ]; then
    echo "assertion arming: $name passed, outcome $outcome as expected"
  else
    echo "assertion arming: $name FAILED, outcome $outcome, expected $expect (exit $status, log $log)"
    tail -5 "$log"
    failed="$failed $name"
  fi
}

# Fire the check on a conflict after a reset of four edges
run_case armed_conflict assert +reset_edges=4 +conflict +start=zero

# Keep it quiet on the same conflict after a reset of three edges
run_case short_reset pass +reset_edges=3 +conflict +start=zero

# Start from drawn states and see armed wait for four reset edges
for seed in 1 2 3 4 5; do
  run_case random_seed_$seed pass +verilator+rand+reset+2 +verilator+seed+$seed +reset_edges=4 +start=random
done
run_case all_ones pass +verilator+rand+reset+1 +reset_edges=4 +start=ones

# Require a different start from each seed
draws=$(grep -h "^assertion arming: random start" "$out"/random_seed_*.log | sort -u | wc -l)
echo "assertion arming: $draws different random starts from 5 seeds"
if [ "$draws" -ne 5 ]; then
  echo "assertion arming: random starts FAILED, the seeds drew $draws different starts"
  failed="$failed random_starts"
fi

echo "assertion arming: took $SECONDS s"
if [ -n "$failed" ]; then
  echo "assertion arming: failed:$failed"
  exit 1
fi
echo "assertion arming: passed"
