#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import check_reset_x
from check_reset_x import CheckError, cell_sources, compile_bench, netlist_files, simulate

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts/idle_power.tcl"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
CELLS = str(PLATFORM / "lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM = "build/flow_scratch/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
LANE_VIEW = "build/mrm_lane/views/mrm_lane_typ.lib"
CORNER = "typ_1p20V_25C"
MAX_RATIO = 0.15
MAX_DISAGREEMENT = 0.10
MIN_ANNOTATED = 0.95
SIMULATION_TIMEOUT = 1500
STA_TIMEOUT = 900
THREADS = 4
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
WINDOWS = ["load", "idle"]
FIGURES = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"]
CASE = "tests/cases/checks/idle_power"

METHOD = [
    "method: gate-level simulation by Icarus of the workload test of {bench} on the netlists {netlists}, "
    "one VCD of the whole run, cut to its load window (FIGURE load_start_ns to load_end_ns) and its idle tail "
    "(FIGURE idle_start_ns to idle_end_ns)",
    "method: standard-cell power (total less macros and pads) by OpenSTA for each part and window alike, from the "
    "part's final netlist, {parasitics} and the pin activities that read_vcd takes from the window's VCD",
    f"method: idle over load, each summed over the parts, must be at most {MAX_RATIO:.0%}, and each part that signoff "
    f"measured must come within {MAX_DISAGREEMENT:.0%} of signoff's power_mw less macro_power_mw and pad_power_mw "
    "over the same load window",
]


def chip_design(top_run, lane_run):
    top = {"module": "mrm_top", "scope": "mrm_tb.dut", "netlist": f"{top_run}/layout/final.v",
           "spef": f"{top_run}/parasitics/{CORNER}.spef", "sdc": "constraints/mrm_top_func.sdc",
           "libs": [CELLS, SRAM, LANE_VIEW], "report": f"{top_run}/report.json", "compared": True}
    parts = {"mrm_top": top}

    # signoff measures the lane named in designs/mrm_lane.json (u_lane0) and counts every copy at its figure
    for lane in range(4):
        parts[f"u_lane{lane}"] = {"module": "mrm_lane", "scope": f"mrm_tb.dut.u_lane{lane}",
                                  "netlist": f"{lane_run}/layout/final.v", "spef": f"{lane_run}/parasitics/{CORNER}.spef",
                                  "sdc": "constraints/mrm_lane_func.sdc", "libs": [CELLS, SRAM],
                                  "report": f"{lane_run}/report.json", "compared": lane == 0}
    return {"bench": "tb/mrm_tb.sv", "top": "mrm_tb", "plusargs": ["+test=workload"],
            "netlists": [top["netlist"], parts["u_lane0"]["netlist"]], "parts": parts}


def case_design(variant):
    part = {"module": "idle_case", "scope": "idle_case_tb.dut", "netlist": f"{CASE}/idle_case.v", "spef": "",
            "sdc": f"{CASE}/idle_case.sdc", "libs": [CELLS], "report": f"{CASE}/{variant.get('report', 'report.json')}",
            "compared": True}
    return {"bench": f"{CASE}/idle_case_tb.sv", "top": "idle_case_tb", "plusargs": variant.get("plusargs", []),
            "netlists": [part["netlist"]], "parts": {"idle_case": part}}


def bench_copy(bench, folder):
    text = (ROOT / bench).read_text()
    header = re.search(r"^module \w+\s*;\n", text, flags=re.MULTILINE)
    if header is None:
        raise CheckError(f"{bench} has no module header without ports")

    # icarus 13 finds no variable that a task uses ahead of its declaration, so the copy declares those first
    code = re.sub(r"//.*", lambda comment: " " * len(comment.group(0)), text)
    early = []
    for found in re.finditer(r"^  (?:realtime|real|int|longint|bit|string) (\w+);\n", text, flags=re.MULTILINE):
        first = re.search(rf"\b{found.group(1)}\b", code)
        if first is not None and first.start() < found.start(1):
            early.append(found.group(0))
    for line in early:
        text = text.replace(line, "", 1)
    text = text[:header.end()] + "".join(early) + text[header.end():]
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / Path(bench).name
    copy.write_text(text)
    return copy


def simulate_workload(design, folder):
    folder.mkdir(parents=True, exist_ok=True)
    vcd = folder / "workload.vcd"
    dump = folder / "idle_power_dump.sv"
    scopes = "".join(f"    $dumpvars(2, {part['scope']});\n" for part in design["parts"].values())
    dump.write_text(f'`timescale 1ns/1ps\nmodule idle_power_dump;\n  initial begin\n    $dumpfile("{vcd}");\n'
                    f"{scopes}  end\nendmodule\n")
    sources = [bench_copy(design["bench"], folder / "bench"), dump]
    sources += netlist_files(design["netlists"], folder / "netlists") + cell_sources(folder / "cells")
    image = folder / "bench.vvp"
    compile_bench(design["top"], sources, image, folder / "compile.log", ["-s", "idle_power_dump"])

    # icarus 12 never clocks the flops of these cell models, so every window would show no activity
    version = re.search(r'^:ivl_version "(\d+)\.', image.read_text(errors="replace"), flags=re.MULTILINE)
    if version is None or int(version.group(1)) < 13:
        raise CheckError(f"{image} was not built by icarus 13 or later")

    vcd.unlink(missing_ok=True)
    log = folder / "sim.log"

    # the workload run takes several minutes, so it gets a longer time-out than the netlist checks
    check_reset_x.TIMEOUT = SIMULATION_TIMEOUT
    started = time.monotonic()
    output = simulate(image, log, design["plusargs"])
    print(f"simulation: {time.monotonic() - started:.0f} s, log {log}")
    if "BENCH PASS" not in output.splitlines() or "$finish called" not in output:
        raise CheckError(f"the bench did not pass or did not finish ({log})")
    if not vcd.is_file():
        raise CheckError(f"the bench wrote no VCD ({vcd})")
    figures = {}
    for name in FIGURES:
        found = re.findall(rf"^FIGURE {name} (-?[0-9.]+)$", output, flags=re.MULTILINE)
        if len(found) != 1:
            raise CheckError(f"{len(found)} FIGURE {name} lines in {log}, expected one")
        figures[name] = float(found[0])
    windows = {window: (figures[f"{window}_start_ns"], figures[f"{window}_end_ns"]) for window in WINDOWS}
    for window, (start, end) in windows.items():
        if not 0 <= start < end:
            raise CheckError(f"the {window} window runs from {start} to {end} ns")
    return vcd, windows


def read_header(vcd, source):
    lines = []
    for line in vcd:
        lines.append(line)
        if "$enddefinitions" in line:
            return "".join(lines)
    raise CheckError(f"{source} has no $enddefinitions")


def sta_name(name):
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def window_header(header, source, scopes):
    found = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if found is None:
        raise CheckError(f"{source}: timescale not understood")
    lines = [f"$timescale {found.group(1)}{found.group(2)} $end\n"]
    step = int(found.group(1)) * UNITS[found.group(2)]

    # the parts' own nets and the ports of their cells, one level down
    tokens = header.split()
    path = []
    codes = set()
    counts = dict.fromkeys(scopes, 0)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        try:
            end = tokens.index("$end", index)
        except ValueError:
            raise CheckError(f"{source}: header ends inside {token}")
        if token == "$scope":
            path.append(tokens[index + 2])

            # icarus writes escaped instance names bare, while sta finds them with their brackets escaped
            lines.append(f"$scope {tokens[index + 1]} {sta_name(tokens[index + 2])} $end\n")
        elif token == "$upscope":
            if not path:
                raise CheckError(f"{source}: $upscope outside every scope")
            path.pop()
            lines.append("$upscope $end\n")
        elif token == "$var":
            here = ".".join(path)
            parent = ".".join(path[:-1])
            for scope in scopes:
                if here == scope or parent == scope:
                    lines.append(f"$var {' '.join(tokens[index + 1:end])} $end\n")
                    codes.add(tokens[index + 3])
                    counts[scope] += 1
                    break
        elif token not in ("$date", "$version", "$timescale", "$comment", "$enddefinitions"):
            raise CheckError(f"{source}: header keyword {token} not understood")
        index = end + 1
    empty = [scope for scope, count in counts.items() if count == 0]
    if empty:
        raise CheckError(f"{source} holds no signal of {', '.join(empty)}")
    if path:
        raise CheckError(f"{source}: scope {'.'.join(path)} is never closed")
    lines.append("$enddefinitions $end\n")
    return "".join(lines), codes, step


def cut_windows(source, windows, scopes, folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = {window: folder / f"{window}.vcd" for window in windows}
    with open(source) as vcd:
        header, codes, step = window_header(read_header(vcd, source), source, scopes)
        bounds = {window: (round(start / step), round(end / step)) for window, (start, end) in windows.items()}
        outputs = {}
        for window, file in files.items():
            outputs[window] = open(file, "w")
            outputs[window].write(header)

        values = {}
        active = []
        waiting = sorted(bounds, key=lambda window: bounds[window][0])
        now = 0
        comment = False
        try:
            for line in vcd:
                first = line[0]
                if first == "#":
                    now = int(line[1:])
                    for window in [window for window in active if now >= bounds[window][1]]:
                        start, end = bounds[window]
                        outputs[window].write(f"#{end - start}\n")
                        outputs[window].close()
                        active.remove(window)
                    while waiting and now >= bounds[waiting[0]][0]:
                        window = waiting.pop(0)
                        start, end = bounds[window]
                        if now >= end:
                            raise CheckError(f"{source} has no time step inside the {window} window")
                        missing = codes - set(values)
                        if missing:
                            raise CheckError(f"{source}: {len(missing)} signals have no value at {start * step} ns")
                        outputs[window].write("#0\n$dumpvars\n" + "".join(values.values()) + "$end\n")
                        active.append(window)
                    if not active and not waiting:
                        break
                    for window in active:
                        outputs[window].write(f"#{now - bounds[window][0]}\n")
                    continue
                if first in "01xXzZ":
                    code = line[1:].rstrip("\n")
                    if not code:
                        raise CheckError(f"{source}: line not understood: {line.strip()}")
                    change = line
                elif first in "bBrR":
                    parts = line.split()
                    if len(parts) != 2:
                        raise CheckError(f"{source}: line not understood: {line.strip()}")
                    code = parts[1]
                    change = f"{parts[0]} {code}\n"
                else:
                    line = line.strip()
                    if comment or line.startswith("$comment"):
                        comment = not line.endswith("$end")
                    elif line and any(not word.startswith("$") for word in line.split()):
                        raise CheckError(f"{source}: line not understood: {line}")
                    continue
                if code in codes:
                    values[code] = change
                    for window in active:
                        outputs[window].write(change)
        finally:
            for out in outputs.values():
                out.close()
        if active or waiting:
            raise CheckError(f"{source} ends at {now * step:.1f} ns, before the end of the "
                             f"{(active + waiting)[0]} window")
    return files


def run_power(out, part, vcd):
    out.mkdir(parents=True, exist_ok=True)
    if shutil.which("sta") is None:
        raise CheckError("sta is not installed")
    environment = dict(os.environ, LIBS=" ".join(part["libs"]), NETLIST=part["netlist"], TOP=part["module"],
                       SPEF=part["spef"], SDC=part["sdc"], VCD=str(vcd), SCOPE=part["scope"].replace(".", "/"))
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)], cwd=ROOT, env=environment,
                             capture_output=True, text=True, timeout=STA_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"sta ran past {STA_TIMEOUT} s on {out.name}")
    (out / "sta.log").write_text(run.stdout + run.stderr)
    errors = [line[6:] for line in run.stdout.splitlines() if line.startswith("error ")]
    if errors or run.returncode != 0 or "done" not in run.stdout.splitlines():
        raise CheckError("; ".join(errors) or f"sta stopped with exit code {run.returncode}, see {out / 'sta.log'}")

    annotated = re.search(r"^vcd\s+(\d+)$", run.stdout, flags=re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)$", run.stdout, flags=re.MULTILINE)
    if annotated is None or unannotated is None:
        raise CheckError(f"no activity annotation counts in {out / 'sta.log'}")
    share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
    if share < MIN_ANNOTATED:
        raise CheckError(f"{out.name}: the VCD gives the activity of {share:.1%} of the pins, below {MIN_ANNOTATED:.0%}")
    try:
        groups = json.loads(run.stdout.split("\npower\n", 1)[1].rsplit("\ndone", 1)[0])
        return (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]) * 1e3, share
    except (IndexError, KeyError, TypeError, ValueError):
        raise CheckError(f"the power report in {out / 'sta.log'} was not understood")


def check_inputs(design):
    names = [design["bench"]] + design["netlists"]
    for part in design["parts"].values():
        names += [part["netlist"], part["spef"], part["sdc"], part["report"]] + part["libs"]
    for name in names:
        if name and not (ROOT / name).is_file():
            raise CheckError(f"{name} is missing")


def signoff_figures(part):
    report = ROOT / part["report"]
    figures = json.loads(report.read_text()).get("figures", {})
    needed = ["power_mw", "macro_power_mw", "pad_power_mw", "bench_load_start_ns", "bench_load_end_ns"]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CheckError(f"{part['report']} lacks the figures {', '.join(missing)}")
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    if cells <= 0:
        raise CheckError(f"{part['report']}: standard-cell power at full load is {cells} mW")
    return cells, (figures["bench_load_start_ns"], figures["bench_load_end_ns"])


def judge(design, out):
    check_inputs(design)
    references = {name: signoff_figures(part) for name, part in design["parts"].items()}
    vcd, windows = simulate_workload(design, out / "sim")
    print(f"windows: load {windows['load'][0]} to {windows['load'][1]} ns, "
          f"idle {windows['idle'][0]} to {windows['idle'][1]} ns")

    # the cross-check compares one window, so the run must reproduce the load window signoff measured
    for name, (cells, window) in references.items():
        if any(abs(ours - theirs) > 0.05 for ours, theirs in zip(windows["load"], window)):
            raise CheckError(f"{name}: the load window here is {windows['load'][0]} to {windows['load'][1]} ns, "
                             f"signoff's is {window[0]} to {window[1]} ns")

    started = time.monotonic()
    files = cut_windows(vcd, windows, [part["scope"] for part in design["parts"].values()], out / "windows")

    # the whole run's dump is several hundred MB, so only the windows are kept
    vcd.unlink()
    print(f"windows cut: {time.monotonic() - started:.0f} s, VCDs in {out / 'windows'}")

    started = time.monotonic()
    with ThreadPoolExecutor(THREADS) as pool:
        futures = {(window, name): pool.submit(run_power, out / "sta" / f"{window}_{name}", design["parts"][name],
                                               files[window])
                   for window in WINDOWS for name in design["parts"]}
        measured = {key: future.result() for key, future in futures.items()}
    print(f"power: {time.monotonic() - started:.0f} s, logs in {out / 'sta'}")

    agrees = True
    for name, part in design["parts"].items():
        load, load_share = measured["load", name]
        idle, idle_share = measured["idle", name]
        print(f"{name}: load {load:.4f} mW ({load_share:.1%} of pins annotated), "
              f"idle {idle:.4f} mW ({idle_share:.1%} annotated), {idle / load:.1%} of load")
        if part["compared"]:
            cells = references[name][0]
            disagreement = abs(load - cells) / cells
            agrees = agrees and disagreement <= MAX_DISAGREEMENT
            print(f"{'ok  ' if disagreement <= MAX_DISAGREEMENT else 'FAIL'} {name} cross-check: load {load:.4f} mW "
                  f"here, {cells:.4f} mW by signoff, {disagreement:.1%} apart (at most {MAX_DISAGREEMENT:.0%})")

    load = sum(measured["load", name][0] for name in design["parts"])
    idle = sum(measured["idle", name][0] for name in design["parts"])
    full = sum(cells for cells, window in references.values())
    if load <= 0:
        raise CheckError(f"standard-cell power at full load is {load} mW")
    print(f"signoff's full load: {full:.4f} mW of standard cells, each part at its report's figure, "
          f"the idle figure here is {idle / full:.1%} of it")
    ratio = idle / load
    print(f"{'ok  ' if ratio <= MAX_RATIO else 'FAIL'} idle {idle:.4f} mW of {load:.4f} mW at full load, "
          f"{ratio:.1%} (at most {MAX_RATIO:.0%})")
    return {"cross-check": agrees, "idle ratio": ratio <= MAX_RATIO}


def print_method(design, parasitics):
    for line in METHOD:
        print(line.format(bench=design["bench"], netlists=" and ".join(design["netlists"]), parasitics=parasitics))


def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power against full load, from a gate-level run "
                                                 "of the workload test")
    parser.add_argument("--top-run", default="build/signoff/mrm_top", help="signoff folder of mrm_top")
    parser.add_argument("--lane-run", default="build/signoff/mrm_lane", help="signoff folder of mrm_lane")
    parser.add_argument("--self-test", action="store_true",
                        help=f"the case in {CASE} as written, with its clock gate left open while idle, with its "
                             "clock port stopped while idle and its gate open, and against a wrong signoff figure, where "
                             "the second must fail the idle ratio and the last the cross-check")
    parser.add_argument("--out", default="build/checks/idle_power")
    arguments = parser.parse_args()
    out = ROOT / arguments.out
    os.chdir(ROOT)

    try:
        if arguments.self_test:
            print_method(case_design({}), "no parasitics")
            cases = [("good", {}, {"cross-check": True, "idle ratio": True}),
                     ("open gate", {"plusargs": ["+open_gate"]}, {"cross-check": True, "idle ratio": False}),
                     ("stopped clock", {"plusargs": ["+stop_clock"]}, {"cross-check": True, "idle ratio": True}),
                     ("wrong signoff", {"report": "report_wrong.json"}, {"cross-check": False, "idle ratio": True})]
            ok = True
            for name, variant, expected in cases:
                print(f"self-test: {name}")
                verdicts = judge(case_design(variant), out / "self_test" / name.replace(" ", "_"))
                seen = ", ".join(f"{check} {'passed' if verdict else 'failed'}" for check, verdict in verdicts.items())
                if verdicts == expected:
                    print(f"self-test: {name}: {seen}, as expected")
                else:
                    print(f"self-test: {name}: {seen}, which is wrong")
                    ok = False
            print("IDLE-POWER SELF-TEST " + ("PASS" if ok else "FAIL"))
            return 0 if ok else 1

        design = chip_design(arguments.top_run, arguments.lane_run)
        print_method(design, f"{CORNER} parasitics")
        started = time.monotonic()
        ok = all(judge(design, out).values())
        print(f"check: {time.monotonic() - started:.0f} s")
    except (CheckError, OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print(f"FAIL {error}")
        ok = False
    if arguments.self_test:
        print("IDLE-POWER SELF-TEST FAIL")
        return 1
    print("IDLE-POWER PASS" if ok else "IDLE-POWER FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
