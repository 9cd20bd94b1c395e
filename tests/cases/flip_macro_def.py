#!/usr/bin/env python3
import re
import sys

# copies a placed DEF with the first mirrored table macro turned back to R0 (N)
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(- \S+ fakeregfile_128x64 [^;]*?\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FN( ;)")
flipped, count = pattern.subn(r"\1N\2", text, count=1)
if count != 1:
    sys.exit("no mirrored fakeregfile_128x64 in " + source)
open(target, "w").write(flipped)
