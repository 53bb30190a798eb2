#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
from pathlib import Path

from flat_timing import ROOT, VARIANTS, CannotRun, existing, figure, layout_tcl, run_tool, verdict
from spare_table import is_spare

LIMIT_PCT = 10.0
HOLD_NAME = re.compile(r"(^|[./])hold\d+$")
DELAY_MASTER = re.compile(r"sg13g2_dlygate")


def clock_pin(master, pin):
    # GATE is the clock of a latch, but the enable of a clock gate
    return pin == "CLK" or pin.endswith("_CLK") or (pin in ("GATE", "GATE_N") and master.startswith("sg13g2_dl"))


def measure(layout, lefs):
    """Runs inside openroad -python and prints RESULT lines."""
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    for command in layout_tcl(layout, lefs):
        design.evalTclString(command)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # CLOCK NETS
    # The tree's nets, and every net from which buffers or delay cells alone lead to a clock pin
    def signal_pins(inst, io_type):
        return [iterm for iterm in inst.getITerms()
                if iterm.getSigType() == "SIGNAL" and iterm.getIoType() == io_type and iterm.getNet() is not None]

    clock_nets = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
    for inst in block.getInsts():
        for iterm in signal_pins(inst, "INPUT"):
            if clock_pin(inst.getMaster().getName(), iterm.getMTerm().getName()):
                clock_nets.add(iterm.getNet().getName())
    repeaters = []
    for inst in block.getInsts():
        inputs, outputs = signal_pins(inst, "INPUT"), signal_pins(inst, "OUTPUT")
        if len(inputs) == 1 and len(outputs) == 1 and not inst.getMaster().isBlock():
            repeaters.append((inputs[0].getNet().getName(), outputs[0].getNet().getName()))
    grown = True
    while grown:
        grown = False
        for input_net, output_net in repeaters:
            if output_net in clock_nets and input_net not in clock_nets:
                clock_nets.add(input_net)
                grown = True

    # ENDPOINTS
    # What a hold cell delays for: the first pin past the chain of one-input, one-output cells it stands in
    def endpoint_kind(inst):
        for _ in range(64):
            outputs = signal_pins(inst, "OUTPUT")
            net = outputs[0].getNet()
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if not loads:
                return "port" if net.getBTerms() else "nothing"
            if len(loads) == 1 and len(signal_pins(loads[0].getInst(), "INPUT")) == 1 \
                    and len(signal_pins(loads[0].getInst(), "OUTPUT")) == 1 and not loads[0].getInst().getMaster().isBlock():
                inst = loads[0].getInst()
                continue
            load = loads[0]
            master = load.getInst().getMaster()
            pin = load.getMTerm().getName()
            if master.isBlock() or master.getType() == "BLOCK":
                return "macro_pin"
            if pin in ("SCD", "SCE"):
                return "scan_input"
            if pin == "D":
                return "flop_data"
            if pin in ("RESET_B", "SET_B"):
                return "flop_reset"
            return "logic_input"
        return "chain_over_64"

    def source_kind(inst):
        for _ in range(64):
            net = signal_pins(inst, "INPUT")[0].getNet()
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                return "port" if net.getBTerms() else "nothing"
            source = driver.getInst()
            if not source.getMaster().isBlock() and len(signal_pins(source, "INPUT")) == 1 \
                    and len(signal_pins(source, "OUTPUT")) == 1:
                inst = source
                continue
            if source.getMaster().isBlock():
                return "macro_pin"
            if any(iterm.getMTerm().getName() == "CLK" for iterm in source.getITerms()):
                return "flop"
            return "logic"
        return "chain_over_64"

    # CELLS
    serves = collections.Counter()
    counts = collections.Counter()
    areas = collections.Counter()
    masters = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.isFiller() or name.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area = master.getWidth() * master.getHeight() / dbu ** 2
        counts["cells"] += 1
        areas["cells"] += area
        # Spare cells count in the cell area and never as hold buffers. An unused spare has its output open and no
        # spare is a delay cell or named hold*, but a fix may wire a spare sg13g2_buf_4 into a data path.
        if is_spare(inst.getName()):
            counts["spares"] += 1
            areas["spares"] += area
            continue
        inputs, outputs = signal_pins(inst, "INPUT"), signal_pins(inst, "OUTPUT")
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        on_clock = outputs[0].getNet().getName() in clock_nets
        if HOLD_NAME.search(inst.getName()):
            kind = "hold_by_name"
        elif DELAY_MASTER.match(name) and not on_clock:
            kind = "hold_by_master"
        elif DELAY_MASTER.match(name):
            counts["clock_delay_cells"] += 1
            continue
        else:
            continue
        counts[kind] += 1
        areas["hold"] += area
        masters[name] += 1
        serves[f"{source_kind(inst)}_to_{endpoint_kind(inst)}"] += area

    for key in ("cells", "hold_by_name", "hold_by_master", "clock_delay_cells", "spares"):
        print(f"RESULT {key} {counts[key]}")
    print(f"RESULT cell_area {areas['cells']:.3f}")
    print(f"RESULT spare_area {areas['spares']:.3f}")
    print(f"RESULT hold_area {areas['hold']:.3f}")
    for name, count in sorted(masters.items()):
        print(f"RESULT master {name} {count}")
    for kind, area in sorted(serves.items()):
        print(f"RESULT serves {kind}={area:.1f}")
    print("RESULT done 1")


def main():
    parser = argparse.ArgumentParser(description="Area of the hold-repair buffers over standard-cell area, for each level")
    parser.add_argument("--levels", nargs="+", default=["rtr_port", "rtr_top"])
    parser.add_argument("--layout", default="build/{level}/results/ihp-sg13g2/{level}/{variant}/6_final.odb",
                        help="an .odb, or a .def read with the kit's and the SRAMs' LEFs; {level} stands for the level")
    parser.add_argument("--lef", nargs="*", default=[], help="further LEFs for a DEF, such as a partition's abstract")
    parser.add_argument("--out", default="build/checks/hold_buffers")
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
    for level in args.levels:
        layout = args.layout.format(level=level, variant=VARIANTS.get(level, "base"))
        try:
            command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python", str(Path(__file__).resolve()),
                       "--measure", str(existing(layout, f"{level} layout"))]
            if args.lef:
                command += ["--lef"] + [str(existing(lef, "LEF")) for lef in args.lef]
            results = run_tool(command, out / f"{level}.log", args.timeout)
        except CannotRun as error:
            failures.append(f"{level}: {error}")
            continue

        values = {}
        for key, value in results:
            if key == "master":
                print(f"{level} hold master {value}")
            elif key == "serves":
                kind, area = value.split("=")
                print(f"{level} hold area from {kind.replace('_to_', ' to ')}: {area} um2")
            else:
                values[key] = value
        try:
            cells = int(values["cells"])
            cell_area = float(values["cell_area"])
            hold_area = float(values["hold_area"])
            hold_cells = int(values["hold_by_name"]) + int(values["hold_by_master"])
            spares = int(values["spares"])
            spare_area = float(values["spare_area"])
        except (KeyError, ValueError) as error:
            failures.append(f"{level}: openroad gave no readable {error}")
            continue
        if cells == 0 or cell_area <= 0:
            failures.append(f"{level}: {layout} holds no standard cells")
            continue
        share = 100 * hold_area / cell_area
        print(f"{level} {layout}: {hold_cells} hold buffers ({values['hold_by_name']} named by the repair, "
              f"{values['hold_by_master']} delay cells on data nets), {values['clock_delay_cells']} delay cells in clock trees left out")
        print(f"{level}: {spares} spare cells (spare_*, {spare_area:.1f} um2) in the cell area, told apart by name and "
              f"never counted as hold buffers")
        figure(f"{level}_cell_area_um2", f"{cell_area:.1f}")
        figure(f"{level}_hold_buffers", hold_cells)
        figure(f"{level}_hold_area_um2", f"{hold_area:.1f}")
        figure(f"{level}_hold_area_pct", f"{share:.2f}")
        if share >= LIMIT_PCT:
            failures.append(f"{level}: hold buffers take {share:.2f}% of the standard-cell area, the limit is under {LIMIT_PCT}%")
    return verdict(failures)


if __name__ == "__main__":
    sys.exit(main())
