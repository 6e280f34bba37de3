#!/usr/bin/env python3
# Hand-off views check

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

problems = []


def progress(message):
    print(f"views: {message}", flush=True)


def problem(message):
    problems.append(message)
    progress(f"FAIL {message}")


def head(path, size=1 << 20):
    with open(path, "rb") as handle:
        return handle.read(size).decode("latin-1")


def tail(path, size=1 << 12):
    with open(path, "rb") as handle:
        handle.seek(max(0, path.stat().st_size - size))
        return handle.read().decode("latin-1")


def contains(path, token, size=1 << 24):
    with open(path, "rb") as handle:
        carry = b""
        while chunk := handle.read(size):
            if token in carry + chunk:
                return True
            carry = chunk[-len(token):]
    return False


def check_gds(path, level, allow_empty):
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return f"top cells {tops}, not {level}"
    top = layout.top_cell()
    hollow = []
    allowed = []
    for index in [top.cell_index(), *top.called_cells()]:
        cell = layout.cell(index)
        if not (cell.is_empty() or cell.bbox().empty()):
            continue
        if allow_empty and re.fullmatch(allow_empty, cell.name):
            allowed.append(cell.name)
        else:
            hollow.append(cell.name)
    if hollow:
        return f"cells without content: {', '.join(sorted(hollow))}"
    note = f", {len(allowed)} empty as allowed ({', '.join(sorted(allowed))})" if allowed else ""
    return f"ok: {len(top.called_cells()) + 1} cells{note}"


# Check a text view by its kind
def check_text(path, level):
    text = head(path)
    if path.suffix == ".lib":
        if not re.search(rf'\bcell\s*\(\s*"?{level}"?\s*\)', path.read_text(errors="replace")):
            return f"no cell {level}"
    elif path.suffix == ".lef":
        if f"MACRO {level}" not in text or f"END {level}" not in tail(path):
            return f"no whole macro {level}"
    elif path.suffix == ".v":
        if f"module {level}" not in text or "endmodule" not in tail(path):
            return f"no whole module {level}"
    elif path.suffix == ".spef":
        if f'*DESIGN "{level}"' not in text:
            return f"no design {level} in the header"
        if not contains(path, b"\n*D_NET "):
            return "no nets"
        if not tail(path).rstrip().endswith("*END"):
            return "cut short, the last net has no *END"
    elif path.suffix == ".sdc":
        for source in re.findall(r"source \[file join \[file dirname \[info script\]\] (\S+)\]", text):
            sourced = path.parent / source
            if not sourced.is_file() or sourced.stat().st_size == 0:
                return f"sources {source}, which is missing or empty"
    return "ok"


def check_files(args):
    views = Path(args.views)
    level = args.level
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_physical.v"]
    names += [f"{level}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
    names += [f"{level}_{mode}.sdc" for mode in args.modes]
    rows = []
    for name in names:
        path = views / name
        if not path.is_file():
            problem(f"{level} view {path} is missing")
            continue
        size = path.stat().st_size
        if size == 0:
            problem(f"{level} view {path} is empty")
            continue
        verdict = check_gds(path, level, args.allow_empty) if path.suffix == ".gds" else check_text(path, level)
        if not verdict.startswith("ok"):
            problem(f"{level} view {path}: {verdict}")
        rows.append((name, size, verdict))
    for name, size, verdict in rows:
        print(f"  {name:28} {size / 1e6:10.1f} MB  {verdict}")


def read_result(path):
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value
    return figures


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def check_results(args):
    results = Path(args.results)
    level = args.level
    counts = set()
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            path = results / f"{mode}_{corner}.txt"
            if not path.is_file():
                problem(f"{level} {mode} {corner}: no read-back result {path}")
                continue
            figures = read_result(path)
            for key in ("untimed", "unannotated", "lef_missing", "lef_extra", "liberty_missing"):
                if figures.get(key) != "0":
                    problem(f"{level} {mode} {corner}: {key} is {figures.get(key, 'not reported')}")
            if number(figures.get("clocks")) in (None, 0):
                problem(f"{level} {mode} {corner}: no clocks")
            for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
                if number(figures.get(key)) is None:
                    problem(f"{level} {mode} {corner}: {key} is {figures.get(key, 'not reported')}")
            counts.add(figures.get("instances"))
            rows.append((mode, corner, *(figures.get(key, "-") for key in
                         ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "instances", "ports"))))

    # Compare the physical netlist with the timed one
    path = results / "physical.txt"
    if not path.is_file():
        problem(f"{level}: no read-back result {path}")
    else:
        physical = read_result(path)
        logical = [number(count) for count in counts]
        total, extra = number(physical.get("instances")), number(physical.get("physical"))
        if len(logical) != 1 or None in logical or total is None or extra is None or total - extra != logical[0]:
            problem(f"{level}: the physical netlist has {total} instances with {extra} physical-only, "
                    f"the timed netlist {', '.join(sorted(str(count) for count in counts))}")
        elif extra == 0:
            problem(f"{level}: the physical netlist has no physical-only cells")
        if number(physical.get("supply_pins")) in (None, 0) or physical.get("open_supply_pins") != "0":
            problem(f"{level}: the physical netlist has {physical.get('open_supply_pins')} of "
                    f"{physical.get('supply_pins')} supply pins open")
        print(f"  physical netlist: {physical.get('instances')} instances, {physical.get('physical')} physical-only, "
              f"{physical.get('supply_pins')} supply pins, {physical.get('open_supply_pins')} open")

    print(f"  {'Mode':6} {'Corner':8} {'Setup':>8} {'Setup TNS':>10} {'Hold':>8} {'Hold TNS':>10} {'Instances':>10} {'Ports':>6}")
    for row in rows:
        print(f"  {row[0]:6} {row[1]:8} {row[2]:>8} {row[3]:>10} {row[4]:>8} {row[5]:>10} {row[6]:>10} {row[7]:>6}")
    negative = [f"{row[0]} {row[1]}" for row in rows if (number(row[2]) or 0) < 0 or (number(row[4]) or 0) < 0]
    if negative:
        progress(f"{level} has negative slack in {', '.join(negative)}, which sign-off judges")


parser = argparse.ArgumentParser(description="Check a level's hand-off views and their read-back")
parser.add_argument("stage", choices=["files", "results"])
parser.add_argument("--level", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--views", help="folder of the views, for files")
parser.add_argument("--results", help="folder of the read-back results, for results")
parser.add_argument("--allow-empty", help="pattern of GDS cells that may stay empty")
args = parser.parse_args()
if args.stage == "files" and not args.views:
    parser.error("files needs --views")
if args.stage == "results" and not args.results:
    parser.error("results needs --results")

if args.stage == "files":
    progress(f"{args.level} view files in {args.views}")
    check_files(args)
else:
    progress(f"{args.level} read-back results in {args.results}")
    check_results(args)

if problems:
    progress(f"{args.level} FAILED with {len(problems)} {'problem' if len(problems) == 1 else 'problems'}")
    sys.exit(1)
progress(f"{args.level} {args.stage} passed")
