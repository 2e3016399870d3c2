#!/usr/bin/env python3
"""The tile's and the top's static IR drop summed per workload and rail, held to 3% at 1.25 times the power."""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TILE, TOP = "bira_tile", "bira_top"
# workload: (suffix of the sign-off run's name, power mode)
WORKLOADS = {"func": ("workload", "func"), "shift": ("shift", "shift")}
RAILS = ("VDD", "VSS")
MARGIN = 1.25
LIMIT_PCT = 3.0
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
DROP_ITEM = re.compile(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) "
                       r"\(([-0-9.]+), ([-0-9.]+)\)$")
POWER_ITEM = re.compile(r"[0-9.]+ mW on the run test=(\S+), mode (\S+), corner \S+$")


class InputError(Exception):
    pass


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise InputError(f"{where} is not a number: {value!r}")
    return float(value)


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise InputError(f"{path} is not a sign-off report")
    if report.get("name") != folder.name:
        raise InputError(f"{path} is the report of {report.get('name')!r}, not of {folder.name}")
    return report


def item_text(report, check, name, path):
    entry = report.get("checks", {}).get(check)
    if not isinstance(entry, dict):
        raise InputError(f"{path} has no {check} check")
    if entry.get("status") not in ("pass", "fail"):
        raise InputError(f"{path}: the {check} check did not run ({entry.get('status')})")
    texts = [item.get("text") for item in entry.get("items", [])
             if isinstance(item, dict) and item.get("name") == name]
    if len(texts) != 1 or not isinstance(texts[0], str):
        raise InputError(f"{path}: the {check} check has no single item {name}")
    return texts[0]


def read_voltages(path, rail):
    """[(instance, x, y, volts)] of every pin in the solver's voltage file."""
    pins = []
    try:
        with open(path, newline="") as handle:
            lines = csv.reader(handle)
            if next(lines, None) != HEADER:
                raise InputError(f"{path} does not begin with the header {','.join(HEADER)}")
            for fields in lines:
                where = f"{path} line {lines.line_num}"
                if len(fields) != 6 or fields[1] != rail:
                    raise InputError(f"{where} is not a pin of {rail}: {','.join(fields)}")
                try:
                    x, y, volts = (float(field) for field in fields[3:])
                except ValueError:
                    raise InputError(f"{where} has a field that is not a number: {','.join(fields)}")
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise InputError(f"{where} has a field that is not finite: {','.join(fields)}")
                pins.append((fields[0].replace("\\", ""), x, y, volts))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not pins:
        raise InputError(f"{path} holds no pin")
    return pins


def read_rail(folder, report, rail, supply):
    """Worst drop of one rail from its voltage file, checked against the report's item for it."""
    pins = read_voltages(folder / "ir" / f"{rail}.voltage.csv", rail)
    drops = [supply - volts if rail == "VDD" else volts for _, _, _, volts in pins]
    worst = max(drops)
    path = folder / "report.json"
    text = item_text(report, "ir", f"drop/{rail}", path)
    match = DROP_ITEM.match(text)
    if not match:
        raise InputError(f"{path}: cannot read the item drop/{rail}: {text}")
    pct, limit, mv = (float(value) for value in match.group(1, 2, 3))
    instance = match.group(4).replace("\\", "")
    x, y = float(match.group(5)), float(match.group(6))
    worst_pct = 100 * worst / supply
    if not (math.isclose(pct, worst_pct, rel_tol=1e-4, abs_tol=1e-5)
            and math.isclose(mv, 1e3 * worst, rel_tol=5e-3, abs_tol=1e-3)):
        raise InputError(f"{path} gives {pct} % ({mv} mV) on {rail}, the voltage file {worst_pct:.5f} %")

    # Several pins can share the worst voltage (a filler beside a buffer). The place is the one that
    # the report names, so it must be one of them.
    if not any(name == instance and math.isclose(drop, worst, abs_tol=1e-9)
               and abs(pin_x - x) < 1e-3 and abs(pin_y - y) < 1e-3
               for (name, pin_x, pin_y, _), drop in zip(pins, drops)):
        raise InputError(f"{path} puts the worst drop of {rail} at {instance} ({x}, {y}), "
                         f"which is not a worst pin of the voltage file")
    return {"pct": worst_pct, "mv": 1e3 * worst, "limit_pct": limit, "instance": instance,
            "x": x, "y": y, "pins": pins, "drops": drops}


def read_run(folder):
    """Power, supply and the worst drop of each rail of one sign-off run."""
    folder = Path(folder)
    if not folder.is_dir():
        raise InputError(f"no run folder {folder}")
    suffix = folder.name.rpartition("-")[2]
    modes = {run: mode for run, mode in WORKLOADS.values()}
    if suffix not in modes:
        raise InputError(f"{folder.name} names no workload of {', '.join(modes)}")
    report = read_report(folder)
    path = folder / "report.json"

    # The power must come from the run's own workload and mode
    text = item_text(report, "power", "total", path)
    match = POWER_ITEM.match(text)
    if not match:
        raise InputError(f"{path}: cannot read the item total of the power check: {text}")
    if match.group(1, 2) != (suffix, modes[suffix]):
        raise InputError(f"{path}: the power is of test={match.group(1)}, mode {match.group(2)}, "
                         f"not of test={suffix}, mode {modes[suffix]}")

    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path} has no figures")
    run = {"name": folder.name}
    for name in ("power_mw", "macro_power_mw", "ir_drop_pct", "ir_drop_mv"):
        if name not in figures:
            raise InputError(f"{path} has no figure {name}")
        run[name] = number(figures[name], f"{path}: {name}")

    # The report gives the worse rail's drop in mV and in % of the supply, so their ratio is the
    # supply that its percentages are of.
    if not run["ir_drop_pct"] > 0:
        raise InputError(f"{path} gives ir_drop_pct {run['ir_drop_pct']}, so no supply")
    run["supply"] = run["ir_drop_mv"] / run["ir_drop_pct"] / 10
    run["rails"] = {rail: read_rail(folder, report, rail, run["supply"]) for rail in RAILS}
    worst = max(rail["mv"] for rail in run["rails"].values())
    if not math.isclose(run["ir_drop_mv"], worst, rel_tol=1e-6, abs_tol=1e-6):
        raise InputError(f"{path} gives ir_drop_mv {run['ir_drop_mv']}, the voltage files {worst:.6f}")
    return run


def budget(folder, label):
    """Table rows of one workload: (rail, tile %, top %, sum %, scaled %)."""
    suffix = WORKLOADS[label][0]
    tile = read_run(folder / f"{TILE}-{suffix}")
    top = read_run(folder / f"{TOP}-{suffix}")

    # The top counts each tile at the power of the tile's own run. A top run without it (--only
    # power,ir) leaves the tiles out, and its drop is then far too low.
    tiles = round(top["macro_power_mw"] / tile["power_mw"])
    if tiles < 1 or not math.isclose(top["macro_power_mw"], tiles * tile["power_mw"], rel_tol=1e-3):
        raise InputError(f"{top['name']} counts {top['macro_power_mw']:.3f} mW of macros, "
                         f"not a whole number of tiles at the {tile['power_mw']:.3f} mW of {tile['name']}")
    if not math.isclose(tile["supply"], top["supply"], rel_tol=1e-6):
        raise InputError(f"{tile['name']} and {top['name']} have different supplies")
    print(f"{label}: {tile['name']} {tile['power_mw']:.3f} mW, {top['name']} {top['power_mw']:.3f} mW "
          f"({tiles} tiles at {tile['power_mw']:.3f} mW), supply {tile['supply']:g} V")
    rows = []
    for rail in RAILS:
        tile_pct, top_pct = tile["rails"][rail]["pct"], top["rails"][rail]["pct"]
        rows.append((rail, tile_pct, top_pct, tile_pct + top_pct, MARGIN * (tile_pct + top_pct)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, default=ROOT / "build" / "signoff",
                        help="folder holding the four sign-off runs (default: build/signoff)")
    args = parser.parse_args()

    table = []
    failed = 0
    for label in WORKLOADS:
        try:
            table += [(label, *row) for row in budget(args.folder, label)]
        except InputError as error:
            print(f"ERROR {label}: {error}")
            failed += 1

    print(f"{'workload':8}  {'rail':4}  {'tile %':>8}  {'top %':>8}  {'sum %':>8}  "
          f"{f'x{MARGIN:g} %':>8}  {'limit %':>7}  verdict")
    for label, rail, tile_pct, top_pct, total, scaled in table:
        verdict = "PASS" if scaled <= LIMIT_PCT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{label:8}  {rail:4}  {tile_pct:8.5f}  {top_pct:8.5f}  {total:8.5f}  {scaled:8.5f}  "
              f"{LIMIT_PCT:7g}  {verdict}")
    checked = len(WORKLOADS) * len(RAILS)
    if failed or len(table) != checked:
        print(f"ir_budget: FAIL, {sum(row[-1] <= LIMIT_PCT for row in table)} of {checked} "
              f"rails within {LIMIT_PCT:g}% at {MARGIN:g} times the power")
        return 1
    print(f"ir_budget: PASS, {checked} of {checked} rails within {LIMIT_PCT:g}% "
          f"at {MARGIN:g} times the power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
