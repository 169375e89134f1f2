#!/usr/bin/env python3
# ----------------------------------------------------------------------
# peak_load.py     peak supply load of workload and BIST
# ----------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SUPPLY_V = 1.2
CLOCK_MHZ = 140.0
PEAK_FACTOR = 1.25

# Macro accesses a cycle, for each macro. Every round unit reads both
# halves of its key bank each cycle. For every block the engine delivers
# (one in 5 cycles) one FIFO pair is written and one pair is read, which
# is spread over the six FIFO macros.
ENGINE_BLOCK_CYCLES = 5
FIFO_MACROS = 6
WORKLOAD_ACCESSES = {
    "RM_IHPSG13_1P_64x64_c2_bm_bist": 1.0,
    "RM_IHPSG13_1P_256x64_c2_bm_bist": 4.0 / ENGINE_BLOCK_CYCLES / FIFO_MACROS,
}
BIST_ACCESSES = 1.0

# Clock network before the tree is built (buffers, wires and sink pins)
CLOCK_NETWORK_PF = 40.0


def fail(message):
    print(f"peak_load: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------
# Macro energy per access
# ----------------------------------------------------------------------

def liberty_access_energy(path):
    """Largest A_CLK rise energy of an access, in pJ."""
    text = Path(path).read_text()
    start = text.find("pin(A_CLK)")
    if start < 0:
        fail(f"{path}: no pin A_CLK")
    end = text.find("pin(A_BIST_CLK)", start)
    block = text[start:end if end > 0 else len(text)]
    energies = []
    pattern = r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(\s*([-0-9.eE+]+)'
    for when, value in re.findall(pattern, block):
        if re.search(r"(^|[^!])A_MEN", when.replace(" ", "")):
            energies.append(float(value))
    if not energies:
        fail(f"{path}: no access energy on A_CLK")
    return max(energies)


def datasheet_energy(path):
    """Typical-corner energy per access of the datasheet, in pJ."""
    for line in Path(path).read_text(errors="replace").splitlines():
        if "Total Typical Power" in line:
            fields = [f.strip() for f in line.split("|") if f.strip()]
            return float(fields[3])
    fail(f"{path}: no Total Typical Power line")


# ----------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------

def read_instances(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for number, row in enumerate(reader, start=2):
            try:
                row["total_w"] = float(row["total_w"])
                row["leakage_w"] = float(row["leakage_w"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}:{number}: unparsed line")
            rows.append(row)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def scenario(rows, energy, accesses, clock_allowance_w, macro_count):
    groups = {"macro": 0.0, "register": 0.0, "logic": 0.0, "clock": 0.0}
    powers = {}
    macros = [r for r in rows if r["kind"] == "macro"]
    registers = [r for r in rows if r["kind"] == "register"]
    if len(macros) != macro_count:
        fail(f"{len(macros)} macros in the database, {macro_count} expected")
    if not registers:
        fail("no registers in the database")

    for row in rows:
        kind = row["kind"]
        if kind == "macro":
            master = row["master"]
            if master not in energy:
                fail(f"no access energy for {master}")
            rate = accesses[master] if isinstance(accesses, dict) else accesses
            power = energy[master] * 1e-12 * rate * CLOCK_MHZ * 1e6 + row["leakage_w"]
        else:
            power = row["total_w"]
        powers[row["instance"]] = power
        groups[kind] += power

    # The tree's buffers sit among their sinks, so the allowance is spread
    # over the registers.
    if clock_allowance_w > 0:
        share = clock_allowance_w / len(registers)
        for row in registers:
            powers[row["instance"]] += share
        groups["clock"] += clock_allowance_w

    total = sum(groups.values())
    return groups, total, powers


def write_powers(path, powers, factor):
    with open(path, "w") as stream:
        for name, power in powers.items():
            stream.write(f"{name}\t{power * factor:.6e}\n")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef", default="")
    parser.add_argument("--activity", default="", help="VCD or SAIF of the workload run")
    parser.add_argument("--scope", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--activity-other", type=float, default=0.1)
    parser.add_argument("--activity-engine", type=float, default=0.75)
    parser.add_argument("--activity-bist", type=float, default=0.5)
    parser.add_argument("--macro-count", type=int, default=10)
    parser.add_argument("--reuse", action="store_true", help="read the instance tables of an earlier run")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
    macros = os.environ.get("SRAM_MACROS", " ".join(WORKLOAD_ACCESSES)).split()

    if not Path(args.db).is_file():
        fail(f"{args.db}: no database")
    if args.activity and not Path(args.activity).is_file():
        fail(f"{args.activity}: no activity file")

    energy = {}
    for macro in macros:
        liberty = liberty_access_energy(kit / "lib" / f"{macro}_typ_1p20V_25C.lib")
        sheet = datasheet_energy(kit / "doc" / f"{macro}.txt")
        if abs(liberty - sheet) > 0.01 * sheet:
            fail(f"{macro}: Liberty {liberty} pJ against datasheet {sheet} pJ")
        energy[macro] = liberty

    if not args.reuse:
        env = dict(os.environ,
                   POWER_DB=args.db, POWER_SDC=args.sdc, POWER_SPEF=args.spef,
                   POWER_ACTIVITY_FILE=args.activity, POWER_SCOPE=args.scope,
                   POWER_OUT_DIR=str(out), SRAM_MACROS=" ".join(macros),
                   POWER_ENGINE_CELLS="u_engine.*", POWER_BIST_CELLS="*bist*",
                   POWER_MACRO_CELLS="*.u_macro",
                   POWER_ACTIVITY_OTHER=str(args.activity_other),
                   POWER_ACTIVITY_ENGINE=str(args.activity_engine),
                   POWER_ACTIVITY_BIST=str(args.activity_bist))
        for name in ("workload_instances.tsv", "bist_instances.tsv"):
            (out / name).unlink(missing_ok=True)
        script = Path(__file__).with_name("instance_power.tcl")
        log = out / "instance_power.log"
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-threads", "4", "-no_init", "-no_splash", "-exit", str(script)],
                                    env=env, stdout=stream, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            fail(f"OpenSTA power run failed, see {log}")

    workload_rows = read_instances(out / "workload_instances.tsv")
    bist_rows = read_instances(out / "bist_instances.tsv")

    has_tree = any(r["kind"] == "clock" for r in workload_rows)
    clock_allowance = 0.0 if has_tree else CLOCK_NETWORK_PF * 1e-12 * SUPPLY_V ** 2 * CLOCK_MHZ * 1e6

    workload_groups, workload_total, workload_powers = scenario(
        workload_rows, energy, WORKLOAD_ACCESSES, clock_allowance, args.macro_count)
    bist_groups, bist_total, bist_powers = scenario(
        bist_rows, energy, BIST_ACCESSES, clock_allowance, args.macro_count)

    governing = "bist" if bist_total >= workload_total else "workload"
    peak_w = PEAK_FACTOR * max(workload_total, bist_total)
    write_powers(out / "peak_instances.tsv", bist_powers if governing == "bist" else workload_powers, PEAK_FACTOR)
    write_powers(out / "workload_peak_instances.tsv", workload_powers, PEAK_FACTOR)

    def figures(groups, total):
        return {
            "groups_mw": {k: round(v * 1e3, 2) for k, v in groups.items()},
            "total_mw": round(total * 1e3, 2),
            "x1.25_mw": round(PEAK_FACTOR * total * 1e3, 2),
            "x1.25_ma_per_rail": round(PEAK_FACTOR * total / SUPPLY_V * 1e3, 1),
        }

    activity = (f"measured: {args.activity}" if args.activity else
                f"estimate: {args.activity_engine} toggles a cycle on engine register cones, "
                f"{args.activity_other} elsewhere; BIST cone {args.activity_bist}, engine stopped")
    report = {
        "database": args.db,
        "corner": "typical, 1.2 V, 25 C",
        "clock_mhz": CLOCK_MHZ,
        "activity": activity,
        "estimate": not args.activity,
        "clock_network": ("from the database's clock tree" if has_tree else
                          f"estimate: {CLOCK_NETWORK_PF} pF switched each cycle, no tree in the database"),
        "macro_energy_pj": energy,
        "macro_accesses_per_cycle": {"workload": WORKLOAD_ACCESSES, "bist": BIST_ACCESSES},
        "workload": figures(workload_groups, workload_total),
        "bist": figures(bist_groups, bist_total),
        "governing": governing,
        "peak_mw": round(peak_w * 1e3, 2),
        "peak_ma_per_rail": {"VDD": round(peak_w / SUPPLY_V * 1e3, 1),
                             "VSS": round(peak_w / SUPPLY_V * 1e3, 1)},
    }
    (out / "peak_load.json").write_text(json.dumps(report, indent=1) + "\n")

    print(f"{'':24s}{'workload':>12s}{'BIST':>12s}")
    for key in ("macro", "register", "logic", "clock"):
        print(f"{key + ' (mW)':24s}{workload_groups[key] * 1e3:12.2f}{bist_groups[key] * 1e3:12.2f}")
    print(f"{'total (mW)':24s}{workload_total * 1e3:12.2f}{bist_total * 1e3:12.2f}")
    print(f"{'x 1.25 (mW)':24s}{PEAK_FACTOR * workload_total * 1e3:12.2f}{PEAK_FACTOR * bist_total * 1e3:12.2f}")
    print(f"{'x 1.25 (mA per rail)':24s}{PEAK_FACTOR * workload_total / SUPPLY_V * 1e3:12.1f}"
          f"{PEAK_FACTOR * bist_total / SUPPLY_V * 1e3:12.1f}")
    print(f"peak load: {peak_w * 1e3:.1f} mW, {peak_w / SUPPLY_V * 1e3:.1f} mA per rail at {SUPPLY_V} V "
          f"({governing}, typical corner{', estimate' if not args.activity else ''})")


if __name__ == "__main__":
    main()
