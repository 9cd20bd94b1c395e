#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
CHAINS = 8
EXTRA_BITS = 64
CELL_NAME = re.compile(r"\b(\w+)_ASAP7_75t_(?:L|SL|R)\b")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\(", re.MULTILINE)


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def write_netlist(database, work):
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"""read_db {{{database}}}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[$master getType] in {{CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} || [regexp {{^(FILL|DECAP)}} [$master getName]]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {{{netlist}}}
""")
    run(["openroad", "-no_splash", "-exit", "-threads", "1", str(script)], work / "write_netlist.log", 600)
    return netlist


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[2] not in ("flop", "lockup"):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        chain, position, kind, name, _ = fields
        entries = chains.setdefault(int(chain), [])
        if int(position) != len(entries):
            raise CheckError(f"{path}:{number}: position {position} out of order")
        entries.append((kind, name))
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def cell_ports(models):
    ports = {}
    for model in models:
        text = model.read_text()
        for body in re.findall(r"^module (\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
            name, declarations = body
            outputs = re.findall(r"^\s*output\s+([\w\s,]+);", declarations, re.MULTILINE)
            inputs = re.findall(r"^\s*input\s+([\w\s,]+);", declarations, re.MULTILINE)
            ports[name] = ([p.strip() for group in outputs for p in group.split(",")],
                           [p.strip() for group in inputs for p in group.split(",")])
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="placed or routed database (.odb) or stitched netlist (.v)")
    parser.add_argument("--chains", type=Path, help="chain order, by default scan_chains.txt beside the design")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--netlist-only", action="store_true", help="write the netlist of a database and stop")
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains_file = args.chains or args.design.parent / "scan_chains.txt"
    for path in (args.design, chains_file):
        if not path.is_file():
            raise CheckError(f"missing input {path}")
    if not os.environ.get("FLOW_HOME"):
        raise CheckError("FLOW_HOME is not set")
    models = [Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell" / name for name in CELL_MODELS]
    for path in models + [ROOT / "macros/fakeregfile_128x64.v"]:
        if not path.is_file():
            raise CheckError(f"missing model {path}")

    netlist = args.design
    if netlist.suffix == ".odb":
        netlist = write_netlist(args.design.resolve(), work)
    if args.netlist_only:
        print(f"wrote {netlist}")
        return 0
    text = netlist.read_text()
    chains = read_chains(chains_file)
    ports = cell_ports(models)

    # instances of the netlist
    cells = {}
    for cell, name in INSTANCE.findall(text):
        cells[name.lstrip("\\").rstrip()] = cell
    if not cells:
        raise CheckError(f"no instances found in {netlist}")
    for entries in chains.values():
        for _, name in entries:
            if name not in cells:
                raise CheckError(f"{name} of the chain list is not in {netlist}")

    # The kit models come in RVT only, and the logic is the same at every
    # threshold, so every cell is simulated as its RVT twin. Register outputs
    # get 10 ps so that no clock edge, which the buffers and gates of a
    # zero-delay netlist pass in delta cycles, sees data launched at itself.
    sequential = {}
    for base in sorted({m.group(1) for m in CELL_NAME.finditer(text)}):
        if base not in ports:
            raise CheckError(f"no kit model for {base}")
        if re.match(r"(SDF|DFF|DHL|DLL)", base):
            sequential[base] = ports[base]
    simulated = CELL_NAME.sub(
        lambda m: f"{m.group(1)}_delayed" if m.group(1) in sequential else f"{m.group(1)}_ASAP7_75t_R", text)
    (work / "netlist_sim.v").write_text(simulated)
    wrappers = ["`timescale 1ns/10ps"]
    for base, (outputs, inputs) in sequential.items():
        pins = outputs + inputs
        wrappers.append(f"module {base}_delayed ({', '.join(pins)});")
        wrappers.append(f"  output {', '.join(outputs)};")
        wrappers.append(f"  input {', '.join(inputs)};")
        wrappers.append(f"  wire {', '.join(o + '_early' for o in outputs)};")
        connections = [f".{o}({o}_early)" for o in outputs] + [f".{i}({i})" for i in inputs]
        wrappers.append(f"  {base}_ASAP7_75t_R u_cell ({', '.join(connections)});")
        for output in outputs:
            wrappers.append(f"  assign #0.01 {output} = {output}_early;")
        wrappers.append("endmodule")
    (work / "delayed_cells.v").write_text("\n".join(wrappers) + "\n")

    # Every listed flop inverts where its kit cell has only QN. A chain then
    # comes out inverted when it holds an odd number of such flops.
    inverting = {}
    for base, (outputs, _) in ports.items():
        inverting[base] = outputs == ["QN"]
    plan = {}
    width = max(sum(kind == "flop" for kind, _ in entries) for entries in chains.values()) + EXTRA_BITS
    generator = random.Random(850)
    for chain, entries in sorted(chains.items()):
        flops = []
        parity = 0
        for kind, name in entries:
            base = CELL_NAME.match(cells[name])
            if base is None or base.group(1) not in sequential:
                raise CheckError(f"{name} is a {cells[name]}, not a register")
            if kind == "flop":
                if not base.group(1).startswith("SDF"):
                    raise CheckError(f"{name} is listed as a flop but is a {cells[name]}")
                parity ^= inverting[base.group(1)]
                pin = "QN" if inverting[base.group(1)] else "Q"
                flops.append((name, pin, parity))
        pattern = [generator.randint(0, 1) for _ in range(width)]
        plan[chain] = (flops, parity, pattern)

    # testbench
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        "  reg tester_clock = 1'b0;",
        "  reg [7:0] scan_in = 8'b0;",
        "  wire [7:0] scan_out;",
        "  integer cycle;",
        "  integer errors [0:7];",
        "  integer order_errors [0:7];",
        "  integer first_error [0:7];",
        "  integer index;",
        "",
        "  // both clock ports on one tester clock, resets held off",
        "  jubbah_itp dut (",
        "    .clk(tester_clock), .apb_pclk(tester_clock), .rst_n(1'b1), .apb_presetn(1'b1),",
        "    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)",
        "  );",
        "",
        "  always #5 tester_clock = ~tester_clock;",
        "",
    ]
    for chain, (flops, parity, pattern) in sorted(plan.items()):
        bits = "".join(str(b) for b in reversed(pattern))
        lines.append(f"  reg [{width - 1}:0] pattern_{chain} = {width}'b{bits};")
    lines += [
        "",
        "  task check_flop(input integer chain, input actual, input expected);",
        "    if (actual !== expected)",
        "      order_errors[chain] = order_errors[chain] + 1;",
        "  endtask",
        "",
        "  initial begin",
        "    for (index = 0; index < 8; index = index + 1) begin",
        "      errors[index] = 0;",
        "      order_errors[index] = 0;",
        "      first_error[index] = -1;",
        "    end",
    ]
    # the first bit goes in before the first rising edge
    for chain in sorted(plan):
        lines.append(f"    scan_in[{chain}] = pattern_{chain}[0];")
    lines += [
        f"    for (cycle = 1; cycle <= {width}; cycle = cycle + 1) begin",
        "      @(negedge tester_clock);",
    ]
    for chain, (flops, parity, pattern) in sorted(plan.items()):
        length = len(flops)
        lines += [
            f"      if (cycle >= {length} && scan_out[{chain}] !== (pattern_{chain}[cycle - {length}] ^ 1'b{parity})) begin",
            f"        errors[{chain}] = errors[{chain}] + 1;",
            f"        if (first_error[{chain}] < 0) first_error[{chain}] = cycle;",
            "      end",
            f"      if (cycle < {width}) scan_in[{chain}] = pattern_{chain}[cycle];",
        ]
    lines.append("    end")
    # After the last shift, flop i of a chain holds the bit shifted in i + 1
    # cycles before, which checks the listed order as well as the length.
    for chain, (flops, parity, pattern) in sorted(plan.items()):
        for position, (name, pin, prefix_parity) in enumerate(flops):
            expected = pattern[width - 1 - position] ^ prefix_parity
            lines.append(f"    check_flop({chain}, dut.\\{name} .{pin}, 1'b{expected});")
    for chain, (flops, parity, pattern) in sorted(plan.items()):
        lines.append(
            f'    $display("CHAIN {chain} length {len(flops)} inverted {parity} shifted {width} '
            f'errors %0d first %0d order_errors %0d", errors[{chain}], first_error[{chain}], order_errors[{chain}]);')
    lines += ['    $display("DONE");', "    $finish;", "  end", "", "endmodule", ""]
    (work / "scan_shift_tb.v").write_text("\n".join(lines))

    # compile and run
    command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
               str(work / "scan_shift_tb.v"), str(work / "netlist_sim.v"), str(work / "delayed_cells.v"),
               str(ROOT / "macros/fakeregfile_128x64.v")]
    for model in models:
        command += ["-l", str(model)]
    run(command, work / "compile.log", args.timeout)
    run(["vvp", "-n", str(work / "scan_shift.vvp")], work / "simulate.log", args.timeout)

    # results
    output = (work / "simulate.log").read_text()
    if "DONE" not in output.splitlines():
        raise CheckError(f"simulation ended early, see {work / 'simulate.log'}")
    failures = 0
    seen = set()
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) inverted (\d) shifted (\d+) errors (\d+) first (-?\d+) "
                             r"order_errors (\d+)$", output, re.MULTILINE):
        chain, length, inverted, shifted, errors, first, order = (int(g) for g in match.groups())
        seen.add(chain)
        ok = errors == 0 and order == 0
        failures += not ok
        detail = f"{errors} of {shifted - length + 1} bits wrong at scan_out"
        if errors:
            detail += f" (first at cycle {first})"
        detail += f", {order} of {length} flops out of order"
        print(f"{'PASS' if ok else 'FAIL'} chain {chain}: {length} flops, "
              f"{'inverted' if inverted else 'not inverted'}, {detail}")
    if seen != set(range(CHAINS)):
        raise CheckError(f"simulation reported chains {sorted(seen)}, see {work / 'simulate.log'}")
    print(f"scan shift: {CHAINS - failures} of {CHAINS} chains pass on {args.design}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL scan shift: {error}")
        sys.exit(2)
