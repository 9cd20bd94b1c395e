#!/usr/bin/env python3
import sys

import klayout.db as db

# copies a GDS with the first M2 shape of the top cell moved 0.072 um east
source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
layer = layout.find_layer(20, 0)
if layer is None or top.shapes(layer).is_empty():
    sys.exit(f"no M2 (20/0) shape in the top cell of {source}")
shape = next(iter(top.shapes(layer).each()))
print(f"moved {shape} in {top.name} by 0.072 um in x")
shape.transform(db.DTrans(0.072, 0.0))
layout.write(target)
