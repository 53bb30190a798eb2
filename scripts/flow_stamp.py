#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# ORFS stages whose variables each of our stages reads
ORFS_STAGES = {
    "synth": {"synth"},
    "floorplan": {"floorplan"},
    "gplace": {"place"},
    "place": {"place"},
    "cts": {"cts"},
    "grt": {"grt"},
    "route": {"grt", "route"},
    "final": {"final"},
    "abstract": {"final", "generate_abstract"},
    "eco": {"grt", "route", "final"},
    "eco_supplies": {"final"},
    "eco_antenna": {"final"},
    "eco_timing": {"final"},
    "place_timing": {"place"},
    "cts_timing": {"cts"},
    "final_timing": {"final"},
    "trial_route": {"grt", "route"},
}

ASSIGNMENT = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?+]?=\s*(.*?)\s*$")
FLOW_FILE = re.compile(r"\$\((COMMON_FLOW|BLOCK_FLOW|PROJECT_ROOT)\)(/[\w./-]+)")
TCL_SOURCE = re.compile(r"\$::env\((COMMON_FLOW|BLOCK_FLOW|PROJECT_ROOT)\)(/[\w./-]+)")


def file_digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# Each ORFS variable with the stages that read it
def variable_stages(flow_home):
    stages = {}
    name = None
    in_stages = False
    for line in (Path(flow_home) / "scripts" / "variables.yaml").read_text().splitlines():
        top = re.match(r"^([A-Z][A-Z0-9_]*):\s*$", line)
        if top:
            name = top.group(1)
            stages[name] = set()
            in_stages = False
        elif re.match(r"^\s+stages:\s*$", line):
            in_stages = True
        elif in_stages and re.match(r"^\s+-\s+", line):
            stages[name].add(line.split("-", 1)[1].strip().lower())
        elif not line.startswith("    "):
            in_stages = False
    return stages


# Settings of the block's config.mk that a stage reads, with our own variables counted for every stage
def stage_settings(config, stage, flow_home):
    known = variable_stages(flow_home)
    wanted = ORFS_STAGES[stage]
    settings = {}
    for line in Path(config).read_text().splitlines():
        match = ASSIGNMENT.match(line)
        if not match:
            continue
        name, value = match.groups()
        stages = known.get(name)
        if stages is None or not stages or "all stages" in stages or stages & wanted:
            settings[name] = value
    return settings


# Flow files named by the settings, with the Tcl files they source in turn
def referenced_files(settings, roots):
    pending = []
    for value in settings.values():
        pending += [roots[root] + rest for root, rest in FLOW_FILE.findall(value)]
    found = set()
    while pending:
        path = pending.pop()
        if path in found or not Path(path).is_file():
            continue
        found.add(path)
        if path.endswith(".tcl"):
            text = Path(path).read_text()
            pending += [roots[root] + rest for root, rest in TCL_SOURCE.findall(text)]
    return sorted(found)


def tool_versions():
    versions = {}
    for tool, flag in (("openroad", "-version"), ("yosys", "-V")):
        try:
            versions[tool] = subprocess.run([tool, flag], capture_output=True, text=True,
                                            timeout=60).stdout.strip().splitlines()[-1]
        except (OSError, IndexError, subprocess.TimeoutExpired):
            versions[tool] = "missing"
    return versions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--stage", required=True, choices=sorted(ORFS_STAGES))
    parser.add_argument("--config", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--after", help="upstream stage")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--set", nargs="*", default=[], help="NAME=VALUE given on make's command line")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    project = Path(__file__).resolve().parent.parent
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    roots = {"PROJECT_ROOT": str(project), "COMMON_FLOW": str(project / "flow" / "common"),
             "BLOCK_FLOW": str(Path(args.config).resolve().parent)}
    stamps = Path(args.work) / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    stamp = stamps / f"{args.stage}.json"

    # INPUTS
    settings = stage_settings(args.config, args.stage, flow_home)
    settings.update(dict(item.split("=", 1) for item in args.set))
    files = sorted(set(args.files) | set(referenced_files(settings, roots)))
    inputs = {
        "settings": settings,
        "files": {str(Path(path).resolve().relative_to(project)) if Path(path).resolve().is_relative_to(project)
                  else path: file_digest(path) for path in files},
        "tools": tool_versions(),
    }
    if args.after:
        upstream = stamps / f"{args.after}.json"
        if not upstream.exists():
            sys.exit(f"{args.block} {args.stage}: stage {args.after} has no stamp")
        inputs["after"] = json.loads(upstream.read_text())["digest"]
    digest = hashlib.sha256(json.dumps(inputs, sort_keys=True).encode()).hexdigest()

    # COMPARE
    previous = json.loads(stamp.read_text()) if stamp.exists() else None
    missing = [path for path in args.outputs if not Path(path).exists()]
    if previous and previous["digest"] == digest and not missing:
        print(f"{args.block} {args.stage}: up to date")
        return 0
    if previous is None:
        reason = "no stamp"
    elif missing:
        reason = f"missing {missing[0]}"
    else:
        old = previous["inputs"]
        changed = [name for name in inputs if old.get(name) != inputs[name]]
        changed_files = [path for path, sha in inputs["files"].items() if old.get("files", {}).get(path) != sha]
        changed_settings = [name for name, value in settings.items() if old.get("settings", {}).get(name) != value]
        reason = ", ".join(changed_files + changed_settings) or ", ".join(changed)
    print(f"{args.block} {args.stage}: rebuilding ({reason})", flush=True)

    # RUN
    stamp.unlink(missing_ok=True)
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    start = time.time()
    result = subprocess.run(command)
    seconds = round(time.time() - start, 1)
    if result.returncode != 0:
        print(f"{args.block} {args.stage}: failed after {seconds} s", file=sys.stderr)
        return result.returncode
    stamp.write_text(json.dumps({"digest": digest, "seconds": seconds, "inputs": inputs}, indent=1, sort_keys=True))
    print(f"{args.block} {args.stage}: done in {seconds} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
