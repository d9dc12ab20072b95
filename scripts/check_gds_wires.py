# -----------------------------------------------------------------------------
# check_gds_wires.py  Database wire shapes present in the GDS
# -----------------------------------------------------------------------------
# Run by klayout -b -r, with -rd gds_file, shapes_file, design and
# optionally report_file. Every wire shape of the dump must lie inside the
# GDS's shapes of its layer, flattened through the top cell.
import sys

import pya

layer_numbers = {f"M{index}": number for index, number in
                 enumerate([19, 20, 30, 40, 50, 60, 70, 80, 90], start=1)}

layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(design)
if top is None:
    print(f"check_gds_wires: FAIL no top cell {design} in {gds_file}")
    sys.exit(1)
gds_units_per_um = 1.0 / layout.dbu

wires = {}
units_per_um = None
with open(shapes_file) as shapes:
    for number, line in enumerate(shapes, start=1):
        fields = line.split()
        if number == 1:
            if len(fields) != 2 or fields[0] != "units":
                print(f"check_gds_wires: FAIL {shapes_file} line 1 is not a units line")
                sys.exit(1)
            units_per_um = int(fields[1])
            scale = gds_units_per_um / units_per_um
            continue
        if len(fields) != 5 or fields[0] not in layer_numbers:
            print(f"check_gds_wires: FAIL {shapes_file} line {number} not understood: {line.strip()}")
            sys.exit(1)
        box = pya.Box(*[round(int(value) * scale) for value in fields[1:]])
        wires.setdefault(fields[0], pya.Region()).insert(box)

if not wires:
    print(f"check_gds_wires: FAIL no wire shapes in {shapes_file}")
    sys.exit(1)

missing_total = 0
lines = []
for name in sorted(wires):
    index = layout.find_layer(layer_numbers[name], 0)
    drawn = pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region()
    missing = wires[name] - drawn
    pieces = missing.count()
    missing_total += pieces
    print(f"check_gds_wires: {name} {wires[name].count()} wire shapes, {pieces} pieces missing from the GDS")
    for polygon in list(missing.each())[:20]:
        box = polygon.bbox()
        lines.append(f"{name} {box.left / gds_units_per_um:.3f} {box.bottom / gds_units_per_um:.3f} "
                     f"{box.right / gds_units_per_um:.3f} {box.top / gds_units_per_um:.3f}")

for line in lines:
    print(f"check_gds_wires: missing {line}")
if missing_total:
    print(f"check_gds_wires: FAIL {missing_total} pieces of database wires missing from the GDS")
    sys.exit(1)
print("check_gds_wires: ok every database wire shape is in the GDS")
