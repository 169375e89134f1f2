#!/usr/bin/env python3
# ----------------------------------------------------------------------
# area_ledger.py     standard-cell count and area by kind and stage
# ----------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

import odb


# Kinds by instance name, then by cell; the first match counts
NAMED = [
    ("placement repair",        ["place*"]),
    ("port buffers",            ["input*", "output*"]),
    ("macro split buffers",     ["split_buffer*"]),
    ("tree: band roots",        ["band_clock_*"]),
    ("tree: trunk and feeds",   ["band_feed_*", "clock_trunk*"]),
    ("tree: root delay",        ["delaybuf*", "clock_root_delay_*"]),
    ("tree: gated leaves",      ["gated_leaf_*", "gate_buffer_*"]),
    ("tree: register leaves",   ["register_leaf_*", "register_root", "band_branch_*"]),
    ("tree: builder buffers",   ["clkbuf_*", "clkload*"]),
    ("tree: leaf and split",    ["clock_leaf_*", "clock_split_*", "clock_clone_*"]),
    ("tree: point delay",       ["clock_delay_*"]),
    ("tree: macro clocks",      ["macro_clock_*"]),
    ("tree: late clocks",       ["clock_late_*"]),
    ("clock gate clones",       ["*_clone_*"]),
    ("hold buffers",            ["hold*"]),
    ("macro output buffers",    ["macro_output*"]),
    ("antenna diodes",          ["ANTENNA*"]),
    ("repair buffers",          ["wire*", "rebuffer*", "load_slew*", "max_cap*", "fanout*", "gain*", "split*"]),
]
CELLS = [
    ("flops",                   ["sg13g2_sdf*", "sg13g2_df*"]),
    ("clock gates",             ["sg13g2_slgcp_*"]),
    ("tie cells",               ["sg13g2_tie*"]),
    ("synthesis buffers",       ["sg13g2_buf_*"]),
    ("inverters",               ["sg13g2_inv_*"]),
]


def kind(name, cell):
    for label, patterns in NAMED:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    for label, patterns in CELLS:
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
            return label
    return "logic"


def tally(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"area_ledger: cannot read {path}")
    block = database.getChip().getBlock()
    um2 = block.getDbUnitsPerMicron() ** 2
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getName().startswith("sg13g2_fill"):
            continue
        label = kind(inst.getName(), master.getName())
        # tree buffers by size
        if label.startswith("tree:"):
            label += ", " + master.getName().replace("sg13g2_", "")
        count, area = counts.get(label, (0, 0.0))
        counts[label] = (count + 1, area + master.getWidth() * master.getHeight() / um2)
    odb.dbDatabase.destroy(database)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("databases", nargs="+", help="stage databases, in flow order")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    stages = [os.path.splitext(os.path.basename(path))[0] for path in arguments.databases]
    tallies = [tally(path) for path in arguments.databases]
    kinds = [label for label, _ in NAMED + CELLS] + ["logic"]
    found = set().union(*tallies)
    labels = []
    for label in kinds:
        labels += sorted(name for name in found if name == label or name.startswith(label + ", "))

    width = max(len(label) for label in labels) + 2
    lines = ["count and area um2 by kind (rows) and stage (columns)", ""]
    lines.append(" " * width + "".join(f"{stage:>20s}" for stage in stages))
    totals = [[0, 0.0] for _ in stages]
    for label in labels:
        row = f"{label:<{width}s}"
        for index, t in enumerate(tallies):
            count, area = t.get(label, (0, 0.0))
            totals[index][0] += count
            totals[index][1] += area
            row += f"{count:>8d} {area:>11.0f}"
        lines.append(row)
    lines.append(f"{'total':<{width}s}" + "".join(f"{c:>8d} {a:>11.0f}" for c, a in totals))
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
