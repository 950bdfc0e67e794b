#!/usr/bin/env python3
# ============================================================================
# edit.py : one gate of one cell moved 8 nm east
# ============================================================================

import sys

import klayout.db as db

GATE = db.LayerInfo(7, 0)
SHIFT_UM = 0.008

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
gate = layout.find_layer(GATE)
if gate is None:
    sys.exit(f"{source}: no layer {GATE}")

# The cell is flattened into the top first, so that its other instances
# keep their gates
for instance in top.each_inst():
    if not instance.cell.begin_shapes_rec(gate).at_end():
        name = instance.cell.name
        instance.flatten()
        break
else:
    sys.exit(f"{source}: no instance with a gate")

shape = next(top.shapes(gate).each())
shape.transform(db.DTrans(SHIFT_UM, 0))
layout.write(target)
print(f"one gate of {name} moved {SHIFT_UM} um east in {top.name}")
