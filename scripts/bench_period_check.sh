#!/usr/bin/env bash
# usage: scripts/bench_period_check.sh BENCH_BINARY
#
# Runs the testbench binary that the sign-off command built (its bench
# folder, obj/bench) on traces made for another period than the one it is
# run at, where it must stop with BENCH FAIL and name both periods, and once
# on matching traces, where it must pass. Both periods of the project's
# traces are tried against each other.
set -u -o pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
bench=${1:-}

fail() {
  echo "FAIL bench period check: $*"
  exit 1
}

[ -n "$bench" ] || fail "no bench binary given"
[ -x "$bench" ] || fail "no bench binary at $bench"
cd "$project" || fail "cannot enter $project"

run() {
  timeout 120 "$bench" +verilator+seed+1 "$@" 2>&1 | grep -v '^- \|^SIGNOFF \|^$'
}

status=0
for pair in "1000 1.176" "1176 1.000"; do
  set -- $pair
  trace=tests/cases/${1}ps/workload.hex
  [ -s "$trace" ] || fail "missing $trace"
  output=$(run +test=workload +trace="$trace" +period_ns="$2")
  last=$(printf '%s\n' "$output" | tail -n 1)
  if [ "$last" = "BENCH FAIL" ] && printf '%s\n' "$output" | grep -q "the trace $trace is made for"; then
    echo "PASS $trace run at $2 ns: caught ($(printf '%s\n' "$output" | grep -m1 'is made for'))"
  else
    echo "FAIL $trace run at $2 ns: not caught; the bench printed:"
    printf '%s\n' "$output" | tail -n 5
    status=1
  fi
done

# control: the trace of the period that the bench is run at
output=$(run +test=workload +period_ns=1.176)
if [ "$(printf '%s\n' "$output" | tail -n 1)" = "BENCH PASS" ]; then
  echo "PASS tests/cases/1176ps/workload.hex run at 1.176 ns: passes"
else
  echo "FAIL tests/cases/1176ps/workload.hex run at 1.176 ns: did not pass"
  status=1
fi
exit $status
