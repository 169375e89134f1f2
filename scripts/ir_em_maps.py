#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_em_maps.py     IR drop and current density limits and maps
# ----------------------------------------------------------------------

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy as np

CUT_LAYERS = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}
BIN_UM = 20.0
PIXEL_UM = 2.0

failures = []


def fail(message):
    print(f"ir_em_maps: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def lef_current_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer of the technology LEF."""
    limits = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        match = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)", line)
        if match and layer:
            limits[layer] = float(match.group(1))
    if not limits:
        fail(f"{path}: no DCCURRENTDENSITY")
    return limits


def read_table(path, delimiter):
    if not Path(path).is_file():
        fail(f"{path}: missing")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter=delimiter))
    if not rows:
        fail(f"{path}: empty")
    return rows


class LayerIndex:
    """Rectangles of one layer in square bins."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, rect, item):
        x0, y0, x1, y1 = rect
        for i in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
            for j in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                self.bins[(i, j)].append((rect, item))

    def at(self, x, y, tolerance=1e-3):
        found = []
        for rect, item in self.bins.get((int(x // BIN_UM), int(y // BIN_UM)), ()):
            x0, y0, x1, y1 = rect
            if x0 - tolerance <= x <= x1 + tolerance and y0 - tolerance <= y <= y1 + tolerance:
                found.append((rect, item))
        return found


# ----------------------------------------------------------------------
# Current density
# ----------------------------------------------------------------------

def check_net(net, run, limits, derate, macros, terminals, cut_reading):
    shapes = read_table(run / f"{net}.shapes.tsv", "\t")
    currents = read_table(run / f"{net}.current.csv", ",")

    metal = defaultdict(LayerIndex)
    cuts = defaultdict(LayerIndex)
    arrays = []
    for row in shapes:
        rect = tuple(float(row[k]) for k in ("x0_um", "y0_um", "x1_um", "y1_um"))
        if row["kind"] in ("wire", "pad"):
            metal[row["layer"]].add(rect, None)
        elif row["kind"] == "via":
            index = len(arrays)
            arrays.append({"layer": row["layer"], "rect": rect, "cuts": int(row["cuts"]),
                           "cut_area": float(row["cut_area_um2"]), "current": 0.0})
            cuts[row["layer"]].add(rect, index)
        else:
            fail(f"{net}.shapes.tsv: unknown kind {row['kind']}")

    # Rows where no rail was drawn (beside macros) are joined by the abutted
    # cells' own Metal1 rails, which are as wide as the followpin rails.
    rails = [float(r["y1_um"]) - float(r["y0_um"]) for r in shapes
             if r["kind"] == "wire" and r["layer"] == "Metal1"]
    cell_rail = min(rails) if rails else None

    wires = []
    skipped = {"terminal": 0, "macro pin": 0, "cell pin": 0}
    skipped_max = 0.0
    unmatched = []
    for row in currents:
        layer0, layer1 = row["Node0 Layer"], row["Node1 Layer"]
        x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
        x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
        current_ma = abs(float(row["Current"])) * 1e3
        same_point = abs(x0 - x1) < 1e-3 and abs(y0 - y1) < 1e-3

        if layer0 != layer1:
            pair = tuple(sorted((layer0, layer1), key=lambda name: list(limits).index(name)))
            if not same_point or pair not in CUT_LAYERS:
                skipped["terminal"] += 1
                continue
            hits = cuts[CUT_LAYERS[pair]].at(x0, y0)
            if not hits:
                unmatched.append((f"{pair[0]}-{pair[1]}", x0, y0, current_ma))
                continue
            arrays[hits[0][1]]["current"] += current_ma
            continue

        if same_point:
            continue
        if (round(x0, 3), round(y0, 3)) in terminals or (round(x1, 3), round(y1, 3)) in terminals:
            skipped["terminal"] += 1
            continue
        xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
        hits = metal[layer0].at(xm, ym)
        if not hits and layer0 == "Metal1" and cell_rail and abs(y0 - y1) < 1e-3:
            hits = [((min(x0, x1), ym - cell_rail / 2, max(x0, x1), ym + cell_rail / 2), None)]
        if not hits:
            if any(m[0] <= xm <= m[2] and m[1] <= ym <= m[3] for m in macros):
                skipped["macro pin"] += 1
            elif layer0 == "Metal1":
                skipped["cell pin"] += 1
                skipped_max = max(skipped_max, current_ma)
            else:
                unmatched.append((layer0, xm, ym, current_ma))
            continue
        if abs(y0 - y1) < 1e-3:
            width = max(r[3] for r, _ in hits) - min(r[1] for r, _ in hits)
        else:
            width = max(r[2] for r, _ in hits) - min(r[0] for r, _ in hits)
        limit = derate * limits[layer0] * width
        wires.append((layer0, xm, ym, current_ma, width, current_ma / limit, (x0, y0, x1, y1)))

    vias = []
    for array in arrays:
        per_cut = array["current"] / max(array["cuts"], 1)
        area_limit = derate * limits[array["layer"]] * array["cut_area"]
        cut_limit = derate * limits[array["layer"]]
        x0, y0, x1, y1 = array["rect"]
        area_ratio, cut_ratio = per_cut / area_limit, per_cut / cut_limit
        judged, other = (area_ratio, cut_ratio) if cut_reading == "area" else (cut_ratio, area_ratio)
        vias.append((array["layer"], (x0 + x1) / 2, (y0 + y1) / 2, per_cut, array["cuts"],
                     judged, other, array["current"]))

    # Unmatched segments carry real current only if the dump and the solver
    # disagree, so any with current fails the check.
    lost = [u for u in unmatched if u[3] > 1e-6]
    skipped["cell pin max mA"] = skipped_max
    return wires, vias, skipped, unmatched, lost


# ----------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------

FONT = {
    "0": "01110100011001110101110011000101110", "1": "00100011000010000100001000010001110",
    "2": "01110100010000100010001000100011111", "3": "11111000100010000010000011000101110",
    "4": "00010001100101010010111110001000010", "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110", "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110", "9": "01110100011000101111000010001001100",
    ".": "00000000000000000000000000110001100", " ": "0" * 35,
    "-": "00000000000000011111000000000000000", "%": "11000110010001000100010000100110011",
    "/": "00000000010001000100010001000000000", ":": "00000011000110000000011000110000000",
    "x": "00000000001000101010001000101010001", "m": "00000000001101010101101011000110001",
    "A": "01110100011000111111100011000110001", "C": "01110100011000010000100001000101110",
    "D": "11100100101000110001100011001011100", "E": "11111100001000011110100001000011111",
    "I": "01110001000010000100001000010001110", "J": "00111000100001000010000101001001100",
    "M": "10001110111010110101100011000110001", "R": "11110100011000111110101001001010001",
    "S": "01111100001000001110000010000111110", "V": "10001100011000110001100010101000100",
    "W": "10001100011000110101101011010101010", "X": "10001100010101000100010101000110001",
    "a": "00000000000111000001011111000101111", "c": "00000000000111010000100001000101110",
    "d": "00001000010110110011100011000101111", "e": "00000000000111010001111111000001110",
    "i": "00100000000110000100001000010001110", "k": "10000100001001010100110001010010010",
    "l": "01100001000010000100001000010001110", "n": "00000000001011011001100011000110001",
    "o": "00000000000111010001100011000101110", "p": "00000000001111010001111101000010000",
    "r": "00000000001011011001100001000010000", "s": "00000000000111110000011100000111110",
    "t": "01000010001110001000010000100100110", "u": "00000000001000110001100011001101101",
    "v": "00000000001000110001100010101000100", "w": "00000000001000110001101011010101010",
    "y": "00000000001000110001011110000101110", "g": "00000011111000110001011110000101110",
    "h": "10000100001011011001100011000110001", "f": "00110010010100011100010000100001000",
    "b": "10000100001011011001100011000111110", "T": "11111001000010000100001000010000100",
    "N": "10001110011010110011100011000110001", "P": "11110100011000111110100001000010000",
    "O": "01110100011000110001100011000101110", "L": "10000100001000010000100001000011111",
    "G": "01110100011000010111100011000101111", "K": "10001100101010011000101001001010001",
    "B": "11110100011000111110100011000111110", "F": "11111100001000011110100001000010000",
    "H": "10001100011000111111100011000110001", "U": "10001100011000110001100011000101110",
    "(": "00010001000100001000010000010000010", ")": "01000001000001000010000100010001000",
    "=": "00000000001111100000111110000000000", ",": "00000000000000000000011000010001000",
}


def draw_text(image, x, y, text, color=(255, 255, 255), scale=2):
    for k, char in enumerate(text):
        bits = FONT.get(char, FONT[" "])
        for n, bit in enumerate(bits):
            if bit == "1":
                row, column = divmod(n, 5)
                top = y + row * scale
                left = x + (k * 6 + column) * scale
                image[top:top + scale, left:left + scale] = color


def colormap(values):
    """Blue through green and yellow to red for 0..1, magenta above 1."""
    v = np.clip(values, 0.0, 1.0)
    red = np.clip(np.minimum(4 * v - 1.5, 1.0), 0, 1)
    green = np.clip(np.minimum(4 * v, 3.0 - 3.0 * v), 0, 1)
    blue = np.clip(1.5 - 4 * v, 0, 1) * (v < 0.5)
    rgb = np.stack([red, green, blue], axis=-1) * 255
    rgb[values > 1.0] = (255, 0, 255)
    return rgb.astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    Path(path).write_bytes(png)


class Canvas:
    def __init__(self, die, macros, keepout_west, taps):
        self.die = die
        self.width = int(math.ceil((die[2] - die[0]) / PIXEL_UM))
        self.height = int(math.ceil((die[3] - die[1]) / PIXEL_UM))
        self.value = np.full((self.height, self.width), np.nan)
        self.macros = macros
        self.keepout_west = keepout_west
        self.taps = taps

    def pixel(self, x, y):
        i = int((x - self.die[0]) / PIXEL_UM)
        j = int((self.die[3] - y) / PIXEL_UM)
        return min(max(j, 0), self.height - 1), min(max(i, 0), self.width - 1)

    def paint(self, x0, y0, x1, y1, value):
        j1, i0 = self.pixel(min(x0, x1), min(y0, y1))
        j0, i1 = self.pixel(max(x0, x1), max(y0, y1))
        block = self.value[j0:j1 + 1, i0:i1 + 1]
        np.fmax(block, value, out=block)

    def render(self, path, scale_max, title, legend, worst):
        margin, band = 40, 70
        image = np.full((self.height + margin + band, self.width + 2 * margin, 3), 24, np.uint8)
        body = image[margin:margin + self.height, margin:margin + self.width]
        body[:] = (60, 60, 60)
        for x0, y0, x1, y1 in self.macros:
            j1, i0 = self.pixel(x0, y0)
            j0, i1 = self.pixel(x1, y1)
            body[j0:j1 + 1, i0:i1 + 1] = (95, 95, 110)
        known = ~np.isnan(self.value)
        body[known] = colormap(self.value[known] / scale_max)
        for x, y in self.taps:
            j, i = self.pixel(x, y)
            body[max(j - 4, 0):j + 5, max(i - 4, 0):i + 5] = (255, 255, 255)
        if worst:
            j, i = self.pixel(*worst)
            body[max(j - 12, 0):j + 13, max(i - 1, 0):i + 2] = (255, 255, 255)
            body[max(j - 1, 0):j + 2, max(i - 12, 0):i + 13] = (255, 255, 255)
        draw_text(image, margin, 12, title)
        bar_top = margin + self.height + 14
        steps = np.linspace(0.0, 1.0, 256)
        bar = colormap(steps)
        for k in range(256):
            image[bar_top:bar_top + 14, margin + 2 * k:margin + 2 * k + 2] = bar[k]
        draw_text(image, margin, bar_top + 22, legend)
        write_png(path, image)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder written by ir_em.tcl")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--drop-pct", type=float, default=2.0)
    parser.add_argument("--derate", type=float, default=0.7)
    parser.add_argument("--track-free", type=float, default=0.85)
    parser.add_argument("--tech-lef", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--peak", default="", help="peak_load.json, for the report")
    parser.add_argument("--load", choices=("peak", "workload"), default="peak")
    parser.add_argument("--cut-reading", choices=("area", "cut"), default="cut",
                        help="cut-layer limit per cut (the specification's) or per um2 of cut")
    args = parser.parse_args()

    run = Path(args.run)
    limits = lef_current_limits(args.tech_lef)
    limit_mv = args.drop_pct / 100 * args.supply * 1e3

    die = None
    macros = []
    keepout_west = None
    tracks = {}
    for line in (run / "block.tsv").read_text().splitlines():
        words = line.split("\t")
        if words[0] == "die":
            die = tuple(float(v) for v in words[1:5])
        elif words[0] == "keepout_west":
            keepout_west = float(words[1])
        elif words[0] == "macro":
            macros.append(tuple(float(v) for v in words[2:6]))
        elif words[0] == "tracks":
            tracks[(words[1], words[2])] = [float(v) for v in words[3].split(",") if v]
    if die is None:
        fail(f"{run}/block.tsv: no die")

    taps = defaultdict(list)
    for row in read_table(run / "taps.tsv", "\t"):
        taps[row["net"]].append((float(row["x_um"]), float(row["y_um"])))
    nets = sorted(taps)

    lines = []
    unconnected = int((run / "unconnected.txt").read_text().split()[0])

    def say(text=""):
        print(text)
        lines.append(text)

    if args.peak:
        import json
        peak = json.loads(Path(args.peak).read_text())
        if args.load == "peak":
            power, current, source = peak["peak_mw"], peak["peak_ma_per_rail"]["VDD"], peak["governing"]
        else:
            power, current, source = (peak["workload"]["x1.25_mw"], peak["workload"]["x1.25_ma_per_rail"],
                                      "workload")
        say(f"Load: {power} mW ({source} x 1.25, {peak['corner']}"
            f"{', estimate' if peak.get('estimate') else ''}), {current} mA per rail")
    say(f"Limits: IR drop {limit_mv:.1f} mV ({args.drop_pct}% of {args.supply} V); "
        f"current {args.derate * 100:.0f}% of DCCURRENTDENSITY (wires per um of width, cuts "
        f"{'per um2 of cut' if args.cut_reading == 'area' else 'per cut'})")
    if unconnected:
        say(f"Note: {unconnected} supply pins had no net in the database and were joined for the analysis")
    say()

    for net in nets:
        # IR drop at every instance terminal
        source = float((run / f"{net}.vsrc").read_text().split("\n")[0].split(",")[3])
        drops = []
        terminals = set()
        for row in read_table(run / f"{net}.voltage.csv", ","):
            drop = abs(source - float(row["Voltage"]))
            terminals.add((round(float(row["X location"]), 3), round(float(row["Y location"]), 3)))
            drops.append((drop * 1e3, float(row["X location"]), float(row["Y location"]),
                          row["Instance"], row["Terminal"]))
        worst = max(drops)
        average = sum(d[0] for d in drops) / len(drops)
        status = "PASS" if worst[0] <= limit_mv else "FAIL"
        say(f"{net} IR drop: worst {worst[0]:.2f} mV ({worst[0] / args.supply / 10:.2f}%) at "
            f"({worst[1]:.1f}, {worst[2]:.1f}) um on {worst[3]} {worst[4]}, average {average:.2f} mV, "
            f"limit {limit_mv:.1f} mV: {status}")
        if status == "FAIL":
            failures.append(f"{net} IR drop {worst[0]:.2f} mV over {limit_mv:.1f} mV")

        canvas = Canvas(die, macros, keepout_west, taps[net])
        for drop, x, y, _, _ in drops:
            canvas.paint(x - 4, y - 4, x + 4, y + 4, drop)
        canvas.render(run / f"{net}_ir_drop.png", limit_mv,
                      f"{net} static IR drop at peak load, worst {worst[0]:.2f} mV",
                      f"0 to {limit_mv:.0f} mV (limit), magenta over", (worst[1], worst[2]))

        # Current density of wires and vias
        wires, vias, skipped, unmatched, lost = check_net(net, run, limits, args.derate, macros, terminals,
                                                        args.cut_reading)
        if lost:
            for layer, x, y, current in lost[:5]:
                say(f"{net}: segment on {layer} at ({x:.2f}, {y:.2f}) um with {current:.4f} mA matches no grid shape")
            failures.append(f"{net}: {len(lost)} segments with current match no grid shape")
        by_layer = defaultdict(list)
        for item in wires:
            by_layer[item[0]].append(item)
        for item in vias:
            by_layer[item[0]].append(item)
        say(f"{net} current density, worst per layer (ratio to {args.derate * 100:.0f}% of the LEF limit):")
        worst_ratio = (0.0, None)
        for layer in limits:
            items = by_layer.get(layer)
            if not items:
                continue
            if layer.startswith("Via") or layer.startswith("TopVia"):
                item = max(items, key=lambda v: v[5])
                text = (f"  {layer:10s} {item[5]:6.2f}  {item[3]:.4f} mA per cut of {item[4]}, "
                        f"{item[7]:.3f} mA in the array at ({item[1]:.2f}, {item[2]:.2f}) um; "
                        f"other reading {max(v[6] for v in items):.2f}")
                ratio = item[5]
            else:
                item = max(items, key=lambda w: w[5])
                text = (f"  {layer:10s} {item[5]:6.2f}  {item[3]:.3f} mA in {item[4]:.2f} um "
                        f"at ({item[1]:.2f}, {item[2]:.2f}) um")
                ratio = item[5]
            flag = "" if ratio <= 1.0 else "  FAIL"
            say(text + flag)
            if ratio > 1.0:
                over = [i for i in items if i[5] > 1.0]
                failures.append(f"{net} {layer}: {len(over)} over the limit, worst ratio {ratio:.2f}")
            if ratio > worst_ratio[0]:
                worst_ratio = (ratio, (item[1], item[2]), layer)
        say(f"  not judged: {skipped['terminal']} terminal links, {skipped['macro pin']} segments in macro pins, "
            f"{skipped['cell pin']} in-cell Metal1 pin segments (at most {skipped['cell pin max mA']:.4f} mA), "
            f"{len(unmatched) - len(lost)} unmatched without current")

        canvas = Canvas(die, macros, keepout_west, taps[net])
        for layer, xm, ym, current, width, ratio, (x0, y0, x1, y1) in sorted(wires, key=lambda w: w[5]):
            half = width / 2
            if abs(y0 - y1) < 1e-3:
                canvas.paint(min(x0, x1), ym - half, max(x0, x1), ym + half, ratio)
            else:
                canvas.paint(xm - half, min(y0, y1), xm + half, max(y0, y1), ratio)
        for via in sorted(vias, key=lambda v: v[5]):
            size = 1 if via[5] < 0.5 else 4
            canvas.paint(via[1] - size, via[2] - size, via[1] + size, via[2] + size, via[5])
        canvas.render(run / f"{net}_current_density.png", 1.0,
                      f"{net} current density at peak load, worst {worst_ratio[0]:.2f} of the limit "
                      f"({worst_ratio[2]})",
                      "0 to 1 of 70% of the LEF limit, magenta over",
                      worst_ratio[1])
        say()

    # Metal2 to Metal4 tracks left by the grid over the engine
    engine = [tuple(float(v) for v in line.split("\t")) for line in (run / "engine.tsv").read_text().splitlines()
              if line.strip()]
    if not engine:
        say("Engine tracks: no placed engine registers, not measured")
        failures.append("engine track check could not run")
    else:
        # The middle 90% of the engine registers in each axis, so that a few
        # registers placed out in the bands do not stretch the region
        xs = np.array([(e[0] + e[2]) / 2 for e in engine])
        ys = np.array([(e[1] + e[3]) / 2 for e in engine])
        region = (np.percentile(xs, 5), np.percentile(ys, 5), np.percentile(xs, 95), np.percentile(ys, 95))
        pads = defaultdict(list)
        for net in nets:
            for row in read_table(run / f"{net}.shapes.tsv", "\t"):
                if row["kind"] == "pad" and row["layer"] in ("Metal2", "Metal3", "Metal4"):
                    rect = tuple(float(row[k]) for k in ("x0_um", "y0_um", "x1_um", "y1_um"))
                    if not (rect[2] > region[0] and rect[0] < region[2] and rect[3] > region[1] and rect[1] < region[3]):
                        continue
                    if any(rect[0] < m[2] and rect[2] > m[0] and rect[1] < m[3] and rect[3] > m[1] for m in macros):
                        continue
                    pads[row["layer"]].append(rect)
        say(f"Engine region ({region[0]:.0f}, {region[1]:.0f}) to ({region[2]:.0f}, {region[3]:.0f}) um, "
            f"tracks free of grid vias outside the macros (at least {args.track_free * 100:.0f}%):")
        for layer, axis in (("Metal2", "x"), ("Metal3", "y"), ("Metal4", "x")):
            positions = np.array(tracks.get((layer, axis), []))
            low, high = (region[0], region[2]) if axis == "x" else (region[1], region[3])
            inside = positions[(positions >= low) & (positions <= high)]
            if inside.size == 0:
                say(f"  {layer}: no tracks in the database")
                failures.append(f"{layer} tracks missing")
                continue
            blocked = np.zeros(inside.size, bool)
            for x0, y0, x1, y1 in pads[layer]:
                a, b = (x0, x1) if axis == "x" else (y0, y1)
                blocked |= (inside >= a) & (inside <= b)
            free = 1.0 - blocked.sum() / inside.size
            status = "PASS" if free >= args.track_free else "FAIL"
            say(f"  {layer}: {inside.size - blocked.sum()} of {inside.size} tracks free ({free * 100:.1f}%): {status}")
            if status == "FAIL":
                failures.append(f"{layer} tracks over the engine {free * 100:.1f}% free")

    say()
    if failures:
        say("RESULT: FAIL")
        for item in failures:
            say(f"  {item}")
    else:
        say("RESULT: PASS")
    (run / "ir_em_report.txt").write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
