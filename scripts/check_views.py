#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "check_views.tcl"
CORNERS = {"slow": "SS", "fast": "FF"}
# each model's corner and the side of the block's timing that it carries
MODELS = {"ss_early": ("slow", "min"), "ss_late": ("slow", "max"), "ff_early": ("fast", "min"), "ff_late": ("fast", "max")}
PARTS = ("lef", "liberty", "timing", "sdc")
TIMEOUT = 1800

# port groups of func.sdc: name, direction, pattern, clock
INTERFACES = [
    ("fetch inputs", "input", r"fetch_.*", "clk"),
    ("fetch outputs", "output", r"fetch_.*", "clk"),
    ("prediction outputs", "output", r"pred_.*", "clk"),
    ("resolve inputs", "input", r"res_.*", "clk"),
    ("resolve outputs", "output", r"res_.*", "clk"),
    ("APB inputs", "input", r"apb_p(sel|enable|write|addr|wdata).*", "pclk"),
    ("APB outputs", "output", r"apb_.*", "pclk"),
    ("scan inputs", "input", r"scan_in\[.*", "clk"),
    ("scan outputs", "output", r"scan_out\[.*", "clk"),
]
RESETS = ("rst_n", "apb_presetn")
# held by case analysis in func.sdc
CONSTANTS = ("scan_en", "scan_mode")
OBSTRUCTED = [f"M{level}" for level in range(1, 8)]

failures = []


def result(passed, item, figure):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {figure}")
    if not passed:
        failures.append(item)


def bus_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def listing(names):
    buses = {}
    for name in names:
        stem, bit = bus_name(name)
        buses.setdefault(stem, []).append(bit)
    words = []
    for stem, bits in buses.items():
        if None in bits:
            words.append(stem)
            continue
        bits.sort()
        ranges = []
        for bit in bits:
            if ranges and bit == ranges[-1][1] + 1:
                ranges[-1][1] = bit
            else:
                ranges.append([bit, bit])
        words.append(stem + "[" + ",".join(f"{low}:{high}" if low < high else f"{low}" for low, high in ranges) + "]")
    return " ".join(words)


def interface(name, direction):
    for label, side, pattern, clock in INTERFACES:
        if side == direction and re.fullmatch(pattern, name):
            return label, clock
    return None, None


def estimate(flag):
    return " (estimate: typical-only register file model)" if flag else ""


# tool runs

def run(command, log, env=None):
    start = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT,
                                    env=env, cwd=log.parent).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {TIMEOUT} s, see {log}", time.time() - start
        except OSError as error:
            return f"did not start ({error})", time.time() - start
    return (f"exited with {status}, see {log}" if status else None), time.time() - start


def session(step, log, **settings):
    env = dict(os.environ, VIEWS_STEP=step, **{f"VIEWS_{key.upper()}": str(value) for key, value in settings.items()})
    error, seconds = run(["openroad", "-no_splash", "-exit", "-threads", "2", str(SESSION)], log, env)
    records = []
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("@ "):
            records.append(line[2:].split())
    if error is None and (not records or records[-1] != ["done"]):
        error = f"ended before its last record, see {log}"
    return {"error": error, "records": records, "seconds": seconds, "log": log}


def select(records, kind):
    return [record[1:] for record in records if record[0] == kind]


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = path.read_text()
    tokens = []
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"line {line}: unreadable text")
        word = match.group()
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            tokens.append((word.strip('"'), line))
        line += word.count("\n")
        position = match.end()
    tokens.append((None, line))

    def expect(index, word):
        if tokens[index][0] != word:
            raise ValueError(f"line {tokens[index][1]}: '{word}' expected, found '{tokens[index][0]}'")
        return index + 1

    def body(index, group):
        while tokens[index][0] not in ("}", None):
            name, line = tokens[index]
            if tokens[index + 1][0] == ":":
                group.attrs[name] = tokens[index + 2][0]
                index += 3
                if tokens[index][0] == ";":
                    index += 1
            elif tokens[index + 1][0] == "(":
                args = []
                index += 2
                while tokens[index][0] != ")":
                    if tokens[index][0] is None:
                        raise ValueError(f"line {line}: unclosed '(' of {name}")
                    if tokens[index][0] != ",":
                        args.append(tokens[index][0])
                    index += 1
                index += 1
                if tokens[index][0] == "{":
                    child = Group(name, args)
                    index = expect(body(index + 1, child), "}")
                    group.groups.append(child)
                else:
                    group.attrs[name] = args
                    index = expect(index, ";")
            else:
                raise ValueError(f"line {line}: unexpected '{name}'")
        return index

    top = Group("file", [])
    index = body(0, top)
    if tokens[index][0] is not None:
        raise ValueError(f"line {tokens[index][1]}: unexpected '}}'")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    return libraries[0]


def liberty_model(path):
    library = parse_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the library")
    cell = cells[0]
    types = {group.args[0]: group.attrs for group in library.children("type")}
    ports, arcs = {}, {}

    def pin(group, bus=None):
        name = group.args[0]
        ports[name] = (group.attrs.get("direction"), bus)
        for timing in group.children("timing"):
            tables = {table.kind: table for table in timing.groups}
            arcs.setdefault(name, []).append((timing.attrs.get("related_pin"), timing.attrs.get("timing_type"), tables))

    for group in cell.children("pin"):
        pin(group)
    buses = {}
    for group in cell.children("bus"):
        kind = types.get(group.attrs.get("bus_type"), {})
        buses[group.args[0]] = (group.attrs.get("direction"), kind.get("bit_from"), kind.get("bit_to"))
        for member in group.children("pin"):
            pin(member, group.args[0])
    supplies = [group.args[0] for group in cell.children("pg_pin")]
    return {"area": cell.attrs.get("area"), "ports": ports, "buses": buses, "arcs": arcs, "supplies": supplies}


def table_value(table, load):
    values = [float(value) for value in table.attrs["values"][0].split(",")]
    if "index_1" not in table.attrs:
        return values[0]
    index = [float(value) for value in table.attrs["index_1"][0].split(",")]
    segment = max(0, min(len(index) - 2, sum(1 for point in index if point <= load) - 1))
    x0, x1, y0, y1 = index[segment], index[segment + 1], values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def netlist_buses(netlist):
    buses = {}
    for name, (direction, loads, value) in netlist.items():
        stem, bit = bus_name(name)
        if bit is not None:
            buses.setdefault(stem, [direction, set()])[1].add(bit)
    return buses


def check_liberty(name, path, netlist, logs):
    item = f"liberty {name}"
    error, _ = run(["sta", "-no_splash", "-exit", str(logs / f"sta_read_{name}.tcl")], logs / f"sta_read_{name}.log")
    text = (logs / f"sta_read_{name}.log").read_text(errors="replace") if error is None else ""
    problems = [line for line in text.splitlines() if re.search(r"\berror\b", line, re.I)]
    warnings = sum(1 for line in text.splitlines() if "Warning" in line or "WARNING" in line)
    result(error is None and not problems and "read done" in text, f"{item} read by OpenSTA",
           error or (problems[0] if problems else f"{path.name}, {warnings} warnings"))

    json_path = logs / f"yosys_{name}.json"
    error, _ = run(["yosys", "-q", "-p", f"read_liberty -lib {path}; write_json {json_path}"], logs / f"yosys_{name}.log")
    yosys_ports = None
    if error is None:
        modules = json.loads(json_path.read_text())["modules"]
        if "jubbah_itp" in modules:
            yosys_ports = modules["jubbah_itp"]["ports"]
    result(yosys_ports is not None, f"{item} read by Yosys",
           error or (f"cell jubbah_itp with {len(yosys_ports)} ports" if yosys_ports else "no cell jubbah_itp"))

    try:
        model = liberty_model(path)
    except (ValueError, KeyError, IndexError) as problem:
        result(False, f"{item} parse", f"{path}: {problem}")
        return None

    # ports, directions and buses
    expected_buses = netlist_buses(netlist)
    differences = []
    for name, (direction, loads, value) in netlist.items():
        if name not in model["ports"]:
            differences.append(f"{name} missing")
        elif model["ports"][name][0] != direction:
            differences.append(f"{name} {model['ports'][name][0]}, netlist {direction}")
    differences += [f"{name} not in the netlist" for name in model["ports"] if name not in netlist]
    for stem, (direction, bits) in expected_buses.items():
        found = model["buses"].get(stem)
        if found is None or found[0] != direction or {int(found[1] or -1), int(found[2] or -1)} != {max(bits), min(bits)}:
            differences.append(f"bus {stem} {found}, netlist {direction} [{max(bits)}:{min(bits)}]")
    if yosys_ports is not None:
        for stem in set(yosys_ports) | {bus_name(name)[0] for name in netlist}:
            width = sum(1 for name in netlist if bus_name(name)[0] == stem)
            seen = yosys_ports.get(stem)
            if seen is None or len(seen["bits"]) != width:
                differences.append(f"Yosys {stem} {len(seen['bits']) if seen else 'missing'} bits, netlist {width}")
    single = sum(1 for name in netlist if bus_name(name)[1] is None)
    result(not differences, f"{item} ports",
           "; ".join(differences[:6]) + (f" and {len(differences) - 6} more" if len(differences) > 6 else "")
           if differences else f"{len(netlist)} ports, {len(expected_buses)} buses and {single} single pins as the "
           f"netlist, in OpenSTA's and Yosys' reading; supplies {' '.join(model['supplies']) or 'none'} as pg_pin")
    return model


def check_arcs(name, model, netlist, clocks):
    item = f"liberty {name}"
    arcs = model["arcs"]

    def kinds(name):
        return {(related, kind) for related, kind, tables in arcs.get(name, [])}

    def complete(name, related, kind, tables_needed):
        return any(r == related and k == kind and all(table in tables for table in tables_needed)
                   for r, k, tables in arcs.get(name, []))

    missing, unloaded, loaded = [], [], 0
    for name, (direction, loads, value) in sorted(netlist.items()):
        label, clock = interface(name, direction)
        if label is None and name not in (*clocks.values(), *RESETS, *CONSTANTS):
            missing.append(f"{name} in no port group")
        if direction != "input" or label is None:
            continue
        if loads == 0:
            unloaded.append(name)
            if arcs.get(name):
                missing.append(f"{name} unloaded but has arcs")
            continue
        loaded += 1
        for kind in ("setup_rising", "hold_rising"):
            if not complete(name, clocks[clock], kind, ("rise_constraint", "fall_constraint")):
                missing.append(f"{name} {kind.split('_')[0]}")
    result(not missing, f"{item} setup and hold arcs",
           ", ".join(missing[:8]) + (f" and {len(missing) - 8} more" if len(missing) > 8 else "") + " missing"
           if missing else f"{loaded} of {loaded} loaded synchronous inputs; "
           f"{len(unloaded)} unloaded without arcs ({listing(unloaded)})")

    missing, tied, outputs = [], [], 0
    for name, (direction, loads, value) in sorted(netlist.items()):
        label, clock = interface(name, direction)
        if direction != "output":
            continue
        if value in ("0", "1"):
            tied.append(name)
            continue
        outputs += 1
        if label is None or not complete(name, clocks[clock], "rising_edge", ("cell_rise", "cell_fall")):
            missing.append(name)
    result(not missing, f"{item} clock-to-output arcs",
           f"{len(missing)} outputs without: {' '.join(missing[:8])}" if missing else
           f"{outputs} of {outputs} driven outputs; {len(tied)} tied off without arcs ({listing(tied)})")

    # Asynchronous resets may carry recovery and removal arcs or none. A
    # setup or hold arc would time them as data against their clock.
    found = {name: sorted(f"{kind} to {related}" for related, kind in kinds(name)) for name in RESETS}
    wrong = [name for name in RESETS if any(not re.match(r"(recovery|removal)_", arc) for arc in found[name])]
    result(not wrong, f"{item} reset arcs",
           "; ".join(f"{name}: {', '.join(found[name]) or 'none'}" for name in RESETS))

    stray = {name: sorted(kind for related, kind in kinds(name)) for name in CONSTANTS if kinds(name)}
    result(not stray, f"{item} arcs of {' and '.join(CONSTANTS)}",
           f"arcs on ports held constant by func.sdc: {stray}" if stray else "none, as both are held constant by func.sdc")


# A model without the footprint, or with none, would leave the chip's area short.
def check_area(name, model, layout):
    die = [int(value) for value in select(layout, "die")[0]]
    dbu = int(select(layout, "dbu")[0][0])
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu
    try:
        area = float(model["area"])
    except (TypeError, ValueError):
        area = None
    result(area is not None and abs(area - die_area) < 0.001, f"liberty {name} area",
           f"{model['area'] or 'none'} um2, die {die_area:.4f} um2")


# LEF

def parse_lef(path):
    tokens = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        tokens += [(word, number) for word in line.split("#")[0].replace(";", " ; ").split()]
    macro = {"pins": {}, "obs": []}
    index = 0

    def statement():
        nonlocal index
        start = index
        while tokens[index][0] != ";":
            index += 1
        index += 1
        return [word for word, _ in tokens[start:index - 1]]

    def shapes(target):
        nonlocal index
        layer = None
        while tokens[index][0] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 5:
                target.append((layer, *[float(value) for value in words[1:]]))
            else:
                raise ValueError(f"line {tokens[index - 1][1]}: unexpected {' '.join(words)}")

    while index < len(tokens):
        word, line = tokens[index]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS"):
            statement()
        elif word == "UNITS":
            index += 1
            words = statement()
            if words[:2] != ["DATABASE", "MICRONS"]:
                raise ValueError(f"line {line}: unexpected units {' '.join(words)}")
            macro["units"] = float(words[2])
            if [tokens[index][0], tokens[index + 1][0]] != ["END", "UNITS"]:
                raise ValueError(f"line {line}: unexpected units block")
            index += 2
        elif word == "MACRO":
            macro["name"] = tokens[index + 1][0]
            index += 2
        elif word == "SIZE":
            words = statement()
            macro["size"] = (float(words[1]), float(words[3]))
        elif word == "PIN":
            name = tokens[index + 1][0]
            if name in macro["pins"]:
                raise ValueError(f"line {line}: second PIN {name}")
            pin = macro["pins"][name] = {"rects": []}
            index += 2
            while tokens[index][0] != "END":
                if tokens[index][0] == "PORT":
                    index += 1
                    shapes(pin["rects"])
                    index += 1
                else:
                    words = statement()
                    pin[words[0].lower()] = words[1]
            if tokens[index + 1][0] != name:
                raise ValueError(f"line {tokens[index][1]}: PIN {name} not closed")
            index += 2
        elif word == "OBS":
            index += 1
            shapes(macro["obs"])
            index += 1
        elif word == "END" and tokens[index + 1][0] in (macro.get("name"), "LIBRARY"):
            index += 2
        else:
            raise ValueError(f"line {line}: unexpected {word}")
    return macro


def covers(rects, box):
    x0, y0, x1, y1 = box
    xs = sorted({x0, x1, *[x for rect in rects for x in (rect[0], rect[2]) if x0 < x < x1]})
    ys = sorted({y0, y1, *[y for rect in rects for y in (rect[1], rect[3]) if y0 < y < y1]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                return False
    return True


def check_lef(path, layout, netlist):
    try:
        lef = parse_lef(path)
    except (ValueError, IndexError) as problem:
        result(False, "lef parse", f"{path}: {problem}")
        return
    dbu = int(select(layout, "dbu")[0][0])
    die = [int(value) for value in select(layout, "die")[0]]
    core = [int(value) for value in select(layout, "core")[0]]
    units = lef.get("units", dbu)

    def to_dbu(rect):
        return (rect[0], *[round(value * dbu) + die[index % 2] for index, value in enumerate(rect[1:])])

    size = lef.get("size")
    expected = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    result(size is not None and all(round(a * dbu) == round(b * dbu) for a, b in zip(size, expected)), "lef size",
           f"{size[0]:.3f} x {size[1]:.3f} um, die {expected[0]:.3f} x {expected[1]:.3f} um" if size else "no SIZE")
    if units != dbu:
        result(False, "lef units", f"DATABASE MICRONS {units:g}, database {dbu}")

    bterms = {}
    for name, io, kind, layer, *box in select(layout, "bterm"):
        entry = bterms.setdefault(name, {"io": io.lower(), "kind": kind, "rects": set()})
        entry["rects"].add((layer, *[int(value) for value in box]))

    # signal pins
    problems, edges = [], {}
    for name in sorted(set(netlist) | {pin for pin, data in lef["pins"].items() if data.get("use", "SIGNAL") == "SIGNAL"}):
        pin = lef["pins"].get(name)
        if name not in netlist:
            problems.append(f"{name} not in the netlist")
            continue
        if pin is None:
            problems.append(f"{name} missing")
            continue
        rects = {to_dbu(rect) for rect in pin["rects"]}
        direction = {"input": "input", "output": "output", "inout": "inout"}.get(pin.get("direction", "").lower())
        if direction != netlist[name][0]:
            problems.append(f"{name} {pin.get('direction')}, netlist {netlist[name][0]}")
        if name not in bterms or rects != bterms[name]["rects"]:
            shown = ", ".join(f"{layer} {x0 / dbu:g} {y0 / dbu:g}" for layer, x0, y0, x1, y1 in sorted(rects))
            placed = ", ".join(f"{layer} {x0 / dbu:g} {y0 / dbu:g}" for layer, x0, y0, x1, y1
                               in sorted(bterms.get(name, {}).get("rects", [])))
            problems.append(f"{name} at {shown or 'nothing'}, database {placed or 'no pin'}")
        for layer, x0, y0, x1, y1 in rects:
            edge = ("west" if x0 == die[0] else "east" if x1 == die[2] else "south" if y0 == die[1]
                    else "north" if y1 == die[3] else None)
            if edge is None:
                problems.append(f"{name} on no edge")
            edges[edge] = edges.get(edge, 0) + 1
    result(not problems, "lef signal pins",
           "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "") if problems
           else f"{len(netlist)} of {len(netlist)} netlist ports, each once, on the layer and rectangle of its "
           f"database pin ({', '.join(f'{edge} {count}' for edge, count in sorted(edges.items()))})")

    # obstructions
    core_um = [value / dbu for value in (core[0] - die[0], core[1] - die[1], core[2] - die[0], core[3] - die[1])]
    bare = [layer for layer in OBSTRUCTED if not covers([rect[1:] for rect in lef["obs"] if rect[0] == layer], core_um)]
    layers = sorted({rect[0] for rect in lef["obs"]}, key=lambda name: (len(name), name))
    result(not bare, "lef obstructions",
           f"core not covered on {' '.join(bare)}" if bare else
           f"{OBSTRUCTED[0]} to {OBSTRUCTED[-1]} cover the core {core_um[2] - core_um[0]:.2f} x "
           f"{core_um[3] - core_um[1]:.2f} um (OBS on {' '.join(layers)})")

    # supply pins against the top straps of the grid
    straps = {}
    for net, layer, level, *box in select(layout, "strap"):
        straps.setdefault(net, []).append((int(level), (layer, *[int(value) for value in box])))
    supplies = {name: data for name, data in bterms.items() if data["kind"] in ("POWER", "GROUND")}
    problems, figures = [], []
    for name in sorted(set(supplies) | {pin for pin, data in lef["pins"].items() if data.get("use") in ("POWER", "GROUND")}):
        pin = lef["pins"].get(name)
        if name not in supplies or pin is None or name not in straps:
            problems.append(f"{name}: LEF pin {'yes' if pin else 'no'}, database pin "
                            f"{'yes' if name in supplies else 'no'}, straps {'yes' if name in straps else 'no'}")
            continue
        top = max(level for level, rect in straps[name])
        grid = {rect for level, rect in straps[name] if level == top}
        rects = {to_dbu(rect) for rect in pin["rects"]}
        if pin.get("use") != supplies[name]["kind"]:
            problems.append(f"{name} USE {pin.get('use')}, database {supplies[name]['kind']}")
        if rects != grid or rects != supplies[name]["rects"]:
            problems.append(f"{name}: {len(rects - grid)} LEF rectangles off the top straps, "
                            f"{len(grid - rects)} straps without one, database pin {len(supplies[name]['rects'])} shapes")
        widths = sorted({min(rect[3] - rect[1], rect[4] - rect[2]) / dbu for rect in rects})
        figures.append(f"{name} {len(rects)} {' '.join(sorted({rect[0] for rect in rects}))} straps "
                       f"{'/'.join(f'{width:g}' for width in widths)} um wide")
    result(not problems and bool(figures), "lef supply pins",
           "; ".join(problems) if problems else
           ", ".join(figures) + ", each on a top strap of the database's grid and its pin")


# timing of the ports against the model

def check_model_timing(label, model, netlist, timing, clocks):
    early = MODELS[label][1] == "min"
    inputs, outputs = {}, {}
    for name, rf, side, figure, clock, flag in select(timing["records"], "input"):
        key = (name, rf, side, clock)
        if key not in inputs or float(figure) > inputs[key][0]:
            inputs[key] = (float(figure), flag == "1", None)
    for name, rf, side, figure, clock, flag, load in select(timing["records"], "output"):
        if side == MODELS[label][1]:
            outputs[(name, rf, "clock-to-output", clock)] = (float(figure), flag == "1", float(load))

    def model_value(name, related, kind, table, load):
        for r, k, tables in model["arcs"].get(name, []):
            if r == related and k == kind and table in tables:
                return table_value(tables[table], load)
        return None

    for group, direction, pattern, clock in INTERFACES:
        members = {name for name, (side, loads, value) in netlist.items() if interface(name, side)[0] == group}
        sides = ("setup", "hold") if direction == "input" else ("clock-to-output",)
        for side in sides:
            item = f"model {label} {group} {side}"
            arcs = []
            for (name, rf, kind, source), (block, flag, load) in (inputs | outputs).items():
                if kind != side or name not in members:
                    continue
                if direction == "input":
                    value = model_value(name, clocks.get(source), f"{side}_rising", f"{rf}_constraint", None)
                else:
                    value = model_value(name, clocks.get(source), "rising_edge", f"cell_{rf}", load)
                limit = max(0.01 * abs(block), 0.5)
                at = f" at {load:g} fF" if load is not None else ""
                if value is None:
                    text = f"{name} {rf}{at}: no model arc to {source}, block {block:.1f} ps{estimate(flag)}"
                else:
                    text = (f"{name} {rf}{at}, model {value:.1f} ps, block {block:.1f} ps, difference "
                            f"{round(value - block, 1) or 0.0:+.1f} ps, limit {limit:.1f} ps{estimate(flag)}")
                off = value is None or abs(value - block) > limit
                arcs.append((block, off, float("inf") if value is None else abs(value - block) - limit, text, flag))
            if not arcs:
                result(False, item, f"no timed path from any of {len(members)} ports")
                continue
            # in an early model the earliest output is the worst for the chip's hold
            worst = (min if early and direction == "output" else max)(arcs)
            wrong = sorted((arc for arc in arcs if arc[1]), key=lambda arc: arc[2])
            figure = f"{'earliest' if early and direction == 'output' else 'worst'} bit {worst[3]}; "
            if wrong:
                figure += f"{len(wrong)} of {len(arcs)} arcs off, the largest {wrong[-1][3]}"
            else:
                figure += f"all {len(arcs)} arcs within their limits"
            estimates = sum(1 for arc in arcs if arc[4])
            if estimates:
                figure += f" ({estimates} of the {len(arcs)} are estimates on the typical-only register file model)"
            result(not wrong, item, figure)


def signoff_slack(signoff, corner, side):
    report = signoff / "timing" / "func" / CORNERS[corner] / f"{side}.rpt"
    if not report.is_file():
        return f"; no sign-off report {report}"
    slacks = [float(value) for value in re.findall(r"^\s*(-?[\d.]+)\s+slack \(", report.read_text(errors="replace"), re.M)]
    return f"; sign-off {min(slacks) * 1000:+.1f} ps" if slacks else "; sign-off report without a slack line"


def check_sdc(corner, flow, written, period, signoff):
    limit = 0.02 * period
    for side in ("setup", "hold"):
        item = f"sdc {corner} {side}"
        figures = {}
        for label, timing in (("written", written), ("func", flow)):
            worst = [record for record in select(timing["records"], "worst") if record[0] == side]
            figures[label] = (float(worst[0][1]), worst[0][2] == "1") if worst else None
        if None in figures.values():
            result(False, item, "no worst path")
            continue
        difference = figures["written"][0] - figures["func"][0]
        result(abs(difference) <= limit, item,
               f"written SDC {figures['written'][0]:+.1f} ps, func.sdc {figures['func'][0]:+.1f} ps, difference "
               f"{difference:+.1f} ps, limit {limit:.1f} ps{signoff_slack(signoff, corner, side)}"
               f"{estimate(figures['written'][1] or figures['func'][1])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, help="folder of the hand-off views")
    parser.add_argument("database", type=Path, help="database the views were written from")
    parser.add_argument("parasitics", type=Path, help="its SPEF")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "views")
    parser.add_argument("--sdc", type=Path, default=ROOT / "flow" / "constraints" / "func.sdc",
                        help="func.sdc of the views")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff" / "jubbah_itp",
                        help="sign-off output folder of the database, for its worst slacks")
    parser.add_argument("--only", default=",".join(PARTS), help="some of " + ",".join(PARTS))
    args = parser.parse_args()
    for name in ("views", "database", "parasitics", "work", "sdc", "signoff"):
        setattr(args, name, getattr(args, name).resolve())
    parts = args.only.split(",")
    if not set(parts) <= set(PARTS):
        parser.error(f"--only takes {','.join(PARTS)}")
    start = time.time()
    args.work.mkdir(parents=True, exist_ok=True)

    views = args.views
    files = {"netlist": views / "jubbah_itp.v", "database": args.database}
    if "lef" in parts:
        files["lef"] = views / "jubbah_itp.lef"
    if set(parts) & {"liberty", "timing"}:
        files.update({f"liberty {name}": views / f"jubbah_itp_{name}.lib" for name in MODELS})
    if set(parts) & {"timing", "sdc"}:
        files.update({"parasitics": args.parasitics, "sdc": views / "jubbah_itp.sdc", "func.sdc": args.sdc})
    missing = [f"{label} {path}" for label, path in files.items() if not path.is_file()]
    tools = [tool for tool in ("openroad", "sta", "yosys") if shutil.which(tool) is None]
    if missing or tools or "FLOW_HOME" not in os.environ:
        result(False, "inputs", "; ".join(missing + [f"no {tool}" for tool in tools] +
                                          ([] if "FLOW_HOME" in os.environ else ["FLOW_HOME not set"])))
        return 1

    clocks = dict(re.findall(r"create_clock\s+-name\s+(\S+)\s+.*\[get_ports\s+(\S+?)\]", args.sdc.read_text()))
    if set(clocks) != {clock for *_, clock in INTERFACES}:
        result(False, "clocks", f"{args.sdc} names {clocks}")
        return 1

    # A model left from an earlier naming would be read by mistake.
    if set(parts) & {"liberty", "timing"}:
        found = {path.name for path in views.glob("*.lib")}
        expected = {path.name for label, path in files.items() if label.startswith("liberty ")}
        result(found == expected, "liberty files",
               f"{' '.join(sorted(found - expected))} beside the models" if found - expected else
               f"{' '.join(sorted(found))}")

    # sessions, two at a time with two threads each
    common = {"netlist": files["netlist"], "spef": args.parasitics}
    jobs = {"layout": ("layout", {"database": args.database}),
            "netlist": ("netlist", dict(common, corner="slow"))}
    for corner in CORNERS if set(parts) & {"timing", "sdc"} else ():
        if "timing" in parts:
            jobs[f"ports_{corner}"] = ("timing", dict(common, corner=corner, sdc=args.sdc, drivers="ideal", ports="yes"))
        if "sdc" in parts:
            jobs[f"func_{corner}"] = ("timing", dict(common, corner=corner, sdc=args.sdc, drivers="sdc", ports="no"))
            jobs[f"written_{corner}"] = ("timing", dict(common, corner=corner, sdc=files["sdc"], drivers="sdc", ports="no"))
    for name in MODELS:
        (args.work / f"sta_read_{name}.tcl").write_text(
            f"read_liberty {views / f'jubbah_itp_{name}.lib'}\nputs \"read done\"\n")
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {name: pool.submit(session, step, args.work / f"{name}.log", **settings)
                   for name, (step, settings) in jobs.items()}
        sessions = {name: future.result() for name, future in futures.items()}
    for name, outcome in sessions.items():
        if outcome["error"]:
            result(False, f"session {name}", outcome["error"])
    if sessions["netlist"]["error"] or sessions["layout"]["error"]:
        return 1
    netlist = {name: (direction, int(loads), value) for name, direction, loads, value in
               select(sessions["netlist"]["records"], "port")}

    if "lef" in parts:
        check_lef(files["lef"], sessions["layout"]["records"], netlist)

    for name, (corner, _) in MODELS.items():
        if not set(parts) & {"liberty", "timing"}:
            break
        model = check_liberty(name, files[f"liberty {name}"], netlist, args.work)
        if model is None:
            continue
        if "liberty" in parts:
            check_arcs(name, model, netlist, clocks)
            check_area(name, model, sessions["layout"]["records"])
        if "timing" in parts and not sessions[f"ports_{corner}"]["error"]:
            check_model_timing(name, model, netlist, sessions[f"ports_{corner}"], clocks)

    if "sdc" in parts:
        for corner in CORNERS:
            flow, written = sessions[f"func_{corner}"], sessions[f"written_{corner}"]
            if flow["error"] or written["error"]:
                continue
            period = {name: float(value) for name, value in select(flow["records"], "clock")}.get("clk")
            check_sdc(corner, flow, written, period, args.signoff)

    took = ", ".join(f"{name} {outcome['seconds']:.0f} s" for name, outcome in sessions.items())
    print(f"views: {len(failures)} failed in {time.time() - start:.0f} s ({took})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
