#!/usr/bin/env python3
import argparse
import csv
import math
import re
import shutil
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ("mrm_lane", "mrm_top")
RAILS = {"VDD": "power", "VSS": "ground"}
SCALE = 1.25
LIMIT_PERCENT = 2.0
AGREEMENT_V = 1e-5
BLOCK = "########## IR report #################"
COLUMNS = ["Instance", "Layer", "X location", "Y location", "Voltage"]
NUMBER = r"([-+]?\d+(?:\.(\d*))?(?:[eE]([-+]?\d+))?)"

# each case is the good pair of levels with the case's own files laid over it and some files removed
CASES = ROOT / "tests/cases/checks/ir"
SELF_TEST = [
    ("good", [], None),
    ("no_worst_line", [], "mrm_lane VDD: VDD.log has no Worstcase IR drop line"),
    ("no_block", [], "mrm_top VSS: VSS.log has no IR report block"),
    ("unknown_rail", [], "mrm_top VSS: VSS.log reports unknown rail VDDA"),
    ("no_volts", [], "mrm_lane VSS: VSS.tcl has no line set ::so::volts"),
    ("csv_disagrees", [], "mrm_lane VDD: VDD.voltage.csv line 3 drops 2.0000 mV, the log 1.5700 mV"),
    ("empty_csv", [], "mrm_top VDD: VDD.voltage.csv holds no rows"),
    ("no_voltage_column", [], "mrm_lane VSS: VSS.voltage.csv has no column Voltage"),
    ("bad_number", [], "mrm_top VSS: VSS.voltage.csv line 2: a number is not readable"),
    ("over_at_scale", [], "VDD mrm_lane + mrm_top at 1.25x: 0.164% + 1.875% = 2.039%, limit 2.0%"),
    ("missing_vss", [f"mrm_top/ir/VSS.{end}" for end in ("log", "voltage.csv", "tcl")], "mrm_top VSS: VSS.log is missing"),
    ("missing_level", ["mrm_top/ir"], "mrm_top: folder"),
]


class CheckError(Exception):
    pass


def read_log(path, rail):
    if not path.is_file():
        raise CheckError(f"{path.name} is missing")
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines()]
    if BLOCK not in lines:
        raise CheckError(f"{path.name} has no IR report block")
    fields = {}
    for line in lines[lines.index(BLOCK) + 1:]:
        if line and set(line) == {"#"}:
            break
        name, colon, value = line.partition(":")
        if colon:
            fields[name.strip()] = value.strip()

    if "Net" not in fields:
        raise CheckError(f"{path.name} has no Net line")
    if fields["Net"] not in RAILS:
        raise CheckError(f"{path.name} reports unknown rail {fields['Net']}")
    if fields["Net"] != rail:
        raise CheckError(f"{path.name} reports rail {fields['Net']}")

    # each number comes with one unit of its last printed digit, which bounds its rounding
    numbers = {}
    for name, unit in (("Total power", "W"), ("Supply voltage", "V"), ("Average IR drop", "V"), ("Worstcase IR drop", "V")):
        if name not in fields:
            raise CheckError(f"{path.name} has no {name} line")
        found = re.fullmatch(NUMBER + r"\s*" + unit, fields[name])
        if found is None:
            raise CheckError(f"{path.name}: {name} is not a number in {unit} ({fields[name]})")
        numbers[name] = (float(found.group(1)), 10.0 ** (int(found.group(3) or 0) - len(found.group(2) or "")))
    return numbers


def read_volts(path):
    if not path.is_file():
        raise CheckError(f"{path.name} is missing")
    found = re.search(r'^set ::so::volts "(.*)"', path.read_text(errors="replace"), flags=re.MULTILINE)
    if found is None:
        raise CheckError(f"{path.name} has no line set ::so::volts")
    if not re.fullmatch(NUMBER, found.group(1)) or not float(found.group(1)) > 0:
        raise CheckError(f"{path.name}: ::so::volts is not a positive number ({found.group(1)})")
    return float(found.group(1))


def worst_row(path, kind):
    if not path.is_file():
        raise CheckError(f"{path.name} is missing")
    worst = None
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = [title.strip() for title in next(reader, [])]
        missing = [title for title in COLUMNS if title not in header]
        if missing:
            raise CheckError(f"{path.name} has no column {', '.join(missing)}")
        index = [header.index(title) for title in COLUMNS]
        for row in reader:
            where = f"{path.name} line {reader.line_num}"
            if len(row) != len(header):
                raise CheckError(f"{where}: {len(header)} fields expected")
            instance, layer, x, y, volts = (row[column].strip() for column in index)
            try:
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                raise CheckError(f"{where}: a number is not readable")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise CheckError(f"{where}: a number is not finite")

            # lowest voltage on a power rail, highest on a ground rail
            key = volts if kind == "power" else -volts
            if worst is None or key < worst[0]:
                worst = (key, volts, instance, layer, x, y, reader.line_num)
                ties = 0
            ties += key == worst[0]
    if worst is None:
        raise CheckError(f"{path.name} holds no rows")
    return worst[1:] + (ties,)


def measure(folder, rail):
    kind = RAILS[rail]
    log = read_log(folder / f"{rail}.log", rail)
    nominal = read_volts(folder / f"{rail}.tcl")
    supply = nominal if kind == "power" else 0.0
    if abs(log["Supply voltage"][0] - supply) > max(AGREEMENT_V, log["Supply voltage"][1]):
        raise CheckError(f"{rail}.log supplies {log['Supply voltage'][0]:g} V, {supply:g} V expected for a {kind} rail")

    # the log prints three digits, so from 10 mV up its rounding alone exceeds the agreement
    worst, digit = log["Worstcase IR drop"]
    volts, instance, layer, x, y, line, ties = worst_row(folder / f"{rail}.voltage.csv", kind)
    drop = supply - volts if kind == "power" else volts - supply
    if abs(drop - worst) > max(AGREEMENT_V, digit):
        raise CheckError(f"{rail}.voltage.csv line {line} drops {drop * 1e3:.4f} mV, the log {worst * 1e3:.4f} mV")
    place = f"{instance} {layer} ({x:.3f}, {y:.3f}) um"
    if ties > 1:
        place += f", first of {ties} pins at {volts:.6f} V"
    return {"power": log["Total power"][0], "average": log["Average IR drop"][0], "worst": worst,
            "percent": worst / nominal * 100, "place": place}


def report(levels):
    lines = []
    failures = []

    def fail(message):
        lines.append(f"FAIL {message}")
        failures.append(message)

    lines.append(f"Static IR drop is linear in the currents on a fixed grid, so the {SCALE:g}x columns scale the worst drop by {SCALE:g}.")
    lines.append("Percentages are of the nominal supply in NET.tcl.\n")
    lines.append(f"{'level':10} {'rail':5} {'power mW':>9} {'average mV':>11} {'worst mV':>9} {'worst %':>8} "
                 f"{f'{SCALE:g}x mV':>9} {f'{SCALE:g}x %':>8}  worst place")

    # each level and rail
    results = {}
    names = [name for name, folder in levels]
    for name, folder in levels:
        if name not in LEVELS:
            fail(f"{name}: unknown level, {' or '.join(LEVELS)} expected")
            continue
        if names.count(name) > 1:
            fail(f"{name}: level given {names.count(name)} times")
            continue
        if not (folder / "ir").is_dir():
            fail(f"{name}: folder {folder / 'ir'} is missing")
            continue
        for rail in RAILS:
            try:
                result = measure(folder / "ir", rail)
            except CheckError as error:
                fail(f"{name} {rail}: {error}")
                continue
            results[name, rail] = result
            lines.append(f"{name:10} {rail:5} {result['power'] * 1e3:9.2f} {result['average'] * 1e3:11.3f} "
                         f"{result['worst'] * 1e3:9.3f} {result['percent']:8.3f} {result['worst'] * SCALE * 1e3:9.3f} "
                         f"{result['percent'] * SCALE:8.3f}  {result['place']}")
    lines.append("")

    # levels added per rail
    lines.append("The levels' worst drops are taken at their own worst places, so their sum is an upper bound.")
    for rail in RAILS:
        for scale in (1.0, SCALE):
            label = f"{rail} {' + '.join(LEVELS)} at {scale:g}x"
            missing = [name for name in LEVELS if (name, rail) not in results]
            if missing:
                fail(f"{label}: no result for {', '.join(missing)}")
                continue
            parts = [results[name, rail]["percent"] * scale for name in LEVELS]
            text = f"{label}: {' + '.join(f'{part:.3f}%' for part in parts)} = {sum(parts):.3f}%, limit {LIMIT_PERCENT}%"
            if sum(parts) < LIMIT_PERCENT:
                lines.append(f"PASS {text}")
            else:
                fail(text)
    return lines, failures


def self_test():
    passed = 0
    for name, removed, expected in SELF_TEST:
        with tempfile.TemporaryDirectory() as folder:
            tree = Path(folder) / name
            shutil.copytree(CASES / "good", tree)
            if name != "good" and (CASES / name).is_dir():
                shutil.copytree(CASES / name, tree, dirs_exist_ok=True)
            for path in removed:
                if (tree / path).is_dir():
                    shutil.rmtree(tree / path)
                else:
                    (tree / path).unlink()
            lines, failures = report([(level, tree / level) for level in LEVELS])
        ok = not failures if expected is None else any(expected in failure for failure in failures)
        found = "; ".join([failure for failure in failures if ok and expected in failure] or failures or ["no fault"])
        print(f"PASS self-test {name}: {found}" if ok else f"FAIL self-test {name}: expected {expected or 'no fault'}, found {found}")
        passed += ok
    return passed == len(SELF_TEST)


def main():
    parser = argparse.ArgumentParser(description=f"static IR drop of each level and rail, and the levels added against {LIMIT_PERCENT}%")
    parser.add_argument("--level", nargs=2, action="append", default=[], metavar=("NAME", "FOLDER"),
                        help="a level and its signoff folder (build/signoff/NAME), which holds ir/")
    parser.add_argument("--out", help="file for the report, which is also printed")
    parser.add_argument("--self-test", action="store_true", help="run the cases in tests/cases/checks/ir")
    arguments = parser.parse_args()

    if arguments.self_test:
        ok = self_test()
        print(f"ir-report {'PASS' if ok else 'FAIL'}")
        return 0 if ok else 1

    if not arguments.level or not arguments.out:
        parser.error("--level and --out are needed")
    lines, failures = report([(name, Path(folder)) for name, folder in arguments.level])
    lines.append(f"ir-report {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(arguments.out).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
