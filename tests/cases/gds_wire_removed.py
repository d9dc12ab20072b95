# -----------------------------------------------------------------------------
# gds_wire_removed.py  GDS with one routed M2 wire cut away
# -----------------------------------------------------------------------------
# Run by klayout -b -r, with -rd gds_file, shapes_file, design and out_file.
# Cuts a 0.1 um window out of the top cell's M2 shapes at the middle of the
# first M2 wire in the dump that is longer than 1 um, and prints how many
# pieces of the dump's M2 wires the window covers: the window is taller than
# the M2 pitch, so it can cut a wire on the next track as well.
import sys

import pya

layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(design)
m2 = layout.find_layer(20, 0)

chosen = None
dump_m2 = pya.Region()
with open(shapes_file) as shapes:
    units = int(shapes.readline().split()[1])
    scale = 1.0 / (units * layout.dbu)
    for line in shapes:
        name, *values = line.split()
        if name != "M2":
            continue
        dump_m2.insert(pya.Box(*[round(int(value) * scale) for value in values]))
        x1, y1, x2, y2 = [int(value) / units for value in values]
        if chosen is None and max(x2 - x1, y2 - y1) > 1.0:
            chosen = (x1, y1, x2, y2)
if chosen is None:
    print("gds_wire_removed: no M2 wire longer than 1 um")
    sys.exit(1)
x1, y1, x2, y2 = chosen

x, y = (x1 + x2) / 2, (y1 + y2) / 2
window = pya.Region(pya.DBox(x - 0.05, y - 0.05, x + 0.05, y + 0.05).to_itype(layout.dbu))
kept = pya.Region(top.shapes(m2)) - window
top.shapes(m2).clear()
top.shapes(m2).insert(kept)
layout.write(out_file)
pieces = (dump_m2 & window).count()
print(f"gds_wire_removed: M2 cut at {x:.3f} {y:.3f} um, {pieces} pieces of database wires")
