"""Read-back of the hand-off LEFs with the kit's LEFs: pins by edge, supply pins, obstructions."""

import argparse
import re
import sys
import tomllib

import odb

LAYERS = [f"M{level}" for level in range(1, 10)]
EDGE_TOLERANCE = 0.001
CLOCK_OFFSET_MAX = 2.0
LANE_OFFSET_MAX = 0.05

# Tile origins at the top (specification, section Outline)
TILE_WIDTH = 53.568
TILE_ORIGINS = [2.16 + 55.728 * index for index in range(4)] + [285.12 + 55.728 * index for index in range(4)]


# Pins by edge (specification, section Floorplan)
EDGES = {
    "eps_top": [
        ("descriptor link and rst_n", "north", r"desc_\w+(\[\d+\])?|rst_n"),
        ("ring and scan", "north", r"ring_\w+(\[\d+\])?|scan_\w+(\[\d+\])?"),
        ("DAC bus and clk", "south", r"dac_data\[\d+\]|clk"),
    ],
    "eps_tile": [
        ("broadcast, rst_n, tile_index, scan_en", "north",
         r"rst_n|tile_index\[\d+\]|edge_\w+(\[\d+\])?|load_\w+(\[\d+\])?|scan_en"),
        ("DAC lanes and clk", "south", r"dac_lanes\[\d+\]|clk"),
    ],
}
SUPPLY_LAYER = {"eps_top": "M9", "eps_tile": "M5"}


class Report:
    def __init__(self):
        self.misses = 0

    def line(self, name, value, target, passed):
        if not passed:
            self.misses += 1
        print(f"{name:<44} {value:<30} {target:<24} {'PASS' if passed else 'FAIL'}")

    @staticmethod
    def note(text):
        print(f"  note: {text}")


def microns(master, box):
    dbu = master.getDb().getTech().getDbUnitsPerMicron()
    return tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def pins_of(master):
    """{name: (sigtype, [(layer, box)])} of every pin, boxes in microns."""
    pins = {}
    for mterm in master.getMTerms():
        shapes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                shapes.append((box.getTechLayer().getName(), microns(master, box)))
        pins[mterm.getName()] = (mterm.getSigType(), shapes, len(mterm.getMPins()))
    return pins


def edge_of(shapes, width, height):
    boxes = [box for _, box in shapes]
    if not boxes:
        return "none", None
    x = (boxes[0][0] + boxes[0][2]) / 2
    if any(abs(box[3] - height) < EDGE_TOLERANCE for box in boxes):
        return "north", x
    if any(abs(box[1]) < EDGE_TOLERANCE for box in boxes):
        return "south", x
    if any(abs(box[0]) < EDGE_TOLERANCE for box in boxes):
        return "west", x
    if any(abs(box[2] - width) < EDGE_TOLERANCE for box in boxes):
        return "east", x
    return "inside", x


def area(boxes):
    """Area covered by boxes, overlaps counted once, by columns between edges."""
    edges = sorted({value for box in boxes for value in (box[0], box[2])})
    total = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += covered * (right - left)
    return total


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and \
        min(first[3], second[3]) - max(first[1], second[1]) > 1e-6


def netlist_ports(path, design):
    """Port names of a module in a netlist, bus bits expanded."""
    text = open(path).read()
    match = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no module {design} in {path}")
    ports = set()
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in (item.strip() for item in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


def check_block(report, master, netlist, feed_points):
    design = master.getName()
    dbu = master.getDb().getTech().getDbUnitsPerMicron()
    width, height = master.getWidth() / dbu, master.getHeight() / dbu
    pins = pins_of(master)
    print(f"\n{design}: {width:.3f} x {height:.3f} um, {len(pins)} pins")

    # Signal pins against the netlist's ports
    signals = {name for name, (kind, _, _) in pins.items() if kind not in ("POWER", "GROUND")}
    ports = netlist_ports(netlist, design)
    report.line(f"{design} signal pins = netlist ports", f"{len(signals)} pins, {len(ports)} ports",
                "same names", signals == ports)
    for name in sorted(ports - signals)[:5]:
        report.note(f"no pin for port {name}")
    for name in sorted(signals - ports)[:5]:
        report.note(f"pin {name} is no port")

    # Edges
    placed = {name: edge_of(pins[name][1], width, height) for name in signals}
    counts = {}
    for name, (edge, _) in placed.items():
        counts[edge] = counts.get(edge, 0) + 1
    print("  pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
    layers = {layer for name in signals for layer, _ in pins[name][1]}
    print(f"  signal pin layers: {' '.join(sorted(layers))}")
    checked = set()
    for label, side, pattern in EDGES[design]:
        names = sorted(name for name in signals if re.fullmatch(pattern, name))
        checked.update(names)
        wrong = [name for name in names if placed[name][0] != side]
        report.line(f"{design} {label}", f"{len(names) - len(wrong)} of {len(names)} {side}",
                     f"all {side}", names and not wrong)
        for name in wrong[:5]:
            report.note(f"{name} on the {placed[name][0]} edge")
    for name in sorted(signals - checked):
        report.note(f"{name} on the {placed[name][0]} edge, which the check does not fix")
    edge, x = placed.get("clk", ("none", None))
    offset = abs(x - width / 2) if x is not None else float("inf")
    report.line(f"{design} clk from middle of south edge", f"{offset:.3f} um", f"<= {CLOCK_OFFSET_MAX} um",
                edge == "south" and offset <= CLOCK_OFFSET_MAX)

    # Supply pins
    supply = SUPPLY_LAYER[design]
    for net, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        entry = pins.get(net)
        shapes = entry[1] if entry else []
        layers = sorted({layer for layer, _ in shapes})
        report.line(f"{design} {net} pin", f"{kind.lower() if entry else 'none'}, {len(shapes)} shapes on {' '.join(layers) or '-'}",
                    f"{kind.lower()}, on {supply} only", bool(entry) and entry[0] == kind and layers == [supply])
        if feed_points is not None:
            points = feed_points[net]
            outside = [point for point in points
                       if not any(box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]
                                  for layer, box in shapes if layer == point[0])]
            empty = [box for layer, box in shapes
                     if not any(box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3] for point in points)]
            report.line(f"{design} {net} feed points in its pin", f"{len(points) - len(outside)} of {len(points)}",
                        "all", points and not outside)
            report.line(f"{design} {net} pin shapes with a feed point", f"{len(shapes) - len(empty)} of {len(shapes)}",
                        "all", shapes and not empty)
            print(f"  {net}: {entry[2] if entry else 0} ports (pads)")

    # Obstructions
    obstructions = {}
    for box in master.getObstructions():
        obstructions.setdefault(box.getTechLayer().getName(), []).append(microns(master, box))
    top = LAYERS.index(supply)
    wanted = LAYERS[:top + 1]
    report.line(f"{design} obstruction layers", " ".join(sorted(obstructions, key=lambda name: (len(name), name))),
                f"{wanted[0]} to {wanted[-1]}", sorted(obstructions) == sorted(wanted))
    die = width * height
    pin_boxes = {layer: [box for net in ("VDD", "VSS") if net in pins for shape_layer, box in pins[net][1]
                         if shape_layer == layer] for layer in wanted}
    for layer in wanted:
        boxes = obstructions.get(layer, [])
        covered = area(boxes)
        if design == "eps_top":
            holes = pin_boxes[layer]
            open_area = area(holes)
            blocked = [hole for hole in holes if any(overlap(hole, box) for box in boxes)]
            passed = abs(covered + open_area - die) < 1e-3 and not blocked
            report.line(f"{design} {layer} obstruction", f"{covered:.3f} + {open_area:.3f} pins um2",
                        f"die {die:.3f} um2", passed)
        else:
            report.line(f"{design} {layer} obstruction", f"{covered:.3f} um2", f"die {die:.3f} um2",
                        abs(covered - die) < 1e-3)
    return placed, pins


def check_lanes(report, top_placed, tile_pins, tile_width, tile_height, origins, outline_width):
    """dac_data bits 28t to 28t + 27 straight under tile t's dac_lanes pins."""
    worst, misses = 0.0, []
    for bit in range(224):
        tile, lane = divmod(bit, 28)
        name = f"dac_data[{bit}]"
        lane_pin = tile_pins.get(f"dac_lanes[{lane}]")
        if name not in top_placed or lane_pin is None:
            misses.append(f"{name} or its lane pin is missing")
            continue
        edge, x = top_placed[name]
        lane_edge, lane_x = edge_of(lane_pin[1], tile_width, tile_height)
        offset = abs(origins[tile] + lane_x - x)
        under = origins[tile] <= x <= origins[tile] + outline_width
        worst = max(worst, offset)
        if edge != "south" or lane_edge != "south" or offset > LANE_OFFSET_MAX or not under:
            misses.append(f"{name} at x {x:.3f}, lane {lane} of tile {tile} at {origins[tile] + lane_x:.3f}")
    report.line("dac_data bits 28t..28t+27 under tile t's lanes", f"{224 - len(misses)} of 224, worst {worst:.3f} um",
                f"offset <= {LANE_OFFSET_MAX} um", not misses)
    for text in misses[:5]:
        report.note(text)


def check_column_lanes(report, top_placed, tile_pins, origins, outline_width):
    """dac_data bits of the tiles that share a column in bus order under it, spread evenly over its width."""
    lanes = sum(1 for name in tile_pins if re.fullmatch(r"dac_lanes\[\d+\]", name))
    columns = {}
    for tile, x in enumerate(origins):
        columns.setdefault(x, []).append(tile)
    worst, misses, total = 0.0, [], 0
    for column, west in enumerate(sorted(columns)):
        bits = [lanes * tile + lane for tile in columns[west] for lane in range(lanes)]
        spacing = outline_width / max(len(bits), 1)
        for index, bit in enumerate(bits):
            total += 1
            name = f"dac_data[{bit}]"
            place = west + (index + 0.5) * spacing
            if name not in top_placed:
                misses.append(f"{name} is missing")
                continue
            edge, x = top_placed[name]
            offset = abs(x - place)
            worst = max(worst, offset)
            if edge != "south" or offset > LANE_OFFSET_MAX:
                misses.append(f"{name} at x {x:.3f} on the {edge} edge, its place under column {column} at {place:.3f}")
    per_column = lanes * max(len(tiles) for tiles in columns.values())
    report.line(f"dac_data bits {per_column}c..{per_column}c+{per_column - 1} in bus order under column c",
                f"{total - len(misses)} of {total}, worst {worst:.3f} um", f"offset <= {LANE_OFFSET_MAX} um",
                total > 0 and not misses)
    for text in misses[:5]:
        report.note(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-lef", nargs="+", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--power", required=True, help="sign-off configuration with the supply feed points")
    parser.add_argument("--tile-origins", nargs=8, type=float, default=TILE_ORIGINS, help="x of each tile in the top, in um")
    parser.add_argument("--tile-width", type=float, default=TILE_WIDTH, help="width of the tile, in um")
    parser.add_argument("--lanes-under-columns", action="store_true",
                        help="tiles with the same x form a column, and the DAC ports of its tiles lie under it in "
                             "bus order, spread evenly over its width (tiles in rows)")
    arguments = parser.parse_args(sys.argv[1:])

    db = odb.dbDatabase.create()
    for lef in arguments.kit_lef:
        odb.read_lef(db, lef)
    odb.read_lef(db, arguments.tile_lef)
    odb.read_lef(db, arguments.top_lef)
    tile, top = db.findMaster("eps_tile"), db.findMaster("eps_top")
    if tile is None or top is None:
        raise SystemExit("the hand-off LEFs hold no eps_tile or no eps_top")

    with open(arguments.power, "rb") as file:
        sources = tomllib.load(file)["power"]["sources"]
    feed_points = {net: [tuple(point) for point in sources[net]] for net in ("VDD", "VSS")}

    report = Report()
    print(f"{'LEF check':<44} {'found':<30} {'target':<24} result")
    tile_placed, tile_pins = check_block(report, tile, arguments.tile_netlist, None)
    top_placed, _ = check_block(report, top, arguments.top_netlist, feed_points)
    dbu = db.getTech().getDbUnitsPerMicron()
    if arguments.lanes_under_columns:
        check_column_lanes(report, top_placed, tile_pins, arguments.tile_origins, arguments.tile_width)
    else:
        check_lanes(report, top_placed, tile_pins, tile.getWidth() / dbu, tile.getHeight() / dbu,
                    arguments.tile_origins, arguments.tile_width)
    print(f"\nLEF read-back: {report.misses} failed")
    sys.exit(1 if report.misses else 0)


main()
