#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sram_slew.py     SRAM input slew against its Liberty limit
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys


def pin_limits(path):
    """max_transition of each input pin or bus of each cell in a Liberty file"""
    limits = {}
    stack = []
    cell = None
    with open(path) as file:
        text = file.read()
    for match in re.finditer(r'(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]+)"?\s*;', text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip()))
            if match.group(1) == "cell":
                cell = match.group(2).strip()
        elif match.group(0) == "}":
            if stack:
                stack.pop()
        elif match.group(3) == "max_transition" and stack and stack[-1][0] in ("pin", "bus") and cell:
            limits[(cell, stack[-1][1])] = float(match.group(4))
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--corner", action="append", nargs=4, metavar=("NAME", "CELL_LIB", "SPEF", "SRAM_LIBS"),
                        required=True, help="SRAM_LIBS separated by spaces")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--margin", type=float, default=0.05, help="share of the limit to keep free")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    misses = 0
    for name, cell_lib, spef, sram_libs in args.corner:
        limits = {}
        for lib in sram_libs.split():
            limits.update(pin_limits(lib))
        if not limits:
            sys.exit(f"sram_slew: no max_transition found in the SRAM views of {name}")

        out = os.path.join(args.work, f"slew_{name}.tsv")
        environment = dict(os.environ, SLEW_CORNER=name, SLEW_CELL_LIB=cell_lib, SLEW_SRAM_LIBS=sram_libs,
                           SLEW_DB=args.db, SLEW_SDC=args.sdc, SLEW_SPEF=spef, SLEW_OUT=out)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sram_slew.tcl")
        result = subprocess.run(["openroad", "-threads", "4", "-no_init", "-no_splash", "-exit", script],
                                env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(out):
            sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
            sys.exit(f"sram_slew: the timing run of corner {name} failed")

        worst = None
        pins = 0
        with open(out) as file:
            for line in file:
                cell, pin, slew = line.rstrip("\n").split("\t")
                port = pin.split("/")[-1]
                bus = port.split("[")[0]
                limit = limits.get((cell, port), limits.get((cell, bus)))
                if limit is None:
                    sys.exit(f"sram_slew: no limit for {cell} pin {port}")
                slew_ns = float(slew) * (1e9 if float(slew) < 1e-6 else 1.0)
                pins += 1
                ratio = slew_ns / limit
                if ratio > 1.0 - args.margin:
                    misses += 1
                    print(f"sram_slew: {name} {pin} {slew_ns:.4f} ns, limit {limit:.4f}, {100 * (1 - ratio):.1f}% under")
                if worst is None or ratio > worst[0]:
                    worst = (ratio, pin, slew_ns, limit)
        if pins == 0:
            sys.exit(f"sram_slew: no SRAM input pin timed at {name}")
        ratio, pin, slew_ns, limit = worst
        print(f"sram_slew: {name}: {pins} pins, worst {pin} {slew_ns:.4f} ns against {limit:.4f} "
              f"({100 * (1 - ratio):.1f}% under, at least {100 * args.margin:.0f}% required)")

    if misses:
        print(f"sram_slew: FAIL, {misses} pins within {100 * args.margin:.0f}% of their limit")
        sys.exit(1)
    print("sram_slew: PASS")


if __name__ == "__main__":
    main()
