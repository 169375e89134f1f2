#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bench_units.py     testbench runs at another ROUND_UNITS value
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import sys
import time
import tomllib

import gate_models as gm
from gate_models import CheckError

# The sign-off testbench may not override a parameter, so the top file is
# copied with its default changed and every other file is read in place.
PARAMETER = re.compile(r"^(\s*parameter\s+int\s+ROUND_UNITS\s*=\s*)(\d+)(\s*)$", re.MULTILINE)


def top_copy(design, units, work):
    top = gm.ROOT / "rtl" / f"{design['top']}.sv"
    gm.require(top)
    text = top.read_text()
    found = PARAMETER.findall(text)
    if len(found) != 1:
        raise CheckError(f"{top} has {len(found)} ROUND_UNITS defaults, expected exactly 1")
    copy = work / "rtl" / top.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(PARAMETER.sub(rf"\g<1>{units}\g<3>", text))
    return top, copy


def macro_models(config):
    gm.require(config)
    with open(config, "rb") as handle:
        macros = tomllib.load(handle).get("macro", [])
    models = []
    for macro in macros:
        for path in macro.get("model", []):
            path = path.replace("$PDK_ROOT", os.environ.get("PDK_ROOT", "/opt/pdk"))
            path = gm.ROOT / path
            if path not in models:
                models.append(path)
    if not models:
        raise CheckError(f"{config} names no macro models")
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", type=int, required=True, choices=[1, 2, 3])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/hrc_cipher.toml")
    parser.add_argument("--work", default="build/bench-units")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design_file = gm.ROOT / args.design
    gm.require(design_file)
    design = json.loads(design_file.read_text())
    bench = design.get("bench") or {}
    if not bench.get("files") or not bench.get("plusargs"):
        raise CheckError(f"{args.design} names no testbench files or runs")
    work = gm.ROOT / args.work / f"units{args.units}"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Sources as the sign-off testbench build takes them
    start = time.monotonic()
    top, copy = top_copy(design, args.units, work)
    rtl = [copy if gm.ROOT / path == top else gm.ROOT / path for path in design["files"]]
    if copy not in rtl:
        raise CheckError(f"{args.design} does not list {top.relative_to(gm.ROOT)}")
    models = macro_models(gm.ROOT / args.config)

    # The RTL's clock gate cell, from its Liberty statetable as in the sign-off build
    models.append(gm.ROOT / "tests" / "sg13g2_slgcp_1.v")
    sources = [gm.ROOT / path for path in bench["files"]]
    sources = sources[:1] + models + rtl + sources[1:]
    includes = [gm.ROOT / path for path in bench.get("inc", [])] + [gm.ROOT / "rtl"]
    binary = gm.verilator(bench["top"], sources, work, defines=["FUNCTIONAL", "UNIT_DELAY="],
                          includes=includes, extra=["-Wno-MODDUP", "-Wno-ZERODLY", "--output-groups", "4",
                                                    "--output-split-cfuncs", "1000",
                                                    "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O1"])
    print(f"  built in {time.monotonic() - start:.0f} s", flush=True)

    # Every run of design.json, with the expected ID and the first clock's period
    period = design["clocks"][0]["period_ns"]
    runs = {}
    for entry in bench["plusargs"]:
        name = entry.lstrip("+").replace(" +", ",")
        plusargs = entry.split() + [f"+units={args.units}", f"+period_ns={period}"]
        runs[name] = plusargs
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(gm.run_bench, binary, plusargs, work / f"run.{name}.log",
                                     timeout=300, passed="BENCH PASS")
                   for name, plusargs in runs.items()}
        results = {name: future.result() for name, future in futures.items()}

    print(f"  {len(runs)} runs ended {time.monotonic() - start:.0f} s after the start")
    failed = 0
    for name, (passed, result) in results.items():
        if passed:
            print(f"  pass  {name}")
        else:
            failed += 1
            print(f"  FAIL  {name}: {result}")
    if failed:
        raise CheckError(f"{failed} of {len(runs)} runs failed at ROUND_UNITS {args.units}, logs in {work}")
    print(f"BENCH-UNITS PASS: {len(runs)} of {len(runs)} runs at ROUND_UNITS {args.units}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"BENCH-UNITS FAIL: {error}")
        sys.exit(1)
