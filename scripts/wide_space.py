#!/usr/bin/env python3
"""TopMetal2 space beside a wide line, on a streamed GDS.

The kit's rule TM2.bR reads: the space of TopMetal2 lines, where at least one line is wider than 5.0 um and the
parallel run is more than 50.0 um, is at least 5.0 um. The kit's deck writes it as a two-layer separation between
TopMetal2 and its own wide part, which reports nothing where the two layers' shapes overlap, so two 10 um lines
4 um apart over 200 um pass it (tests/test_scripts_wide_space.py). This check measures the space on the merged
TopMetal2 itself: every pair of facing edges closer than 5.0 um with a projection of more than 50.0 um, where either
edge bounds a part of a polygon wider than 5.0 um. It fails on any such pair, and where the GDS, its top cell or any
TopMetal2 shape is missing.
"""
import argparse
import json
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def violations(layout, cell):
    dbu = layout.dbu
    region = db.Region(cell.begin_shapes_rec(layout.layer(*TOPMETAL2)))
    region.merge()
    shapes = region.count()
    # The part of each polygon wider than WIDE_UM survives shrinking by half of it and growing back
    half = int(round(WIDE_UM / 2 / dbu))
    wide_edges = region.sized(-half).sized(half).edges()
    pairs = region.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None,
                               int(round(RUN_UM / dbu)) + 1, None)
    found = []
    for pair in pairs.each():
        # An edge that bounds a wide part lies on the wide part's own boundary
        if any(not (db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second)):
            box = pair.bbox()
            found.append({"space_um": round(pair.distance() * dbu, 3),
                          "run_um": round(max(pair.first.length(), pair.second.length()) * dbu, 3),
                          "box_um": [round(v * dbu, 3) for v in (box.left, box.bottom, box.right, box.top)],
                          "centre_um": [round(box.center().x * dbu, 3), round(box.center().y * dbu, 3)]})
    return shapes, found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--out", required=True, help="summary JSON")
    args = parser.parse_args()
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)
    if not Path(args.gds).is_file():
        print(f"TM2.bR CANNOT RUN: {args.gds} is missing")
        return 2
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.topcell)
    if cell is None:
        print(f"TM2.bR CANNOT RUN: no cell {args.topcell} in {args.gds}")
        return 2
    shapes, found = violations(layout, cell)
    if shapes == 0:
        print(f"TM2.bR CANNOT RUN: {args.topcell} has no TopMetal2")
        return 2
    out.write_text(json.dumps({"gds": args.gds, "topcell": args.topcell, "polygons": shapes,
                               "violations": found}, indent=1) + "\n")
    for item in found:
        print(f"  space {item['space_um']} um over {item['run_um']} um at {item['centre_um']}")
    state = "PASS" if not found else "FAIL"
    print(f"TM2.bR {state} {args.topcell}: {len(found)} spaces under {SPACE_UM} um beside a line wider than"
          f" {WIDE_UM} um over more than {RUN_UM} um ({shapes} merged TopMetal2 polygons)")
    return 0 if not found else 1


if __name__ == "__main__":
    sys.exit(main())
