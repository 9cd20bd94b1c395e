#!/usr/bin/env python3
"""Worst sign-off slack at endpoints whose worst path starts or ends at a port, by port group."""
import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("fetch inputs", "in", r"fetch_(req_valid|req_pc|hist_\w+)"),
    ("fetch_stall", "in", r"fetch_stall"),
    ("resolve inputs", "in", r"res_\w+"),
    ("pred outputs", "out", r"pred_\w+"),
    ("fetch ready outputs", "out", r"fetch_(req|hist)_ready"),
    ("res_ready", "out", r"res_ready"),
    ("APB inputs", "in", r"apb_(psel|penable|pwrite|paddr|pwdata)"),
    ("APB outputs", "out", r"apb_\w+"),
]


def port_of(pin):
    return None if "/" in pin else re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="a sign-off output folder (build/signoff/NAME)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", default="SS,FF")
    args = parser.parse_args()
    worst = {}
    for corner in args.corners.split(","):
        table = args.signoff / "timing" / args.mode / corner / "sta.tsv"
        if not table.is_file():
            sys.exit(f"FAIL port_slack: no {table}")
        rows = 0
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"FAIL port_slack: unparsed line in {table}: {line}")
            _, side, _, _, slack, end, start = fields
            rows += 1
            for name, direction, pattern in GROUPS:
                port = port_of(start) if direction == "in" else port_of(end)
                if port and re.fullmatch(pattern, port):
                    key = (name, corner, side)
                    worst[key] = min(worst.get(key, float("inf")), float(slack) * 1000)
        if not rows:
            sys.exit(f"FAIL port_slack: no slack rows in {table}")
    corners = args.corners.split(",")
    header = ["group"] + [f"{side} {corner}" for corner in corners for side in ("setup", "hold")]
    print("\t".join(header))
    for name, _, _ in GROUPS:
        cells = [name]
        for corner in corners:
            for side in ("max", "min"):
                value = worst.get((name, corner, side))
                cells.append("-" if value is None else f"{value:+.1f}")
        print("\t".join(cells))


if __name__ == "__main__":
    main()
