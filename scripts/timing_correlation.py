#!/usr/bin/env python3
# usage: scripts/timing_correlation.py FLOW_DIR SIGNOFF_DIR [--tolerance PS] [--count N] [--views MODE/CORNER ...]
# FLOW_DIR holds MODE_CORNER.tsv from scripts/timing_correlation.tcl and
# SIGNOFF_DIR is the folder of a sign-off run.

import argparse
import csv
import sys
from pathlib import Path

SIGNOFF_CHECKS = {
    "max": {"setup", "output setup", "recovery", "latch setup"},
    "min": {"hold", "output hold", "removal"},
}


def read_flow(path):
    worst = {"max": {}, "min": {}}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != ["side", "slack_ps", "endpoint", "startpoint"]:
            raise ValueError(f"{path}: unexpected header")
        for number, row in enumerate(rows, 2):
            if len(row) != 4 or row[0] not in worst:
                raise ValueError(f"{path}:{number}: unparsed line {row}")
            side, slack, endpoint, startpoint = row[0], float(row[1]), row[2], row[3]
            if endpoint not in worst[side] or slack < worst[side][endpoint][0]:
                worst[side][endpoint] = (slack, startpoint)
    return worst


def read_signoff(path):
    worst = {"max": {}, "min": {}}
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.reader(handle, delimiter="\t"), 1):
            if not row or row[0] != "slack":
                continue
            if len(row) != 7 or row[1] not in worst:
                raise ValueError(f"{path}:{number}: unparsed slack line {row}")
            side, check, slack, endpoint, startpoint = row[1], row[2], float(row[4]) * 1000, row[5], row[6]
            if check not in SIGNOFF_CHECKS[side]:
                raise ValueError(f"{path}:{number}: unknown check '{check}'")
            if endpoint not in worst[side] or slack < worst[side][endpoint][0]:
                worst[side][endpoint] = (slack, startpoint)
    return worst


def ranked(worst, count):
    return sorted(worst, key=lambda endpoint: worst[endpoint][0])[:count]


def compare(mode, corner, flow, signoff, count, tolerance):
    failures = 0
    for side, name in (("max", "setup"), ("min", "hold")):
        if not flow[side] or not signoff[side]:
            print(f"FAIL {mode}/{corner} {name}: no endpoints from {'the flow' if not flow[side] else 'sign-off'}")
            failures += 1
            continue
        endpoints = ranked(flow[side], count)
        endpoints += [endpoint for endpoint in ranked(signoff[side], count) if endpoint not in endpoints]
        endpoints.sort(key=lambda endpoint: min(flow[side].get(endpoint, (1e9,))[0], signoff[side].get(endpoint, (1e9,))[0]))
        print(f"\n{mode}/{corner} {name}, worst {count} endpoints of each tool (ps)")
        print(f"  {'flow':>8} {'sign-off':>8} {'diff':>6}  endpoint (startpoint)")
        widest = 0.0
        for endpoint in endpoints:
            flow_slack = flow[side].get(endpoint, (None, ""))[0]
            signoff_slack, startpoint = signoff[side].get(endpoint, (None, flow[side].get(endpoint, (0, ""))[1]))
            if flow_slack is None or signoff_slack is None:
                print(f"  {_cell(flow_slack)} {_cell(signoff_slack)} {'':>6}  {endpoint} ({startpoint}): not in both lists")
                failures += 1
                continue
            difference = flow_slack - signoff_slack
            widest = max(widest, abs(difference))
            print(f"  {flow_slack:8.1f} {signoff_slack:8.1f} {difference:+6.1f}  {endpoint} ({startpoint})")
        flow_worst = flow[side][ranked(flow[side], 1)[0]][0]
        signoff_worst = signoff[side][ranked(signoff[side], 1)[0]][0]
        verdict = "PASS" if widest <= tolerance and abs(flow_worst - signoff_worst) <= tolerance else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {mode}/{corner} {name}: worst {flow_worst:.1f} (flow) and {signoff_worst:.1f} ps (sign-off), "
              f"largest difference {widest:.1f} ps (at most {tolerance})")
    return failures


def _cell(value):
    return f"{value:8.1f}" if value is not None else f"{'-':>8}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", type=Path)
    parser.add_argument("signoff", type=Path)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--views", nargs="+", default=[f"{mode}/{corner}" for mode in ("func", "shift") for corner in ("SS", "TT", "FF")])
    arguments = parser.parse_args()

    failures = 0
    for view in arguments.views:
        mode, corner = view.split("/")
        flow_file = arguments.flow / f"{mode}_{corner}.tsv"
        signoff_file = arguments.signoff / "timing" / mode / corner / "sta.tsv"
        try:
            flow = read_flow(flow_file)
            signoff = read_signoff(signoff_file)
        except (OSError, ValueError, StopIteration) as error:
            print(f"FAIL {view}: {error}")
            failures += 1
            continue
        failures += compare(mode, corner, flow, signoff, arguments.count, arguments.tolerance)
    print(f"\n{'PASS' if failures == 0 else 'FAIL'} timing correlation: {failures} failed items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
