# Floorplan and scan check of a placed level; run as: openroad -python -exit check_floorplan.py ARGS
import argparse
import fnmatch
import itertools
import math
import os
import re
import sys

import odb

# Targets of the specification
TARGETS = {
    "top": {"utilization": 52.0, "aspect": 6.0, "top_layer": "M7", "chains": 5, "tiles": 8},
    "tile": {"utilization": 58.0, "aspect": None, "top_layer": "M5", "chains": 4, "tiles": 0},
    "top_2x4": {"utilization": 52.0, "aspect": 1.5, "top_layer": "M7", "chains": 5, "tiles": 8},
}
UTILIZATION_BAND = 5.0
ASPECT_BAND = 0.5
CHANNEL_MAX = 10.0
CLOCK_OFFSET_MAX = 2.0
BALANCE_SHARE = 0.01
SRAM_ORIENTATIONS = {"R0", "MY"}
SRAM_MASTERS = ("fakeram", "fakeregfile")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Two rows of four tiles (release 2.2)
# The die may not exceed the single-row grade's 511.488 x 84.24 um.
ASPECT_RANGE_2X4 = (1.3, 1.7)
DIE_AREA_MAX_2X4 = 43087.75
NORTH_PIN_SPACING_MIN = 0.227
DAC_BITS_PER_COLUMN = 56

NORTH_PORTS = {
    "top": r"^(desc_\w+|rst_n|ring_\w+|scan_\w+)(\[\d+\])?$",
    "tile": r"^(rst_n|tile_index|edge_\w+|load_\w+)(\[\d+\])?$",
}
NORTH_PORTS["top_2x4"] = NORTH_PORTS["top"]
SOUTH_PORTS = {
    "top": r"^(dac_data\[\d+\]|clk)$",
    "tile": r"^(dac_lanes\[\d+\]|clk)$",
}
SOUTH_PORTS["top_2x4"] = SOUTH_PORTS["top"]
DESCRIPTOR_PORTS = re.compile(r"^(desc_\w+|rst_n)(\[\d+\])?$")
SIDE_PORTS = re.compile(r"^(ring_\w+|scan_\w+)(\[\d+\])?$")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
BUFFERS = re.compile(r"^(BUF|HB)")
FLOP = re.compile(r"^(DFF|SDF)")


class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value, target, passed):
        self.misses += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<40} {value:<26} {target}")

    def note(self, text):
        print(f"      {text}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlap_area(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 1e-6 and dy > 1e-6 else 0.0


def flow_settings():
    """The settings that the level's flow ran with, as make passes them."""
    settings = {}
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "SRAM_HALO", "SCAN_EXCLUDE"):
        if name in os.environ:
            settings[name] = os.environ[name]
    return settings


def layer_range(low, high):
    return LAYERS[LAYERS.index(low):LAYERS.index(high) + 1]


def kept_instances(netlist, pattern):
    """Instance paths of kept modules that match a pattern, from the synthesized netlist."""
    found = []
    with open(netlist) as file:
        for line in file:
            match = re.match(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($", line)
            if match and fnmatch.fnmatchcase(match.group(1), pattern):
                found.append(match.group(2).lstrip("\\"))
    return found


def excluded_patterns(settings, netlist):
    """Name patterns of the flip-flops that the flow keeps without scan."""
    patterns = []
    items = settings.get("SCAN_EXCLUDE", "").split()
    if items and not netlist:
        sys.exit("FAIL  the scan exclusions name modules, and no --netlist was given")
    for item in items:
        module, register = item.split("/", 1)
        patterns += [f"{path}/{register}" for path in kept_instances(netlist, module)]
    return patterns


def load(arguments):
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    db = odb.dbDatabase.create()
    odb.read_lef(db, f"{platform}/lef/asap7_tech_1x_201209.lef")
    for vt in ("L", "R", "SL"):
        odb.read_lef(db, f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
    for macro in ("fakeram_256x64", "fakeram_32x46", "fakeregfile_128x64"):
        odb.read_lef(db, f"{platform}/lef/{macro}.lef")
    for lef in arguments.lef:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), arguments.def_file)
    if chip is None:
        sys.exit(f"cannot read {arguments.def_file}")
    return db, chip.getBlock()


# Connectivity

def sinks(net, seen=None):
    """Input pins and output ports on a net, looking through buffers and inverters."""
    seen = seen or set()
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    found = [("port", bterm) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if PASS_THROUGH.match(inst.getMaster().getName()):
            output = inst.getFirstOutput()
            found += sinks(output.getNet() if output else None, seen)
        else:
            found.append(("pin", iterm))
    return found


def scan_load(kind, item):
    """A scan input pin or scan output port, which a chain adds to a flip-flop's loads."""
    if kind == "port":
        return item.getName().startswith("scan_out")
    return item.getMTerm().getName() == "SI" or item.getMTerm().getName().startswith("scan_in")


def driver_through_buffers(net, passing=PASS_THROUGH):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                inst = iterm.getInst()
                if passing.match(inst.getMaster().getName()):
                    net = inst.getFirstInput().getNet()
                    break
                return iterm
        else:
            return None
    return None


def clock_port(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        source = driver_through_buffers(iterm.getNet() if iterm else None)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        gate = source.getInst()
        if not gate.getMaster().getName().startswith("ICG"):
            return None
        iterm = gate.findITerm("CLK")
    return None


def flop_output(inst):
    for name in ("QN", "Q"):
        iterm = inst.findITerm(name)
        if iterm is not None:
            return iterm
    return None


# Checks

def check_outline(report, block, level, tiles):
    die = box_of(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    target = TARGETS[level]["aspect"]
    if target:
        report.figure("aspect", f"{aspect:.2f} ({width:.1f} x {height:.1f} um)",
                      f"{target:.0f}:1 +-{ASPECT_BAND}", abs(aspect - target) <= ASPECT_BAND)
    else:
        report.note(f"outline {width:.3f} x {height:.3f} um, aspect {aspect:.2f}")
    if level != "top":
        return die, None

    count = TARGETS[level]["tiles"]
    report.figure("tiles", len(tiles), count, len(tiles) == count)
    if len(tiles) != count:
        return die, None
    boxes = [box_of(block, inst.getBBox()) for inst in tiles]
    order = sorted(range(count), key=lambda i: boxes[i][0])
    rows = {round(boxes[i][1], 3) for i in order}
    report.figure("tiles in one row", f"{len(rows)} bottom edge(s)", 1, len(rows) == 1)
    indices = [tile_index(tiles[i]) for i in order]
    report.figure("tile order west to east", " ".join(str(i) for i in indices), "0 .. 7", indices == list(range(count)))
    orientations = {tiles[i].getOrient() for i in order}
    report.figure("tile orientation", " ".join(sorted(orientations)), "R0", orientations == {"R0"})

    gaps = [boxes[order[i + 1]][0] - boxes[order[i]][2] for i in range(count - 1)]
    middle = count // 2 - 1
    channels = gaps[:middle] + gaps[middle + 1:]
    widest = max(channels)
    report.figure("channel width", f"{min(channels):.3f} .. {widest:.3f} um", f"0 < w <= {CHANNEL_MAX}",
                  min(channels) > 0 and widest <= CHANNEL_MAX)
    report.figure("central region between tiles 3 and 4", f"{gaps[middle]:.3f} um wide", "widest gap",
                  gaps[middle] > widest)
    central = [boxes[order[middle]][2], die[1], boxes[order[middle + 1]][0], die[3]]
    strips = (boxes[order[0]][1] - die[1], die[3] - boxes[order[0]][3])
    report.figure("south and north strips", f"{strips[0]:.2f} {strips[1]:.2f} um", "both > 0", min(strips) > 0)
    return die, central


def check_outline_2x4(report, block, tiles):
    """Two rows of four tiles, column c holding tile 2c in the south row and 2c + 1 in the north row."""
    die = box_of(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    low, high = ASPECT_RANGE_2X4
    report.figure("aspect", f"{aspect:.2f} ({width:.1f} x {height:.1f} um)",
                  f"{TARGETS['top_2x4']['aspect']}:1, {low} to {high}", low <= aspect <= high)
    report.figure("die area", f"{width * height:.2f} um2", f"<= {DIE_AREA_MAX_2X4:.2f}",
                  width * height <= DIE_AREA_MAX_2X4)

    count = TARGETS["top_2x4"]["tiles"]
    report.figure("tiles", len(tiles), count, len(tiles) == count)
    if len(tiles) != count:
        return die, None, None
    boxes = {inst.getId(): box_of(block, inst.getBBox()) for inst in tiles}
    column_x = sorted({round(box[0], 3) for box in boxes.values()})
    row_y = sorted({round(box[1], 3) for box in boxes.values()})
    cells = {}
    for inst in tiles:
        box = boxes[inst.getId()]
        cells.setdefault((column_x.index(round(box[0], 3)), row_y.index(round(box[1], 3))), []).append(inst)
    full = len(row_y) == 2 and len(column_x) == 4 and all(len(cells.get((c, r), [])) == 1
                                                          for c in range(4) for r in range(2))
    report.figure("tiles in two rows of four", f"{len(row_y)} rows, {len(column_x)} columns",
                  "2 rows, 4 columns", full)
    if not full:
        return die, None, None
    orientations = {inst.getOrient() for inst in tiles}
    report.figure("tile orientation", " ".join(sorted(orientations)), "R0", orientations == {"R0"})
    found = " ".join(f"{tile_index(cells[c, 0][0])}/{tile_index(cells[c, 1][0])}" for c in range(4))
    wanted = " ".join(f"{2 * c}/{2 * c + 1}" for c in range(4))
    report.figure("tiles by column, south/north", found, wanted, found == wanted)

    # Channels, the middle channel and the strips
    tile_width = boxes[tiles[0].getId()][2] - boxes[tiles[0].getId()][0]
    tile_height = boxes[tiles[0].getId()][3] - boxes[tiles[0].getId()][1]
    spans = [(x, x + tile_width) for x in column_x]
    gaps = [spans[c + 1][0] - spans[c][1] for c in range(3)]
    channels = gaps[:1] + gaps[2:]
    widest = max(channels)
    report.figure("channels in the rows", f"{min(channels):.3f} .. {widest:.3f} um", f"0 < w <= {CHANNEL_MAX}",
                  min(channels) > 0 and widest <= CHANNEL_MAX)
    middle = row_y[1] - (row_y[0] + tile_height)
    report.figure("middle channel", f"{middle:.3f} um", f"0 < w <= {CHANNEL_MAX}", 0 < middle <= CHANNEL_MAX)
    strips = (row_y[0] - die[1], die[3] - (row_y[1] + tile_height))
    report.figure("south and north strips", f"{strips[0]:.2f} {strips[1]:.2f} um", f"0 < w <= {CHANNEL_MAX}",
                  min(strips) > 0 and max(strips) <= CHANNEL_MAX)
    report.figure("central column between columns 1 and 2", f"{gaps[1]:.3f} um wide", "widest gap",
                  gaps[1] > widest)
    column = [spans[1][1], die[1], spans[2][0], die[3]]
    grid = {"spans": spans, "rows": [[cells[c, r][0] for c in range(4)] for r in range(2)]}
    return die, column, grid


def tile_index(inst):
    index = 0
    for iterm in inst.getITerms():
        match = re.match(r"^tile_index\[(\d+)\]$", iterm.getMTerm().getName())
        if not match:
            continue
        driver = driver_through_buffers(iterm.getNet())
        if isinstance(driver, odb.dbITerm) and driver.getInst().getMaster().getName().startswith("TIEHI"):
            index += 1 << int(match.group(1))
        elif not (isinstance(driver, odb.dbITerm) and driver.getInst().getMaster().getName().startswith("TIELO")):
            return -1
    return index


def check_utilization(report, block, level, die, central):
    cells = 0.0
    region = central if level != "tile" else box_of(block, block.getCoreArea())
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() and master.getName() == "eps_tile":
            continue
        box = box_of(block, inst.getBBox())
        cells += overlap_area(box, region)
    area = (region[2] - region[0]) * (region[3] - region[1])
    share = 100.0 * cells / area
    target = TARGETS[level]["utilization"]
    name = {"top": "utilization, central region", "top_2x4": "utilization, central column"}.get(level, "utilization")
    report.figure(name, f"{share:.1f}% of {area:.0f} um2", f"{target:.0f}% +-{UTILIZATION_BAND:.0f}",
                  abs(share - target) <= UTILIZATION_BAND)


def check_macros(report, block, level, settings, die, central, tiles, rows=None):
    halo = float(settings.get("SRAM_HALO", "0"))
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(SRAM_MASTERS)]
    macros = srams + tiles
    if level == "tile" and not macros:
        return
    if level != "tile":
        report.figure("SRAMs", len(srams), 5, len(srams) == 5)
    orientations = {"R0"} if level == "top_2x4" else SRAM_ORIENTATIONS
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in srams if inst.getOrient() not in orientations]
    report.figure("SRAM orientation", f"{len(wrong)} not {' or '.join(o for o in ('R0', 'MY') if o in orientations)}",
                  "0", not wrong)
    for text in wrong:
        report.note(text)

    unfixed = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report.figure("macros fixed", f"{len(unfixed)} not fixed", "0", not unfixed)

    outside = []
    for inst in srams:
        box = box_of(block, inst.getBBox())
        inner = central or die
        if box[0] < inner[0] + halo - 1e-6 or box[2] > inner[2] - halo + 1e-6 or box[1] < die[1] or box[3] > die[3]:
            outside.append(inst.getName())
    report.figure("SRAMs inside region with halo", f"{len(outside)} outside", "0", not outside)

    clashes = []
    boxes = [(inst, box_of(block, inst.getBBox())) for inst in macros]
    for i, (first, a) in enumerate(boxes):
        for second, b in boxes[i + 1:]:
            margin = halo if (first in srams or second in srams) else 0.0
            grown = [a[0] - margin, a[1] - margin, a[2] + margin, a[3] + margin]
            if overlap_area(grown, b) > 0:
                clashes.append(f"{first.getName()} {second.getName()}")
    report.figure("macro spacing", f"{len(clashes)} pairs closer than halo {halo}", "0", not clashes)
    for text in clashes[:5]:
        report.note(text)

    # Keep-outs: no cell in an SRAM halo, over a tile or in a channel
    keepouts = []
    for inst in srams:
        a = box_of(block, inst.getBBox())
        keepouts.append([a[0] - halo, a[1] - halo, a[2] + halo, a[3] + halo])
    for row in rows or [tiles]:
        tile_boxes = sorted((box_of(block, inst.getBBox()) for inst in row), key=lambda b: b[0])
        keepouts += tile_boxes
        for left, right in zip(tile_boxes, tile_boxes[1:]):
            if central and abs(left[2] - central[0]) < 1e-6:
                continue
            keepouts.append([left[2], left[1], right[0], left[3]])
        if tile_boxes:
            keepouts.append([die[0], tile_boxes[0][1], tile_boxes[0][0], tile_boxes[0][3]])
            keepouts.append([tile_boxes[-1][2], tile_boxes[-1][1], die[2], tile_boxes[-1][3]])
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_of(block, inst.getBBox())
        if any(overlap_area(box, keepout) > 0 for keepout in keepouts):
            intruders.append(inst.getName())
    report.figure("cells in halos, tiles or channels", len(intruders), "0", not intruders)
    for name in intruders[:5]:
        report.note(name)


def check_sram_sides(report, block, column):
    """SRAM pins on the side where the column holds its logic, the wider side of each SRAM."""
    away = []
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith(SRAM_MASTERS):
            continue
        box = box_of(block, inst.getBBox())
        centres = []
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            pin = box_of(block, iterm.getBBox())
            centres.append((pin[0] + pin[2]) / 2)
        side = "west" if centres and sum(centres) / len(centres) < (box[0] + box[2]) / 2 else "east"
        room = {"west": box[0] - column[0], "east": column[2] - box[2]}
        if not centres or room[side] <= room["east" if side == "west" else "west"]:
            away.append(f"{inst.getName()}: pins {side}, {room['west']:.3f} um of column west, "
                        f"{room['east']:.3f} um east")
    report.figure("SRAM pins toward the column's logic", f"{len(away)} facing away", "0", not away)
    for text in away[:5]:
        report.note(text)


def edge_of(block, bterm, die):
    pins = bterm.getBPins()
    if not pins or not pins[0].getBoxes():
        return None, None, None
    shape = pins[0].getBoxes()[0]
    box = box_of(block, shape)
    layer = shape.getTechLayer().getName()
    x = (box[0] + box[2]) / 2
    if abs(box[3] - die[3]) < 1e-3:
        return "north", x, layer
    if abs(box[1] - die[1]) < 1e-3:
        return "south", x, layer
    if abs(box[0] - die[0]) < 1e-3:
        return "west", x, layer
    if abs(box[2] - die[2]) < 1e-3:
        return "east", x, layer
    return "inside", x, layer


def pin_places(block, die):
    """Edge, centre x and layer of every signal port."""
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            placed[bterm.getName()] = edge_of(block, bterm, die)
    return placed


def check_pin_sides(report, level, placed, central=None):
    wrong = []
    counts = {"north": 0, "south": 0}
    for name, (edge, x, _) in placed.items():
        for side, pattern in (("north", NORTH_PORTS[level]), ("south", SOUTH_PORTS[level])):
            if re.match(pattern, name):
                counts[side] += 1
                if edge != side:
                    wrong.append(f"{name} on {edge}, wants {side}")
                elif level == "top" and side == "north" and not central[0] <= x <= central[2]:
                    wrong.append(f"{name} at x {x:.2f}, outside the central region")
    report.figure("pin sides", f"{len(wrong)} misplaced of {counts['north'] + counts['south']}", "0", not wrong)
    for text in wrong[:8]:
        report.note(text)


def check_pin_layers(report, level, placed):
    top_layer = TARGETS[level]["top_layer"]
    high = [f"{name} on {layer}" for name, (_, _, layer) in placed.items()
            if layer is None or LAYERS.index(layer) > LAYERS.index(top_layer)]
    report.figure("pin layers", f"{len(high)} above {top_layer}", "0", not high)


def check_pins(report, block, level, die, central, tiles):
    placed = pin_places(block, die)
    check_pin_sides(report, level, placed, central)

    middle = (die[0] + die[2]) / 2
    edge, x, _ = placed.get("clk", (None, None, None))
    offset = abs(x - middle) if x is not None else float("inf")
    report.figure("clock pin from middle of south edge", f"{offset:.2f} um", f"<= {CLOCK_OFFSET_MAX}",
                  edge == "south" and offset <= CLOCK_OFFSET_MAX)

    if level == "top":
        by_index = {tile_index(inst): inst for inst in tiles}
        misaligned = []
        for bit in range(224):
            name = f"dac_data[{bit}]"
            tile = by_index.get(bit // 28)
            pin = tile.findITerm(f"dac_lanes[{bit % 28}]") if tile else None
            if pin is None or name not in placed:
                misaligned.append(f"{name} has no tile pin")
                continue
            box = box_of(block, pin.getBBox())
            if abs((box[0] + box[2]) / 2 - placed[name][1]) > 0.05:
                misaligned.append(f"{name} at x {placed[name][1]:.3f}, its tile pin at {(box[0] + box[2]) / 2:.3f}")
        report.figure("DAC pins under their tile pins", f"{len(misaligned)} off", "0", not misaligned)
        for text in misaligned[:5]:
            report.note(text)

    check_pin_layers(report, level, placed)


def check_pins_2x4(report, block, die, column, grid):
    placed = pin_places(block, die)
    check_pin_sides(report, "top_2x4", placed)

    # North edge: the descriptor link over the column, ring and scan west of it
    link = {name: x for name, (edge, x, _) in placed.items() if DESCRIPTOR_PORTS.match(name)}
    outside = {name: x for name, x in link.items() if x is None or not column[0] <= x <= column[2]}
    beyond = max((max(column[0] - x, x - column[2]) for x in outside.values() if x is not None), default=0.0)
    report.figure("descriptor link over the column",
                  f"{len(outside)} of {len(link)} outside" + (f", by {beyond:.3f} um" if outside else ""),
                  f"0, {column[0]:.3f} to {column[2]:.3f}", bool(link) and not outside)
    for name in sorted(outside, key=lambda name: outside[name] or 0.0)[:5]:
        report.note(f"{name} at x {outside[name]:.3f}" if outside[name] is not None else f"{name} not placed")
    westmost = min((x for x in link.values() if x is not None), default=column[0])
    side = {name: x for name, (edge, x, _) in placed.items() if SIDE_PORTS.match(name)}
    east = sorted(name for name, x in side.items() if x is None or x >= westmost)
    report.figure("ring and scan pins west of the link", f"{len(east)} of {len(side)} not", "0",
                  bool(side) and not east)
    for name in east[:5]:
        report.note(name)

    north = sorted((x, name) for name, (edge, x, _) in placed.items() if edge == "north")
    pairs = sorted((second[0] - first[0], first[1], second[1]) for first, second in zip(north, north[1:]))
    if pairs:
        close = [pair for pair in pairs if pair[0] < NORTH_PIN_SPACING_MIN - 1e-6]
        report.figure("north pin spacing", f"{pairs[0][0]:.3f} um, {pairs[0][1]} {pairs[0][2]}",
                      f">= {NORTH_PIN_SPACING_MIN}", not close)
        for distance, first, second in close[:5]:
            report.note(f"{first} and {second} are {distance:.3f} um apart")
    else:
        report.figure("north pin spacing", "no north pins", f">= {NORTH_PIN_SPACING_MIN}", False)

    edge, x, _ = placed.get("clk", (None, None, None))
    report.figure("clock pin under the column", f"{edge} edge at x {x:.3f}" if x is not None else "not placed",
                  f"south, {column[0]:.3f} to {column[2]:.3f}", edge == "south" and column[0] <= x <= column[2])

    # DAC lanes 4c to 4c + 3 under column c, driven by its tiles through buffers only
    column_of = {inst.getId(): c for row in grid["rows"] for c, inst in enumerate(row)}
    off, unordered, undriven = [], [], []
    for c, (west, east_edge) in enumerate(grid["spans"]):
        previous = None
        for bit in range(DAC_BITS_PER_COLUMN * c, DAC_BITS_PER_COLUMN * (c + 1)):
            name = f"dac_data[{bit}]"
            edge, x, _ = placed.get(name, (None, None, None))
            if x is None or edge != "south" or not west <= x <= east_edge:
                off.append(f"{name} at x {x:.3f}, column {c} spans {west:.3f} to {east_edge:.3f}"
                           if x is not None else f"{name} not placed")
            if x is not None and previous is not None and x <= previous[1]:
                unordered.append(f"{name} at x {x:.3f}, west of {previous[0]}")
            if x is not None:
                previous = (name, x)
            port = block.findBTerm(name)
            driver = driver_through_buffers(port.getNet() if port else None, BUFFERS)
            if not (isinstance(driver, odb.dbITerm) and driver.getInst().getMaster().getName() == "eps_tile"
                    and driver.getMTerm().getName().startswith("dac_lanes")
                    and column_of.get(driver.getInst().getId()) == c):
                source = (driver.getInst().getName() if isinstance(driver, odb.dbITerm)
                          else driver.getName() if driver else "no driver")
                undriven.append(f"{name} from {source}")
    for title, faults in (("DAC ports under their columns", off), ("DAC ports in bus order", unordered),
                          ("DAC ports driven by their columns' tiles", undriven)):
        report.figure(title, f"{len(faults)} of {DAC_BITS_PER_COLUMN * len(grid['spans'])} wrong", "0", not faults)
        for text in faults[:5]:
            report.note(text)

    check_pin_layers(report, "top_2x4", placed)


def check_spare_region_2x4(report, block, column):
    """The spares spread over the column's logic, from its west edge to the SRAMs' halo."""
    region = spare_region(block, "top_2x4")
    halo = float(os.environ.get("SRAM_HALO", "1.08"))
    walls = [microns(block, inst.getBBox().xMin()) for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst.getMaster().getName().startswith(SRAM_MASTERS)
             and column[0] <= microns(block, inst.getBBox().xMin()) <= column[2]]
    logic_right = min(walls) - halo if walls else column[2]
    found = f"{region[0]:.3f} to {region[2]:.3f} um" if region else "none"
    report.figure("spare region", found, f"the column's logic, {column[0]:.3f} to {logic_right:.3f}",
                  region is not None and abs(region[0] - column[0]) < 1e-3 and abs(region[2] - logic_right) < 1e-3)


def trace_chain(block, index, tile_lengths):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None:
        return None, f"no port scan_in[{index}]"
    net = port.getNet()
    flops, tiles, total = [], [], 0
    for _ in range(200000):
        found = [(kind, item) for kind, item in sinks(net)
                 if (kind == "port" and item.getName().startswith("scan_out"))
                 or (kind == "pin" and item.getMTerm().getName() == "SI")
                 or (kind == "pin" and item.getMTerm().getName().startswith("scan_in"))]
        if len(found) != 1:
            return None, f"chain {index} forks or stops after {total} elements ({len(found)} scan loads)"
        kind, item = found[0]
        if kind == "port":
            if item.getName() != f"scan_out[{index}]":
                return None, f"chain {index} ends on {item.getName()}"
            return {"flops": flops, "tiles": tiles, "length": total}, None
        inst = item.getInst()
        if item.getMTerm().getName() == "SI":
            flops.append(inst)
            total += 1
            net = flop_output(inst).getNet()
        else:
            chain = int(re.match(r"scan_in\[(\d+)\]", item.getMTerm().getName()).group(1))
            tiles.append(inst)
            total += tile_lengths.get(chain, 0)
            out = inst.findITerm(f"scan_out[{chain}]")
            net = out.getNet() if out else None
    return None, f"chain {index} does not end"


def check_scan(report, block, level, exclude, tile_lengths, spares=None):
    count = TARGETS[level]["chains"]
    chains, problems = [], []
    for index in range(count):
        chain, problem = trace_chain(block, index, tile_lengths)
        chains.append(chain)
        if problem:
            problems.append(problem)
    present = sum(1 for port in block.getBTerms() if re.match(r"^scan_in\[\d+\]$", port.getName()))
    report.figure("scan chains", f"{count - len(problems)} traced of {present} ports", count,
                  not problems and present == count)
    for text in problems:
        report.note(text)
    if problems:
        return

    lengths = [chain["length"] for chain in chains]
    balanced = lengths[:4]
    spread = max(balanced) - min(balanced)
    allowed = max(2, int(BALANCE_SHARE * max(balanced)))
    report.figure("chain balance (chains 0 to 3)", f"{' '.join(map(str, lengths))}", f"spread <= {allowed}",
                  spread <= allowed)
    if TARGETS[level]["tiles"]:
        passed = [len(chain["tiles"]) for chain in chains]
        report.figure("tiles on chains 0 to 3", " ".join(map(str, passed)), "8 8 8 8 0", passed == [8, 8, 8, 8, 0])

    # Clock domains, scan enable and the flops left out
    wanted = ["clk"] * 4 + ["ring_clk"] if TARGETS[level]["tiles"] else ["clk"] * 4
    on_chain = set()
    mixed = []
    for index, chain in enumerate(chains):
        for inst in chain["flops"]:
            on_chain.add(inst.getId())
            domain = clock_port(inst)
            if domain != wanted[index]:
                mixed.append(f"chain {index}: {inst.getName()} on {domain}")
    report.figure("chain clock domains", f"{len(mixed)} flops off their chain's clock", "0", not mixed)
    for text in mixed[:5]:
        report.note(text)

    loose = []
    for index, chain in enumerate(chains):
        for inst in chain["flops"]:
            source = driver_through_buffers(inst.findITerm("SE").getNet())
            if not isinstance(source, odb.dbBTerm) or source.getName() != "scan_en":
                loose.append(inst.getName())
    report.figure("scan enable", f"{len(loose)} flops not on scan_en", "0", not loose)

    first_stages, outside, spare_flops = [], [], []
    for inst in block.getInsts():
        if not FLOP.match(inst.getMaster().getName()):
            continue
        if spares and fnmatch.fnmatchcase(inst.getName(), spares):
            spare_flops.append(inst)
            continue
        if synchronizer_first_stage(inst):
            first_stages.append(inst)
        elif inst.getId() not in on_chain and not any(
                fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern) for pattern in exclude):
            outside.append(inst.getName())
    stitched = [inst.getName() for inst in first_stages if inst.getId() in on_chain]
    report.figure("synchronizer first stages on chains", f"{len(stitched)} of {len(first_stages)}", "0", not stitched)
    for name in stitched[:5]:
        report.note(name)
    report.figure("flops off the chains", f"{len(outside)} unexplained", "0", not outside)
    for name in outside[:5]:
        report.note(name)
    if spares:
        check_spare_flops(report, spare_flops, on_chain)


def check_spare_flops(report, flops, on_chain):
    """Spare flip-flops: off the chains, clocked by clk, data tied low."""
    report.figure("spare flip-flops", len(flops), "> 0", len(flops) > 0)
    wrong = []
    for inst in flops:
        data = inst.findITerm("D")
        source = driver_through_buffers(data.getNet() if data else None)
        if inst.getId() in on_chain:
            wrong.append(f"{inst.getName()} is on a chain")
        elif clock_port(inst) != "clk":
            wrong.append(f"{inst.getName()} is clocked by {clock_port(inst)}")
        elif not (isinstance(source, odb.dbITerm) and source.getInst().getMaster().getName().startswith("TIELO")):
            wrong.append(f"{inst.getName()} has its data pin untied")
    report.figure("spare flops on clk, tied, off chains", f"{len(wrong)} wrong", "0", not wrong)
    for text in wrong[:5]:
        report.note(text)


def spare_region(block, level):
    """The region that the spare groups spread over, found as the flow finds it."""
    if os.environ.get("SPARE_REGION", "").strip():
        try:
            region = [float(value) for value in os.environ["SPARE_REGION"].split()]
        except ValueError:
            return None
        return region if len(region) == 4 else None
    region = box_of(block, block.getCoreArea())
    copies = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            copies.setdefault(inst.getMaster().getName(), []).append(inst)
    repeated = [insts for insts in copies.values() if len(insts) > 1]
    if not repeated:
        return None if level != "tile" else region

    # The widest gap in the row of hardened blocks, over the core's height
    row = max(repeated, key=len)
    edges = sorted((microns(block, inst.getBBox().xMin()), microns(block, inst.getBBox().xMax())) for inst in row)
    widest = 0.0
    for west, east in zip(edges, edges[1:]):
        if east[0] - west[1] > widest:
            widest = east[0] - west[1]
            region[0], region[2] = west[1], east[0]
    return region if widest > 0 else None


def spare_grid(groups, region):
    """Rows, columns and least distance of the spare groups' grid."""
    width, height = region[2] - region[0], region[3] - region[1]
    rows = max(1, min(groups, math.floor(math.sqrt(groups * height / width) + 0.5)))
    columns = math.ceil(groups / rows)
    return rows, columns, min(width / columns, height / rows) / 2


def check_spare_spacing(report, block, level, pattern):
    """Centres of the spare groups at least half the grid's smaller pitch apart."""
    cells, unnamed = {}, []
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if not fnmatch.fnmatchcase(inst.getName(), pattern):
            continue
        match = re.search(r"_(\d+)_[A-Za-z0-9]+$", name)
        if match:
            cells.setdefault(int(match.group(1)), []).append(box_of(block, inst.getBBox()))
        else:
            unnamed.append(name)
    region = spare_region(block, level)
    if not cells or unnamed or region is None:
        found = "no region" if region is None else f"{len(cells)} groups, {len(unnamed)} cells without a group number"
        report.figure("spare group distance", found, "groups over the region", False)
        for name in unnamed[:5]:
            report.note(name)
        return

    rows, columns, least = spare_grid(len(cells), region)
    report.note(f"{len(cells)} spare groups, grid of {rows} rows by {columns} columns over "
                f"{' '.join(f'{value:.3f}' for value in region)} um")
    centres = {}
    for group, boxes in cells.items():
        centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                          (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    pairs = sorted((math.dist(centres[a], centres[b]), a, b)
                   for a, b in itertools.combinations(sorted(centres), 2))
    if not pairs:
        report.figure("spare group distance", "one group", f">= {least:.3f} um", True)
        return
    distance, first, second = pairs[0]
    close = [pair for pair in pairs if pair[0] < least]
    report.figure("spare group distance", f"{distance:.3f} um, groups {first} and {second}",
                  f">= {least:.3f} um", not close)
    for distance, first, second in close[:10]:
        report.note(f"groups {first} and {second} are {distance:.3f} um apart")


def synchronizer_first_stage(inst):
    """A flop fed from another clock's flop that drives one flop of its own clock, at most through one gate."""
    domain = clock_port(inst)
    loads = [(kind, item) for kind, item in sinks(flop_output(inst).getNet()) if not scan_load(kind, item)]
    if len(loads) != 1 or loads[0][0] != "pin":
        return False
    second = loads[0][1].getInst()
    if not FLOP.match(second.getMaster().getName()):
        # A reset gate may stand between the two stages
        output = second.getFirstOutput()
        loads = sinks(output.getNet()) if output else []
        if len(loads) != 1 or loads[0][0] != "pin":
            return False
        second = loads[0][1].getInst()
    if not FLOP.match(second.getMaster().getName()) or clock_port(second) != domain:
        return False
    nets = [inst.findITerm("D").getNet()]
    for _ in range(3):
        following = []
        for net in nets:
            source = driver_through_buffers(net)
            if not isinstance(source, odb.dbITerm):
                continue
            cell = source.getInst()
            if FLOP.match(cell.getMaster().getName()):
                if clock_port(cell) != domain:
                    return True
                continue
            following += [iterm.getNet() for iterm in cell.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        nets = following
    return False


def check_layers(report, block, level, settings, lefs):
    top_layer = TARGETS[level]["top_layer"]
    allowed = LAYERS[:LAYERS.index(top_layer) + 1]
    for kind, low, high in (("signal", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"),
                            ("clock", "MIN_CLK_ROUTING_LAYER", "MAX_ROUTING_LAYER")):
        if low not in settings or high not in settings:
            report.figure(f"{kind} layers of the flow", "not set", f"within M1-{top_layer}", False)
            continue
        layers = layer_range(settings[low], settings[high])
        wanted = layers[-1] == top_layer if kind == "signal" else True
        report.figure(f"{kind} layers of the flow", f"{layers[0]}-{layers[-1]}", f"within M1-{top_layer}",
                      set(layers) <= set(allowed) and wanted)

    # Signal wires within the range, and M8 and M9 for supplies only
    high = set()
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        wire = net.getWire()
        if wire is not None and not supply:
            for shape in _wire_layers(wire):
                if shape not in allowed:
                    high.add(f"{net.getName()} on {shape}")
        if not supply:
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() not in allowed:
                        high.add(f"{net.getName()} on {layer.getName()}")
    report.figure("signal wires above top layer", len(high), "0", not high)
    for text in sorted(high)[:5]:
        report.note(text)

    for lef in lefs:
        used = set()
        with open(lef) as file:
            for line in file:
                match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
                if match:
                    used.add(match.group(1))
        beyond = sorted(layer for layer in used if layer in LAYERS and layer not in LAYERS[:LAYERS.index("M5") + 1])
        if level != "tile" and os.path.basename(lef).startswith("eps_tile"):
            report.figure("tile view layers", " ".join(beyond) or "M1-M5 only", "within M1-M5", not beyond)


def _wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())


def tile_chain_lengths(arguments):
    """Chain lengths of the placed tile, which the top's chains pass through."""
    if not arguments.tile_def:
        return None
    inner = argparse.Namespace(**vars(arguments))
    inner.def_file = arguments.tile_def
    inner.lef = []
    _, block = load(inner)
    lengths = {}
    for index in range(TARGETS["tile"]["chains"]):
        chain, problem = trace_chain(block, index, {})
        if problem:
            return None
        lengths[index] = chain["length"]
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed level")
    parser.add_argument("--level", choices=("top", "tile", "top_2x4"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the tile's view")
    parser.add_argument("--netlist", help="the synthesized netlist, which names the kept modules")
    parser.add_argument("--tile-def", help="the placed tile, for the top's chain lengths")
    parser.add_argument("--spares", help="name pattern of the spare cells, spare_<group>_<kind>")
    arguments = parser.parse_args()

    report = Report()
    settings = flow_settings()
    for path in [arguments.def_file, *filter(None, [arguments.netlist]), *arguments.lef]:
        if not os.path.exists(path):
            sys.exit(f"FAIL  missing {path}")
    _, block = load(arguments)
    print(f"{arguments.level}: {arguments.def_file}")

    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "eps_tile"]
    if arguments.level == "top_2x4":
        die, central, grid = check_outline_2x4(report, block, tiles)
        if central is None:
            report.figure("central column", "not found", "between columns 1 and 2", False)
        else:
            check_utilization(report, block, arguments.level, die, central)
            check_macros(report, block, arguments.level, settings, die, central, tiles, grid["rows"])
            check_sram_sides(report, block, central)
            check_pins_2x4(report, block, die, central, grid)
    else:
        die, central = check_outline(report, block, arguments.level, tiles)
        if arguments.level == "top" and central is None:
            report.figure("central region", "not found", "between tiles 3 and 4", False)
        else:
            check_utilization(report, block, arguments.level, die, central)
            check_macros(report, block, arguments.level, settings, die, central, tiles)
            check_pins(report, block, arguments.level, die, central, tiles)

    tile_lengths = {}
    if arguments.level != "tile":
        tile_lengths = tile_chain_lengths(arguments)
        if tile_lengths is None:
            report.figure("tile chain lengths", "not traced", "from --tile-def", False)
            tile_lengths = {}
        else:
            report.note(f"tile chains {' '.join(str(tile_lengths[i]) for i in sorted(tile_lengths))} flops")
    check_scan(report, block, arguments.level, excluded_patterns(settings, arguments.netlist), tile_lengths,
               arguments.spares)
    if arguments.spares:
        if arguments.level == "top_2x4":
            if central is None:
                report.figure("spare region", "no column", "the central column", False)
            else:
                check_spare_region_2x4(report, block, central)
        check_spare_spacing(report, block, arguments.level, arguments.spares)
    check_layers(report, block, arguments.level, settings, arguments.lef)

    print(f"{'FAIL' if report.misses else 'PASS'}  {report.misses} miss(es)")
    sys.exit(1 if report.misses else 0)


main()
