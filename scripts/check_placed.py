#!/usr/bin/env python3
# Runs inside openroad -python, from the ORFS environment: CHECK_ODB, CHECK_SDC, CHECK_REPORT
import os
import re
import sys
from pathlib import Path

from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_table import (SpareError, collect, coverage, judge, parse_dense, read_mix, setup_lines,  # noqa: E402
                         summary)

ORIENT_NEEDS = {
    "R0": set(), "R180": {"X", "Y"}, "MX": {"X"}, "MY": {"Y"},
    "R90": {"R90"}, "R270": {"X", "Y", "R90"}, "MXR90": {"X", "R90"}, "MYR90": {"Y", "R90"},
}
SUPPLY_PINS = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS", "VDD": "VDD", "VSS": "VSS"}
ROTATION = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
            "MY": (-1, 0, 0, 1), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0)}

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
results = []


def verdict(name, failures, detail):
    results.append(("FAIL" if failures else "PASS", name, detail, failures))


def placed_box(inst, box):
    a, b, c, d = ROTATION[inst.getOrient()]
    origin_x, origin_y = inst.getOrigin()
    xs = [a * x + b * y + origin_x for x in (box.xMin(), box.xMax()) for y in (box.yMin(), box.yMax())]
    ys = [c * x + d * y + origin_y for x in (box.xMin(), box.xMax()) for y in (box.yMin(), box.yMax())]
    return min(xs), min(ys), max(xs), max(ys)


# LOAD
tcl("source $::env(SCRIPTS_DIR)/util.tcl")
tcl("source $::env(SCRIPTS_DIR)/read_liberty.tcl")
tcl(f"read_db {os.environ['CHECK_ODB']}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# CONSTRAINTS THAT MATCH NOTHING
tcl("utl::teeStringBegin")
tcl(f"read_sdc {os.environ['CHECK_SDC']}")
sdc_log = tcl("utl::teeStringEnd")
unmatched = [line for line in sdc_log.splitlines()
             if re.search(r"STA-\d+", line) and re.search(r"not found|matched no|no match|is empty", line)]
verdict("sdc_matches", unmatched, f"{len(unmatched)} constraints match nothing")

# UNCONSTRAINED ENDPOINTS AND UNCLOCKED REGISTERS
tcl("utl::teeStringBegin")
tcl("check_setup -verbose -unconstrained_endpoints -no_clock -loops")
setup_log = tcl("utl::teeStringEnd")
# Spare flops are listed as unclocked: their clock pin is tied low, so that a fix can connect it
setup_faults, spare_pins = setup_lines(setup_log.splitlines())
verdict("constrained", setup_faults, f"{len(setup_faults)} lines from check_setup, {spare_pins} spare pins left out")

# OUTLINE
# The requirements ask for a 1.6:1 partition; whole sites and rows keep it within 0.3%
ASPECT = 1.6
ASPECT_TOLERANCE = 0.003
die = block.getDieArea()
aspect = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
outline_faults = []
if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
    outline_faults.append(f"the die is {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {aspect:.4f}:1, "
                          f"{100 * (aspect / ASPECT - 1.0):+.2f}% from {ASPECT}:1")
verdict("outline", outline_faults, f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {aspect:.4f}:1 "
        f"(1.6:1 within {100 * ASPECT_TOLERANCE:.1f}%)")

# MACROS
core = block.getCoreArea()
rows = block.getRows()
site = rows[0].getSite()
grid = tech.getDB().getTech().getManufacturingGrid()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_faults = []
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    symmetry = {axis for axis, allowed in (("X", inst.getMaster().getSymmetryX()),
                                           ("Y", inst.getMaster().getSymmetryY()),
                                           ("R90", inst.getMaster().getSymmetryR90())) if allowed}
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        macro_faults.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
    if not ORIENT_NEEDS[inst.getOrient()] <= symmetry:
        macro_faults.append(f"{name} {inst.getOrient()} is not allowed by its LEF")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        macro_faults.append(f"{name} leaves the core")
    if box.xMin() % grid or box.yMin() % grid:
        macro_faults.append(f"{name} is off the manufacturing grid")
    if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
        macro_faults.append(f"{name} is off the site and row grid")
    for other in macros:
        other_box = other.getBBox()
        if other.getName() > name and box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() \
                and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
            macro_faults.append(f"{name} overlaps {other.getName()}")
verdict("macros", macro_faults, f"{len(macros)} macros fixed, in the core, on the grid, in a legal orientation")

# SUPPLIES
supply_faults = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() not in ("POWER", "GROUND"):
            supply_faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is on no supply net")

for net_name in ("VDD", "VSS"):
    tcl("utl::teeStringBegin")
    failed = tcl(f"catch {{check_power_grid -net {net_name} -floorplanning}}")
    grid_log = tcl("utl::teeStringEnd")
    if failed != "0":
        supply_faults.append(f"check_power_grid {net_name}: " + " ".join(grid_log.split())[:300])

# Every macro supply shape on the pin's top layer needs a via from the grid on it
vias = []
for net_name in ("VDD", "VSS"):
    for swire in block.findNet(net_name).getSWires():
        for wire in swire.getWires():
            if wire.isVia():
                via = wire.getBlockVia() or wire.getTechVia()
                vias.append((net_name, via.getBottomLayer().getName(), wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
bars = 0
for inst in macros:
    for iterm in inst.getITerms():
        net_name = SUPPLY_PINS.get(iterm.getMTerm().getName())
        if net_name is None:
            continue
        shapes = [box for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry() if box.getTechLayer()]
        top = max(box.getTechLayer().getRoutingLevel() for box in shapes)
        for box in shapes:
            if box.getTechLayer().getRoutingLevel() != top:
                continue
            x0, y0, x1, y1 = placed_box(inst, box)
            layer = box.getTechLayer().getName()
            bars += 1
            if not any(net == net_name and bottom == layer and x0 <= vx0 and vx1 <= x1 and y0 <= vy0 and vy1 <= y1
                       for net, bottom, vx0, vy0, vx1, vy1 in vias):
                supply_faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} has a {layer} shape at "
                                     f"{x0 / dbu:.2f} {y0 / dbu:.2f} with no via")
verdict("supplies", supply_faults, f"{bars} macro supply shapes, every cell on a supply net, grid checked")

# SPARE CELLS
# Every cluster complete, every register near a cluster centre and the spares within their share of the area.
# The radii are the level's own, from the config that the flow exports.
spare_detail = "not measured"
try:
    if not os.environ.get("SPARE_REACH") or not os.environ.get("SPARE_DENSE"):
        raise SpareError("SPARE_REACH and SPARE_DENSE are not set; run from the level's flow, whose config exports them")
    reach = float(os.environ["SPARE_REACH"])
    dense = parse_dense(os.environ["SPARE_DENSE"])
    found = collect(block)
    spares = judge(found, read_mix())
    covers, cover_faults = coverage(found, spares, reach, [dense])
    spare_faults = spares["faults"] + cover_faults
    for line in summary(block.getName(), spares, covers):
        print(line)
    present = sum(1 for row in spares["clusters"] if row["cells"])
    spare_detail = (f"{present} clusters of {len(spares['clusters'])} numbered, {spares['spares']} cells, "
                    f"{spares['share_pct'] or 0:.2f}% of the other standard-cell area; "
                    + ", ".join(f"{cover['registers']} within {cover['radius_um']:g} um (farthest "
                                f"{cover['farthest_um']} um)" for cover in covers))
except (SpareError, ValueError) as error:
    spare_faults = [str(error)]
verdict("spares", spare_faults, spare_detail)

# REPORT
with open(os.environ["CHECK_REPORT"], "w") as report:
    report.write(f"# Written by scripts/check_placed.py from {os.path.basename(os.environ['CHECK_ODB'])}\n")
    for status, name, detail, failures in results:
        report.write(f"{status} {name}: {detail}\n")
        for failure in failures[:20]:
            report.write(f"    {failure}\n")
    failed = [name for status, name, _, _ in results if status == "FAIL"]
    report.write(f"VERDICT {'FAIL ' + ' '.join(failed) if failed else 'PASS'}\n")
print(open(os.environ["CHECK_REPORT"]).read())
sys.exit(1 if failed else 0)
