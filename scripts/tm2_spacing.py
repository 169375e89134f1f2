#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tm2_spacing.py     TopMetal2 wide-line spacing (TM2.bR) on the layout
# ----------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# TopMetal2 boxes of special wiring and block pins. Signal routing stops
# at Metal5, so regular wiring has none.
DUMP_TCL = r"""
read_db $::env(TM2_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(TM2_OUT) w]
proc emit {box} {
    puts $::out "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} { emit $box }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} { emit $box }
            }
        }
    }
}
close $out
puts "dbu $dbu"
"""


def fail(message):
    print(f"tm2_spacing: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def region_from_gds(path, top_name):
    layout = kdb.Layout()
    layout.read(str(path))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path}: {len(tops)} top cells, name one with --top")
        top = tops[0]
    metal = kdb.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2)))
    inductor = kdb.Region(top.begin_shapes_rec(layout.layer(*INDUCTOR)))
    metal.flatten()
    return metal - inductor, layout.dbu


def region_from_db(path):
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.tcl"
        boxes = Path(scratch) / "boxes.txt"
        script.write_text(DUMP_TCL)
        env = dict(os.environ, TM2_DB=str(path), TM2_OUT=str(boxes))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                env=env, capture_output=True, text=True)
        if result.returncode != 0 or not boxes.is_file():
            fail(f"{path}: TopMetal2 dump failed\n{result.stdout}{result.stderr}")
        dbu_lines = [line for line in result.stdout.splitlines() if line.startswith("dbu ")]
        if not dbu_lines:
            fail("no database unit in the dump")
        dbu = 1.0 / float(dbu_lines[-1].split()[1])
        metal = kdb.Region()
        for line in boxes.read_text().splitlines():
            x0, y0, x1, y1 = (int(v) for v in line.split())
            metal.insert(kdb.Box(x0, y0, x1, y1))
    return metal, dbu


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--db", help="OpenROAD database, until a GDS exists")
    parser.add_argument("--top", default="")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.gds:
        if not Path(args.gds).is_file():
            fail(f"{args.gds}: no GDS")
        metal, dbu = region_from_gds(args.gds, args.top)
        origin = args.gds
    else:
        if not Path(args.db).is_file():
            fail(f"{args.db}: no database")
        metal, dbu = region_from_db(args.db)
        origin = args.db
    if metal.is_empty():
        fail(f"{origin}: no TopMetal2 shapes")
    metal.merge()

    # Lines wider than 5 um survive an opening by half that width, as in
    # the kit's deck. Every gap under 5 um with over 50 um of projection is
    # kept where one of its two edges lies on such a line.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    wide_edges = wide.edges()
    gaps = metal.space_check(int(round(SPACE_UM / dbu)), False, kdb.Region.Projection,
                             None, int(round(RUN_UM / dbu)) + 1, None)
    violations = [pair for pair in gaps.each()
                  if not (kdb.Edges([pair.first]) & wide_edges).is_empty()
                  or not (kdb.Edges([pair.second]) & wide_edges).is_empty()]

    lines = [f"TopMetal2 spacing (TM2.bR) on {origin}",
             f"{metal.count()} merged TopMetal2 polygons, {wide.count()} wider than {WIDE_UM} um",
             f"rule: {SPACE_UM} um between lines where one is wider than {WIDE_UM} um "
             f"and they run side by side for over {RUN_UM} um"]
    for pair in violations:
        first, second = pair.first, pair.second
        box = pair.bbox()
        distance = pair.distance() * dbu
        run = max(first.length(), second.length()) * dbu
        lines.append(f"violation: {distance:.3f} um apart over {run:.1f} um, "
                     f"box ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                     f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
    lines.append(f"RESULT: {'FAIL' if violations else 'PASS'} ({len(violations)} violations)")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    shown = lines if len(lines) <= 24 else lines[:20] + ["..."] + lines[-1:]
    print("\n".join(shown))
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()
