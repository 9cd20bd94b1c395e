#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MOVED_PIN = "res_pc[3]"
MOVE_UM = 1.08
ARC_PIN = "fetch_stall"
ARC_TYPE = "setup_rising"
SHIFT_PS = 5.0


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    raise ValueError(f"group at {start} is not closed")


def move_pin(text):
    start = text.index(f"  PIN {MOVED_PIN}\n")
    end = text.index(f"  END {MOVED_PIN}\n", start)

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        return f"RECT  {x0 + MOVE_UM:g} {y0:g} {x1 + MOVE_UM:g} {y1:g} ;"

    block, count = re.subn(r"RECT\s+([-\d.\s]+?)\s*;", shift, text[start:end])
    if count == 0:
        raise ValueError(f"PIN {MOVED_PIN} has no RECT")
    return text[:start] + block + text[end:]


def find_arc(text):
    start = text.index(f'    pin("{ARC_PIN}") {{')
    end = group_end(text, start)
    position = start
    while True:
        position = text.index("timing() {", position + 1, end)
        arc_end = group_end(text, position)
        if f"timing_type : {ARC_TYPE};" in text[position:arc_end]:
            return position, arc_end


def drop_arc(text):
    position, arc_end = find_arc(text)
    line_start = text.rindex("\n", 0, position) + 1
    return text[:line_start] + text[arc_end + 1:]


def shift_arc(text):
    position, arc_end = find_arc(text)
    match = re.compile(r'rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)').search(text, position, arc_end)
    if match is None:
        raise ValueError(f"{ARC_TYPE} arc of {ARC_PIN} has no scalar rise_constraint")
    return text[:match.start(1)] + f"{float(match.group(1)) + SHIFT_PS:.5f}" + text[match.end(1):]


FAULTS = {
    "lef_pin": (move_pin, f"PIN {MOVED_PIN} moved {MOVE_UM} um along x"),
    "liberty_arc": (drop_arc, f"{ARC_TYPE} arc of {ARC_PIN} removed"),
    "liberty_shift": (shift_arc, f"rise {ARC_TYPE} arc of {ARC_PIN} moved by {SHIFT_PS:+g} ps"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=list(FAULTS))
    parser.add_argument("views", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    # the faulty views folder links every view but the one changed
    args.out.mkdir(parents=True, exist_ok=True)
    changed = "jubbah_itp.lef" if args.fault == "lef_pin" else "jubbah_itp_slow.lib"
    for view in args.views.iterdir():
        link = args.out / view.name
        if link.is_symlink() or link.exists():
            link.unlink()
        if view.name != changed:
            link.symlink_to(view.resolve())
    change, message = FAULTS[args.fault]
    (args.out / changed).write_text(change((args.views / changed).read_text()))
    print(f"{changed}: {message}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
