#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py     placed design against floorplan and scan targets
# ----------------------------------------------------------------------

import fnmatch
import os
import sys

import odb


# Open items of this check stand in signoff/pending under keys without a
# colon, "check_floorplan/NAME" with the item name's spaces as underscores.
def pending_rows(path="signoff/pending"):
    rows = {}
    if os.path.exists(path):
        for line in open(path):
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


class Findings:
    def __init__(self):
        self.failed = 0
        self.pending = pending_rows()
        self.used = set()

    def check(self, name, passed, detail=""):
        key = "check_floorplan/" + name.replace(" ", "_")
        if key in self.pending:
            self.used.add(key)
            if passed:
                print(f"FAIL  {name:34s} passes, so its pending row {key} must be removed")
                self.failed += 1
            else:
                print(f"OPEN  {name:34s} {detail} (pending: {self.pending[key]})")
            return
        print(f"{'PASS' if passed else 'FAIL'}  {name:34s} {detail}")
        if not passed:
            self.failed += 1


def setting(name):
    if name not in os.environ:
        sys.exit(f"check_floorplan: setting {name} is not in the environment (run through make)")
    return os.environ[name]


def plain(name):
    return name.replace("\\", "")


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def overlap(a, b):
    return (min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1]))


def corners(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

def check_outline(block, findings, um):
    die = corners(block.getDieArea())
    core = corners(block.getCoreArea())
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    target = float(setting("ASPECT_RATIO"))
    findings.check("outline aspect ratio", abs(ratio - target) <= 0.01 * target,
                   f"{ratio:.3f} for {target} ({(die[2] - die[0]) / um:.2f} x {(die[3] - die[1]) / um:.2f} um)")
    return die, core


def check_utilization(block, findings, die, core, keepout, um):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += size
        elif not master.isFiller():
            cells += size
    free = area(core) - area((max(core[0], keepout[0]), max(core[1], keepout[1]),
                              min(core[2], keepout[2]), min(core[3], keepout[3])))
    target = float(setting("UTILIZATION"))

    # The outline was sized on the frozen netlist and stays with later ones,
    # so this netlist's starting utilization is printed, not judged.
    frozen = [float(value) for value in setting("DIE_SIZE").split()]
    frozen_start = float(setting("FROZEN_UTILIZATION"))
    width, height = (die[2] - die[0]) / um, (die[3] - die[1]) / um
    record = odb.dbDoubleProperty.find(block, "floorplan_cell_area")
    if len(frozen) != 2:
        findings.check("outline at freeze", False, "no frozen outline in DIE_SIZE")
    elif record is None:
        findings.check("outline at freeze", False, "no floorplan_cell_area record in the database")
    else:
        start = (record.getValue() * um * um + macros) / free
        same = abs(width - frozen[0]) <= 0.01 and abs(height - frozen[1]) <= 0.01
        findings.check("outline at freeze", same and abs(frozen_start - target) <= 0.005,
                       f"{width:.2f} x {height:.2f} um for {frozen[0]:.2f} x {frozen[1]:.2f} um, "
                       f"frozen netlist {frozen_start:.3f} for {target}, this netlist starts at {start:.3f} "
                       f"(cells {record.getValue():.0f} um2, macros {macros / um / um:.0f} um2)")
    now = (cells + macros) / free
    growth = float(setting("UTILIZATION_GROWTH"))
    findings.check("utilization after repair", now <= target + growth,
                   f"{now:.3f}, at most {target + growth:.2f} (cells {cells / um / um:.0f} um2)")


# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

def check_keepout(block, findings, die, um):
    blockages = [corners(b.getBBox()) for b in block.getBlockages()
                 if b.getBBox().xMax() == die[2] and b.getBBox().yMax() == die[3]]
    findings.check("keep-out placement blockage", len(blockages) == 1,
                   f"{len(blockages)} blockage(s) at the north-east corner")
    if len(blockages) != 1:
        return None
    keepout = blockages[0]
    share = area(keepout) / area(die)
    target = float(setting("KEEPOUT_SHARE"))
    findings.check("keep-out share of outline", abs(share - target) <= 0.01,
                   f"{share:.3f} for {target} ({(keepout[2] - keepout[0]) / um:.1f} x {(keepout[3] - keepout[1]) / um:.1f} um)")

    covered = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
               if corners(o.getBBox()) == keepout}
    wanted = setting("KEEPOUT_LAYERS").split()
    missing = [layer for layer in wanted if layer not in covered]
    findings.check("keep-out routing obstructions", not missing,
                   "layers " + " ".join(wanted) if not missing else "missing on " + " ".join(missing))

    intruders = [plain(i.getName()) for i in block.getInsts()
                 if i.isPlaced() and min(overlap(corners(i.getBBox()), keepout)) > 0]
    findings.check("no cell in the keep-out", not intruders, ", ".join(intruders[:5]))

    rows = [r.getName() for r in block.getRows() if min(overlap(corners(r.getBBox()), keepout)) > 0]
    findings.check("no row in the keep-out", not rows, f"{len(rows)} row(s)")

    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if min(overlap(corners(box), keepout)) > 0 and (box.isVia() or layer.getName() in wanted):
                    shapes += 1
    findings.check("no supply shape in the keep-out", shapes == 0, f"{shapes} shape(s) below TopMetal2")
    return keepout


# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

def find_macro(macros, pattern):
    found = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName(), pattern)]
    return found[0] if len(found) == 1 else None


def check_column(findings, macros, patterns, side, edge, um, limit=None):
    band_target = float(setting("MACRO_BAND"))
    previous_top = None
    placed = []
    for south_pattern, north_pattern in zip(patterns[0::2], patterns[1::2]):
        south = find_macro(macros, south_pattern)
        north = find_macro(macros, north_pattern)
        if south is None or north is None:
            findings.check(f"{side} column pair", False, f"{south_pattern} / {north_pattern} not found once")
            return placed
        pair = f"{plain(south.getName()).split('.u_macro')[0]} / {plain(north.getName()).split('.u_macro')[0]}"
        s_box, n_box = corners(south.getBBox()), corners(north.getBBox())
        findings.check(f"{side} pair faces its band", south.getOrient() == "MX" and north.getOrient() == "R0",
                       f"{pair}: {south.getOrient()} below {north.getOrient()}")
        band = (n_box[1] - s_box[3]) / um
        findings.check(f"{side} band height", abs(band - band_target) <= 0.1 * band_target, f"{pair}: {band:.1f} um")
        # place_macro moves a macro by up to two tracks to put its pins on tracks
        flush = all(abs(box[0 if side == 'west' else 2] - edge) <= 1.0 * um for box in (s_box, n_box))
        findings.check(f"{side} pair on the core edge", flush, pair)
        if previous_top is not None:
            findings.check(f"{side} column order", s_box[1] >= previous_top, pair)
        previous_top = n_box[3]
        placed += [south, north]
    if limit is not None and previous_top is not None:
        findings.check(f"{side} column under the keep-out", previous_top <= limit,
                       f"top {previous_top / um:.1f} um, keep-out from {limit / um:.1f} um")
    return placed


def check_macros(block, findings, core, keepout, um):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    findings.check("macro count", len(macros) == 10, f"{len(macros)} macros")
    bad = [f"{plain(m.getName())} {m.getOrient()}" for m in macros if m.getOrient() not in ("R0", "MX")]
    findings.check("macro orientation R0 or MX", not bad, ", ".join(bad))
    loose = [plain(m.getName()) for m in macros if m.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    findings.check("macros fixed", not loose, ", ".join(loose))
    outside = [plain(m.getName()) for m in macros
               if not (corners(m.getBBox())[0] >= core[0] and corners(m.getBBox())[1] >= core[1]
                       and corners(m.getBBox())[2] <= core[2] and corners(m.getBBox())[3] <= core[3])]
    findings.check("macros inside the core", not outside, ", ".join(outside))
    clashes = [f"{plain(a.getName())} {plain(b.getName())}" for i, a in enumerate(macros) for b in macros[i + 1:]
               if min(overlap(corners(a.getBBox()), corners(b.getBBox()))) > 0]
    findings.check("macros do not overlap", not clashes, ", ".join(clashes))

    west = check_column(findings, macros, setting("WEST_COLUMN").split(), "west", core[0], um)
    east = check_column(findings, macros, setting("EAST_COLUMN").split(), "east", core[2], um,
                        keepout[1] if keepout else None)
    # no cell in the strip beside each column, and no engine flop in it.
    # Engine cells may stand in the bands: the specification (section 7.1)
    # holds the bands and strips to the router's congestion map instead
    # (make congestion).
    clearance = float(setting("ENGINE_CLEARANCE")) * um
    halo = float(setting("MACRO_HALO")) * um
    for side, placed, sign in (("west", west, 1), ("east", east, -1)):
        if not placed:
            continue
        boxes = [corners(m.getBBox()) for m in placed]
        low, high = min(b[1] for b in boxes), max(b[3] for b in boxes)
        if sign > 0:
            inner = max(b[2] for b in boxes)
            strip = (inner + halo, low, inner + clearance, high)
            zone = (inner, low, inner + clearance, high)
        else:
            inner = min(b[0] for b in boxes)
            strip = (inner - clearance, low, inner - halo, high)
            zone = (inner - clearance, low, inner, high)
        cells = [i for i in block.getInsts() if not i.getMaster().isBlock() and i.isPlaced()]
        crowd = [i for i in cells if min(overlap(corners(i.getBBox()), strip)) > 0]
        findings.check(f"{side} column clearance strip", not crowd,
                       f"{len(crowd)} cells in the strip" if crowd else f"{(clearance - halo) / um:.0f} um free")
        engine = [i for i in cells if fnmatch.fnmatchcase(i.getName(), setting("ENGINE_FLOPS"))]
        close = [i for i in engine if min(overlap(corners(i.getBBox()), zone)) > 0]
        findings.check(f"engine clear of the {side} strip", engine and not close,
                       f"{len(close)} of {len(engine)} engine flops within {clearance / um:.0f} um of the column")
    bands = {"west": [], "east": []}
    for side, placed in (("west", west), ("east", east)):
        for south, north in zip(placed[0::2], placed[1::2]):
            bands[side].append((corners(south.getBBox())[3], corners(north.getBBox())[1]))
    return bands


# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None
    box = boxes[0]
    return corners(box), box.getTechLayer().getName()


def check_pins(block, findings, die, keepout, bands, um):
    groups = [
        ("upstream on the west edge", ["up_*"], "west"),
        ("downstream 0 on the east edge", ["dn0_*"], "east"),
        ("downstream 1 on the east edge", ["dn1_*"], "east"),
        ("register port on the north edge", ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"], "north"),
        ("clocks and resets on the north edge", ["clk", "rst_n", "reg_clk", "reg_rst_n"], "north"),
        ("fuse bus on the north edge", ["fuse_*"], "north"),
        ("test ports on the south edge", ["test_mode", "scan_en", "scan_in*", "scan_out*", "bist_*"], "south"),
    ]
    signal_layers = setting("SIGNAL_LAYERS").split()
    places = {}
    claimed = set()
    for label, patterns, edge in groups:
        members = [b for b in block.getBTerms()
                   if b.getSigType() not in ("POWER", "GROUND")
                   and any(fnmatch.fnmatchcase(plain(b.getName()), p) for p in patterns)]
        wrong = []
        for bterm in members:
            claimed.add(bterm.getName())
            box, layer = pin_box(bterm)
            if box is None:
                wrong.append(f"{plain(bterm.getName())} unplaced")
                continue
            on_edge = {"west": box[0] == die[0], "east": box[2] == die[2],
                       "north": box[3] == die[3], "south": box[1] == die[1]}[edge]
            if not on_edge or layer not in signal_layers:
                wrong.append(f"{plain(bterm.getName())} {layer}")
            if keepout and (box[2] > keepout[0] and box[3] > keepout[1]):
                wrong.append(f"{plain(bterm.getName())} at the keep-out")
            places[bterm.getName()] = box
        findings.check(label, members and not wrong, f"{len(members)} pins" + (": " + ", ".join(wrong[:4]) if wrong else ""))
    strays = [plain(b.getName()) for b in block.getBTerms()
              if b.getSigType() not in ("POWER", "GROUND") and b.getName() not in claimed]
    findings.check("every port in a group", not strays, ", ".join(strays[:6]))

    def span(patterns, axis):
        values = [box[axis] for name, box in places.items()
                  if any(fnmatch.fnmatchcase(plain(name), p) for p in patterns)]
        return (min(values), max(values)) if values else (0, 0)

    if len(bands["west"]) >= 1 and len(bands["east"]) >= 2:
        for label, patterns, band in (("upstream at the FIFO 0 band", ["up_*"], bands["west"][0]),
                                      ("dn0 at the FIFO 1 band", ["dn0_*"], bands["east"][0]),
                                      ("dn1 at the FIFO 2 band", ["dn1_*"], bands["east"][1])):
            low, high = span(patterns, 1)
            findings.check(label, band[0] <= low and high <= band[1],
                           f"pins {low / um:.1f}-{high / um:.1f} um, band {band[0] / um:.1f}-{band[1] / um:.1f} um")
    fuse_low, _ = span(["fuse_*"], 0)
    _, register_high = span(["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"], 0)
    findings.check("fuse bus next to the keep-out", fuse_low > register_high,
                   f"fuse from {fuse_low / um:.1f} um, register port to {register_high / um:.1f} um")


# ----------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------

def via_layers(box):
    via = box.getTechVia() or box.getBlockVia()
    return {via.getTopLayer().getName(), via.getBottomLayer().getName()} if via else set()


def topmetal2_shapes(block, name):
    """Special wires, vias with a TopMetal2 pad, and pins of a supply net."""
    shapes = []
    net = block.findNet(name)
    for swire in [] if net is None else net.getSWires():
        for box in swire.getWires():
            if box.isVia() and "TopMetal2" in via_layers(box):
                shapes.append(corners(box))
            elif not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                shapes.append(corners(box))
    bterm = block.findBTerm(name)
    for pin in [] if bterm is None else bterm.getBPins():
        shapes += [corners(box) for box in pin.getBoxes() if box.getTechLayer().getName() == "TopMetal2"]
    return shapes


def check_taps(block, findings, die, keepout, um):
    height = die[3] - die[1]
    space = block.getTech().findLayer("TopMetal2").getSpacing()
    for name, other in (("VDD", "VSS"), ("VSS", "VDD")):
        bterm = block.findBTerm(name)
        boxes = [] if bterm is None else [(corners(box), box.getTechLayer().getName())
                                          for pin in bterm.getBPins() for box in pin.getBoxes()]
        south = [b for b, layer in boxes if layer == "TopMetal2" and b[3] < die[1] + 0.05 * height]
        north = [b for b, layer in boxes if layer == "TopMetal2" and b[1] > die[3] - 0.05 * height
                 and (keepout is None or b[2] <= keepout[0])]
        findings.check(f"{name} taps", len(boxes) == 5 and len(south) == 3 and len(north) == 2,
                       f"{len(boxes)} pins, {len(south)} south, {len(north)} north west of the keep-out")

        # A chip wire comes in on TopMetal2 from the tap's own edge. The
        # corridor runs from the die edge through the pin to its far side,
        # widened by the minimum space, so a pin that lies across the other
        # rail fails too.
        blockers = topmetal2_shapes(block, other)
        reached = 0
        blocked = []
        for box, layer in boxes:
            if box in south:
                edge, corridor = "south", (box[0] - space, die[1], box[2] + space, box[3])
            elif box in north:
                edge, corridor = "north", (box[0] - space, box[1], box[2] + space, die[3])
            else:
                blocked.append(f"{layer} pin at x {box[0] / um:.2f} to {box[2] / um:.2f} on no tap edge")
                continue
            hits = [s for s in blockers if min(overlap(s, corridor)) > 0]
            if hits:
                s = hits[0]
                blocked.append(f"{edge} pin x {box[0] / um:.2f} to {box[2] / um:.2f} behind {other} TopMetal2 "
                               f"x {s[0] / um:.2f} to {s[2] / um:.2f}, y {s[1] / um:.2f} to {s[3] / um:.2f}")
            else:
                reached += 1
        findings.check(f"{name} taps reachable from their edge", boxes and reached == len(boxes),
                       f"{reached} of {len(boxes)} reachable, corridor {space / um:.2f} um wider than the pin"
                       + (": " + "; ".join(blocked[:3]) if blocked else ""))


# ----------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------

def check_layers(block, findings, um):
    signal_layers = setting("SIGNAL_LAYERS").split()
    findings.check("signal layers Metal1 to Metal5",
                   signal_layers == ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
                   and setting("MAX_SIGNAL_LAYER") == "Metal5", " ".join(signal_layers))
    pitch_x = round(float(setting("TRACK_PITCH_X")) * um)
    pitch_y = round(float(setting("TRACK_PITCH_Y")) * um)
    grids = {grid.getTechLayer().getName(): grid for grid in block.getTrackGrids()}
    for layer in signal_layers:
        grid = grids.get(layer)
        steps = set()
        if grid is not None:
            steps = {("x", grid.getGridPatternX(i)[2]) for i in range(grid.getNumGridPatternsX())}
            steps |= {("y", grid.getGridPatternY(i)[2]) for i in range(grid.getNumGridPatternsY())}
        findings.check(f"{layer} tracks", steps == {("x", pitch_x), ("y", pitch_y)},
                       ", ".join(f"{axis} {step / um}" for axis, step in sorted(steps)) or "none")

    top = block.getTech().findLayer(setting("MAX_SIGNAL_LAYER")).getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(plain(net.getName()))
    findings.check("no signal wire above Metal5", not high, ", ".join(sorted(high)[:5]))


# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

def clock_port(iterm):
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return plain(net.getBTerms()[0].getName())
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return ""
        net = source.getNet()
    return ""


def buffered(net):
    """The net and every net behind buffers on it, since repair, hold and
    port buffers may sit anywhere on a chain."""
    found = [net]
    for current in found:
        for iterm in current.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                following = iterm.getInst().findITerm("X").getNet()
                if following is not None and following not in found:
                    found.append(following)
    return found


def scan_loads(net):
    return [i for n in buffered(net) for i in n.getITerms() if i.getMTerm().getName() == "SCD"]


def check_chains(block, findings):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdf")]
    plain_flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_df")]
    findings.check("every flop has scan", flops and not plain_flops,
                   f"{len(flops)} scan flops, {len(plain_flops)} without scan")
    count = int(setting("SCAN_CHAINS"))
    first_stage = setting("SYNC_FIRST")
    seen = set()
    lengths = []
    for index in range(count):
        port = block.findBTerm(f"scan_in[{index}]") or block.findBTerm(f"scan_in\\[{index}\\]")
        net = port.getNet() if port else None
        chain = []
        problem = ""
        while net is not None:
            outputs = [plain(b.getName()) for n in buffered(net) for b in n.getBTerms()
                       if plain(b.getName()).startswith("scan_out")]
            if outputs:
                if outputs != [f"scan_out[{index}]"]:
                    problem = f"ends on {outputs}"
                break
            loads = scan_loads(net)
            if len(loads) != 1:
                problem = f"{len(loads)} scan inputs on {plain(net.getName())}"
                break
            flop = loads[0].getInst()
            if flop.getName() in seen:
                problem = f"{plain(flop.getName())} twice"
                break
            seen.add(flop.getName())
            chain.append(flop)
            net = flop.findITerm("Q").getNet()
        else:
            problem = "open"
        clocks = {clock_port(flop.findITerm("CLK")) for flop in chain}
        wanted = {"reg_clk"} if index == 0 else {"clk"}
        if not problem and clocks != wanted:
            problem = f"clocks {sorted(clocks)}"
        if not problem and chain and fnmatch.fnmatchcase(chain[-1].getName(), first_stage):
            problem = f"ends on synchronizer stage {plain(chain[-1].getName())}"
        if not chain:
            problem = problem or "empty"
        findings.check(f"scan chain {index}", not problem, f"{len(chain)} flops " + problem)
        lengths.append(len(chain))
    findings.check("every scan flop on a chain", len(seen) == len(flops), f"{len(seen)} of {len(flops)}")
    core = lengths[1:]
    if core and max(core):
        spread = (max(core) - min(core)) / max(core)
        findings.check("core chains balanced", spread <= float(setting("SCAN_BALANCE")),
                       f"{min(core)} to {max(core)} flops ({100 * spread:.1f}%)")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
    if len(arguments) != 1:
        sys.exit("usage: check_floorplan.py DB [--before-stitching]")
    database = odb.dbDatabase.create()
    if not os.path.exists(arguments[0]) or odb.read_db(database, arguments[0]) is None:
        sys.exit(f"check_floorplan: cannot read {arguments[0]}")
    block = database.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    findings = Findings()
    print(f"check_floorplan: {arguments[0]}")

    die, core = check_outline(block, findings, um)
    keepout = check_keepout(block, findings, die, um)
    check_utilization(block, findings, die, core, keepout or die[:2] * 2, um)
    bands = check_macros(block, findings, core, keepout, um)
    check_pins(block, findings, die, keepout, bands, um)
    check_taps(block, findings, die, keepout, um)
    check_layers(block, findings, um)
    if "--before-stitching" in sys.argv:
        findings.check("scan chains", False, "not judged before stitching")
    else:
        check_chains(block, findings)

    print(f"check_floorplan: {findings.failed} failed")
    sys.exit(1 if findings.failed else 0)


if __name__ == "__main__":
    main()
