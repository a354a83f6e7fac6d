#!/usr/bin/env python3
"""Scratch DEF in which only an ECO's changed nets are left to route, every other net held as special wiring."""
import argparse
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
JOIN_SUFFIX = "__eco_join"
# A join pin stops this many tracks short of each end of the wire that it
# stands on, so that it keeps clear of the held vias there.
JOIN_CLEARANCE_TRACKS = 3


class DefError(Exception):
    pass


# Technology

class Tech:
    def __init__(self, paths):
        self.layers = []
        self.kinds = {}
        self.widths = {}
        self.pitches = {}
        self.vias = {}
        for path in paths:
            self.read(path)
        self.routing = [layer for layer in self.layers if self.kinds.get(layer) == "ROUTING"]
        if not self.routing:
            raise DefError("no routing layers in the LEF files")

    def read(self, path):
        with open(path) as lef:
            text = re.sub(r'"[^"]*"', '""', lef.read())
        block = None
        via = None
        for line in text.splitlines():
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if block is None and via is None:
                if words[0] == "LAYER" and len(words) > 1:
                    block = words[1]
                    if block not in self.layers:
                        self.layers.append(block)
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    self.vias[via] = []
                elif words[0] in ("VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                    block = "#" + words[1]
                elif words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                    block = "#" + words[0]
            elif via is not None:
                if words[0] == "END" and words[1:2] == [via]:
                    via = None
                elif words[0] == "LAYER":
                    self.vias[via].append(words[1].rstrip(";"))
            elif words[0] == "END" and words[1:2] == [block.lstrip("#")]:
                block = None
            elif block.startswith("#"):
                continue
            elif words[0] == "TYPE":
                self.kinds[block] = words[1].rstrip(";")
            elif words[0] in ("WIDTH", "PITCH") and len(words) > 1:
                table = self.widths if words[0] == "WIDTH" else self.pitches
                table.setdefault(block, float(words[1].rstrip(";")))

    def above(self, top):
        """Routing layers above top, and the cut layers between them."""
        if top not in self.routing:
            raise DefError(f"{top} is not a routing layer")
        higher = self.routing[self.routing.index(top) + 1:]
        if not higher:
            return []
        return [layer for layer in self.layers[self.layers.index(higher[0]):]
                if self.kinds.get(layer) in ("ROUTING", "CUT")]


# DEF text

class Def:
    """A DEF as lines, with the spans of its sections and statements."""

    def __init__(self, path):
        with open(path) as stream:
            self.lines = stream.readlines()
        self.path = path
        self.sections = {}
        self.units = None
        name = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if name is None and words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS",
                                              "NONDEFAULTRULES", "BLOCKAGES"):
                name = words[0]
                start = number
            elif name is not None and words[:2] == ["END", name]:
                self.sections[name] = (start, number)
                name = None
            elif name is None and words[0] == "UNITS":
                self.units = int(words[3])
        if name is not None:
            raise DefError(f"{path}: section {name} has no END")
        for needed in ("NETS", "SPECIALNETS", "COMPONENTS", "PINS"):
            if needed not in self.sections:
                raise DefError(f"{path}: no {needed} section")
        if self.units is None:
            raise DefError(f"{path}: no UNITS")

    def statements(self, section):
        """(first line, end line, words) of each statement of a section."""
        if section not in self.sections:
            return []
        start, end = self.sections[section]
        found = []
        first = None
        words = []
        for number in range(start + 1, end):
            line_words = self.lines[number].split()
            if not line_words:
                continue
            if first is None:
                if line_words[0] != "-":
                    raise DefError(f"{self.path}:{number + 1}: statement expected in {section}")
                first = number
            words.extend(line_words)
            if words[-1] == ";":
                words.pop()
            elif words[-1].endswith(";") and not words[-1].endswith("\\;"):
                words[-1] = words[-1][:-1]
            else:
                continue
            found.append((first, number + 1, words))
            first = None
            words = []
        if first is not None:
            raise DefError(f"{self.path}:{first + 1}: statement without ';' in {section}")
        return found


def split_net(words, path):
    """Name, connection words, option groups and wiring groups of a regular net."""
    name = words[1]
    index = 2
    while index < len(words) and words[index] != "+":
        index += 1
    connections = words[2:index]
    options = []
    wiring = []
    while index < len(words):
        end = index + 1
        while end < len(words) and words[end] != "+":
            end += 1
        group = words[index:end]
        if len(group) < 2:
            raise DefError(f"{path}: net {name}: empty option")
        if group[1] in WIRING_STARTS:
            wiring.append(group)
        elif group[1] in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP", "FIXEDBUMP"):
            options.append(group)
        else:
            raise DefError(f"{path}: net {name}: option + {group[1]} is not handled")
        index = end
    return name, connections, options, wiring


def terminals(connections, name):
    pairs = set()
    index = 0
    while index < len(connections):
        if connections[index] == "MUSTJOIN":
            raise DefError(f"net {name}: MUSTJOIN is not handled")
        if connections[index] != "(" or ")" not in connections[index:]:
            raise DefError(f"net {name}: connection expected, {connections[index]!r} found")
        end = connections.index(")", index)
        pairs.add(tuple(connections[index + 1:end]))
        index = end + 1
    return pairs


def connection_words(pairs):
    return " ".join(f"( {' '.join(pair)} )" for pair in sorted(pairs))


# Regular wiring as shapes

class Shape:
    def __init__(self, kind, layer, rect, text, taper=False, point=None):
        self.kind = kind
        self.layer = layer
        self.rect = rect
        self.text = text
        self.taper = taper
        self.point = point


def def_vias(document, tech):
    vias = {name: [layer for layer in layers if layer in tech.routing] for name, layers in tech.vias.items()}
    for _, _, words in document.statements("VIAS"):
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.extend(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                layers.append(words[index + 1])
        vias[words[1]] = [layer for layer in dict.fromkeys(layers) if layer in tech.routing]
    return vias


def ndr_rules(document):
    rules = {}
    for _, _, words in document.statements("NONDEFAULTRULES"):
        layers = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2:index + 3] == ["WIDTH"]:
                spacing = int(words[index + 5]) if words[index + 4:index + 5] == ["SPACING"] else None
                layers[words[index + 1]] = (int(words[index + 3]), spacing)
        rules[words[1]] = layers
    return rules


def wiring_shapes(name, wiring, ndr, tech, vias, units):
    """Each wire, patch and via of a regular net, with its special wiring text."""
    shapes = []
    for group in wiring:
        words = group[2:]
        index = 0
        while index < len(words):
            if words[index] == "NEW":
                index += 1
            layer = words[index]
            index += 1
            taper = False
            if index < len(words) and words[index] == "TAPER":
                taper = True
                index += 1
            elif index < len(words) and words[index] in ("TAPERRULE", "STYLE", "MASK"):
                raise DefError(f"net {name}: {words[index]} is not handled")
            if layer not in tech.widths:
                raise DefError(f"net {name}: no width for layer {layer}")
            width = round(tech.widths[layer] * units)
            if ndr and not taper and layer in ndr:
                width = ndr[layer][0]
            last = None
            while index < len(words) and words[index] != "NEW":
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    index = end + 1
                    if len(values) not in (2, 3) or (last is None and "*" in values):
                        raise DefError(f"net {name}: bad point ( {' '.join(values)} )")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    point = (x, y, int(values[2]) if len(values) == 3 else width // 2)
                    if last is not None:
                        shapes.append(segment(name, layer, width, last, point, taper))
                    last = point
                elif word == "RECT":
                    if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                        raise DefError(f"net {name}: bad RECT")
                    box = [int(value) for value in words[index + 2:index + 6]]
                    index += 7
                    rect = (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])
                    shapes.append(Shape("rect", layer, rect, f"+ RECT {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )", taper))
                elif word in ("VIRTUAL", "MASK"):
                    raise DefError(f"net {name}: {word} is not handled")
                else:
                    if word not in vias or last is None:
                        raise DefError(f"net {name}: unknown via or word {word!r}")
                    index += 1
                    orient = ""
                    if index < len(words) and words[index] in ORIENTS:
                        orient = " " + words[index]
                        index += 1
                    shapes.append(Shape("via", layer, None, f"{layer} 0 ( {last[0]} {last[1]} ) {word}{orient}",
                                        point=(last[0], last[1], word)))
                    others = [other for other in vias[word] if other != layer]
                    if len(others) != 1:
                        raise DefError(f"net {name}: via {word} does not leave layer {layer}")
                    layer = others[0]
                    width = round(tech.widths[layer] * units)
                    if ndr and not taper and layer in ndr:
                        width = ndr[layer][0]
                    last = (last[0], last[1], width // 2)
    return shapes


def segment(name, layer, width, start, end, taper):
    """A regular wire as a special one: the ends carry the regular extension."""
    (x1, y1, e1), (x2, y2, e2) = start, end
    half = width // 2
    if y1 == y2 and x1 != x2:
        if x1 > x2:
            (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
        rect = (x1 - e1, y1 - half, x2 + e2, y1 + width - half)
        return Shape("wire", layer, rect, f"{layer} {width} ( {x1 - e1} {y1} ) ( {x2 + e2} {y1} )", taper,
                     point=((x1, y1), (x2, y2)))
    if x1 == x2 and y1 != y2:
        if y1 > y2:
            (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
        rect = (x1 - half, y1 - e1, x1 + width - half, y2 + e2)
        return Shape("wire", layer, rect, f"{layer} {width} ( {x1} {y1 - e1} ) ( {x1} {y2 + e2} )", taper,
                     point=((x1, y1), (x2, y2)))
    raise DefError(f"net {name}: ( {x1} {y1} ) ( {x2} {y2} ) is no horizontal or vertical wire")


def special_statement(name, pairs, use, shapes):
    lines = [f"    - {name} {connection_words(pairs)} {' '.join(use)}".rstrip() + "\n"]
    paths = [shape.text for shape in shapes if shape.kind != "rect"]
    for index, path in enumerate(paths):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {path}\n")
    lines += [f"      {shape.text}\n" for shape in shapes if shape.kind == "rect"]
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return "".join(lines)


# Joins
# A changed net that only gained pins, and whose wiring reaches a frozen
# layer, keeps all its wiring. The stretch of wire nearest its new pins
# becomes a block pin of a stand-in net that holds the new pins, and only
# that stand-in is routed.

def distance(rect, point):
    dx = max(rect[0] - point[0], 0, point[0] - rect[2])
    dy = max(rect[1] - point[1], 0, point[1] - rect[3])
    return dx + dy


def rect_gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return max(dx, dy)


def join_pin(name, shapes, targets, layers, tech, vias, units):
    best = None
    for shape in shapes:
        if shape.kind != "wire" or shape.layer not in layers:
            continue
        clearance = round(JOIN_CLEARANCE_TRACKS * tech.pitches.get(shape.layer, 0) * units)
        (x1, y1), (x2, y2) = shape.point
        x0, y0, x3, y3 = shape.rect
        if y1 == y2:
            pin = (x1 + clearance, y0, x2 - clearance, y3)
        else:
            pin = (x0, y1 + clearance, x3, y2 - clearance)
        if pin[2] - pin[0] <= 0 or pin[3] - pin[1] <= 0 or max(pin[2] - pin[0], pin[3] - pin[1]) < clearance:
            continue
        crowded = False
        for other in shapes:
            if other is shape:
                continue
            if other.kind == "via":
                if shape.layer in vias[other.point[2]] and distance(pin, other.point[:2]) < clearance:
                    crowded = True
            elif other.layer == shape.layer and rect_gap(pin, other.rect) < clearance // 2:
                crowded = True
        if crowded:
            continue
        score = sum(distance(pin, target) for target in targets)
        if best is None or score < best[0]:
            best = (score, shape, pin)
    if best is None:
        raise DefError(f"net {name}: no straight wire on {'-'.join([layers[0], layers[-1]])} "
                       "long enough to join its new pins to")
    return best[1], best[2]


def join_pin_statement(name, layer, rect):
    x = (rect[0] + rect[2]) // 2
    y = (rect[1] + rect[3]) // 2
    return (f"    - {name} + NET {name} + DIRECTION INOUT + USE SIGNAL\n"
            f"      + LAYER {layer} ( {rect[0] - x} {rect[1] - y} ) ( {rect[2] - x} {rect[3] - y} )\n"
            f"      + FIXED ( {x} {y} ) N ;\n")


# Scratch DEF

def hold(arguments):
    tech = Tech(arguments.lef)
    document = Def(arguments.edited)
    units = document.units
    vias = def_vias(document, tech)
    rules = ndr_rules(document)
    changed = read_names(arguments.nets)
    frozen = set(tech.above(arguments.top))
    bottom = tech.routing.index(arguments.bottom)
    route_layers = tech.routing[bottom:tech.routing.index(arguments.top) + 1]

    start_terminals = {}
    for _, _, words in Def(arguments.start).statements("NETS"):
        if words[1] in changed:
            start_terminals[words[1]] = terminals(split_net(words, arguments.start)[1], words[1])
    places = {}
    for _, _, words in document.statements("COMPONENTS"):
        if "(" in words:
            at = words.index("(")
            places[words[1]] = (int(words[at + 1]), int(words[at + 2]))

    held = []
    routed = []
    pins = []
    joins = []
    blockages = []
    seen = set()
    for _, _, words in document.statements("NETS"):
        name, connections, options, wiring = split_net(words, document.path)
        seen.add(name)
        ndr = None
        use = []
        for group in options:
            if group[1] == "NONDEFAULTRULE":
                if group[2] not in rules:
                    raise DefError(f"net {name}: unknown rule {group[2]}")
                ndr = rules[group[2]]
            elif group[1] == "USE":
                use = group
        pairs = terminals(connections, name)
        shapes = wiring_shapes(name, wiring, ndr, tech, vias, units)
        options_text = " ".join(word for group in options for word in group)

        if name not in changed:
            held.append(special_statement(name, pairs, use, shapes))
            blockages += ndr_blockages(shapes, ndr)
            continue

        reached = {shape.layer for shape in shapes}
        reached |= {layer for shape in shapes if shape.kind == "via" for layer in vias[shape.point[2]]}
        if not reached & frozen:
            routed.append(f"    - {name} {connection_words(pairs)} {options_text} ;\n")
            print(f"to route: {name}")
            continue

        lost = start_terminals.get(name, set()) - pairs
        gained = pairs - start_terminals.get(name, set())
        if name not in start_terminals or lost:
            raise DefError(f"net {name} has wire on {' '.join(sorted(reached & frozen))} and lost "
                           f"{len(lost)} of its pins: it cannot be routed again without a change there")
        if not gained:
            held.append(special_statement(name, pairs, use, shapes))
            print(f"hold: {name}, whose pins did not change")
            continue
        targets = []
        for pair in gained:
            if pair[0] not in places:
                raise DefError(f"net {name}: new pin {' '.join(pair)} is not on a placed cell")
            targets.append(places[pair[0]])
        stretch, pin = join_pin(name, shapes, targets, route_layers, tech, vias, units)
        stand_in = name + JOIN_SUFFIX
        held.append(special_statement(name, pairs - gained, use, [shape for shape in shapes if shape is not stretch]))
        blockages += ndr_blockages(shapes, ndr)
        routed.append(f"    - {stand_in} {connection_words(gained | {('PIN', stand_in)})} {' '.join(use)} ;\n")
        pins.append(join_pin_statement(stand_in, stretch.layer, pin))
        joins.append(f"{stand_in} {stretch.layer} {' '.join(str(value) for value in pin)}\n")
        print(f"join: {name} keeps its wiring, new pins to {stretch.layer} at "
              f"( {(pin[0] + pin[2]) / units / 2:.3f} {(pin[1] + pin[3]) / units / 2:.3f} )")

    missing = sorted(changed - seen)
    if missing:
        raise DefError(f"changed nets not in {document.path}: {' '.join(missing[:10])}")

    write_scratch(arguments.scratch, document, held, routed, pins, blockages)
    with open(arguments.joins, "w") as stream:
        stream.writelines(joins)
    print(f"hold: {len(held)} nets as special wiring, {len(routed)} nets to route, {len(blockages)} "
          f"blockages for non-default spacing, in {arguments.scratch}")


def ndr_blockages(shapes, ndr):
    """Blockages that keep new wires at a held net's non-default spacing.

    Special wiring has no rule of its own, so each wire that keeps its rule
    gets a blockage of its own size with the rule's spacing.
    """
    if not ndr:
        return []
    found = []
    for shape in shapes:
        if shape.kind != "via" and not shape.taper and shape.layer in ndr and ndr[shape.layer][1]:
            rect = shape.rect
            found.append(f"    - LAYER {shape.layer} + SPACING {ndr[shape.layer][1]} "
                         f"RECT ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} ) ;\n")
    return found


def write_scratch(path, document, held, routed, pins, blockages):
    lines = document.lines
    replaced = {}

    def section(name, added, replace_body=False):
        start, end = document.sections[name]
        count = len(document.statements(name))
        body = [] if replace_body else lines[start + 1:end]
        replaced[start] = (end, [f"{name} {len(added) if replace_body else count + len(added)} ;\n"] + body + added)

    section("PINS", pins)
    section("SPECIALNETS", held)
    section("NETS", routed, replace_body=True)
    if blockages and "BLOCKAGES" in document.sections:
        section("BLOCKAGES", blockages)
    output = []
    number = 0
    while number < len(lines):
        if blockages and "BLOCKAGES" not in document.sections and number == document.sections["SPECIALNETS"][0]:
            output += [f"BLOCKAGES {len(blockages)} ;\n"] + blockages + ["END BLOCKAGES\n"]
        if number in replaced:
            end, text = replaced[number]
            output += text
            number = end
        output.append(lines[number])
        number += 1
    with open(path, "w") as stream:
        stream.writelines(output)


def read_names(path):
    names = set()
    with open(path) as stream:
        for line in stream:
            names.update(line.split("#", 1)[0].split())
    if not names:
        raise DefError(f"{path} names no net")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, repeatable")
    parser.add_argument("--nets", required=True, help="file of the changed nets")
    parser.add_argument("--start", required=True, help="DEF before the edit, for the pins that each net had")
    parser.add_argument("--bottom", required=True, help="lowest routing layer of the changed nets")
    parser.add_argument("--top", required=True, help="highest routing layer of the changed nets")
    parser.add_argument("--joins", required=True, help="file to write each stand-in's join pin to")
    parser.add_argument("edited", help="DEF of the edited design")
    parser.add_argument("scratch", help="DEF to write")
    arguments = parser.parse_args()
    try:
        hold(arguments)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"def_special_nets: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
