#!/usr/bin/env python3
# Runs inside openroad -python: WIRE_ODBS="before.odb after.odb" openroad -python -exit this
# Routed length of the signal nets on each metal layer, and via count on each cut layer, of each database
import os

import odb


def layer_lengths(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    lengths = {}
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    cut = [box.getTechLayer().getName() for box in via.getBoxes()
                           if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"]
                    key = cut[0] if cut else via.getName()
                    lengths[key] = lengths.get(key, 0) + 1
                else:
                    box = shape.getBox()
                    length = max(box.dx(), box.dy()) - min(box.dx(), box.dy())
                    key = shape.getTechLayer().getName()
                    lengths[key] = lengths.get(key, 0) + length / dbu
    return lengths


paths = os.environ["WIRE_ODBS"].split()
tables = [layer_lengths(path) for path in paths]
names = sorted(set().union(*tables), key=lambda name: (not name.startswith(("Metal", "TopMetal")), name))
print("layer " + " ".join(os.path.basename(os.path.dirname(path)) for path in paths))
for name in names:
    print(name + " " + " ".join(f"{table.get(name, 0):.2f}" for table in tables))
