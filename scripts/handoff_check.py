#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_check.py     read-back logs, timing views and GDS checks
# ----------------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path

# ----------------------------------------------------------------------
# Logs
# ----------------------------------------------------------------------

ERROR = re.compile(r"\[ERROR|^Error\b|^ERROR\b")
WARNING = re.compile(r"\[WARNING|^Warning\b")

# Warnings that leave every view intact; any other warning fails.
HARMLESS = [
    # netlists are linked to the LEF views alone
    re.compile(r"\[WARNING ORD-2011\] LEF master \S+ has no liberty cell"),
]


def check_log(paths):
    faults = 0
    for path in paths:
        for number, line in enumerate(open(path, errors="replace"), 1):
            line = line.rstrip()
            if ERROR.search(line) or (WARNING.search(line) and not any(rule.search(line) for rule in HARMLESS)):
                faults += 1
                if faults <= 20:
                    print(f"{path}:{number}: {line}")
    if faults:
        sys.exit(f"handoff_check: {faults} errors or warnings in {' '.join(map(str, paths))}")
    print(f"handoff_check: {' '.join(map(str, paths))} clean")


# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*([^;]*);|(\}))', re.S)


def parse_liberty(path):
    """Groups as (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = TOKEN.match(text, position)
        if not match:
            sys.exit(f"handoff_check: {path}: cannot parse near '{text[position:position + 60].strip()}'")
        position = match.end()
        kind, arguments, opener, name, value, closer = match.groups()
        if closer:
            stack.pop()
        elif name:
            stack[-1][2][name] = value.strip().strip('"')
        elif opener == "{":
            group = (kind, arguments.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        else:
            stack[-1][2].setdefault(kind, []).append(arguments)
    if len(stack) != 1:
        sys.exit(f"handoff_check: {path}: {len(stack) - 1} groups left open")
    return root[3][0]


def arcs(library):
    """{(pin, related pin, timing type, sense): {table: [values]}}"""
    found = {}

    def visit(group, pin):
        kind, arguments, attributes, children = group
        if kind == "pin":
            pin = arguments
        if kind == "timing":
            key = (pin, attributes.get("related_pin"), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", ""))
            tables = {}
            for table_kind, _, table_attributes, _ in children:
                numbers = " ".join(table_attributes.get("values", []))
                tables[table_kind] = [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", numbers)]
            found[key] = tables
        for child in children:
            visit(child, pin)

    visit(library, None)
    return found


def largest_difference(first, second):
    largest = 0.0
    for key, tables in first.items():
        for table, values in tables.items():
            others = second[key].get(table, [])
            if len(others) != len(values):
                return float("inf")
            largest = max([largest] + [abs(a - b) for a, b in zip(values, others)])
    return largest


CORNER_VOLTAGE = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
CLOCKS = ["clk", "reg_clk"]
TOLERANCE = 0.001


def check_liberty(work, handoff, report):
    lines = []
    faults = []
    views = []
    clock_to_output = {}
    for corner, voltage in CORNER_VOLTAGE.items():
        func_path = work / f"func_{corner}.lib"
        bist_path = work / f"bist_{corner}.lib"
        func_library = parse_liberty(func_path)
        func = arcs(func_library)
        bist = arcs(parse_liberty(bist_path))

        # the corner's own cell views
        nominal = float(func_library[2].get("nom_voltage", "nan"))
        if abs(nominal - voltage) > 1e-6:
            faults.append(f"{func_path.name}: nominal voltage {nominal}, expected {voltage}")

        # checks and clock-to-output for both clocks
        for clock in CLOCKS:
            for kind in ("setup_rising", "hold_rising", "rising_edge"):
                if not any(key[1] == clock and key[2] == kind for key in func):
                    faults.append(f"{func_path.name}: no {kind} arc from {clock}")
        delays = [value for key, tables in func.items() if key[2] == "rising_edge"
                  for value in tables.get("cell_rise", [])[:1]]
        clock_to_output[corner] = sum(delays) / len(delays) if delays else float("nan")

        # bist against func
        same_arcs = set(func) == set(bist)
        difference = largest_difference(func, bist) if same_arcs else float("inf")
        differs = not same_arcs or difference > TOLERANCE
        views.append((corner, func_path, bist_path, differs))

        ports = len({key[0] for key in func})
        only_func = len(set(func) - set(bist))
        only_bist = len(set(bist) - set(func))
        lines.append(f"{corner:5} {len(func):5} arcs on {ports:3} pins, bist {len(bist):5} arcs, "
                     f"{only_func} only in func, {only_bist} only in bist, largest difference "
                     f"{difference:.4f} ns: {'bist view written' if differs else 'func view covers bist'}")

    # corners in order of speed
    if not clock_to_output["slow"] > clock_to_output["typ"] > clock_to_output["fast"]:
        faults.append(f"mean clock-to-output not slow > typ > fast: {clock_to_output}")
    lines.append("mean clock-to-output ns: " + ", ".join(f"{corner} {value:.3f}"
                                                         for corner, value in clock_to_output.items()))

    lines += [f"fault: {fault}" for fault in faults]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if faults:
        sys.exit(f"handoff_check: {len(faults)} faults in the timing models")

    for corner, func_path, bist_path, differs in views:
        shutil.copyfile(func_path, handoff / f"hrc_cipher_{corner}.lib")
        bist_view = handoff / f"hrc_cipher_bist_{corner}.lib"
        if differs:
            shutil.copyfile(bist_path, bist_view)
        elif bist_view.exists():
            bist_view.unlink()
    report.write_text(text)


# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

def check_gds(path, top_name):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as fault:
        sys.exit(f"handoff_check: {path}: {fault}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        sys.exit(f"handoff_check: {path} has top cells {tops}, expected {top_name}")
    top = layout.cell(top_name)
    empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
    if empty:
        sys.exit(f"handoff_check: {path}: {len(empty)} cells without layout, such as {empty[0]}")
    box = top.dbbox()
    print(f"handoff_check: {path} top {top_name}, {top.child_instances()} instances, "
          f"{box.width():.2f} x {box.height():.2f} um")


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    log = commands.add_parser("log")
    log.add_argument("paths", nargs="+", type=Path)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("work", type=Path)
    liberty.add_argument("handoff", type=Path)
    liberty.add_argument("--report", type=Path, required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("path", type=Path)
    gds.add_argument("--top", required=True)
    args = parser.parse_args()

    if args.command == "log":
        check_log(args.paths)
    elif args.command == "liberty":
        check_liberty(args.work, args.handoff, args.report)
    else:
        check_gds(args.path, args.top)


if __name__ == "__main__":
    main()
