# Instances of a GDS's top cell, counted by cell, run as klayout -zz -rd gds=FILE -rd out=FILE -r cells_gds.py
import collections

import pya

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"{gds} has {len(tops)} top cells")

# The router's vias become cells named VIA_* when the DEF is streamed, and the database has no instance of them
counts = collections.Counter()
for inst in tops[0].each_inst():
    name = layout.cell(inst.cell_index).name
    if not name.startswith("VIA_"):
        counts[name] += inst.size() if inst.is_regular_array() else 1

with open(out, "w") as handle:
    for name in sorted(counts):
        handle.write(f"{name} {counts[name]}\n")
