#!/usr/bin/env python3
import argparse
import struct
import sys
from collections import Counter
from pathlib import Path

try:
    import klayout.db as db
    import numpy
except ImportError as error:
    print(f"FAIL gds_compare cannot run: {error} in {sys.executable}")
    sys.exit(2)

RECORDS = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
    0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
    0x12: "SNAME", 0x13: "COLROW", 0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION",
    0x19: "STRING", 0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x1F: "REFLIBS", 0x20: "FONTS",
    0x21: "PATHTYPE", 0x22: "GENERATIONS", 0x23: "ATTRTABLE", 0x26: "ELFLAGS", 0x2A: "NODETYPE",
    0x2B: "PROPATTR", 0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE", 0x2F: "PLEX",
    0x30: "BGNEXTN", 0x31: "ENDEXTN",
}
TIME_FIELDS = ("year", "month", "day", "hour", "minute", "second")
STAMPED = ("BGNLIB", "BGNSTR")
EXAMPLES = 10

failures = []


def result(passed, item, figure):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {figure}")
    if not passed:
        failures.append(item)


def cannot_run(message):
    print(f"FAIL gds_compare cannot run: {message}")
    sys.exit(2)


def listing(names, limit=EXAMPLES):
    names = sorted(names)
    text = ", ".join(str(name) for name in names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def field_name(record, position):
    if record in STAMPED and position < 24:
        stamp = "modified" if position < 12 else "accessed"
        return f"{stamp} {TIME_FIELDS[position % 12 // 2]}"
    return f"data byte {position}"


def stamps(data):
    values = struct.unpack(">12h", data[:24])
    return tuple("%04d-%02d-%02d %02d:%02d:%02d" % values[start:start + 6] for start in (0, 6))


def decoded(record, data):
    if record in ("STRING", "STRNAME", "SNAME", "LIBNAME", "PROPVALUE"):
        return data.rstrip(b"\0").decode("ascii", "replace")
    if record in STAMPED:
        return " / ".join(stamps(data))
    if record == "XY":
        return " ".join(str(value) for value in struct.unpack(f">{len(data) // 4}i", data))
    return data.hex()


# The files are walked record by record while their record headers agree,
# and every differing byte is named by its record, structure and field.
def byte_differences(first, second, show_bytes):
    length = min(len(first), len(second))
    offsets = numpy.flatnonzero(numpy.frombuffer(first, numpy.uint8, length) != numpy.frombuffer(second, numpy.uint8, length))
    print(f"bytes: {len(first)} and {len(second)}, {len(offsets)} of the first {length} differ")
    if len(first) != len(second):
        print(f"  the files differ in length by {len(second) - len(first)} bytes")
    if len(offsets) == 0:
        return

    hits = []
    structure = "(library)"
    pending = []
    position = 0
    next_offset = 0
    diverged = None
    while position + 4 <= length and (next_offset < len(offsets) or pending):
        size, kind = struct.unpack(">HB", first[position:position + 3])
        record = RECORDS.get(kind, f"record 0x{kind:02x}")
        if size < 4 or first[position:position + 4] != second[position:position + 4]:
            diverged = position
            break
        end = position + size
        if record == "STRNAME":
            structure = first[position + 4:end].rstrip(b"\0").decode("ascii", "replace")
            for hit in pending:
                hit["structure"] = structure
            pending = []
        if next_offset < len(offsets) and offsets[next_offset] < end:
            inside = []
            while next_offset < len(offsets) and offsets[next_offset] < end:
                inside.append(int(offsets[next_offset]) - position - 4)
                next_offset += 1
            hit = {"offset": position, "record": record, "structure": structure, "bytes": inside,
                   "first": first[position + 4:end], "second": second[position + 4:end]}
            hits.append(hit)
            if record == "BGNSTR":
                pending.append(hit)
        if record == "ENDSTR":
            structure = "(library)"
        position = end

    records = Counter()
    counted = Counter()
    for hit in hits:
        records[hit["record"]] += 1
        counted[hit["record"]] += len(hit["bytes"])
    for record, count in records.most_common():
        print(f"  {counted[record]} bytes in {count} {record} records")
    unplaced = len(offsets) - sum(counted.values())
    if diverged is not None:
        print(f"  {unplaced} bytes from offset {diverged} on, where the record structure diverges")
    elif unplaced:
        print(f"  {unplaced} bytes past the last whole record")

    fields = Counter()
    for hit in hits:
        if hit["record"] in STAMPED:
            for position in hit["bytes"]:
                fields[f"{hit['record']} {field_name(hit['record'], position)}"] += 1
    if fields:
        print("  time stamps by field: " + ", ".join(f"{name} {count}" for name, count in sorted(fields.items())))

    for hit in hits:
        if hit["record"] == "BGNLIB":
            print("  library header, modified / accessed: {} against {}".format(
                " / ".join(stamps(hit["first"])), " / ".join(stamps(hit["second"]))))
    pairs = Counter()
    for hit in hits:
        if hit["record"] == "BGNSTR":
            pairs[(stamps(hit["first"])[0], stamps(hit["second"])[0])] += 1
    for (first_time, second_time), count in sorted(pairs.items()):
        print(f"  {count} structures stamped {first_time} against {second_time}")
    others = [hit for hit in hits if hit["record"] not in STAMPED]
    for hit in others[:EXAMPLES]:
        print(f"  {hit['record']} at offset {hit['offset']} in {hit['structure']}: "
              f"{decoded(hit['record'], hit['first'])!r} against {decoded(hit['record'], hit['second'])!r}")
    if len(others) > EXAMPLES:
        print(f"  and {len(others) - EXAMPLES} more records outside the time stamps")

    if show_bytes:
        for hit in hits:
            for position in hit["bytes"]:
                offset = hit["offset"] + 4 + position
                print(f"  byte {offset + 1} (cmp -l): {first[offset]:03o} {second[offset]:03o}  "
                      f"{hit['record']} of {hit['structure']}, {field_name(hit['record'], position)}")


def text_labels(cell, layer):
    labels = Counter()
    for text in db.Texts(cell.begin_shapes_rec(layer)).each():
        labels[(text.string, text.x, text.y)] += 1
    return labels


# properties by the object that carries them: the cell, an instance by its
# cell and placement, or a shape by its layer and box
def properties(layout):
    found = Counter()
    for cell in layout.each_cell():
        if cell.prop_id:
            found[(cell.name, "cell", "", repr(layout.properties(cell.prop_id)))] += 1
        for instance in cell.each_inst():
            if instance.prop_id:
                placement = f"{instance.cell.name} {instance.trans}"
                found[(cell.name, "instances", placement, repr(layout.properties(instance.prop_id)))] += 1
        for layer in layout.layer_indexes():
            kind = f"shapes on {layout.get_info(layer)}"
            for shape in cell.shapes(layer).each():
                if shape.prop_id:
                    found[(cell.name, kind, str(shape.bbox()), repr(layout.properties(shape.prop_id)))] += 1
    return found


def property_kinds(found):
    kinds = Counter()
    for (cell, kind, place, values), count in found.items():
        kinds[f"{kind} in {cell}"] += count
    return ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description="compare the geometry of two GDS files layer by layer")
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bytes", action="store_true", help="list every differing byte")
    arguments = parser.parse_args()

    contents = []
    for path in (arguments.first, arguments.second):
        if not path.is_file():
            cannot_run(f"missing input {path}")
        contents.append(path.read_bytes())
    print(f"first {arguments.first.resolve()}")
    print(f"second {arguments.second.resolve()}")

    byte_differences(*contents, arguments.bytes)
    del contents

    layouts = []
    for path in (arguments.first, arguments.second):
        layout = db.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            cannot_run(f"KLayout cannot read {path}: {error}")
        layouts.append(layout)
    first, second = layouts

    # library header
    for name in ("libname", "mod_time", "access_time"):
        values = [layout.meta_info_value(name) for layout in layouts]
        print(f"library {name}: {values[0]} and {values[1]}" + ("" if values[0] == values[1] else ", differs"))
    result(first.dbu == second.dbu, "database unit", f"{first.dbu} and {second.dbu} um")
    tops = [[cell.name for cell in layout.top_cells()] for layout in layouts]
    result(len(tops[0]) == 1 and tops[0] == tops[1], "top cell", f"{listing(tops[0])} and {listing(tops[1])}")
    names = [{cell.name for cell in layout.each_cell()} for layout in layouts]
    result(names[0] == names[1], "cell names", f"{len(names[0])} and {len(names[1])} cells"
           + (f", only in the first: {listing(names[0] - names[1])}" if names[0] - names[1] else "")
           + (f", only in the second: {listing(names[1] - names[0])}" if names[1] - names[0] else ""))
    ghosts = [sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell()) for layout in layouts]
    print(f"cells referenced without a definition: {listing(ghosts[0]) or 'none'} and {listing(ghosts[1]) or 'none'}")
    infos = [{(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())} for layout in layouts]
    result(infos[0] == infos[1], "layers", f"{len(infos[0])} and {len(infos[1])} layer/datatype pairs"
           + (f", only in the first: {listing(infos[0] - infos[1])}" if infos[0] - infos[1] else "")
           + (f", only in the second: {listing(infos[1] - infos[0])}" if infos[1] - infos[0] else ""))
    if failures and ("database unit" in failures or "top cell" in failures):
        print("FAIL gds_compare: no XOR, because the database units or top cells differ")
        return 1

    # hierarchical XOR, three times faster than flat on this block
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    top_cells = [layout.top_cell() for layout in layouts]
    print()
    print(f"{'layer':10} {'shapes 1':>8} {'shapes 2':>8} {'polygons 1':>10} {'polygons 2':>10} {'texts 1':>7} "
          f"{'texts 2':>7} {'xor polygons':>12} {'xor um2':>12}  result")
    differing_layers = []
    differing_texts = []
    for layer, datatype in sorted(infos[0] | infos[1]):
        shapes = []
        regions = []
        labels = []
        for layout, top in zip(layouts, top_cells):
            index = layout.find_layer(layer, datatype)
            if index is None:
                shapes.append(0)
                regions.append(db.Region())
                labels.append(Counter())
                continue
            shapes.append(sum(cell.shapes(index).size() for cell in layout.each_cell()))
            regions.append(db.Region(top.begin_shapes_rec(index), store))
            labels.append(text_labels(top, index))
        difference = regions[0] ^ regions[1]
        area = difference.area() * first.dbu * first.dbu
        same = difference.is_empty() and labels[0] == labels[1]
        name = f"{layer}/{datatype}"
        if not difference.is_empty():
            differing_layers.append(name)
        if labels[0] != labels[1]:
            differing_texts.append(name)
        print(f"{name:10} {shapes[0]:>8} {shapes[1]:>8} {regions[0].count():>10} {regions[1].count():>10} "
              f"{sum(labels[0].values()):>7} {sum(labels[1].values()):>7} {difference.count():>12} {area:>12.6f}  "
              + ("same" if same else "DIFF"))
        if not difference.is_empty():
            box = difference.bbox()
            print(f"{'':10} xor extent ({box.left * first.dbu:.4f}, {box.bottom * first.dbu:.4f}) "
                  f"to ({box.right * first.dbu:.4f}, {box.top * first.dbu:.4f}) um")
        moved = sorted(set(labels[0] - labels[1]) | set(labels[1] - labels[0]))
        for text, x, y in moved[:EXAMPLES]:
            print(f"{'':10} text {text!r} at ({x * first.dbu:.4f}, {y * first.dbu:.4f}) um: "
                  f"{labels[0][(text, x, y)]} and {labels[1][(text, x, y)]}")
        if len(moved) > EXAMPLES:
            print(f"{'':10} and {len(moved) - EXAMPLES} more text positions")
    print()
    result(not differing_layers, "geometry", "XOR empty on every layer" if not differing_layers
           else f"XOR not empty on {listing(differing_layers)}")
    # Text labels carry the pin names that LVS reads, so a moved or renamed
    # label fails like a moved shape.
    result(not differing_texts, "text labels", "equal on every layer" if not differing_texts
           else f"differ on {listing(differing_texts)}")

    found = [properties(layout) for layout in layouts]
    print(f"properties in the first: {property_kinds(found[0])}")
    print(f"properties in the second: {property_kinds(found[1])}")
    if found[0] == found[1]:
        print("properties: equal")
    else:
        only = [found[0] - found[1], found[1] - found[0]]
        print(f"properties: {sum(only[0].values())} only in the first, {sum(only[1].values())} only in the second")
        for which, differing in zip(("first", "second"), only):
            for cell, kind, place, values in sorted(differing)[:EXAMPLES]:
                print(f"  only in the {which}: {kind} in {cell} at {place}: {values}")

    if failures:
        print(f"FAIL gds_compare: {len(failures)} item(s) differ")
        return 1
    print("PASS gds_compare")
    return 0


if __name__ == "__main__":
    sys.exit(main())
