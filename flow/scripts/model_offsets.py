#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The clock-tree latency arcs stay nominal. The chip's clock tree is balanced
# to them, and the derated latency is already inside every other arc.
SHIFTED = ("setup_rising", "setup_falling", "hold_rising", "hold_falling", "rising_edge", "falling_edge")


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    raise ValueError(f"group at offset {start} is not closed")


def read_figures(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["units", "ps", "fF"]:
        raise ValueError(f"{path}: figures not in ps and fF")
    figures = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            if len(words) not in (5, 6):
                raise ValueError
            numbers = [float(word) for word in words[4:]]
        except ValueError:
            raise ValueError(f"{path} line {number}: unreadable '{line}'") from None
        key = tuple(words[:4])
        if key in figures:
            raise ValueError(f"{path} line {number}: second figure for {' '.join(key)}")
        figures[key] = numbers
    return figures


def numbers(table, attribute):
    match = re.search(attribute + r'\("([^"]*)"\)', table)
    return [float(word) for word in match.group(1).split(",")] if match else None


# The value the chip's timer reads at the block's own operating point: the
# scalar of a constraint, or a delay table interpolated at the output's load.
def model_value(table, load):
    values = numbers(table, "values")
    index = numbers(table, "index_1")
    if "index_2" in table or values is None or len(values) != len(index or [0]):
        raise ValueError("table of an unexpected shape")
    if load is None or index is None:
        if load is not None or index is not None:
            raise ValueError("table axis and figure do not agree")
        return values[0]
    segment = max(0, min(len(index) - 2, sum(1 for point in index if point <= load) - 1))
    x0, x1, y0, y1 = index[segment], index[segment + 1], values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# Each arc is moved by a constant, the block's derated figure less the model's
# value at that point. Scalar constraints are then exact, and clock-to-output
# tables exact at the SDC's load, with the nominal driver's slope elsewhere.
def shift(text, figures):
    if not re.search(r'\btime_unit\s*:\s*"1ps"', text) or not re.search(r"\bcapacitive_load_unit\s*\(1,\s*fF\)", text):
        raise ValueError("model not in ps and fF")
    edits, offsets = [], []
    for pin in re.finditer(r'\bpin\("([^"]+)"\) \{', text):
        pin_end = group_end(text, pin.start())
        for timing in re.finditer(r"\btiming\(\) \{", text[pin.start():pin_end]):
            start = pin.start() + timing.start()
            body = text[start:group_end(text, start)]
            kind = re.search(r"timing_type : (\w+);", body)
            if kind is None or kind.group(1) not in SHIFTED:
                continue
            related = re.search(r'related_pin : "([^"]+)";', body)
            if related is None:
                raise ValueError(f"{pin.group(1)} {kind.group(1)}: no related pin")
            for rf in ("rise", "fall"):
                key = (pin.group(1), related.group(1), kind.group(1), rf)
                label = " ".join(key)
                name = f"cell_{rf}" if kind.group(1).endswith("_edge") else f"{rf}_constraint"
                table = re.search(rf"\b{name}\(\w+\) \{{", body)
                figure = figures.pop(key, None)
                if table is None or figure is None:
                    raise ValueError(f"{label}: {'no ' + name + ' table' if table is None else 'no block figure'}")
                table_start = start + table.start()
                table_text = text[table_start:group_end(text, table_start)]
                try:
                    offset = figure[0] - model_value(table_text, figure[1] if len(figure) > 1 else None)
                except ValueError as problem:
                    raise ValueError(f"{label}: {problem}") from None
                values = re.search(r'values\("([^"]*)"\)', table_text)
                moved = ",".join(f"{float(word) + offset:.5f}" for word in values.group(1).split(","))
                edits.append((table_start + values.start(1), table_start + values.end(1), moved))
                offsets.append(offset)
    if figures:
        raise ValueError(f"{len(figures)} block figures without a model arc, first {' '.join(next(iter(figures)))}")
    if not edits:
        raise ValueError("no arcs")
    for begin, end, moved in sorted(edits, reverse=True):
        text = text[:begin] + moved + text[end:]
    return text, offsets


def main():
    model, figures = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        text, offsets = shift(model.read_text(), read_figures(figures))
    except (OSError, ValueError) as problem:
        print(f"model_offsets: {model.name}: {problem}", file=sys.stderr)
        return 1
    model.write_text(text)
    print(f"model_offsets: {model.name}: {len(offsets)} tables moved to the block's derated figures, "
          f"by {min(offsets):+.1f} to {max(offsets):+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
