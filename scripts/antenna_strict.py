#!/usr/bin/env python3
"""Antenna check of a streamed GDS in which a diode protects only the metal that joins it.

The kit's antenna deck (rule_decks/antenna.drc, rules Ant.b and Ant.e) takes a net as protected on every layer once any
diffusion joins it, even where only a higher metal makes the join, so it passes a gate whose lower metal was etched
while still alone. Its Ant.e limit for a protected net then applies to the whole stack. This check writes a copy of
that deck in its output folder, changed in three places:
  - no net counts as protected (the has_diode flag is 0), so the Ant.b ratio binds every net;
  - each layer's ratio is computed with the net's diffusion as well;
  - a layer adds nothing to the cumulative ratio where diffusion already joins the net at that layer or below.
The layer sums are otherwise the kit's, and the limit is the kit's Ant.b ratio (200). The copy is run with KLayout
on the GDS, and the check fails on any Ant.a to Ant.i marker, or where the deck, its report or one of its rule
categories is missing.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

DECK_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
# Every category the deck declares, whether or not it has markers
EXPECTED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.{r}_{m}" for r in "be" for m in METALS]
            + [f"Ant.{r}_{v}" for r in "df" for v in VIAS])
# (pattern, replacement, how many times the kit's deck must hold the pattern)
EDITS = (
    (re.compile(re.escape("area(d) > 0.16 ? 1 : 0")), "0", 1),
    (re.compile(re.escape("{ var =>")), '{ "d" => diode, var =>', 1),
    (re.compile(re.escape("area(#{var})")), "area(d) > 0.16 ? 0 : area(#{var})", 1),
    (re.compile(r"^ *script_dir = .*$", re.M), None, 1),
)


class CannotRun(Exception):
    pass


def strict_deck(kit_deck, deck_dir):
    text = kit_deck.read_text()
    for pattern, replacement, count in EDITS:
        found = len(pattern.findall(text))
        if found != count:
            raise CannotRun(f"{kit_deck}: '{pattern.pattern}' found {found} times, expected {count}")
        if replacement is None:
            replacement = f"  script_dir = '{deck_dir}'"
        text = pattern.sub(lambda _match: replacement, text)
    return text


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise CannotRun(f"report {path}: {error}")
    declared = {c.findtext("name").strip("'") for c in root.iter("category") if c.findtext("name")}
    missing = [name for name in EXPECTED if name not in declared]
    if missing:
        raise CannotRun(f"report {path} lacks the categories {', '.join(missing)}")
    markers = []
    items = root.find("items")
    for item in (items if items is not None else []):
        category = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        markers.append({"category": category, "values": values})
    return markers


# The cumulative ratio that each Ant.b layer rule compares
RATIO_OF = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
            "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def marker_ratio(category, values):
    layer = category.split("_", 1)[-1]
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match and match.group(1) == RATIO_OF.get(layer):
            return round(float(match.group(2)), 1)
    return None


def marker_box(values):
    # A polygon value lists its points as (x,y;x,y;...); the box of all of them locates the marker
    points = [tuple(float(c) for c in p.split(",")) for v in values
              for p in re.findall(r"-?[\d.]+,-?[\d.]+", v.split(":", 1)[-1])]
    if not points:
        return None
    xs, ys = zip(*points)
    return [round(min(xs), 3), round(min(ys), 3), round(max(xs), 3), round(max(ys), 3)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck copy, its report and the summary")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--gates", help="also write each gate over the limit as 'x0 y0 x1 y1' (um), one a line")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary_path = out / "summary.json"
    summary_path.unlink(missing_ok=True)
    if args.gates:
        Path(args.gates).unlink(missing_ok=True)
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    try:
        kit_deck = DECK_DIR / "antenna.drc"
        if not kit_deck.is_file():
            raise CannotRun(f"the kit's antenna deck {kit_deck} is missing")
        if not Path(args.gds).is_file():
            raise CannotRun(f"{args.gds} is missing")
        deck = out / "strict_antenna.drc"
        deck.write_text(f"# Written by scripts/antenna_strict.py from {kit_deck}; not part of the kit\n"
                        + strict_deck(kit_deck, DECK_DIR))
        start = time.time()
        command = [args.klayout, "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}",
                   "-rd", f"topcell={args.topcell}", "-rd", f"report={report}", "-rd", f"threads={args.threads}",
                   "-rd", f"log={out / 'klayout.log'}"]
        with open(out / "klayout.out", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise CannotRun(f"KLayout exited {result.returncode} (see {out / 'klayout.out'})")
        markers = read_report(report)
    except CannotRun as error:
        print(f"ANTENNA CANNOT RUN: {error}")
        return 2

    counts = {}
    for marker in markers:
        counts[marker["category"]] = counts.get(marker["category"], 0) + 1
    # A gate over the limit on one layer is over it on every layer above, since the ratio is cumulative: each gate
    # is listed once, at the lowest layer whose rule it breaks, with the highest ratio that it reaches
    order = {f"Ant.b_{m}": i for i, m in enumerate(METALS)}
    gates = {}
    for marker in markers:
        box = marker_box(marker["values"])
        key = (marker["category"] if marker["category"] not in order else "Ant.b", tuple(box or ()))
        ratio = marker_ratio(marker["category"], marker["values"])
        entry = gates.setdefault(key, {"rule": marker["category"], "box_um": box, "first_ratio": ratio,
                                       "highest_ratio": ratio})
        if order.get(marker["category"], 99) < order.get(entry["rule"], 99):
            entry.update(rule=marker["category"], first_ratio=ratio)
        if ratio is not None and (entry["highest_ratio"] is None or ratio > entry["highest_ratio"]):
            entry["highest_ratio"] = ratio
    summary = {"gds": str(args.gds), "topcell": args.topcell, "seconds": round(time.time() - start),
               "markers": len(markers), "by_rule": counts, "gates": list(gates.values()),
               "items": [{"rule": m["category"], "box_um": marker_box(m["values"]), "values": m["values"][1:]}
                         for m in markers]}
    summary_path.write_text(json.dumps(summary, indent=1) + "\n")
    if args.gates:
        Path(args.gates).write_text("".join(" ".join(str(v) for v in gate["box_um"]) + "\n"
                                            for gate in summary["gates"] if gate["box_um"]))
    for gate in summary["gates"][:50]:
        print(f"  {gate['rule']}: ratio {gate['first_ratio']} (highest {gate['highest_ratio']}) at gate {gate['box_um']}")
    state = "PASS" if not markers else "FAIL"
    detail = ", ".join(f"{rule} {n}" for rule, n in sorted(counts.items())) or "no markers"
    print(f"ANTENNA {state} {args.topcell}: {len(gates)} gates, {len(markers)} markers ({detail}) in"
          f" {summary['seconds']} s")
    return 0 if not markers else 1


if __name__ == "__main__":
    sys.exit(main())
