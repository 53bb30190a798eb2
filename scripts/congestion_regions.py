#!/usr/bin/env python3
# Runs inside openroad -python: REGIONS_ODB=file REGIONS_REPORT=congestion.rpt openroad -python -exit this
import collections
import os
import re

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["REGIONS_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# REGIONS FROM THE CROSSPOINT ROW
boxes = sorted((inst.getBBox().xMin() / dbu, inst.getBBox().yMin() / dbu, inst.getBBox().xMax() / dbu)
               for inst in block.getInsts()
               if inst.getMaster().getName() == "RM_IHPSG13_2P_256x32_c2_bm_bist")
row_bottom = boxes[0][1]
regions = [
    ("channel A", boxes[0][2], boxes[1][0]),
    ("middle gap", boxes[1][2], boxes[2][0]),
    ("channel B", boxes[2][2], boxes[3][0]),
]

totals = collections.Counter()
pattern = re.compile(r"violation type: (\w+) congestion.*?overflow:(\d+).*?"
                     r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
for match in pattern.finditer(open(os.environ["REGIONS_REPORT"]).read()):
    direction, overflow = match.group(1), int(match.group(2))
    x = (float(match.group(3)) + float(match.group(5))) / 2
    y = (float(match.group(4)) + float(match.group(6))) / 2
    region = "south of the row"
    if y >= row_bottom:
        region = "over crosspoint SRAMs"
        for name, x0, x1 in regions:
            if x0 <= x < x1:
                region = name
    totals[(region, direction.lower())] += overflow

print(f"overflow {sum(totals.values())}")
for (region, direction), overflow in sorted(totals.items(), key=lambda item: -item[1]):
    print(f"{overflow:7d}  {direction:10s}  {region}")
