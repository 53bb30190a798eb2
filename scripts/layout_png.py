#!/usr/bin/env python3
# Runs inside openroad -python: LAYOUT_ODB=file LAYOUT_PNG=file [LAYOUT_UM_PER_PIXEL=1.5] openroad -python -exit this
# A metal-only fix is marked with LAYOUT_FIX=its results folder: the spares that its report lists as used and the
# wires of the nets that it routed again (spare_touched.txt). LAYOUT_WINDOW="x0 y0 x1 y1" (um) draws that part alone.
import os
import re
from pathlib import Path
import struct
import zlib

import odb
from openroad import Design, Tech

COLOURS = {
    "background": (255, 255, 255),
    "core": (236, 236, 236),
    "macro": (120, 120, 130),
    "macro_pins": (250, 170, 40),
    "blockage": (200, 215, 240),
    "logic": (90, 170, 90),
    "flop": (60, 90, 200),
    "clock": (220, 40, 40),
    "tie": (150, 150, 60),
    "port": (200, 0, 160),
    "strap": (190, 150, 190),
    "spare": (0, 0, 0),
    "used_spare": (230, 0, 230),
    "rerouted": (255, 120, 0),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                  + chunk(b"IEND", b""))


def cell_kind(master_name):
    if "slgcp" in master_name or "lgcp" in master_name or "mux2" in master_name:
        return "clock"
    if "df" in master_name:
        return "flop"
    if "tie" in master_name:
        return "tie"
    return "logic"


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["LAYOUT_ODB"])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    scale = float(os.environ.get("LAYOUT_UM_PER_PIXEL", "1.5")) * dbu
    die = block.getDieArea()
    left, bottom, right, top = die.xMin(), die.yMin(), die.xMax(), die.yMax()
    if os.environ.get("LAYOUT_WINDOW"):
        left, bottom, right, top = (int(float(value) * dbu) for value in os.environ["LAYOUT_WINDOW"].split())
    width = int((right - left) / scale) + 1
    height = int((top - bottom) / scale) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(x0, y0, x1, y1, colour, outline=False):
        if x1 < left or x0 > right or y1 < bottom or y0 > top:
            return
        px0 = max(0, int((x0 - left) / scale))
        px1 = min(width - 1, int((x1 - left) / scale))
        py0 = max(0, int((top - y1) / scale))
        py1 = min(height - 1, int((top - y0) / scale))
        for py in range(py0, py1 + 1):
            for px in range(px0, px1 + 1):
                if outline and px0 < px < px1 and py0 < py < py1:
                    continue
                offset = (py * width + px) * 3
                pixels[offset:offset + 3] = bytes(colour)

    core = block.getCoreArea()
    fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), COLOURS["core"])

    # STRAPS
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "TopMetal1":
                    fill(wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax(), COLOURS["strap"])

    # BLOCKAGES
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["blockage"], outline=True)

    # MACROS, WITH THEIR SIGNAL PIN EDGE
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["macro"])
        for iterm in inst.getITerms():
            if iterm.getSigType() != "SIGNAL" or iterm.getNet() is None:
                continue
            pin = iterm.getBBox()
            fill(pin.xMin() - scale, pin.yMin() - scale, pin.xMax() + scale, pin.yMax() + scale,
                 COLOURS["macro_pins"])

    # CELLS
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS[cell_kind(master.getName())])

    # SPARE CLUSTERS
    # Each cluster is framed, since its cells are too small to see at the picture's scale
    clusters = {}
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_c") and inst.isPlaced():
            box = inst.getBBox()
            cluster = clusters.setdefault(name.split("_")[1], [box.xMin(), box.yMin(), box.xMax(), box.yMax()])
            cluster[:] = [min(cluster[0], box.xMin()), min(cluster[1], box.yMin()),
                          max(cluster[2], box.xMax()), max(cluster[3], box.yMax())]
    for x0, y0, x1, y1 in clusters.values():
        fill(x0, y0, x1, y1, COLOURS["spare"])
        fill(x0 - 4 * scale, y0 - 4 * scale, x1 + 4 * scale, y1 + 4 * scale, COLOURS["spare"], outline=True)

    # PORTS
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            box = pin.getBBox()
            centre_x = (box.xMin() + box.xMax()) / 2
            centre_y = (box.yMin() + box.yMax()) / 2
            fill(centre_x - 2 * scale, centre_y - 2 * scale, centre_x + 2 * scale, centre_y + 2 * scale,
                 COLOURS["port"])

    # METAL-ONLY FIX
    if os.environ.get("LAYOUT_FIX"):
        fix = Path(os.environ["LAYOUT_FIX"])
        report = Path(str(fix).replace("/results/", "/reports/")) / "spare_eco.rpt"
        lines = report.read_text().splitlines()
        start = next(index for index, line in enumerate(lines) if re.fullmatch(r"spares used: \d+", line.strip()))
        used = [line.split()[0] for line in lines[start + 1:start + 1 + int(lines[start].split()[-1])]]
        for name in (fix / "spare_touched.txt").read_text().split():
            wire = block.findNet(name).getWire()
            if wire is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            step = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(step):
                    box = step.shape.getBox()
                    fill(box.xMin() - scale, box.yMin() - scale, box.xMax() + scale, box.yMax() + scale,
                         COLOURS["rerouted"])
        for name in used:
            box = block.findInst(name).getBBox()
            fill(box.xMin() - 3 * scale, box.yMin() - 3 * scale, box.xMax() + 3 * scale, box.yMax() + 3 * scale,
                 COLOURS["used_spare"])

    write_png(os.environ["LAYOUT_PNG"], width, height, pixels)
    print(f"layout_png: {os.environ['LAYOUT_PNG']} {width}x{height} pixels")


main()
