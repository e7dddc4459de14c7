#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "slow corner (1.08 V, 125 C)", "typ": "typical corner (1.20 V, 25 C)",
           "fast": "fast corner (1.32 V, -40 C, the SRAM's model at -55 C)"}
MODES = {"func": "functional mode", "shift": "scan shift mode", "bist": "memory test mode"}


def content(path, level):
    name = path.name
    if level == "reports" and name == "ir_report.txt":
        return "static IR of each rail at both levels, at the workload's power and at 1.25 times it"
    if level == "reports" and name == "em_report.txt":
        return "supply electromigration of both levels at 1.25 times the workload's power, against 60% of the DC limits"
    if name == f"{level}.gds":
        return "layout (GDS) of the final stage"
    if name == f"{level}.lef":
        return "abstract (LEF)"
    if name == f"{level}.v":
        return "final netlist"
    if name == f"{level}_pg.v":
        return "final netlist with supply pins"
    if name == f"{level}_bist_inserted.v":
        return "BIST-inserted netlist, the synthesized netlist (the BIST logic and the macros' BIST ports are in the RTL)"
    if name == f"{level}_scan_inserted.v":
        return "scan-inserted netlist, after the chains are stitched at global placement and before the clock tree"
    if name == f"{level}_scan_chains.csv":
        return "scan chain table"
    found = re.fullmatch(re.escape(level) + r"_(\w+)_latency\.txt", name)
    if found and found.group(1) in CORNERS:
        return f"clock insertion delays of the final database, {CORNERS[found.group(1)]}, functional mode"
    found = re.fullmatch(re.escape(level) + r"_(\w+)\.(lib|spef|sdc)", name)
    if found and found.group(2) == "lib" and found.group(1) in CORNERS:
        return f"timing model, {CORNERS[found.group(1)]}, functional mode"
    if found and found.group(2) == "spef" and found.group(1) in CORNERS:
        with path.open() as handle:
            head = "".join(handle.readline() for _ in range(40))
        unit = re.search(r"^\*C_UNIT (\S+) PF$", head, flags=re.MULTILINE)
        if unit is None:
            raise ValueError(f"{path} has no capacitance unit")
        return f"parasitics of the final extraction, {CORNERS[found.group(1)]}, capacitance unit {unit.group(1)} pF"
    if found and found.group(2) == "sdc" and found.group(1) in MODES:
        return f"constraints, {MODES[found.group(1)]}"
    raise ValueError(f"{path} is no known hand-off view of {level}")


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    if os.environ.get("COMMIT"):
        return os.environ["COMMIT"]
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (not a git checkout)"
    return f"{head} with uncommitted changes" if changed else head


def write(root, files, out):
    lines = [f"run {os.environ.get('RUN') or 'unnamed'}", f"commit {commit()}", "", "file bytes sha256 content"]
    for name in files:
        path = root / name
        if not path.is_file():
            raise ValueError(f"{path} is missing")
        lines.append(f"{name} {path.stat().st_size} {digest(path)} {content(path, path.parent.name)}")
    out.write_text("\n".join(lines) + "\n")
    print(f"{len(files)} files in {out}")


def check(root, manifest):
    failed = 0
    lines = manifest.read_text().splitlines()
    if len(lines) < 5 or not lines[0].startswith("run ") or not lines[1].startswith("commit ") \
            or lines[3] != "file bytes sha256 content":
        print(f"FAIL manifest: {manifest} does not have the manifest's header")
        return 1
    for line in lines[4:]:
        words = line.split(" ", 3)
        if len(words) != 4 or not words[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", words[2]):
            print(f"FAIL manifest: line not understood: {line}")
            failed += 1
            continue
        name, size, expected, _ = words
        path = root / name
        if not path.is_file():
            print(f"FAIL manifest: {name} is missing")
            failed += 1
        elif path.stat().st_size != int(size) or digest(path) != expected:
            print(f"FAIL manifest: {name} differs from its size or SHA-256 in the manifest")
            failed += 1
    if failed == 0:
        print(f"PASS manifest: {len(lines) - 4} files match their size and SHA-256, {lines[0]}, {lines[1]}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off views: size, SHA-256, run and commit")
    parser.add_argument("--root", required=True, help="hand-off folder, to which the file names are relative")
    parser.add_argument("--out", help="manifest to write")
    parser.add_argument("--check", help="manifest to check against the files instead")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_args()
    root = Path(arguments.root)
    try:
        if arguments.check:
            return check(root, Path(arguments.check))
        if not arguments.out or not arguments.files:
            parser.error("give --out and the files, or --check")
        write(root, arguments.files, Path(arguments.out))
    except (OSError, ValueError) as error:
        print(f"FAIL manifest: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
