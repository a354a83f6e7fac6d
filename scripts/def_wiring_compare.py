#!/usr/bin/env python3
"""Wiring of two DEFs of one design, compared net by net and layer by layer."""
import argparse
import re
import sys
from collections import Counter, defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


class DefError(Exception):
    pass


# Technology

def read_lef_layers(paths):
    layers = []
    kinds = {}
    vias = {}
    for path in paths:
        block = None
        via = None
        with open(path) as lef:
            text = re.sub(r'"[^"]*"', '""', lef.read())
        for line in text.splitlines():
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if block is None and via is None:
                if words[0] == "LAYER" and len(words) > 1:
                    block = words[1]
                    if block not in kinds:
                        layers.append(block)
                        kinds[block] = None
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    vias[via] = []
                elif words[0] in ("VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                    block = "#" + words[1]
                elif words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                    block = "#" + words[0]
            elif via is not None:
                if words[0] == "END" and words[1:2] == [via]:
                    via = None
                elif words[0] == "LAYER":
                    vias[via].append(words[1].rstrip(";"))
            elif words[0] == "END" and words[1:2] == [block.lstrip("#")]:
                block = None
            elif not block.startswith("#") and words[0] == "TYPE":
                kinds[block] = words[1].rstrip(";")
    if not layers:
        raise DefError("no layers in the LEF files")
    return layers, kinds, vias


# DEF reader

def def_sections(path):
    sections = {}
    name = None
    body = []
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 2)
            if not words:
                continue
            if name is None:
                if words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS"):
                    name = words[0]
                    body = []
                elif words[0] == "DESIGN":
                    sections["DESIGN"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1].strip() == name:
                sections[name] = body
                name = None
            else:
                body.append(line)
    if name is not None:
        raise DefError(f"{path}: section {name} has no END")
    for needed in ("NETS", "SPECIALNETS"):
        if needed not in sections:
            raise DefError(f"{path}: no {needed} section")
    return sections


def statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            elif word.endswith(";") and not word.endswith("\\;"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        raise DefError(f"statement without ';': {' '.join(words[:6])}")


def def_via_layers(lines):
    vias = {}
    for words in statements(lines):
        if words[0] != "-":
            raise DefError(f"VIAS: unexpected {words[0]}")
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.extend(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                layers.append(words[index + 1])
        if not layers:
            raise DefError(f"VIAS: {words[1]} names no layer")
        vias[words[1]] = list(dict.fromkeys(layers))
    return vias


class Cursor:
    def __init__(self, words, net):
        self.words = words
        self.index = 0
        self.net = net

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.words[position] if position < len(self.words) else None

    def take(self):
        word = self.peek()
        if word is None:
            raise DefError(f"net {self.net}: statement ends early")
        self.index += 1
        return word

    def expect(self, word):
        got = self.take()
        if got != word:
            raise DefError(f"net {self.net}: {word!r} expected, {got!r} found")

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            raise DefError(f"net {self.net}: number expected, {word!r} found") from None


def read_point(cursor, last):
    cursor.expect("(")
    values = []
    while cursor.peek() != ")":
        word = cursor.take()
        values.append(word)
    cursor.take()
    if len(values) not in (2, 3):
        raise DefError(f"net {cursor.net}: point of {len(values)} values")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return x, y, extension


def read_path(cursor, elements, special, vias, context):
    """One path from its layer to the next NEW, '+' or the end."""
    layer = cursor.take()
    width = cursor.number() if special else None
    style = []
    while True:
        word = cursor.peek()
        if word in ("TAPER",):
            style.append(cursor.take())
        elif word in ("TAPERRULE", "STYLE"):
            style.append(cursor.take() + " " + cursor.take())
        elif special and word == "+" and cursor.peek(1) in ("SHAPE", "STYLE", "MASK"):
            cursor.take()
            style.append(cursor.take() + " " + cursor.take())
        else:
            break
    attributes = (context, width, tuple(style))
    last = None
    mask = None
    while True:
        word = cursor.peek()
        if word is None or word in ("NEW", "+"):
            return
        if word == "(":
            x, y, extension = read_point(cursor, last or (None, None))
            if None in (x, y):
                raise DefError(f"net {cursor.net}: '*' in a first point")
            if last is not None:
                ends = tuple(sorted([(last[0], last[1], last[2]), (x, y, extension)], key=lambda p: (p[0], p[1])))
                elements.append((layer, ("wire", layer, ends, mask, attributes)))
            last = (x, y, extension)
            mask = None
        elif word == "MASK":
            cursor.take()
            mask = cursor.take()
        elif word == "RECT":
            cursor.take()
            cursor.expect("(")
            box = [cursor.number() for _ in range(4)]
            cursor.expect(")")
            if last is None:
                raise DefError(f"net {cursor.net}: RECT before a point")
            rect = (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])
            elements.append((layer, ("rect", layer, rect, mask, attributes)))
            mask = None
        elif word == "VIRTUAL":
            cursor.take()
            x, y, _ = read_point(cursor, last or (None, None))
            last = (x, y, None)
        else:
            name = cursor.take()
            if name not in vias:
                raise DefError(f"net {cursor.net}: unknown via or word {name!r}")
            orient = cursor.take() if cursor.peek() in ORIENTS else "N"
            if last is None:
                raise DefError(f"net {cursor.net}: via {name} before a point")
            item = ("via", name, orient, last[0], last[1], mask, attributes)
            for via_layer in vias[name]:
                elements.append((via_layer, item))
            mask = None


def read_net(words, special, vias):
    cursor = Cursor(words, words[1] if len(words) > 1 else "?")
    cursor.expect("-")
    name = cursor.take()
    cursor.net = name
    while cursor.peek() == "(" or cursor.peek() == "MUSTJOIN":
        if cursor.take() == "MUSTJOIN":
            cursor.expect("(")
        while cursor.take() != ")":
            pass
    elements = []
    ndr = None
    while cursor.peek() is not None:
        cursor.expect("+")
        keyword = cursor.take()
        if keyword in WIRING_STARTS:
            context = keyword
            if keyword == "SHIELD":
                context += " " + cursor.take()
            context = (context, "special" if special else "regular", ndr)
            read_path(cursor, elements, special, vias, context)
            while cursor.peek() == "NEW":
                cursor.take()
                read_path(cursor, elements, special, vias, context)
        elif keyword in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP", "FREQUENCY", "XTALK", "VOLTAGE"):
            cursor.take()
        elif keyword == "NONDEFAULTRULE":
            ndr = cursor.take()
        elif keyword == "FIXEDBUMP":
            pass
        elif special and keyword in ("RECT", "POLYGON"):
            layer = cursor.take()
            points = []
            last = (None, None)
            while cursor.peek() == "(":
                x, y, _ = read_point(cursor, last)
                points.append((x, y))
                last = (x, y)
            elements.append((layer, (keyword.lower(), layer, tuple(points), ("special", ndr))))
        elif special and keyword == "VIA":
            via = cursor.take()
            if via not in vias:
                raise DefError(f"net {name}: unknown via {via}")
            orient = cursor.take() if cursor.peek() in ORIENTS else "N"
            last = (None, None)
            while cursor.peek() == "(":
                x, y, _ = read_point(cursor, last)
                last = (x, y)
                for via_layer in vias[via]:
                    elements.append((via_layer, ("via", via, orient, x, y, None, ("special", ndr))))
        else:
            raise DefError(f"net {name}: unsupported option + {keyword}")
    return name, elements


def read_wiring(path, lef_vias, only=None):
    sections = def_sections(path)
    vias = dict(lef_vias)
    vias.update(def_via_layers(sections.get("VIAS", [])))
    nets = defaultdict(lambda: defaultdict(Counter))
    names = set()
    for section in ("SPECIALNETS", "NETS"):
        for words in statements(sections[section]):
            if only is not None and words[1] not in only:
                continue
            name, elements = read_net(words, section == "SPECIALNETS", vias)
            names.add(name)
            for layer, item in elements:
                nets[name][layer][item] += 1
    return sections.get("DESIGN"), names, nets


# Comparison

def compare(start, result, layers):
    differing = defaultdict(set)
    added = Counter()
    removed = Counter()
    counts = {"start": Counter(), "result": Counter()}
    for name in set(start) | set(result):
        before = start.get(name, {})
        after = result.get(name, {})
        for layer in set(before) | set(after):
            old = before.get(layer, Counter())
            new = after.get(layer, Counter())
            counts["start"][layer] += sum(old.values())
            counts["result"][layer] += sum(new.values())
            if old != new:
                differing[layer].add(name)
                added[layer] += sum((new - old).values())
                removed[layer] += sum((old - new).values())
    unknown = sorted(set(differing) - set(layers))
    return differing, added, removed, counts, unknown


def read_names(path):
    names = set()
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0].strip()
            if line:
                names.update(line.split())
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("result", help="DEF after the change")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF (layers and vias), repeatable")
    parser.add_argument("--allowed", help="file of the nets whose wiring may change, one or more a line")
    parser.add_argument("--frozen", default="", help="layers on which no wiring may change, comma-separated")
    parser.add_argument("--only", help="file of the nets to compare, the others left out")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()
    arguments.frozen = [layer for layer in arguments.frozen.split(",") if layer]

    try:
        layers, kinds, lef_vias = read_lef_layers(arguments.lef)
        for layer in arguments.frozen:
            if layer not in kinds:
                raise DefError(f"frozen layer {layer} is not in the LEF")
        allowed = read_names(arguments.allowed) if arguments.allowed is not None else None
        only = read_names(arguments.only) if arguments.only is not None else None
        start_design, start_names, start = read_wiring(arguments.start, lef_vias, only)
        result_design, result_names, result = read_wiring(arguments.result, lef_vias, only)
    except (DefError, OSError) as error:
        print(f"def_wiring_compare: {error}", file=sys.stderr)
        return 2
    if start_design != result_design:
        print(f"def_wiring_compare: designs differ ({start_design}, {result_design})", file=sys.stderr)
        return 2

    differing, added, removed, counts, unknown = compare(start, result, layers)
    changed = set().union(*differing.values()) if differing else set()
    failures = []

    lines = [f"start  {arguments.start}", f"result {arguments.result}", ""]
    lines.append(f"{'layer':<8}{'kind':<9}{'start':>9}{'result':>9}{'added':>8}{'removed':>8}{'nets':>6}  wiring")
    for layer in layers + unknown:
        if not counts["start"][layer] and not counts["result"][layer] and layer not in arguments.frozen:
            continue
        state = "differs" if differing.get(layer) else "same"
        if layer in arguments.frozen:
            state += ", frozen"
            if differing.get(layer):
                failures.append(f"frozen layer {layer} differs in {len(differing[layer])} nets")
        lines.append(f"{layer:<8}{(kinds.get(layer) or '?').lower():<9}{counts['start'][layer]:>9}"
                     f"{counts['result'][layer]:>9}{added[layer]:>8}{removed[layer]:>8}{len(differing.get(layer, ())):>6}  {state}")

    only_start = sorted(start_names - result_names)
    only_result = sorted(result_names - start_names)
    lines += ["", f"nets in start {len(start_names)}, in result {len(result_names)}, "
              f"only in start {len(only_start)}, only in result {len(only_result)}"]
    lines.append(f"nets whose wiring changed {len(changed)}")
    for name in sorted(changed):
        layer_list = " ".join(layer for layer in layers + unknown if name in differing.get(layer, ()))
        mark = ""
        if allowed is not None and name not in allowed:
            mark = "  not allowed"
            failures.append(f"net {name} changed but is not in the allowed list")
        lines.append(f"  {name}  {layer_list}{mark}")
    if allowed is not None:
        for name in only_start:
            if name not in allowed:
                failures.append(f"net {name} is gone but is not in the allowed list")
        for name in only_result:
            if name not in allowed:
                failures.append(f"net {name} is new but is not in the allowed list")
        missing = sorted(allowed - start_names - result_names)
        if missing:
            failures.append(f"allowed nets in neither DEF: {' '.join(missing[:10])}")

    lines.append("")
    if failures:
        lines += [f"FAIL {failure}" for failure in failures[:50]]
        if len(failures) > 50:
            lines.append(f"FAIL and {len(failures) - 50} more")
    else:
        lines.append("PASS wiring differs only where allowed")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
