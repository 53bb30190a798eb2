#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from collections import Counter
from pathlib import Path

from flat_timing import ROOT, CannotRun, existing, figure, layout_tcl, run_tool, verdict

SPARE_PATTERN = "spare_*"
MIX_SOURCE = ROOT / "flow" / "common" / "spares.tcl"
SHARE_LIMIT_PCT = 2.0
SPARE_NAME = re.compile(r"spare_c(\d+)_([a-z0-9_]+?)(\d+)")
TIE_NET = re.compile(r"spare_c(\d+)_tie(\d+)_net")
SCAN_PINS = ("SCD", "SCE", "SI")
AREA_NOTE = "standard cells other than spares, macros, fillers and decaps"
# The flow covers each register from a cluster's point and lays the cells out in three rows from that point, so
# their mean centre, which is all the database gives, stands some 0.7 um east and 3.8 um north of it. A register
# may lie this much beyond its radius from the centre.
CENTRE_SLACK_UM = 5.0


class SpareError(Exception):
    pass


def is_spare(instance):
    """A spare cell or its tie cell, by the instance's own name below any hierarchy."""
    return fnmatch.fnmatchcase(instance.replace("\\", "").rpartition("/")[2], SPARE_PATTERN)


def read_mix(path=MIX_SOURCE):
    """The cluster mix, tie master and tie fan-out, as the flow's spare script sets them."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SpareError(f"no spare script: {error}")
    mix = re.search(r"^set ::spare_mix \{([^}]*)\}", text, flags=re.MULTILINE)
    fanout = re.search(r"^set ::spare_tie_fanout (\d+)$", text, flags=re.MULTILINE)
    tie = re.search(r"^set ::spare_tie_master (\S+)$", text, flags=re.MULTILINE)
    words = mix.group(1).split() if mix else []
    if not words or len(words) % 3 or not fanout or not tie:
        raise SpareError(f"{path}: no spare_mix of master, kind and count, spare_tie_fanout or spare_tie_master")
    try:
        kinds = {kind: (master, int(count)) for master, kind, count in zip(words[0::3], words[1::3], words[2::3])}
    except ValueError:
        raise SpareError(f"{path}: a count of spare_mix is not a number")
    return {"kinds": kinds, "tie_master": tie.group(1), "tie_fanout": int(fanout.group(1))}


# DATABASE
# Runs inside openroad -python, on a block already read: the spares with their pins and nets, the registers and the
# area of the other standard cells, in microns

def collect(block):
    dbu = block.getDbUnitsPerMicron()

    def net_record(net):
        drivers, loads = [], []
        for iterm in net.getITerms():
            pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
            (drivers if iterm.getIoType() == "OUTPUT" else loads).append(pin)
        return {"type": net.getSigType(), "drivers": drivers, "loads": loads,
                "ports": [bterm.getName() for bterm in net.getBTerms()]}

    spares = []
    registers = []
    nets = {}
    cells = 0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        name = inst.getName()
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if is_spare(name):
            pins = []
            unpowered = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.getSigType() in ("POWER", "GROUND"):
                    if net is None or net.getSigType() != iterm.getSigType():
                        unpowered.append(iterm.getMTerm().getName())
                    continue
                pins.append([iterm.getMTerm().getName(), iterm.getIoType(), None if net is None else net.getName()])
                if net is not None and net.getName() not in nets:
                    nets[net.getName()] = net_record(net)
            spares.append({"name": name, "master": master.getName(), "x": round(x, 3), "y": round(y, 3),
                           "area": area, "dont_touch": bool(inst.isDoNotTouch()), "pins": pins,
                           "unpowered": unpowered})
            continue
        if master.isFiller() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cells += 1
        cell_area += area
        if master.findMTerm("CLK") is not None:
            registers.append([name.replace("\\", ""), round(x, 3), round(y, 3)])
    return {"design": block.getName(), "spares": spares, "nets": nets, "registers": registers, "cells": cells,
            "cell_area": cell_area}


def measure(layout, lefs, answer):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    for command in layout_tcl(layout, lefs):
        design.evalTclString(command)
    found = collect(design.getBlock())
    Path(answer).write_text(json.dumps(found))
    print(f"RESULT spares {len(found['spares'])}")
    print(f"RESULT registers {len(found['registers'])}")
    print("RESULT done 1")


def read_layout(layout, lefs, work, name, timeout):
    """The spares of a database or DEF, read in an openroad session of its own."""
    answer = work / f"{name}_spares.json"
    answer.unlink(missing_ok=True)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python", str(Path(__file__).resolve()),
               "--measure", str(existing(layout, f"{name} layout")), "--answer", str(answer)]
    if lefs:
        command += ["--lef"] + [str(existing(lef, "LEF")) for lef in lefs]
    run_tool(command, work / f"{name}_spares.log", timeout)
    if not answer.is_file():
        raise CannotRun(f"openroad wrote no spares of {layout}, see {work / f'{name}_spares.log'}")
    return json.loads(answer.read_text())


# JUDGEMENT

def is_tie_net(net, nets, spares):
    """A spare tie cell's own net: named after the tie cell, which alone drives it."""
    record = nets.get(net)
    if record is None or not TIE_NET.fullmatch(net):
        return False
    tie = net.removesuffix("_net")
    return tie in spares and [driver.rpartition("/")[0] for driver in record["drivers"]] == [tie]


def read_used(path):
    """The spares that a metal-only fix used, from the 'spares used' list of its report (flow/common/eco_spare.tcl)."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise SpareError(f"no fix report: {error}")
    starts = [index for index, line in enumerate(lines) if re.fullmatch(r"spares used: \d+", line.strip())]
    if len(starts) != 1:
        raise SpareError(f"{path}: {len(starts)} 'spares used: N' lines, not one")
    count = int(lines[starts[0]].split(":")[1])
    used = {}
    for line in lines[starts[0] + 1:]:
        words = line.split()
        if not line.startswith("  ") or len(words) != 2:
            break
        used[words[0]] = words[1]
    if len(used) != count:
        raise SpareError(f"{path}: 'spares used: {count}' lists {len(used)} spares")
    return used


def judge(found, mix, used=None):
    """The spare table of one level and its faults. used maps each spare that a metal-only fix took to its master:
    such a spare drives a net and its inputs follow the fix, but it stays off the scan chains and in its cluster."""
    faults = []
    spares = {spare["name"].replace("\\", ""): spare for spare in found["spares"]}
    kinds = mix["kinds"]
    used = dict(used or {})
    for name, master in sorted(used.items()):
        if name not in spares:
            faults.append(f"{name}: the fix used it, but the layout holds no such spare")
        elif spares[name]["master"] != master:
            faults.append(f"{name}: the fix used a {master}, the layout holds a {spares[name]['master']}")
        elif SPARE_NAME.fullmatch(name) and SPARE_NAME.fullmatch(name).group(2) == "tie":
            faults.append(f"{name}: a tie cell is no spare that a fix can use")

    # CELLS BY MASTER AND CLUSTER
    masters = {}
    clusters = {}
    for name, spare in sorted(spares.items()):
        entry = masters.setdefault(spare["master"], {"master": spare["master"], "count": 0, "used": 0,
                                                     "area_um2": 0.0})
        entry["count"] += 1
        entry["used"] += name in used
        entry["area_um2"] += spare["area"]
        match = SPARE_NAME.fullmatch(name)
        if not match:
            faults.append(f"{name}: not named spare_cNN_<kind><k>")
            continue
        clusters.setdefault(int(match.group(1)), []).append((match.group(2), spare))

    rows = []
    for index in range(max(clusters) + 1 if clusters else 0):
        members = clusters.get(index, [])
        label = f"cluster {index:02d}"
        if not members:
            faults.append(f"{label} is missing: no cell spare_c{index:02d}_*")
            rows.append({"index": index, "x": None, "y": None, "cells": 0, "complete": False,
                         "missing": ["every cell"]})
            continue
        counts = Counter(kind for kind, _ in members)
        missing = [kind if counts[kind] == 0 else f"{kind} ({counts[kind]} of {count})"
                   for kind, (_, count) in kinds.items() if counts[kind] < count]
        if not counts["tie"]:
            missing.append("tie")
        for kind, spare in members:
            wanted = mix["tie_master"] if kind == "tie" else kinds.get(kind, (None,))[0]
            if wanted is None:
                faults.append(f"{spare['name']}: kind {kind} is not in the mix")
            elif spare["master"] != wanted:
                missing.append(f"{kind} as {wanted}, not {spare['master']}")
        if missing:
            faults.append(f"{label} lacks {', '.join(missing)}")
        rows.append({"index": index, "x": round(sum(spare["x"] for _, spare in members) / len(members), 2),
                     "y": round(sum(spare["y"] for _, spare in members) / len(members), 2), "cells": len(members),
                     "used": sum(1 for _, spare in members if spare["name"].replace("\\", "") in used),
                     "complete": not missing, "missing": missing})
    if not spares:
        faults.append(f"{found['design']} holds no spare cell ({SPARE_PATTERN})")

    # PINS
    for name, spare in sorted(spares.items()):
        match = SPARE_NAME.fullmatch(name)
        if match and match.group(2) == "tie":
            continue
        if name in used:
            # A used spare: its scan pins stay tied, so that it joins no chain, and it drives what the fix gave it
            for pin, direction, net in spare["pins"]:
                if pin in SCAN_PINS and not is_tie_net(net, found["nets"], spares):
                    faults.append(f"{name}/{pin} is on {'no net' if net is None else f'net {net}'}, not a tie net: "
                                  f"the used spare is in a scan chain")
            if not any(direction == "OUTPUT" and net is not None for _, direction, net in spare["pins"]):
                faults.append(f"{name}: the fix used it, but no output drives a net")
            continue
        for pin, direction, net in spare["pins"]:
            where = f"{name}/{pin}"
            if direction == "OUTPUT":
                if net is not None:
                    faults.append(f"{where} drives net {net}: a spare output stays open")
                continue
            if pin == "CLK" and net is not None and found["nets"][net]["type"] == "CLOCK":
                faults.append(f"{where} is on clock net {net}")
            if is_tie_net(net, found["nets"], spares):
                continue
            if pin in SCAN_PINS and net is not None:
                faults.append(f"{where} is on net {net}, not a tie net: the spare is in a scan chain")
            else:
                faults.append(f"{where} is on {'no net' if net is None else f'net {net}'}, not a spare tie net")

    # SUPPLIES
    # global_connect skips a dont_touch cell (ODB-0383), so a spare marked before it was connected has no supplies
    unpowered = [f"{name}/{pin}" for name, spare in sorted(spares.items()) for pin in spare["unpowered"]]
    if unpowered:
        faults.append(f"{len(unpowered)} spare supply pins are on no supply net, first {unpowered[0]}")

    # TIE NETS
    for net, record in sorted(found["nets"].items()):
        if TIE_NET.fullmatch(net) and len(record["loads"]) > mix["tie_fanout"]:
            faults.append(f"tie net {net} drives {len(record['loads'])} inputs, over {mix['tie_fanout']}")

    # AREA
    spare_area = sum(spare["area"] for spare in spares.values())
    cell_area = found["cell_area"]
    share = 100 * spare_area / cell_area if cell_area > 0 else None
    if share is None:
        faults.append(f"{found['design']} holds no standard cell but spares")
    elif share > SHARE_LIMIT_PCT:
        faults.append(f"spares take {spare_area:.1f} um2, {share:.2f}% of the {cell_area:.0f} um2 of other standard "
                      f"cells, over {SHARE_LIMIT_PCT:g}%")

    # NEAREST CLUSTER OF EACH REGISTER
    centres = [row for row in rows if row["x"] is not None]
    farthest = None
    if centres:
        for register, x, y in found["registers"]:
            distance, row = min((abs(x - row["x"]) + abs(y - row["y"]), row["index"]) for row in centres)
            if farthest is None or distance > farthest["distance_um"]:
                farthest = {"register": register, "cluster": row, "distance_um": round(distance, 2)}

    for entry in masters.values():
        per_cluster = sorted({sum(1 for _, spare in members if spare["master"] == entry["master"])
                              for members in clusters.values()})
        entry["per_cluster"] = [per_cluster[0], per_cluster[-1]]
        entry["area_um2"] = round(entry["area_um2"], 3)
    table = {
        "generator": "scripts/spare_table.py",
        "design": found["design"],
        "masters": sorted(masters.values(), key=lambda entry: entry["master"]),
        "clusters": rows,
        "spares": len(spares),
        "used": sorted(name for name in used if name in spares),
        "dont_touch": sum(1 for spare in spares.values() if spare["dont_touch"]),
        "spare_area_um2": round(spare_area, 3),
        "cell_area_um2": round(cell_area, 3),
        "cell_area_counts": AREA_NOTE,
        "share_pct": None if share is None else round(share, 3),
        "share_limit_pct": SHARE_LIMIT_PCT,
        "registers": len(found["registers"]),
        "farthest_register": farthest,
        "faults": faults,
    }
    return table


def parse_dense(text):
    """SPARE_DENSE as the flow reads it: a radius in microns, then instance name prefixes."""
    words = text.split()
    try:
        radius = float(words[0])
    except (IndexError, ValueError):
        raise SpareError(f"SPARE_DENSE '{text}' is not a radius followed by prefixes")
    if len(words) < 2:
        raise SpareError(f"SPARE_DENSE '{text}' names no prefix")
    return radius, words[1:]


def coverage(found, table, reach, dense=()):
    """Registers beyond their radius, and the centre slack, from every cluster centre: every register within reach,
    and those whose names start with a dense entry's prefixes within its radius."""
    centres = [(row["x"], row["y"], row["index"]) for row in table["clusters"] if row["x"] is not None]
    covers = [(reach, [])] + list(dense)
    results = []
    faults = [] if centres else ["no cluster to measure the registers' distances from"]
    for radius, prefixes in covers:
        label = " ".join(prefixes) if prefixes else "every register"
        registers = [entry for entry in found["registers"] if not prefixes or entry[0].startswith(tuple(prefixes))]
        if prefixes and not registers:
            faults.append(f"no register starts with {label}")
        worst = None
        beyond = []
        for name, x, y in registers if centres else []:
            distance, index = min((abs(x - cx) + abs(y - cy), index) for cx, cy, index in centres)
            if worst is None or distance > worst[0]:
                worst = (distance, name, index)
            if distance > radius + CENTRE_SLACK_UM:
                beyond.append((distance, name, index))
        for distance, name, index in sorted(beyond, reverse=True)[:5]:
            faults.append(f"{name} lies {distance:.1f} um from the centre of cluster {index:02d}, beyond {radius:g} um "
                          f"and its {CENTRE_SLACK_UM:g} um slack ({label})")
        if len(beyond) > 5:
            faults.append(f"{len(beyond) - 5} more registers lie beyond {radius:g} um and the slack ({label})")
        results.append({"registers": label, "radius_um": radius, "count": len(registers), "beyond": len(beyond),
                        "farthest_um": None if worst is None else round(worst[0], 2),
                        "farthest": None if worst is None else worst[1]})
    return results, faults


# CHECK_SETUP
# Spare flops have their clock pin tied low, so that a fix can connect it, and check_setup lists them as unclocked.
# A warning stands when any pin or instance that it lists is not a spare, or when it lists none.

def setup_lines(lines):
    """check_setup's lines without the spares, and the count of spare pins left out."""
    groups = []
    for line in lines:
        if not line.strip():
            continue
        if line[0].isspace() and groups:
            groups[-1][1].append(line)
        else:
            groups.append((line, []))
    kept = []
    spares = 0
    for header, items in groups:
        others = [item for item in items if not is_spare(item.split()[0].rpartition("/")[0] or item.split()[0])]
        spares += len(items) - len(others)
        if others or not items:
            kept += [header] + others
    return kept, spares


# REPORT

def summary(level, table, results=()):
    present = sum(1 for row in table["clusters"] if row["cells"])
    share = "no share" if table["share_pct"] is None else f"{table['share_pct']:.2f}%"
    lines = [f"{level}: {table['spares']} spare cells in {present} clusters, {table['spare_area_um2']:,.1f} um2, "
             f"{share} of the {table['cell_area_um2']:,.0f} um2 of {AREA_NOTE} (limit {table['share_limit_pct']:g}%)"]
    for entry in table["masters"]:
        lines.append(f"{level} spare {entry['master']}: {entry['count']} cells, {entry['area_um2']:,.1f} um2")
    complete = sum(1 for row in table["clusters"] if row["complete"])
    lines.append(f"{level}: {complete} of {len(table['clusters'])} clusters complete, {table['dont_touch']} spares "
                 f"dont_touch")
    if table.get("used"):
        lines.append(f"{level}: {len(table['used'])} spares used by the fix, {table['spares'] - len(table['used'])} "
                     f"cells left (tie cells among them)")
        for entry in table["masters"]:
            if entry.get("used"):
                lines.append(f"{level} spare {entry['master']}: {entry['used']} of {entry['count']} used")
    for row in table["clusters"]:
        if not row["complete"]:
            lines.append(f"{level}: cluster {row['index']:02d} lacks {', '.join(row['missing'])}")
    farthest = table["farthest_register"]
    if farthest:
        lines.append(f"{level}: farthest of {table['registers']} registers {farthest['register']}, "
                     f"{farthest['distance_um']:.1f} um from cluster {farthest['cluster']:02d}")
    for result in results:
        lines.append(f"{level}: {result['registers']}, {result['count']} registers, farthest {result['farthest_um']} um "
                     f"from a cluster centre, {result['beyond']} beyond {result['radius_um']:g} um "
                     f"(+{CENTRE_SLACK_UM:g} um slack)")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Spare cells of one level: count and area by cell, clusters, share "
                                                 "of the standard-cell area and nearest cluster of each register")
    parser.add_argument("--layout", help="an .odb, or a .def read with the kit's and the SRAMs' LEFs")
    parser.add_argument("--lef", nargs="*", default=[], help="further LEFs for a DEF")
    parser.add_argument("--out", help="the spare table as JSON")
    parser.add_argument("--reach", type=float, help="fails if a register lies farther from every cluster centre (um)")
    parser.add_argument("--dense", action="append", default=[], metavar="'RADIUS PREFIX...'",
                        help="fails if a register of these prefixes lies farther from every cluster centre")
    parser.add_argument("--used", help="the report of a metal-only fix (spare_eco.rpt), whose 'spares used' list names "
                                       "the spares that may drive nets")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--measure", help=argparse.SUPPRESS)
    parser.add_argument("--answer", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.measure:
        measure(args.measure, args.lef, args.answer)
        return 0
    if not args.layout or not args.out:
        parser.error("name the database, --layout, and the table, --out")

    out = Path(args.out).resolve()
    out.parent.mkdir(parents=True, exist_ok=True)
    try:
        mix = read_mix()
        dense = [parse_dense(entry) for entry in args.dense]
        used = read_used(args.used) if args.used else {}
        found = read_layout(args.layout, args.lef, out.parent, out.stem, args.timeout)
    except (CannotRun, SpareError) as error:
        return verdict([str(error)])

    table = judge(found, mix, used)
    table["layout"] = str(Path(args.layout).resolve())
    results = []
    if args.reach is not None:
        results, faults = coverage(found, table, args.reach, dense)
        table["coverage"] = results
        table["faults"] += faults
    out.write_text(json.dumps(table, indent=1) + "\n")
    level = found["design"]
    for line in summary(level, table, results):
        print(line)
    figure(f"{level}_spare_cells", table["spares"])
    figure(f"{level}_spare_clusters", sum(1 for row in table["clusters"] if row["cells"]))
    figure(f"{level}_spare_area_um2", f"{table['spare_area_um2']:.1f}")
    if table["share_pct"] is not None:
        figure(f"{level}_spare_area_pct", f"{table['share_pct']:.2f}")
    return verdict(table["faults"])


if __name__ == "__main__":
    sys.exit(main())
