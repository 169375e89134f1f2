#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_builds.py     two builds' netlist, DEF and GDS compared
# ----------------------------------------------------------------------

import argparse
import filecmp
import os
import sys

# BGNLIB and BGNSTR carry the time of writing
DATED_RECORDS = (0x01, 0x05)


def gds_records(path):
    with open(path, "rb") as file:
        data = file.read()
    records = []
    index = 0
    while index < len(data):
        length = int.from_bytes(data[index:index + 2], "big")
        if length < 4:
            break
        kind = data[index + 2]
        records.append((kind, b"" if kind in DATED_RECORDS else data[index + 4:index + length]))
        index += length
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="flow folder of one build")
    parser.add_argument("second", help="flow folder of the other")
    parser.add_argument("--files", nargs="+", default=["1_synth.v", "final.v", "final.def", "final.gds"])
    args = parser.parse_args()

    differ = 0
    for name in args.files:
        paths = [os.path.join(folder, name) for folder in (args.first, args.second)]
        for path in paths:
            if not os.path.exists(path):
                sys.exit(f"compare_builds: no {path}")
        if name.endswith(".gds"):
            records = [gds_records(path) for path in paths]
            same = records[0] == records[1]
            note = f"{len(records[0])} and {len(records[1])} records, dates of writing ignored"
        else:
            same = filecmp.cmp(*paths, shallow=False)
            note = "byte for byte"
        print(f"{'same' if same else 'DIFFERENT':9s} {name} ({note})")
        differ += not same
    print(f"compare_builds: {'FAIL' if differ else 'PASS'}, {differ} of {len(args.files)} files differ")
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
