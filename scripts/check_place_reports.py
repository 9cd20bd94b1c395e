#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RULES = [
    ("unconstrained endpoint", re.compile(r"^unconstrained endpoint ")),
    ("constraint matching nothing", re.compile(r"\[WARNING STA-\d+\] .*'[^']*' not found")),
    ("illegal macro", re.compile(r"^illegal (macro|placement)")),
    ("unconnected supply", re.compile(r"^unconnected supply")),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checks", type=Path, help="place_checks.rpt")
    parser.add_argument("logs", type=Path, nargs="+", help="logs that read the SDC")
    args = parser.parse_args()

    findings = []
    for path in [args.checks, *args.logs]:
        if not path.is_file():
            findings.append(("missing input", f"{path} does not exist"))
            continue
        for line in path.read_text(errors="replace").splitlines():
            for rule, pattern in RULES:
                if pattern.search(line):
                    findings.append((rule, line.strip()))
    if not any(path.name.endswith(".log") and "read_sdc" in path.read_text(errors="replace")
               for path in args.logs if path.is_file()):
        findings.append(("missing input", "no log shows the SDC being read"))

    for rule, line in findings:
        print(f"FAIL {rule}: {line}")
    counts = {rule: sum(1 for found, _ in findings if found == rule) for rule, _ in RULES}
    print("place checks: " + ", ".join(f"{rule} {count}" for rule, count in counts.items()))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
