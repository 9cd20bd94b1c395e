#!/usr/bin/env python3
"""Fault case for the trace generator's goals: the APB agent starts no access
in the first pclk cycle after an APB reset ends (it idles one cycle more),
so the resets run must miss its goal "an access starts in the first cycle
after the APB reset ends" and the generation must exit with status 1.

usage: tests/cases/gen_goal_fault.py OUT_FOLDER [--period-ps P]
"""
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import gen_cases  # noqa: E402

original_reset = gen_cases.Engine.apb_reset
original_drive = gen_cases.ApbAgent.drive


def apb_reset(self, level, offset_ps=600):
    original_reset(self, level, offset_ps)
    if level == 1:
        self.apb.hold_once = True


def drive(self):
    if getattr(self, "hold_once", False) and self.phase == "idle":
        self.hold_once = False
        self.engine.ain.update(apb_psel=0, apb_penable=0, apb_pwrite=0, apb_paddr=0, apb_pwdata=0)
        return
    original_drive(self)


gen_cases.Engine.apb_reset = apb_reset
gen_cases.ApbAgent.drive = drive

if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    sys.argv = [sys.argv[0], "resets", "--out"] + sys.argv[1:]
    status = gen_cases.main()
    print(f"generator exit status {status}")
    sys.exit(status)
