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
LATE_MODEL = "jubbah_itp_ss_late.lib"
EARLY_MODEL = "jubbah_itp_ss_early.lib"


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    raise ValueError(f"group at {start} is not closed")


def move_pin(views):
    text = (views / "jubbah_itp.lef").read_text()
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


def drop_arc(views):
    text = (views / LATE_MODEL).read_text()
    position, arc_end = find_arc(text)
    line_start = text.rindex("\n", 0, position) + 1
    return text[:line_start] + text[arc_end + 1:]


def shift_arc(views):
    text = (views / LATE_MODEL).read_text()
    position, arc_end = find_arc(text)
    match = re.compile(r'rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)').search(text, position, arc_end)
    if match is None:
        raise ValueError(f"{ARC_TYPE} arc of {ARC_PIN} has no scalar rise_constraint")
    return text[:match.start(1)] + f"{float(match.group(1)) + SHIFT_PS:.5f}" + text[match.end(1):]


# the clock-to-output tables of every output, by pin and related pin
def output_tables(text):
    tables = {}
    for pin in re.finditer(r'\bpin\("([^"]+)"\) \{', text):
        pin_end = group_end(text, pin.start())
        for timing in re.finditer(r"\btiming\(\) \{", text[pin.start():pin_end]):
            start = pin.start() + timing.start()
            end = group_end(text, start)
            if "timing_type : rising_edge;" not in text[start:end]:
                continue
            related = re.search(r'related_pin : "([^"]+)";', text[start:end]).group(1)
            for table in re.finditer(r"\b(cell_rise|cell_fall)\(\w+\) \{", text[start:end]):
                table_start = start + table.start()
                values = re.compile(r'values\("([^"]*)"\)').search(text, table_start, group_end(text, table_start))
                tables[(pin.group(1), related, table.group(1))] = (values.start(1), values.end(1), values.group(1))
    return tables


def late_outputs(views):
    text = (views / EARLY_MODEL).read_text()
    late = output_tables((views / LATE_MODEL).read_text())
    early = output_tables(text)
    if not early or set(early) != set(late):
        raise ValueError(f"{EARLY_MODEL} and {LATE_MODEL} differ in their clock-to-output tables")
    for key, (start, end, _) in sorted(early.items(), key=lambda item: item[1][0], reverse=True):
        text = text[:start] + late[key][2] + text[end:]
    return text


# a model left under the name that release 1.0 used for the slow corner
def stale_model(views):
    return (views / LATE_MODEL).read_text()


FAULTS = {
    "lef_pin": ("jubbah_itp.lef", move_pin, f"PIN {MOVED_PIN} moved {MOVE_UM} um along x"),
    "liberty_arc": (LATE_MODEL, drop_arc, f"{ARC_TYPE} arc of {ARC_PIN} removed"),
    "liberty_shift": (LATE_MODEL, shift_arc, f"rise {ARC_TYPE} arc of {ARC_PIN} moved by {SHIFT_PS:+g} ps"),
    "liberty_early": (EARLY_MODEL, late_outputs, f"clock-to-output tables taken from {LATE_MODEL}"),
    "liberty_stale": ("jubbah_itp_slow.lib", stale_model, f"a copy of {LATE_MODEL} beside the four models"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=list(FAULTS))
    parser.add_argument("views", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    # the faulty views folder links every view but the one changed
    args.out.mkdir(parents=True, exist_ok=True)
    changed, change, message = FAULTS[args.fault]
    for view in args.views.iterdir():
        link = args.out / view.name
        if link.is_symlink() or link.exists():
            link.unlink()
        if view.name != changed:
            link.symlink_to(view.resolve())
    (args.out / changed).write_text(change(args.views))
    print(f"{changed}: {message}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
