#!/usr/bin/env python3
import argparse
import math
import os
import sys
from pathlib import Path

from flat_timing import ROOT, VARIANTS, CannotRun, existing, figure, layout_tcl, run_tool, verdict
from spare_table import is_spare


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                total += (x1 - x0) * (y1 - y0)
    return total


def measure(layout, lefs):
    """Runs inside openroad -python and prints RESULT lines, in microns."""
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    for command in layout_tcl(layout, lefs):
        design.evalTclString(command)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    def clipped(x0, y0, x1, y1):
        box = (max(x0, core.xMin()) / dbu, max(y0, core.yMin()) / dbu, min(x1, core.xMax()) / dbu, min(y1, core.yMax()) / dbu)
        return box if box[0] < box[2] and box[1] < box[3] else None

    # MACROS AND HALOS
    # The flow draws halos as hard placement blockages; an instance halo counts as well
    macros = []
    halos = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        macros.append(clipped(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        halo = inst.getHalo()
        if halo is not None:
            halos.append(clipped(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
    for blockage in block.getBlockages():
        if blockage.isSoft() or blockage.getMaxDensity() not in (0.0, 100.0):
            continue
        box = blockage.getBBox()
        halos.append(clipped(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    macros = [box for box in macros if box]
    halos = [box for box in halos if box]

    # STANDARD CELLS
    # Spare cells take sites like any other cell, so they count; their share is given as well
    cells = 0
    cell_area = 0.0
    spares = 0
    spare_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area = master.getWidth() * master.getHeight() / dbu ** 2
        cells += 1
        cell_area += area
        if is_spare(inst.getName()):
            spares += 1
            spare_area += area

    print(f"RESULT die {die.xMin() / dbu} {die.yMin() / dbu} {die.xMax() / dbu} {die.yMax() / dbu}")
    print(f"RESULT core {core.xMin() / dbu} {core.yMin() / dbu} {core.xMax() / dbu} {core.yMax() / dbu}")
    print(f"RESULT macros {len(macros)}")
    print(f"RESULT macro_area {union_area(macros):.3f}")
    print(f"RESULT taken_area {union_area(macros + halos):.3f}")
    print(f"RESULT cells {cells}")
    print(f"RESULT cell_area {cell_area:.3f}")
    print(f"RESULT spares {spares}")
    print(f"RESULT spare_area {spare_area:.3f}")
    print("RESULT done 1")


def utilization_pct(core, cell_area, taken_area):
    """Standard-cell area as a share of the core outside macros, halos and hard blockages."""
    return 100 * cell_area / ((core[2] - core[0]) * (core[3] - core[1]) - taken_area)


def outline_at(target, cell_area, taken_area, die, core):
    """Die width and height at the target utilization, with the die's aspect ratio, the core margins and the macros kept."""
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    margin_x = (die[2] - die[0]) - (core[2] - core[0])
    margin_y = (die[3] - die[1]) - (core[3] - core[1])
    needed = cell_area / target + taken_area
    # (width - margin_x) * (aspect * width - margin_y) = needed
    b = aspect * margin_x + margin_y
    width = (b + math.sqrt(b * b - 4 * aspect * (margin_x * margin_y - needed))) / (2 * aspect)
    return width, aspect * width


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area over the core outside macros and halos, for each level")
    parser.add_argument("--levels", nargs="+", default=["rtr_port", "rtr_top"])
    parser.add_argument("--layout", default="build/{level}/results/ihp-sg13g2/{level}/{variant}/6_final.odb",
                        help="an .odb, or a .def read with the kit's and the SRAMs' LEFs; {level} stands for the level")
    parser.add_argument("--lef", nargs="*", default=[], help="further LEFs for a DEF, such as a partition's abstract")
    parser.add_argument("--target-pct", type=float, default=52.0, help="utilization of the outline it proposes")
    parser.add_argument("--max-pct", type=float, help="fails above this utilization")
    parser.add_argument("--band", nargs="*", default=[], metavar="LEVEL:MIN:MAX",
                        help="a level's target band in percent; the level fails outside it")
    parser.add_argument("--out", default="build/checks/utilization")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--measure", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.measure:
        measure(args.measure, args.lef)
        return 0
    os.chdir(ROOT)
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    failures = []
    bands = {}
    for band in args.band:
        try:
            level, low, high = band.split(":")
            bands[level] = (float(low), float(high))
        except ValueError:
            parser.error(f"--band {band}: give LEVEL:MIN:MAX")
    for level in bands:
        if level not in args.levels:
            failures.append(f"{level}: a band is given for a level that is not measured")
    for level in args.levels:
        layout = args.layout.format(level=level, variant=VARIANTS.get(level, "base"))
        try:
            command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python",
                       str(Path(__file__).resolve()), "--measure", str(existing(layout, f"{level} layout"))]
            if args.lef:
                command += ["--lef"] + [str(existing(lef, "LEF")) for lef in args.lef]
            values = dict(run_tool(command, out / f"{level}.log", args.timeout))
            die = [float(value) for value in values["die"].split()]
            core = [float(value) for value in values["core"].split()]
            cells = int(values["cells"])
            cell_area = float(values["cell_area"])
            macro_area = float(values["macro_area"])
            taken_area = float(values["taken_area"])
            spares = int(values["spares"])
            spare_area = float(values["spare_area"])
        except CannotRun as error:
            failures.append(f"{level}: {error}")
            continue
        except (KeyError, ValueError) as error:
            failures.append(f"{level}: openroad gave no readable {error}")
            continue

        core_area = (core[2] - core[0]) * (core[3] - core[1])
        free_area = core_area - taken_area
        if cells == 0 or free_area <= 0:
            failures.append(f"{level}: {layout} has {cells} standard cells and {free_area:.0f} um2 of free core")
            continue
        utilization = utilization_pct(core, cell_area, taken_area)
        width, height = outline_at(args.target_pct / 100, cell_area, taken_area, die, core)
        print(f"{level} {layout}: {cells} standard cells, {values['macros']} macros, core {core_area:.0f} um2, "
              f"macros {macro_area:.0f} um2, halos and blockages {taken_area - macro_area:.0f} um2")
        print(f"{level}: {spares} spare cells, {spare_area:.0f} um2, {100 * spare_area / cell_area:.2f}% of the cell "
              f"area and {100 * spare_area / free_area:.2f} points of the utilization, counted in it")
        figure(f"{level}_cell_area_um2", f"{cell_area:.1f}")
        figure(f"{level}_spare_area_um2", f"{spare_area:.1f}")
        figure(f"{level}_free_core_um2", f"{free_area:.1f}")
        figure(f"{level}_utilization_pct", f"{utilization:.2f}")
        figure(f"{level}_die_um", f"{die[2] - die[0]:.2f}x{die[3] - die[1]:.2f}")
        figure(f"{level}_die_at_{args.target_pct:g}_pct_um", f"{width:.2f}x{height:.2f}")
        if args.max_pct is not None and utilization > args.max_pct:
            failures.append(f"{level}: utilization {utilization:.2f}% is over {args.max_pct}%")
        if level in bands:
            low, high = bands[level]
            if not low <= round(utilization, 2) <= high:
                failures.append(f"{level}: utilization {utilization:.2f}% is outside its target of {low:g}% to {high:g}%")
            else:
                print(f"{level}: utilization {utilization:.2f}% within its target of {low:g}% to {high:g}%")
    return verdict(failures)


if __name__ == "__main__":
    sys.exit(main())
