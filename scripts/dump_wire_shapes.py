# -----------------------------------------------------------------------------
# dump_wire_shapes.py  Signal wire shapes of a database, one per line
# -----------------------------------------------------------------------------
# Run by openroad -python. Writes "LAYER xmin ymin xmax ymax" in database
# units for every wire segment of every signal and clock net, as the
# database's own path iterator draws it (vias left out).
import sys

import odb

database, out_file = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()

paths = odb.dbWirePathItr()
path = odb.dbWirePath()
segment = odb.dbWirePathShape()
count = 0
with open(out_file, "w") as out:
    out.write(f"units {block.getDbUnitsPerMicron()}\n")
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    continue
                out.write(f"{shape.getTechLayer().getName()} {shape.xMin()} {shape.yMin()} "
                          f"{shape.xMax()} {shape.yMax()}\n")
                count += 1
print(f"dump_wire_shapes: {count} wire shapes from {database}")
if count == 0:
    sys.exit(1)
