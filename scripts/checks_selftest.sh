#!/usr/bin/env bash
# usage: scripts/checks_selftest.sh DATABASE.odb [SOURCE_ROOT]
set -u -o pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
database=${1:?usage: scripts/checks_selftest.sh DATABASE.odb [SOURCE_ROOT]}
sources=${2:-$project}
chains=$(dirname "$database")/scan_chains.txt
work=${SELFTEST_WORK:-$project/build/checks/selftest}
rm -rf "$work"
mkdir -p "$work"
failures=0

# A script passes its test only when it exits 1 on the bad input and names
# the fault, so a script that cannot run at all does not count as a catch.
expect() {
  local name=$1 pattern=$2 log=$3 status=$4
  if [ "$status" -eq 1 ] && grep -Eq "$pattern" "$log"; then
    echo "PASS $name: caught ($(grep -Em1 "$pattern" "$log"))"
  else
    echo "FAIL $name: not caught, exit $status, see $log"
    failures=$((failures + 1))
  fi
}

# register with 30 more loads
"$project/tests/cases/fanout_30_loads.tcl" "$database" "$work/fanout_30.odb" > "$work/fanout_case.log" 2>&1
"$project/scripts/check_targets.tcl" "$work/fanout_30.odb" > "$work/check_targets.log" 2>&1
expect "check_targets on fanout_30.odb" '^register fanout .*FAIL$' "$work/check_targets.log" $?

# chain 3 broken in the middle
python3 "$project/scripts/scan_shift.py" --netlist-only "$database" --work "$work/scan" > "$work/netlist.log" 2>&1
python3 "$project/tests/cases/break_scan_chain.py" "$work/scan/netlist.v" "$chains" "$work/broken_chain.v" \
  > "$work/break_case.log" 2>&1
python3 "$project/scripts/scan_shift.py" "$work/broken_chain.v" --chains "$chains" --work "$work/scan" \
  > "$work/scan_shift.log" 2>&1
expect "scan_shift on broken_chain.v" '^FAIL chain 3:' "$work/scan_shift.log" $?

# RTL faults of reset
for fault in walk_row stall_gate; do
  python3 "$project/tests/cases/reset_faults.py" $fault "$sources" "$work/$fault" > "$work/${fault}_case.log" 2>&1
  RESET_XCHECK_WORK=$work/${fault}_run "$project/scripts/reset_xcheck.sh" "$work/$fault" > "$work/reset_$fault.log" 2>&1
  expect "reset_xcheck on $fault" '^FAIL (fetch_req_ready|fetch_hist_ready|res_ready|pred_valid|pred_hit|apb_pready|apb_pslverr|clock gates): ' \
    "$work/reset_$fault.log" $?
done

# shift-mode scan enable held at 0: the held word's endpoints then capture
"$project/scripts/check_shift_capture.tcl" "$database" 0 > "$work/shift_capture.log" 2>&1
expect "check_shift_capture with scan_en at 0" "^FAIL .*/SE is '0' in shift mode" "$work/shift_capture.log" $?

# hand-off views with one LEF pin moved, and one setup arc taken out of the SS late model
views=${VIEWS_DIR:-$project/build/views}
for fault in lef_pin liberty_arc; do
  python3 "$project/tests/cases/view_faults.py" $fault "$views" "$work/views_$fault" > "$work/${fault}_case.log" 2>&1
done
python3 "$project/scripts/check_views.py" "$work/views_lef_pin" "$database" "$(dirname "$database")/6_final.spef" \
  --only lef --work "$work/views_lef_pin_run" > "$work/check_views_lef_pin.log" 2>&1
expect "check_views on a moved LEF pin" '^FAIL lef signal pins: .*res_pc\[3\] at ' "$work/check_views_lef_pin.log" $?
python3 "$project/scripts/check_views.py" "$work/views_liberty_arc" "$database" "$(dirname "$database")/6_final.spef" \
  --only liberty --work "$work/views_liberty_arc_run" > "$work/check_views_liberty_arc.log" 2>&1
expect "check_views on a missing setup arc" '^FAIL liberty ss_late setup and hold arcs: .*fetch_stall setup' \
  "$work/check_views_liberty_arc.log" $?
python3 "$project/tests/cases/view_faults.py" liberty_shift "$views" "$work/views_liberty_shift" > "$work/liberty_shift_case.log" 2>&1
python3 "$project/scripts/check_views.py" "$work/views_liberty_shift" "$database" "$(dirname "$database")/6_final.spef" \
  --only timing --work "$work/views_liberty_shift_run" > "$work/check_views_liberty_shift.log" 2>&1
expect "check_views on a setup arc moved by 5 ps" '^FAIL model ss_late fetch inputs setup: .*fetch_stall rise' \
  "$work/check_views_liberty_shift.log" $?

# SS early model with the late clock-to-output, and a stale model left beside the four
python3 "$project/tests/cases/view_faults.py" liberty_early "$views" "$work/views_liberty_early" > "$work/liberty_early_case.log" 2>&1
python3 "$project/scripts/check_views.py" "$work/views_liberty_early" "$database" "$(dirname "$database")/6_final.spef" \
  --only timing --work "$work/views_liberty_early_run" > "$work/check_views_liberty_early.log" 2>&1
expect "check_views on an early model with late outputs" '^FAIL model ss_early .*clock-to-output' \
  "$work/check_views_liberty_early.log" $?
python3 "$project/tests/cases/view_faults.py" liberty_stale "$views" "$work/views_liberty_stale" > "$work/liberty_stale_case.log" 2>&1
python3 "$project/scripts/check_views.py" "$work/views_liberty_stale" "$database" "$(dirname "$database")/6_final.spef" \
  --only liberty --work "$work/views_liberty_stale_run" > "$work/check_views_liberty_stale.log" 2>&1
expect "check_views on a stale model beside the four" '^FAIL liberty files: ' \
  "$work/check_views_liberty_stale.log" $?

# one M2 shape of the hand-off GDS moved by 0.072 um
gds=$(dirname "$database")/6_final.gds
"${PYTHON_EXE:-python3}" "$project/tests/cases/move_gds_shape.py" "$gds" "$work/moved_m2.gds" > "$work/move_case.log" 2>&1
"${PYTHON_EXE:-python3}" "$project/scripts/gds_compare.py" "$gds" "$work/moved_m2.gds" > "$work/gds_compare.log" 2>&1
expect "gds_compare on a moved M2 shape" '^FAIL geometry: XOR not empty on 20/0' "$work/gds_compare.log" $?

echo "$((11 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
