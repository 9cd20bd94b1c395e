#!/usr/bin/env python3
import json
import shutil
import sys
from pathlib import Path

# copies the RTL with one reset fault, so that reset_xcheck.sh must fail:
#   walk_row    the walk row counter is left without reset, so the ready
#               outputs stay unknown
#   stall_gate  the stage clock gates are enabled by not-stall and squash
#               only, so an unknown stall during reset leaves pred_valid
#               unknown (the fault of review case R5)
# run by make checks-selftest on the working tree
FAULTS = {
    "walk_row": ("rtl/itp_update.sv", "      walk_row <= 7'd0;\n", ""),
    "stall_gate": ("rtl/jubbah_itp.sv", "assign stage_enable = ~fetch_stall | reset | squash;",
                   "assign stage_enable = ~fetch_stall | squash;"),
}

fault, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
name, before, after = FAULTS[fault]
shutil.rmtree(target, ignore_errors=True)
files = json.loads((source / "design.json").read_text())["files"]
for file in ["design.json", *files]:
    (target / file).parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(source / file, target / file)
text = (target / name).read_text()
if text.count(before) != 1:
    sys.exit(f"'{before.strip()}' is not found once in {source / name}")
(target / name).write_text(text.replace(before, after))
print(f"{fault}: changed {target / name}")
