#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# copies a stitched netlist with the scan input of the middle flop of chain 3
# tied low, so that scan_shift.py must fail on that chain; run by
# make checks-selftest on the netlist of the newest flow database
netlist, chains, target = (Path(name) for name in sys.argv[1:4])
flops = [line.split()[3] for line in chains.read_text().splitlines()
         if line.split()[0] == "3" and line.split()[2] == "flop"]
if not flops:
    sys.exit(f"no chain 3 in {chains}")
name = flops[len(flops) // 2]
pattern = re.compile(r"(\\" + re.escape(name) + r" \s*\([^;]*?\.SI\()[^)]*(\))", re.DOTALL)
broken, count = pattern.subn(r"\g<1>1'b0\g<2>", netlist.read_text(), count=1)
if count != 1:
    sys.exit(f"no scan input of {name} in {netlist}")
target.write_text(broken)
print(f"tied {name}/SI low, flop {len(flops) // 2} of {len(flops)} in chain 3")
