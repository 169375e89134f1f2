#!/usr/bin/env python3
# ----------------------------------------------------------------------
# count_cells.py     cell counts of a synthesized netlist
# ----------------------------------------------------------------------

import json
import sys


def main():
    with open(sys.argv[1].replace(".txt", ".json")) as file:
        stat = json.load(file)
    modules = stat["modules"]
    if len(modules) != 1:
        sys.exit(f"count_cells: expected one flat module, found {len(modules)}")
    module = next(iter(modules.values()))
    cells = module["num_cells_by_type"]

    groups = {
        "buffers": lambda name: name.startswith("sg13g2_buf_"),
        "ties": lambda name: name in ("sg13g2_tiehi", "sg13g2_tielo"),
        "flops": lambda name: name.startswith(("sg13g2_dfr", "sg13g2_sdf")),
        "clock gates": lambda name: name in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"),
        "macros": lambda name: name.startswith("RM_IHPSG13_"),
        "unmapped": lambda name: name.startswith("$"),
    }
    counts = {group: sum(n for name, n in cells.items() if test(name)) for group, test in groups.items()}
    total = module["num_cells"]
    logic = total - counts["buffers"] - counts["ties"]

    rows = [("cells", total), ("cells without buffers and ties", logic)]
    rows += list(counts.items())
    rows.append(("area um2", round(module["area"], 1)))
    for name, value in rows:
        print(f"{name:32s} {value:>12}")
    if counts["unmapped"]:
        sys.exit("count_cells: unmapped cells remain")


if __name__ == "__main__":
    main()
