#!/usr/bin/env bash
# usage: scripts/reset_xcheck.sh [SOURCE_ROOT]
set -u -o pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
sources=$(cd "${1:-$project}" && pwd) || exit 2
work=${RESET_XCHECK_WORK:-$project/build/checks/reset_xcheck}

fail() {
  echo "FAIL reset xcheck: $*"
  exit 2
}

# inputs
[ -f "$sources/design.json" ] || fail "missing $sources/design.json"
command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "Icarus Verilog is not installed"
files=$(cd "$sources" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read $sources/design.json"
[ -n "$files" ] || fail "design.json lists no files"
rtl=()
while read -r file; do
  [ -f "$sources/$file" ] || fail "missing $sources/$file"
  rtl+=("$sources/$file")
done <<< "$files"
mkdir -p "$work"

# compile and run
timeout 600 iverilog -g2012 -o "$work/reset_xcheck.vvp" -s reset_xcheck_tb \
  "$project/scripts/reset_xcheck_tb.sv" "$project/scripts/reset_xcheck_icg.v" "${rtl[@]}" \
  "$project/macros/fakeregfile_128x64.v" > "$work/compile.log" 2>&1 || fail "iverilog failed, see $work/compile.log"
timeout 600 vvp -n "$work/reset_xcheck.vvp" > "$work/simulate.log" 2>&1 \
  || fail "simulation failed, see $work/simulate.log"
grep -qx DONE "$work/simulate.log" || fail "simulation ended early, see $work/simulate.log"

# results
failures=0
outputs=0
while read -r _ name _ samples _ unknown _ first; do
  outputs=$((outputs + 1))
  if [ "$samples" -eq 0 ]; then
    echo "FAIL $name: never sampled"
    failures=$((failures + 1))
  elif [ "$unknown" -ne 0 ]; then
    echo "FAIL $name: unknown in $unknown of $samples samples, first at $first ns"
    failures=$((failures + 1))
  else
    echo "PASS $name: known in all $samples samples"
  fi
done < <(grep '^OUTPUT ' "$work/simulate.log")
[ "$outputs" -eq 7 ] || fail "simulation reported $outputs control outputs, not 7"

# clock gate enables
gates=$(grep -c '^UNKNOWN_ENABLE ' "$work/simulate.log")
if [ "$gates" -eq 0 ]; then
  echo "PASS clock gates: every enable known at every checked clock edge"
else
  echo "FAIL clock gates: $gates edges with an unknown enable, first: $(grep -m1 '^UNKNOWN_ENABLE ' "$work/simulate.log")"
  failures=$((failures + 1))
fi

# A ready output that never rises would hide unknowns behind the reset gate,
# so fetch_req_ready must rise after the power-up and after the core reset.
rises=$(awk '/^PHASE / {print $4}' "$work/simulate.log" | tr '\n' ' ')
read -r power_up core _ <<< "$rises"
if [ "${power_up:-0}" -ge 1 ] && [ "${core:-0}" -gt "$power_up" ]; then
  echo "PASS fetch_req_ready: rose after the power-up and after the core reset"
else
  echo "FAIL fetch_req_ready: did not rise after each core reset (rises by phase: $rises)"
  failures=$((failures + 1))
fi

echo "reset xcheck: $failures failure(s) on $sources"
[ "$failures" -eq 0 ]
