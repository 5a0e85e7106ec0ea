#!/usr/bin/env python3
import argparse
import bisect
import concurrent.futures
import hashlib
import math
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_WIRING = {"COVER", "FIXED", "ROUTED", "NOSHIELD"}
SPECIAL_WIRING = {"COVER", "FIXED", "ROUTED", "SHIELD"}
SHAPES = {"RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE",
          "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL"}
# Net attributes that take one value, and those that take none
NET_VALUES = {"SOURCE", "PATTERN", "ESTCAP", "WEIGHT", "NONDEFAULTRULE", "XTALK", "ORIGINAL",
              "SHIELDNET", "FREQUENCY", "VOLTAGE"}
NET_FLAGS = {"FIXEDBUMP"}
VIA_KEYS = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
            "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}


class ParseError(Exception):
    pass


# TECHNOLOGY LEF
def read_technology(path):
    """Routing and cut layers in order, and each fixed via's layers."""
    layers = {}
    order = []
    vias = {}
    block = None
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if block is None:
                if words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                    block, name = words[0], words[0]
                elif words[0] in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                    block, name = words[0], words[1]
                    if block == "LAYER":
                        order.append(name)
                    elif block == "VIA":
                        vias[name] = set()
                continue
            if words == ["END", name]:
                block = None
            elif block == "LAYER" and words[0] == "TYPE" and len(words) > 1:
                layers[name] = words[1]
            elif block == "VIA" and words[0] == "LAYER" and len(words) > 1:
                vias[name].add(words[1])
    routing = [layer for layer in order if layers.get(layer) == "ROUTING"]
    cuts = [layer for layer in order if layers.get(layer) == "CUT"]
    if not routing or not cuts:
        raise ParseError(f"{path}: no routing or cut layers found")
    return order, routing, cuts, vias


class Technology:
    def __init__(self, path):
        self.order, self.routing, self.cuts, lef_vias = read_technology(path)
        self.vias = {}
        for name, layers in lef_vias.items():
            self.add_via(name, layers, path)

    def add_via(self, name, layers, where):
        metals = sorted((layer for layer in layers if layer in self.routing), key=self.order.index)
        cuts = [layer for layer in layers if layer in self.cuts]
        if len(metals) != 2 or len(cuts) != 1:
            raise ParseError(f"{where}: via {name} has layers {sorted(layers)}, not two metals and one cut")
        self.vias[name] = (metals[0], cuts[0], metals[1])


# DEF STATEMENTS
class Statement:
    """The tokens of one statement up to its semicolon, with the line on which each line's tokens start."""

    def __init__(self, path):
        self.path = path
        self.tokens = []
        self.starts = []
        self.lines = []

    def add(self, tokens, line_number):
        self.starts.append(len(self.tokens))
        self.lines.append(line_number)
        self.tokens.extend(tokens)

    def line_of(self, index):
        return self.lines[max(bisect.bisect_right(self.starts, index) - 1, 0)]

    def error(self, index, message):
        index = min(index, len(self.tokens) - 1)
        raise ParseError(f"{self.path}:{self.line_of(index)}: {message} (at '{self.tokens[index]}')")


def split_line(line):
    if '"' in line:
        return re.findall(r'"[^"]*"|\S+', line)
    return line.split()


def read_sections(path, wanted):
    """Yield (section, statement) for every statement of the wanted sections, and the units."""
    section = None
    statement = None
    expected = 0
    count = 0
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            tokens = split_line(line)
            if not tokens:
                continue
            if section is None:
                if tokens[0] == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
                    yield "UNITS", int(tokens[3])
                elif tokens[0] == "DIEAREA":
                    corners = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                    if not corners or tokens[-1] != ";":
                        raise ParseError(f"{path}:{line_number}: cannot read DIEAREA")
                    xs = [int(x) for x, _ in corners]
                    ys = [int(y) for _, y in corners]
                    yield "DIEAREA", (min(xs), min(ys), max(xs), max(ys))
                elif len(tokens) == 3 and tokens[2] == ";" and tokens[1].isdigit() and tokens[0].isupper():
                    section, expected, count = tokens[0], int(tokens[1]), 0
                continue
            if tokens == ["END", section]:
                if statement is not None:
                    raise ParseError(f"{path}:{line_number}: END {section} inside a statement")
                if section in wanted and count != expected:
                    raise ParseError(f"{path}:{line_number}: {section} declares {expected} statements, holds {count}")
                section = None
                continue
            if section not in wanted:
                continue
            if statement is None:
                if tokens[0] != "-":
                    raise ParseError(f"{path}:{line_number}: a {section} statement must begin with '-'")
                statement = Statement(path)
            statement.add(tokens, line_number)
            if tokens[-1] == ";":
                count += 1
                yield section, statement
                statement = None
    if section is not None or statement is not None:
        raise ParseError(f"{path}: the file ends inside {section}")


def integer(statement, index):
    try:
        return int(statement.tokens[index])
    except (ValueError, IndexError):
        statement.error(index, "expected an integer")


def expect(statement, index, token):
    if index >= len(statement.tokens) or statement.tokens[index] != token:
        statement.error(index, f"expected '{token}'")
    return index + 1


def read_via(statement, technology):
    tokens = statement.tokens
    name = tokens[1]
    layers = set()
    index = 2
    while tokens[index] == "+":
        key = tokens[index + 1]
        index += 2
        if key in VIA_KEYS:
            if key == "LAYERS":
                layers.update(tokens[index:index + 3])
            index += VIA_KEYS[key]
        elif key == "RECT":
            layers.add(tokens[index])
            index += 1
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            for _ in range(2):
                index = expect(statement, index, "(")
                integer(statement, index)
                integer(statement, index + 1)
                index = expect(statement, index + 2, ")")
        elif key == "POLYGON":
            layers.add(tokens[index])
            index += 1
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            while tokens[index] == "(":
                integer(statement, index + 1)
                integer(statement, index + 2)
                index = expect(statement, index + 3, ")")
        else:
            statement.error(index - 1, "unknown via property")
    expect(statement, index, ";")
    if index != len(tokens) - 1:
        statement.error(index + 1, "tokens after the end of the via")
    try:
        technology.add_via(name, layers, f"{statement.path}:{statement.line_of(0)}")
    except ParseError as error:
        statement.error(0, str(error))


# ROUTING
class Net:
    __slots__ = ("pins", "use", "attributes", "length", "vias", "patches", "shapes", "area", "items")

    def __init__(self):
        self.pins = []
        self.use = "SIGNAL"
        self.attributes = []
        self.length = {}
        self.vias = {}
        self.patches = {}
        self.shapes = 0
        self.area = {}
        self.items = []


def read_point(statement, index, previous):
    """A point '( x y [ext] )', in which '*' repeats the previous coordinate."""
    tokens = statement.tokens
    index = expect(statement, index, "(")
    values = []
    while index < len(tokens) and tokens[index] != ")" and len(values) < 3:
        token = tokens[index]
        if token == "*" and len(values) < 2:
            if previous is None:
                statement.error(index, "'*' in the first point of a path")
            values.append(previous[len(values)])
        else:
            values.append(integer(statement, index))
        index += 1
    if len(values) < 2:
        statement.error(index, "a point needs two coordinates")
    index = expect(statement, index, ")")
    extension = values[2] if len(values) == 3 else None
    return index, (values[0], values[1]), extension


def read_path(statement, index, technology, net, special, layer, width, attributes):
    """Routing points from the first point to the next NEW, '+' or ';'."""
    tokens = statement.tokens
    if layer not in technology.routing:
        statement.error(index - 1, f"{layer} is not a routing layer")
    point = None
    extension = None
    mask = None
    if tokens[index] != "(":
        statement.error(index, "a path must begin with a point")
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "+", ";"):
            break
        if token == "MASK":
            mask = tokens[index + 1]
            if not mask.isdigit():
                statement.error(index + 1, "expected a mask number")
            index += 2
            continue
        if token == "(":
            index, target, target_extension = read_point(statement, index, point)
            # A segment counts from point to point, without its end extensions, as the
            # sign-off's wire length figures do.
            if point is not None:
                dx = target[0] - point[0]
                dy = target[1] - point[1]
                length = abs(dx) + abs(dy) if dx == 0 or dy == 0 else math.hypot(dx, dy)
                net.length[layer] = net.length.get(layer, 0) + length
                if special:
                    net.area[layer] = net.area.get(layer, 0) + length * width
                ends = sorted([(point, extension), (target, target_extension)], key=lambda end: end[0])
                net.items.append(("wire", layer, width, ends[0], ends[1], mask, attributes))
            point, extension = target, target_extension
        elif token == "RECT":
            if special:
                statement.error(index, "RECT in a special path")
            offsets = []
            index = expect(statement, index + 1, "(")
            for position in range(4):
                offsets.append(integer(statement, index + position))
            index = expect(statement, index + 4, ")")
            box = (point[0] + offsets[0], point[1] + offsets[1], point[0] + offsets[2], point[1] + offsets[3])
            net.patches[layer] = net.patches.get(layer, 0) + 1
            net.items.append(("patch", layer, box, mask))
        elif token == "VIRTUAL":
            index, point, extension = read_point(statement, index + 1, point)
            net.items.append(("virtual", point))
        elif token in technology.vias:
            bottom, cut, top = technology.vias[token]
            if layer not in (bottom, top):
                statement.error(index, f"via {token} does not reach {layer}")
            index += 1
            orientation = "N"
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                orientation = tokens[index]
                index += 1
            array = (1, 1, 0, 0)
            if special and index < len(tokens) and tokens[index] == "DO":
                if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                    statement.error(index, "expected DO x BY y STEP dx dy")
                array = tuple(integer(statement, index + offset) for offset in (1, 3, 5, 6))
                index += 7
            net.vias[cut] = net.vias.get(cut, 0) + array[0] * array[1]
            net.items.append(("via", token, point, orientation, mask, array))
            layer = top if layer == bottom else bottom
            mask = None
            continue
        else:
            statement.error(index, "unexpected token in a path")
        mask = None
    return index


def read_wiring(statement, index, technology, net, special):
    """One wiring block, '+ ROUTED' and the like up to the next '+' or ';'."""
    tokens = statement.tokens
    status = tokens[index]
    index += 1
    if status == "SHIELD":
        status = f"SHIELD {tokens[index]}"
        index += 1
    first = True
    while first or tokens[index] == "NEW":
        if not first:
            index += 1
        first = False
        layer = tokens[index]
        index += 1
        width = 0
        attributes = [status]
        if special:
            width = integer(statement, index)
            index += 1
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE"):
                if tokens[index + 1] == "SHAPE" and tokens[index + 2] not in SHAPES:
                    statement.error(index + 2, "unknown shape type")
                attributes.append(tokens[index + 2])
                index += 3
        else:
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[index] == "TAPER":
                    attributes.append("TAPER")
                    index += 1
                else:
                    attributes.append(f"{tokens[index]} {tokens[index + 1]}")
                    index += 2
        index = read_path(statement, index, technology, net, special, layer, width, tuple(attributes))
    return index


def read_net(statement, technology, special):
    tokens = statement.tokens
    net = Net()
    name = tokens[1]
    index = 2
    while tokens[index] in ("(", "MUSTJOIN"):
        if tokens[index] == "MUSTJOIN":
            index += 1
        index = expect(statement, index, "(")
        pin = (tokens[index], tokens[index + 1])
        index += 2
        if tokens[index] == "+" and tokens[index + 1] == "SYNTHESIZED":
            index += 2
        index = expect(statement, index, ")")
        net.pins.append(pin)
    while tokens[index] == "+":
        key = tokens[index + 1]
        index += 1
        wiring = SPECIAL_WIRING if special else NET_WIRING
        if key in wiring:
            index = read_wiring(statement, index, technology, net, special)
        elif special and key in ("RECT", "POLYGON"):
            index += 1
            layer = tokens[index]
            index += 1
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            points = []
            while index < len(tokens) and tokens[index] == "(":
                index, point, _ = read_point(statement, index, points[-1] if points else None)
                points.append(point)
            if key == "RECT" and len(points) != 2 or key == "POLYGON" and len(points) < 3:
                statement.error(index, f"{key} with {len(points)} points")
            if key == "RECT":
                points = [points[0], (points[1][0], points[0][1]), points[1], (points[0][0], points[1][1])]
            area = abs(sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))) / 2
            net.area[layer] = net.area.get(layer, 0) + area
            net.shapes += 1
            net.items.append(("shape", layer, tuple(points)))
        elif key == "USE":
            net.use = tokens[index + 1]
            index += 2
        elif key in NET_VALUES:
            net.attributes.append(f"{key} {tokens[index + 1]}")
            index += 2
        elif key in NET_FLAGS:
            net.attributes.append(key)
            index += 1
        elif key == "PROPERTY":
            index += 1
            while tokens[index] not in ("+", ";"):
                net.attributes.append(f"PROPERTY {tokens[index]} {tokens[index + 1]}")
                index += 2
        else:
            statement.error(index, "unknown or unsupported net attribute")
    if tokens[index] != ";" or index != len(tokens) - 1:
        statement.error(index, "expected the end of the net")
    return name, net


def item_box(item):
    """The bounding box of one routing item in DEF units, or None for a virtual point."""
    kind = item[0]
    if kind == "wire":
        (x0, y0), (x1, y1) = item[3][0], item[4][0]
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    if kind == "patch":
        x0, y0, x1, y1 = item[2]
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    if kind == "via":
        x, y = item[2]
        return (x, y, x, y)
    if kind == "shape":
        xs = [point[0] for point in item[2]]
        ys = [point[1] for point in item[2]]
        return (min(xs), min(ys), max(xs), max(ys))
    return None


def read_component(statement):
    """Master, placement point and orientation of one component."""
    tokens = statement.tokens
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            expect(statement, index + 1, "(")
            x = integer(statement, index + 2)
            y = integer(statement, index + 3)
            expect(statement, index + 4, ")")
            if tokens[index + 5] not in ORIENTATIONS:
                statement.error(index + 5, "expected an orientation")
            return tokens[2], x, y, tokens[index + 5]
    statement.error(0, "the component is not placed")


def plain(name):
    return name.replace("\\", "")


class Layout:
    """Wiring totals and a digest of each net's routing. The listed nets keep their item boxes and
    the listed components their placement."""

    def __init__(self, path, technology_path, nets_kept=frozenset(), components_kept=frozenset()):
        self.path = path
        self.technology = Technology(technology_path)
        self.units = None
        self.die = None
        self.nets = {}
        self.special = {}
        self.boxes = {}
        self.components = {}
        sections = {"VIAS", "NETS", "SPECIALNETS"} | ({"COMPONENTS"} if components_kept else set())
        for section, statement in read_sections(path, sections):
            if section == "UNITS":
                self.units = statement
            elif section == "DIEAREA":
                self.die = statement
            elif section == "VIAS":
                read_via(statement, self.technology)
            elif section == "COMPONENTS":
                name = plain(statement.tokens[1])
                if name in components_kept:
                    self.components[name] = read_component(statement)
            else:
                try:
                    name, net = read_net(statement, self.technology, section == "SPECIALNETS")
                except IndexError:
                    statement.error(len(statement.tokens) - 1, "the statement ends early")
                nets = self.special if section == "SPECIALNETS" else self.nets
                if name in nets:
                    statement.error(1, "net defined twice")
                nets[name] = net
                if plain(name) in nets_kept:
                    self.boxes[plain(name)] = [box for box in map(item_box, net.items) if box]
        if self.units is None:
            raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
        if not self.nets:
            raise ParseError(f"{path}: no NETS section")
        for nets in (self.nets, self.special):
            for net in nets.values():
                net.items = hashlib.blake2b(repr(sorted(net.items, key=repr)).encode(), digest_size=16).digest()


def totals(nets, field):
    summed = {}
    for net in nets.values():
        for layer, value in getattr(net, field).items():
            summed[layer] = summed.get(layer, 0) + value
    return summed


def table(title, unit_name, before, after, names, scale, digits):
    print(title)
    print(f"  {'layer':6} {'before':>14} {'after':>14} {'change':>12}")
    total_before = total_after = 0
    for name in names:
        old = before.get(name, 0) / scale
        new = after.get(name, 0) / scale
        total_before += old
        total_after += new
        print(f"  {name:6} {old:14,.{digits}f} {new:14,.{digits}f} {new - old:+12,.{digits}f}")
    print(f"  {'total':6} {total_before:14,.{digits}f} {total_after:14,.{digits}f} {total_after - total_before:+12,.{digits}f}"
          f"  {unit_name}")
    print()


def layer_names(standard, *counts):
    extra = sorted({name for count in counts for name in count} - set(standard))
    return list(standard) + extra


def differences(before, after):
    """Nets that differ, each with what differs."""
    found = {}
    for name in sorted(set(before) | set(after)):
        old = before.get(name)
        new = after.get(name)
        if old is None or new is None:
            found[name] = ["only after" if old is None else "only before"]
            continue
        kinds = []
        if sorted(old.pins) != sorted(new.pins):
            kinds.append("pins")
        if old.items != new.items:
            kinds.append("routing")
        if old.use != new.use or sorted(old.attributes) != sorted(new.attributes):
            kinds.append("attributes")
        if kinds:
            found[name] = kinds
    return found


def main():
    parser = argparse.ArgumentParser(description="Wire length by metal layer and vias by cut layer of two layouts")
    parser.add_argument("--before", required=True, help="DEF before the change")
    parser.add_argument("--after", required=True, help="DEF after the change")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers and fixed vias")
    parser.add_argument("--rerouted-out", help="file for the names of the nets routed anew or again, one a line")
    parser.add_argument("--same", action="store_true", help="fail unless the two layouts route alike")
    args = parser.parse_args()

    try:
        with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
            before, after = pool.map(Layout, (args.before, args.after), (args.lef, args.lef))
    except (ParseError, OSError) as error:
        print(f"ERROR {error}")
        return 2
    if before.units != after.units:
        print(f"ERROR the DEFs have {before.units} and {after.units} units to the micron")
        return 2
    units = before.units
    technology = before.technology
    metals = [name for name in technology.routing if re.fullmatch(r"M[1-9]", name)]
    cuts = [name for name in technology.cuts if re.fullmatch(r"V[1-8]", name)]

    print(f"before {args.before}: {len(before.nets)} nets, {len(before.special)} special nets")
    print(f"after  {args.after}: {len(after.nets)} nets, {len(after.special)} special nets")
    print()

    # SIGNAL AND CLOCK NETS
    length_before = totals(before.nets, "length")
    length_after = totals(after.nets, "length")
    table("NETS: wire length by layer, um", "um", length_before, length_after,
          layer_names(metals, length_before, length_after), units, 3)
    vias_before = totals(before.nets, "vias")
    vias_after = totals(after.nets, "vias")
    table("NETS: vias by cut layer", "vias", vias_before, vias_after, layer_names(cuts, vias_before, vias_after), 1, 0)
    patches_before = totals(before.nets, "patches")
    patches_after = totals(after.nets, "patches")
    table("NETS: patches (RECT) by layer", "patches", patches_before, patches_after,
          layer_names(metals, patches_before, patches_after), 1, 0)

    # SPECIAL NETS
    # Special wiring is counted by its centre line, and its area as that length times the width,
    # without the ends' extensions.
    special_before = totals(before.special, "length")
    special_after = totals(after.special, "length")
    table("SPECIALNETS: wire length by layer, um", "um", special_before, special_after,
          layer_names(metals, special_before, special_after), units, 3)
    area_before = totals(before.special, "area")
    area_after = totals(after.special, "area")
    table("SPECIALNETS: wire and shape area by layer, um2", "um2", area_before, area_after,
          layer_names(metals, area_before, area_after), units * units, 3)
    special_vias_before = totals(before.special, "vias")
    special_vias_after = totals(after.special, "vias")
    table("SPECIALNETS: vias by cut layer (a DO array counts each via)", "vias", special_vias_before,
          special_vias_after, layer_names(cuts, special_vias_before, special_vias_after), 1, 0)

    # NETS THAT DIFFER
    changed = differences(before.nets, after.nets)
    changed_special = differences(before.special, after.special)
    print(f"nets that differ: {len(changed)}")
    for kind in ("only before", "only after", "pins", "routing", "attributes"):
        print(f"  {kind}: {sum(kind in kinds for kinds in changed.values())}")
    print(f"special nets that differ: {len(changed_special)}")
    if changed or changed_special:
        print()
        print(f"  {'net':44} {'what differs':24} {'um before':>10} {'um after':>10} {'vias before':>11} "
              f"{'vias after':>10}  layers after")
    lengths = [0.0, 0.0]
    for nets_before, nets_after, found, tag in ((before.nets, after.nets, changed, ""),
                                                (before.special, after.special, changed_special, " (special)")):
        for name, kinds in found.items():
            old = nets_before.get(name)
            new = nets_after.get(name)
            old_length = sum(old.length.values()) / units if old else 0.0
            new_length = sum(new.length.values()) / units if new else 0.0
            old_vias = sum(old.vias.values()) if old else 0
            new_vias = sum(new.vias.values()) if new else 0
            used = sorted(set(new.length) | set(new.patches) | set(new.vias), key=technology.order.index) if new else []
            if not tag:
                lengths[0] += old_length
                lengths[1] += new_length
            print(f"  {name + tag:44} {', '.join(kinds):24} {old_length:10.3f} {new_length:10.3f} {old_vias:11d} "
                  f"{new_vias:10d}  {' '.join(used)}")
    if changed:
        print(f"  wire length of these nets: {lengths[0]:.3f} um before, {lengths[1]:.3f} um after")
    if args.rerouted_out:
        with open(args.rerouted_out, "w") as handle:
            for name, kinds in changed.items():
                if "routing" in kinds or "only after" in kinds:
                    handle.write(name + "\n")

    if args.same and (changed or changed_special):
        print("FAIL the layouts differ")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
