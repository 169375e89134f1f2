#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_map.py     picture and strip figures of the router's congestion
# ----------------------------------------------------------------------
# Usage: congestion_map.py FOLDER [--strip UM] [--rule]
#
# Reads routing.csv (the global router's heat map: each gcell's usage
# against its capacity in percent, worst layer) and macros.txt, both
# written by congestion_dump.tcl, and writes congestion.png and
# congestion.txt into FOLDER. The text gives the gcells over 100% and,
# for the strip of the given width along the inner edge of each macro
# column, the worst and 95th-percentile usage. It fails on a missing or
# empty input. Each band between two macros of a column and each gcell
# over 100% are listed as well. With --rule it also holds the map to the
# routing rule of the specification (section 7.1): no gcell over 100% in
# the strip beside either column or in any band of a column; it prints
# PASS or FAIL and exits 1 on a gcell over.

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_em_maps import Canvas  # noqa: E402


def fail(message):
    print(f"congestion_map: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--strip", type=float, default=100.0)
    parser.add_argument("--rule", action="store_true")
    args = parser.parse_args()
    folder = Path(args.folder)
    for name in ("routing.csv", "macros.txt"):
        if not (folder / name).is_file():
            fail(f"{folder / name}: missing")
    cells = np.loadtxt(folder / "routing.csv", delimiter=",", skiprows=1, ndmin=2)
    if cells.shape[0] == 0 or cells.shape[1] != 5:
        fail("routing.csv: no gcells")
    die, macros = None, []
    for line in (folder / "macros.txt").read_text().splitlines():
        kind, *box = line.split()
        if kind == "die":
            die = [float(v) for v in box]
        elif kind == "macro":
            macros.append([float(v) for v in box])
    if die is None or not macros:
        fail("macros.txt: no die or no macro")

    # columns: macros grouped by their west edge
    columns = {}
    for box in macros:
        columns.setdefault(round(box[0]), []).append(box)
    west = min(columns)
    report = [f"gcells {len(cells)}, over 100%: {int((cells[:, 4] > 100).sum())}, "
              f"worst {cells[:, 4].max():.1f}%"]
    centre_x = (die[0] + die[2]) / 2
    ruled_over = 0
    ruled_cells = 0
    for key, boxes in sorted(columns.items()):
        x0 = min(b[0] for b in boxes)
        x1 = max(b[2] for b in boxes)
        y0 = min(b[1] for b in boxes)
        y1 = max(b[3] for b in boxes)
        inner = x1 if x1 < centre_x else x0
        s0, s1 = (inner, inner + args.strip) if inner == x1 else (inner - args.strip, inner)
        mid_x = (cells[:, 0] + cells[:, 2]) / 2
        mid_y = (cells[:, 1] + cells[:, 3]) / 2
        mask = (mid_x >= s0) & (mid_x < s1) & (mid_y >= y0) & (mid_y < y1)
        if not mask.any():
            fail(f"no gcell in the strip {s0:.0f} to {s1:.0f} um")
        values = np.sort(cells[mask, 4])
        side = "west" if key == west else "east"
        ruled_over += int((values > 100).sum())
        ruled_cells += int(mask.sum())
        report.append(f"{side} column strip x {s0:.0f} to {s1:.0f} um, y {y0:.0f} to {y1:.0f} um: "
                      f"{mask.sum()} gcells, worst {values[-1]:.1f}%, "
                      f"95th percentile {values[int(0.95 * (len(values) - 1))]:.1f}%, "
                      f"mean {values.mean():.1f}%, over 100%: {int((values > 100).sum())}")

        # bands: the gaps between consecutive macros of the column
        stack = sorted(boxes, key=lambda b: b[1])
        for lower, upper in zip(stack, stack[1:]):
            b0, b1 = lower[3], upper[1]
            if b1 - b0 < 20.0:
                continue
            band = (mid_x >= x0) & (mid_x < x1) & (mid_y >= b0) & (mid_y < b1)
            if not band.any():
                fail(f"no gcell in the band y {b0:.0f} to {b1:.0f} um")
            values = cells[band, 4]
            ruled_over += int((values > 100).sum())
            ruled_cells += int(band.sum())
            report.append(f"{side} column band y {b0:.0f} to {b1:.0f} um: {band.sum()} gcells, "
                          f"worst {values.max():.1f}%, over 100%: {int((values > 100).sum())}")

    over = cells[cells[:, 4] > 100]
    for x0, y0, x1, y1, value in over[np.argsort(-over[:, 4])][:20]:
        report.append(f"over 100%: x {x0:.0f} to {x1:.0f} um, y {y0:.0f} to {y1:.0f} um, {value:.1f}%")
    if args.rule:
        verdict = "PASS" if ruled_over == 0 else "FAIL"
        report.append(f"{verdict}  routing rule: {ruled_over} of {ruled_cells} gcells in the strips and bands "
                      f"over 100%")
    (folder / "congestion.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))

    canvas = Canvas(die, [tuple(b) for b in macros], None, [])
    for x0, y0, x1, y1, value in cells:
        if not any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in macros):
            canvas.paint(x0, y0, x1, y1, value)
    canvas.render(folder / "congestion.png", 100.0,
                  "global route: gcell usage, worst layer", "0 to 100% (magenta over)", None)
    if args.rule and ruled_over:
        sys.exit(1)


if __name__ == "__main__":
    main()
