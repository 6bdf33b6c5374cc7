#!/usr/bin/env python3
# DEF steps of the metal-only ECO stage: scratch, splice, fill and compare
import argparse
import collections
import json
import os
import sys

SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
            "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS", "STYLES",
            "COMPONENTMASKSHIFT"}
WIRE_KINDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
KIT_RULES = "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"


class DefError(Exception):
    pass


# LEF: routing widths, wire extensions, via shapes and non-default rules
class Tech:
    def __init__(self):
        self.metals = []
        self.width = {}
        self.extension = {}
        self.vias = {}
        self.rules = {}


def lef_tokens(path):
    with open(path, encoding="latin-1") as handle:
        for line in handle:
            yield from line.split("#", 1)[0].split()


def lef_statements(tokens, name):
    # Statements of one block up to its END line; nested blocks come back as their own lists
    statement = []
    for token in tokens:
        if token.upper() == "END" and not statement:
            closing = next(tokens)
            if closing == name:
                return
            continue
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    raise DefError(f"LEF block {name} has no END")


def read_lef(paths, dbu):
    tech = Tech()

    def scaled(value):
        return int(round(float(value) * dbu))

    for path in paths:
        tokens = lef_tokens(path)
        for token in tokens:
            key = token.upper()
            if key == "LAYER":
                name = next(tokens)
                kind = None
                for statement in lef_statements(tokens, name):
                    head = statement[0].upper()
                    if head == "TYPE":
                        kind = statement[1].upper()
                    elif head == "WIDTH" and len(statement) == 2 and name not in tech.width:
                        tech.width[name] = scaled(statement[1])
                    elif head == "WIREEXTENSION":
                        tech.extension[name] = scaled(statement[1])
                if kind == "ROUTING":
                    tech.metals.append(name)
                else:
                    tech.width.pop(name, None)
            elif key == "VIA":
                name = next(tokens)
                tech.vias[name] = lef_via(lef_statements(tokens, name), scaled)
            elif key == "NONDEFAULTRULE":
                name = next(tokens)
                rule = {}
                statement = []
                for inner in tokens:
                    upper = inner.upper()
                    if upper == "END" and not statement:
                        closing = next(tokens)
                        if closing == name:
                            break
                        continue
                    if upper in ("LAYER", "VIA") and not statement:
                        block = next(tokens)
                        body = list(lef_statements(tokens, block))
                        if upper == "LAYER":
                            rule[block] = layer_rule(body, scaled)
                        else:
                            tech.vias[block] = lef_via(body, scaled)
                        continue
                    statement = [] if inner == ";" else statement + [inner]
                tech.rules[name] = rule
            elif key in ("MACRO", "SITE", "VIARULE", "UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY"):
                name = key if key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else next(tokens)
                for _ in lef_statements(tokens, name):
                    pass
    return tech


def layer_rule(statements, scaled):
    rule = {}
    for statement in statements:
        head = statement[0].upper()
        if head == "WIDTH":
            rule["width"] = scaled(statement[1])
        elif head in ("WIREEXTENSION", "WIREEXT"):
            rule["extension"] = scaled(statement[1])
    return rule


def lef_via(statements, scaled):
    shapes = []
    layer = None
    for statement in statements:
        head = statement[0].upper()
        if head == "LAYER":
            layer = statement[1]
        elif head in ("RECT", "POLYGON"):
            numbers = [scaled(value) for value in statement[1:] if value not in ("MASK",) and value[0] in "-.0123456789"]
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


# DEF file as lines, sections and statements
class Def:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="latin-1", newline="") as handle:
            self.lines = handle.read().splitlines(keepends=True)
        self.sections = {}
        self.header = []
        self.dbu = 1000
        index = 0
        while index < len(self.lines):
            words = self.lines[index].split()
            if not words or words[0].startswith("#"):
                index += 1
                continue
            if words[0] in SECTIONS:
                end = index + 1
                while end < len(self.lines) and self.lines[end].split()[:2] != ["END", words[0]]:
                    end += 1
                if end == len(self.lines):
                    raise DefError(f"{path}: section {words[0]} has no END")
                self.sections[words[0]] = (index, end)
                index = end + 1
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.dbu = int(words[3])
            self.header.append((index, words))
            index += 1

    def statements(self, section):
        # (first line, last line, tokens) of each '- ... ;' statement; stray lines are errors
        if section not in self.sections:
            return
        start, end = self.sections[section]
        tokens = []
        first = None
        for index in range(start + 1, end):
            words = self.lines[index].split()
            if not words:
                continue
            if first is None:
                if words[0] != "-" and section != "PROPERTYDEFINITIONS":
                    raise DefError(f"{self.path}:{index + 1}: not a {section} statement: {words[0]}")
                first = index
            tokens.extend(words)
            if words[-1] == ";":
                yield first, index, tokens
                tokens = []
                first = None
        if first is not None:
            raise DefError(f"{self.path}:{first + 1}: {section} statement has no ';'")

    def declared(self, section):
        words = self.lines[self.sections[section][0]].split()
        if len(words) != 3 or words[2] != ";":
            raise DefError(f"{self.path}: bad {section} header")
        return int(words[1])


def def_vias(design, tech):
    # Metal shapes of the DEF's own vias, from their rule parameters or rectangles
    vias = {}
    for _, _, tokens in design.statements("VIAS"):
        name = tokens[1]
        fields = collections.defaultdict(list)
        shapes = []
        index = 2
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise DefError(f"{design.path}: via {name}: unexpected {tokens[index]}")
            key = tokens[index + 1]
            index += 2
            values = []
            while tokens[index] not in ("+", ";"):
                values.append(tokens[index])
                index += 1
            if key in ("RECT", "POLYGON"):
                numbers = [int(value) for value in values[1:] if value.lstrip("-").isdigit()]
                if values[1:2] == ["+"]:
                    raise DefError(f"{design.path}: via {name}: masked shapes not handled")
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((values[0], (min(xs), min(ys), max(xs), max(ys))))
            else:
                fields[key] = values
        if "VIARULE" in fields:
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            if "PATTERN" in fields:
                raise DefError(f"{design.path}: via {name}: cut patterns not handled")
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            bottom, cut, top = fields["LAYERS"]
            shapes.append((bottom, (origin_x + offsets[0] - half_x - bottom_x, origin_y + offsets[1] - half_y - bottom_y,
                                    origin_x + offsets[0] + half_x + bottom_x, origin_y + offsets[1] + half_y + bottom_y)))
            shapes.append((cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)))
            shapes.append((top, (origin_x + offsets[2] - half_x - top_x, origin_y + offsets[3] - half_y - top_y,
                                 origin_x + offsets[2] + half_x + top_x, origin_y + offsets[3] + half_y + top_y)))
        vias[name] = shapes
    return vias


def def_rules(design, tech):
    rules = {name: dict(rule) for name, rule in tech.rules.items()}
    for _, _, tokens in design.statements("NONDEFAULTRULES"):
        rule = {}
        index = 2
        while tokens[index] != ";":
            if tokens[index:index + 2] == ["+", "LAYER"]:
                layer = tokens[index + 2]
                rule[layer] = {}
                index += 3
                while tokens[index] not in ("+", ";"):
                    if tokens[index] == "WIDTH":
                        rule[layer]["width"] = int(tokens[index + 1])
                    elif tokens[index] == "WIREEXT":
                        rule[layer]["extension"] = int(tokens[index + 1])
                    index += 1
            else:
                index += 1
        rules[tokens[1]] = rule
    return rules


# Regular nets
class Net:
    def __init__(self, tokens, where):
        if tokens[0] != "-" or tokens[-1] != ";":
            raise DefError(f"{where}: not a net statement")
        self.name = tokens[1]
        self.connections = []
        self.attributes = []
        self.wiring = []
        index = 2
        while tokens[index] == "(":
            if tokens[index + 3] != ")":
                raise DefError(f"{where}: net {self.name}: connection with options not handled")
            self.connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise DefError(f"{where}: net {self.name}: unexpected {tokens[index]}")
            key = tokens[index + 1]
            index += 2
            values = []
            while tokens[index] not in ("+", ";"):
                values.append(tokens[index])
                index += 1
            if key in WIRE_KINDS:
                self.wiring.append((key, parse_routing(values, f"{where}: net {self.name}")))
            elif key in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "FIXEDBUMP", "FREQUENCY",
                         "ORIGINAL", "PATTERN", "ESTCAP", "XTALK"):
                self.attributes.append((key, tuple(values)))
            else:
                raise DefError(f"{where}: net {self.name}: + {key} not handled")

    def attribute(self, key):
        for name, values in self.attributes:
            if name == key:
                return values
        return None


def parse_point(values, index, where):
    end = values.index(")", index)
    inner = values[index + 1:end]
    if len(inner) not in (2, 3):
        raise DefError(f"{where}: bad point {' '.join(values[index:end + 1])}")
    return inner, end + 1


def parse_routing(values, where):
    # Paths as (layer, taper, items); an item is a point, a via, a RECT patch or a VIRTUAL point
    paths = []
    index = 0
    while index < len(values):
        layer = values[index]
        index += 1
        taper = None
        if values[index] == "TAPER":
            taper = ("TAPER",)
            index += 1
        elif values[index] == "TAPERRULE":
            taper = ("TAPERRULE", values[index + 1])
            index += 2
        if values[index] == "STYLE":
            raise DefError(f"{where}: wire STYLE not handled")
        items = []
        last = None
        while index < len(values) and values[index] != "NEW":
            word = values[index]
            if word == "MASK":
                raise DefError(f"{where}: MASK not handled")
            if word == "(":
                inner, index = parse_point(values, index, where)
                x = last[0] if inner[0] == "*" else int(inner[0])
                y = last[1] if inner[1] == "*" else int(inner[1])
                extension = int(inner[2]) if len(inner) == 3 else None
                items.append(("point", x, y, extension))
                last = (x, y)
            elif word == "RECT":
                if values[index + 1] != "(" or values[index + 6] != ")":
                    raise DefError(f"{where}: bad RECT")
                box = [int(value) for value in values[index + 2:index + 6]]
                if last is None:
                    raise DefError(f"{where}: RECT before any point")
                items.append(("rect", last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
                index += 7
            elif word == "VIRTUAL":
                inner, index = parse_point(values, index + 1, where)
                x = last[0] if inner[0] == "*" else int(inner[0])
                y = last[1] if inner[1] == "*" else int(inner[1])
                items.append(("virtual", x, y))
                last = (x, y)
            else:
                orient = "N"
                if index + 1 < len(values) and values[index + 1] in ORIENTS:
                    orient = values[index + 1]
                    index += 1
                if last is None:
                    raise DefError(f"{where}: via {word} before any point")
                items.append(("via", word, last[0], last[1], orient))
                index += 1
        if not items or items[0][0] != "point":
            raise DefError(f"{where}: path on {layer} does not start at a point")
        paths.append((layer, taper, items))
        index += 1
    return paths


class Wiring:
    # Turns regular paths into wire segments, vias and patches with their resolved widths and extensions
    def __init__(self, tech, vias, rules):
        self.tech = tech
        self.vias = vias
        self.rules = rules
        self.levels = {name: level for level, name in enumerate(tech.metals)}

    def width(self, layer, rule):
        if rule is not None and layer in self.rules.get(rule, {}) and "width" in self.rules[rule][layer]:
            return self.rules[rule][layer]["width"]
        if layer not in self.tech.width:
            raise DefError(f"no width for routing layer {layer}")
        return self.tech.width[layer]

    def extension(self, layer, rule, width):
        if rule is not None and "extension" in self.rules.get(rule, {}).get(layer, {}):
            return self.rules[rule][layer]["extension"]
        if layer in self.tech.extension:
            return self.tech.extension[layer]
        if width % 2:
            raise DefError(f"{layer} width {width} is odd, half of it is off the grid")
        return width // 2

    def via_metals(self, name):
        if name in self.vias:
            shapes = self.vias[name]
        elif name in self.tech.vias:
            shapes = self.tech.vias[name]
        else:
            raise DefError(f"via {name} is neither in the DEF nor in the LEF")
        return shapes

    def other_layer(self, name, layer):
        metals = sorted({shape[0] for shape in self.via_metals(name) if shape[0] in self.levels}, key=self.levels.get)
        if layer not in metals or len(metals) != 2:
            raise DefError(f"via {name} does not land on {layer}")
        return metals[1] if metals[0] == layer else metals[0]

    def elements(self, net):
        rule = (net.attribute("NONDEFAULTRULE") or (None,))[0]
        found = []
        for _, paths in net.wiring:
            for layer, taper, items in paths:
                path_rule = rule
                if taper == ("TAPER",):
                    path_rule = None
                elif taper:
                    path_rule = taper[1]
                width = self.width(layer, path_rule)
                default = self.extension(layer, path_rule, width)
                previous = None
                for item in items:
                    kind = item[0]
                    if kind == "point":
                        point = (item[1], item[2], default if item[3] is None else item[3])
                        if previous is not None:
                            found.append(("segment", layer, width, previous, point))
                        previous = point
                    elif kind == "virtual":
                        previous = (item[1], item[2], default)
                    elif kind == "rect":
                        found.append(("rect", layer) + tuple(item[1:]))
                    else:
                        found.append(("via", item[1], item[2], item[3], item[4], layer))
                        layer = self.other_layer(item[1], layer)
                        width = self.width(layer, path_rule)
                        default = self.extension(layer, path_rule, width)
                        previous = (item[2], item[3], default)
        return found

    def via_boxes(self, name, x, y, orient):
        boxes = []
        for layer, box in self.via_metals(name):
            x1, y1, x2, y2 = turn(box, orient)
            boxes.append((layer, (x + x1, y + y1, x + x2, y + y2)))
        return boxes

    def shapes(self, net):
        # Metal rectangles by layer and vias by name and place, as a multiset
        found = collections.Counter()
        for element in self.elements(net):
            if element[0] == "segment":
                found[(element[1],) + segment_box(element[2], element[3], element[4])] += 1
            elif element[0] == "rect":
                found[element[1:]] += 1
            else:
                found[("via",) + element[1:5]] += 1
        return found

    def metal(self, net):
        boxes = []
        for element in self.elements(net):
            if element[0] == "segment":
                boxes.append((element[1], segment_box(element[2], element[3], element[4])))
            elif element[0] == "rect":
                boxes.append((element[1], tuple(element[2:])))
            else:
                boxes.extend(self.via_boxes(*element[1:5]))
        return boxes


def turn(box, orient):
    x1, y1, x2, y2 = box
    corners = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1),
               "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1), "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1)}
    return corners[orient]


def segment_box(width, start, end):
    half = width // 2
    (x1, y1, e1), (x2, y2, e2) = start, end
    if y1 == y2:
        if x1 > x2:
            (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
        return (x1 - e1, y1 - half, x2 + e2, y1 + width - half)
    if x1 == x2:
        if y1 > y2:
            (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
        return (x1 - half, y1 - e1, x1 + width - half, y2 + e2)
    raise DefError(f"diagonal wire from {start[:2]} to {end[:2]}")


def read_names(path):
    with open(path, encoding="latin-1") as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        raise DefError(f"{path}: no patch nets")
    return set(names)


def net_statements(design):
    for first, last, tokens in design.statements("NETS"):
        yield first, last, Net(tokens, f"{design.path}:{first + 1}")


def write_lines(path, lines):
    with open(path, "w", encoding="latin-1", newline="") as handle:
        handle.writelines(lines)


# scratch: other nets as special wiring, patch nets unrouted, no fill
def special_path(layer, width, start, end):
    x1, y1, x2, y2 = segment_box(width, start, end)
    if start[1] == end[1]:
        return f"{layer} {width} ( {x1} {start[1]} ) ( {x2} {start[1]} )"
    return f"{layer} {width} ( {start[0]} {y1} ) ( {start[0]} {y2} )"


def special_patch(layer, x1, y1, x2, y2):
    # A patch becomes a wire across its even side, so that the centre line stays on the grid. A patch odd
    # on both sides becomes two overlapping wires of even width whose union is the patch.
    if (y2 - y1) % 2 == 0:
        return [f"{layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )"]
    if (x2 - x1) % 2 == 0:
        return [f"{layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )"]
    return [f"{layer} {y2 - y1 - 1} ( {x1} {(y1 + y2 - 1) // 2} ) ( {x2} {(y1 + y2 - 1) // 2} )",
            f"{layer} 2 ( {x1} {y2 - 1} ) ( {x2} {y2 - 1} )"]


def special_net(net, wiring, where):
    pieces = []
    for element in wiring.elements(net):
        if element[0] == "segment":
            pieces.append(special_path(*element[1:]))
        elif element[0] == "rect":
            pieces.extend(special_patch(*element[1:]))
        else:
            name, x, y, orient, layer = element[1:]
            if orient != "N":
                raise DefError(f"{where}: via {name} turned {orient} has no special wiring form")
            pieces.append(f"{layer} 0 ( {x} {y} ) {name}")
    head = "    - " + net.name + "".join(f" ( {instance} {pin} )" for instance, pin in net.connections)
    keep = [f" + {key} {' '.join(values)}" for key, values in net.attributes if key != "NONDEFAULTRULE"]
    lines = [head + "".join(keep) + "\n"]
    kind = net.wiring[0][0] if net.wiring else "ROUTED"
    for number, piece in enumerate(pieces):
        lines.append(("      + " + kind + " " if number == 0 else "      NEW ") + piece + "\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def scratch(arguments):
    design = Def(arguments.input)
    patch = read_names(arguments.nets)
    tech = read_lef(arguments.lef, design.dbu)
    wiring = Wiring(tech, def_vias(design, tech), def_rules(design, tech))
    moved = []
    kept = []
    seen = set()
    for first, _, net in net_statements(design):
        where = f"{design.path}:{first + 1}"
        if net.name in patch:
            seen.add(net.name)
            head = "    - " + net.name + "".join(f" ( {instance} {pin} )" for instance, pin in net.connections)
            kept.append(head + "".join(f" + {key} {' '.join(values)}" for key, values in net.attributes) + " ;\n")
        elif net.wiring:
            moved.append(special_net(net, wiring, where))
        else:
            head = "    - " + net.name + "".join(f" ( {instance} {pin} )" for instance, pin in net.connections)
            keep = "".join(f" + {key} {' '.join(values)}" for key, values in net.attributes if key != "NONDEFAULTRULE")
            moved.append([head + keep + " ;\n"])
    missing = sorted(patch - seen)
    if missing:
        raise DefError(f"patch nets not in {design.path}: {' '.join(missing)}")

    special_start, special_end = design.sections.get("SPECIALNETS", (None, None))
    nets_start, nets_end = design.sections["NETS"]
    out = []
    index = 0
    while index < len(design.lines):
        if "FILLS" in design.sections and index == design.sections["FILLS"][0]:
            index = design.sections["FILLS"][1] + 1
            continue
        if index == nets_start:
            if special_start is None:
                out.append(f"SPECIALNETS {len(moved)} ;\n")
                out.extend(line for lines in moved for line in lines)
                out.append("END SPECIALNETS\n")
            out.append(f"NETS {len(kept)} ;\n")
            out.extend(kept)
            out.append(design.lines[nets_end])
            index = nets_end + 1
            continue
        if index == special_start:
            out.append(f"SPECIALNETS {design.declared('SPECIALNETS') + len(moved)} ;\n")
            out.extend(design.lines[special_start + 1:special_end])
            out.extend(line for lines in moved for line in lines)
            out.append(design.lines[special_end])
            index = special_end + 1
            continue
        out.append(design.lines[index])
        index += 1
    write_lines(arguments.output, out)
    print(f"scratch: {len(moved)} nets moved into special wiring, {len(kept)} patch nets left unrouted, "
          f"fill dropped -> {arguments.output}")


# splice: patch nets' routed entries into the patched DEF
def splice(arguments):
    patched = Def(arguments.patched)
    routed = Def(arguments.routed)
    patch = read_names(arguments.nets)
    routed_vias = {tokens[1] for _, _, tokens in routed.statements("VIAS")}
    patched_vias = {tokens[1] for _, _, tokens in patched.statements("VIAS")}
    entries = {}
    for first, last, net in net_statements(routed):
        if net.name in patch:
            if not any(paths for _, paths in net.wiring):
                raise DefError(f"patch net {net.name} is unrouted in {routed.path}")
            used = {item[1] for _, paths in net.wiring for _, _, items in paths for item in items if item[0] == "via"}
            foreign = sorted((used & routed_vias) - patched_vias)
            if foreign:
                raise DefError(f"patch net {net.name} uses vias that {patched.path} lacks: {' '.join(foreign)}")
            entries[net.name] = (net, routed.lines[first:last + 1])
    missing = sorted(patch - set(entries))
    if missing:
        raise DefError(f"patch nets not in {routed.path}: {' '.join(missing)}")
    out = []
    cursor = 0
    replaced = 0
    for first, last, net in net_statements(patched):
        if net.name not in patch:
            continue
        new, lines = entries[net.name]
        if sorted(new.connections) != sorted(net.connections):
            raise DefError(f"patch net {net.name} connects other pins in {routed.path}")
        out.extend(patched.lines[cursor:first])
        out.extend(lines)
        cursor = last + 1
        replaced += 1
    if replaced != len(patch):
        raise DefError(f"{patched.path} holds {replaced} of the {len(patch)} patch nets")
    out.extend(patched.lines[cursor:])
    write_lines(arguments.output, out)
    print(f"splice: {replaced} patch nets routed -> {arguments.output}")


# fill: drop fill boxes too close to the patch nets' new metal
def fill_spacing(arguments, layers):
    if arguments.spacing is not None:
        return {layer: arguments.spacing for layer in layers}
    rules_path = arguments.rules or os.path.join(os.environ.get("PDK_ROOT", ""), KIT_RULES)
    with open(rules_path) as handle:
        kit = json.load(handle)["drc_rules"]
    settings = {}
    if arguments.settings:
        with open(arguments.settings) as handle:
            settings = json.load(handle).get("space_to_metal", {})
    # The same figure as flow/common/fill.py keeps between its fill and any metal
    spacing = {}
    for layer in layers:
        if layer == "TopMetal1":
            spacing[layer] = kit["TM1Fil_c"]
        elif layer == "TopMetal2":
            spacing[layer] = kit["TM2Fil_c"]
        else:
            spacing[layer] = settings.get(layer, kit["MFil_c"])
    return spacing


def fill_boxes(tokens, where):
    if tokens[1] != "LAYER":
        raise DefError(f"{where}: fill statement {tokens[1]} not handled")
    layer = tokens[2]
    boxes = []
    index = 3
    flags = []
    while tokens[index] != ";":
        if tokens[index] == "+" and tokens[index + 1] in ("OPC", "MASK"):
            step = 2 if tokens[index + 1] == "OPC" else 3
            flags.append(tuple(tokens[index:index + step]))
            index += step
        elif tokens[index] == "RECT" and tokens[index + 1] == "(" and tokens[index + 4:index + 6] == [")", "("] \
                and tokens[index + 8] == ")":
            values = tokens[index + 2:index + 4] + tokens[index + 6:index + 8]
            x1, y1, x2, y2 = (int(value) for value in values)
            boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 9
        else:
            raise DefError(f"{where}: fill statement has {tokens[index]}")
    return layer, tuple(flags), boxes


def fill(arguments):
    design = Def(arguments.input)
    patch = read_names(arguments.nets)
    tech = read_lef(arguments.lef, design.dbu)
    wiring = Wiring(tech, def_vias(design, tech), def_rules(design, tech))
    metal = collections.defaultdict(list)
    found = set()
    for first, _, net in net_statements(design):
        if net.name in patch:
            found.add(net.name)
            for layer, box in wiring.metal(net):
                metal[layer].append(box)
    missing = sorted(patch - found)
    if missing:
        raise DefError(f"patch nets not in {design.path}: {' '.join(missing)}")
    spacing = fill_spacing(arguments, tech.metals)
    reach = {layer: int(round(spacing[layer] * design.dbu)) for layer in spacing}

    # Patch metal binned on a coarse grid, grown by the spacing
    step = 20 * design.dbu
    bins = collections.defaultdict(list)
    for layer, boxes in metal.items():
        if layer not in reach:
            continue
        grow = reach[layer]
        for x1, y1, x2, y2 in boxes:
            grown = (x1 - grow, y1 - grow, x2 + grow, y2 + grow)
            for column in range(grown[0] // step, grown[2] // step + 1):
                for row in range(grown[1] // step, grown[3] // step + 1):
                    bins[(layer, column, row)].append(grown)

    def too_close(layer, box):
        # Square corners, as fill.py's sizing of the metal, so a corner-to-corner gap counts along each axis
        for column in range(box[0] // step, box[2] // step + 1):
            for row in range(box[1] // step, box[3] // step + 1):
                for x1, y1, x2, y2 in bins.get((layer, column, row), ()):
                    if box[0] < x2 and x1 < box[2] and box[1] < y2 and y1 < box[3]:
                        return True
        return False

    if "FILLS" not in design.sections:
        raise DefError(f"{design.path} has no FILLS section")
    removed = []
    dropped = set()
    rewritten = {}
    kept_count = 0
    for first, last, tokens in design.statements("FILLS"):
        layer, flags, boxes = fill_boxes(tokens, f"{design.path}:{first + 1}")
        keep = []
        for box in boxes:
            if too_close(layer, box):
                removed.append((layer, box))
            else:
                keep.append(box)
        if len(keep) == len(boxes):
            kept_count += 1
            continue
        dropped.update(range(first, last + 1))
        if keep:
            extra = "".join(" " + " ".join(flag) for flag in flags)
            rects = " ".join(f"RECT ( {x1} {y1} ) ( {x2} {y2} )" for x1, y1, x2, y2 in keep)
            rewritten[first] = f"    - LAYER {layer}{extra} {rects} ;\n"
            kept_count += 1
    start, _ = design.sections["FILLS"]
    out = []
    for index, line in enumerate(design.lines):
        if index == start:
            out.append(f"FILLS {kept_count} ;\n")
        elif index in rewritten:
            out.append(rewritten[index])
        elif index not in dropped:
            out.append(line)
    write_lines(arguments.output, out)
    side = arguments.removed or arguments.output + ".removed_fill"
    with open(side, "w") as handle:
        handle.writelines(f"{layer} {' '.join(str(value) for value in box)}\n" for layer, box in removed)
    counts = collections.Counter(layer for layer, _ in removed)
    for layer in tech.metals:
        if layer in metal or counts[layer]:
            print(f"fill: {layer} {counts[layer]} boxes removed (spacing {spacing.get(layer)} um)")
    print(f"fill: {len(removed)} boxes removed in all, listed in {side} -> {arguments.output}")


# compare: release against ECO, only the patch nets may change
HEADER_FORMS = {
    "VERSION": 3, "DIVIDERCHAR": 3, "BUSBITCHARS": 3, "DESIGN": 3, "TECHNOLOGY": 3, "UNITS": 5,
}


def header_items(design):
    items = collections.defaultdict(collections.Counter)
    for index, words in design.header:
        key = words[0]
        where = f"{design.path}:{index + 1}"
        if words == ["END", "DESIGN"]:
            continue
        if words[-1] != ";":
            raise DefError(f"{where}: header statement without ';'")
        if key in HEADER_FORMS:
            if len(words) != HEADER_FORMS[key]:
                raise DefError(f"{where}: bad {key} statement")
        elif key == "DIEAREA":
            if words[1] != "(" or len(words) < 8:
                raise DefError(f"{where}: bad DIEAREA")
            [int(word) for word in words[1:-1] if word not in ("(", ")")]
        elif key == "ROW":
            if len(words) < 8 or words[5] not in ORIENTS:
                raise DefError(f"{where}: bad ROW")
            int(words[3]), int(words[4])
        elif key in ("TRACKS", "GCELLGRID"):
            if words[1] not in ("X", "Y") or words[3] != "DO" or words[5] != "STEP":
                raise DefError(f"{where}: bad {key}")
            int(words[2]), int(words[4]), int(words[6])
        elif key == "HISTORY":
            pass
        else:
            raise DefError(f"{where}: header statement {key} not handled")
        group = {"ROW": "ROWS"}.get(key, key)
        items[group][" ".join(words)] += 1
    return items


def component_items(design):
    items = {}
    for first, _, tokens in design.statements("COMPONENTS"):
        where = f"{design.path}:{first + 1}"
        name, cell = tokens[1], tokens[2]
        place = ()
        other = []
        index = 3
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise DefError(f"{where}: component {name}: unexpected {tokens[index]}")
            key = tokens[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTS:
                    raise DefError(f"{where}: component {name}: bad {key}")
                place = (key, int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
                index += 7
                continue
            if key not in ("UNPLACED", "SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "PROPERTY",
                           "EEQMASTER", "GENERATE", "MASKSHIFT"):
                raise DefError(f"{where}: component {name}: + {key} not handled")
            index += 2
            values = []
            while tokens[index] not in ("+", ";"):
                values.append(tokens[index])
                index += 1
            other.append((key,) + tuple(values))
        if name in items:
            raise DefError(f"{where}: component {name} twice")
        items[name] = (cell, place, tuple(other))
    return items


def pin_items(design):
    items = {}
    known = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE", "PORT",
             "LAYER", "POLYGON", "VIA", "COVER", "FIXED", "PLACED", "ANTENNAPINPARTIALMETALAREA",
             "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
             "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}
    for first, _, tokens in design.statements("PINS"):
        where = f"{design.path}:{first + 1}"
        if tokens[2] != "+" or tokens[3] != "NET":
            raise DefError(f"{where}: pin {tokens[1]} has no NET")
        for index, token in enumerate(tokens):
            if token == "+" and tokens[index + 1] not in known:
                raise DefError(f"{where}: pin {tokens[1]}: + {tokens[index + 1]} not handled")
        items[tokens[1]] = " ".join(tokens[2:])
    return items


def special_items(design):
    items = {}
    for first, _, tokens in design.statements("SPECIALNETS"):
        where = f"{design.path}:{first + 1}"
        name = tokens[1]
        connections = collections.Counter()
        index = 2
        while tokens[index] == "(":
            end = tokens.index(")", index)
            connections[" ".join(tokens[index + 1:end])] += 1
            index = end + 1
        pieces = collections.Counter()
        attributes = []
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise DefError(f"{where}: special net {name}: unexpected {tokens[index]}")
            key = tokens[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    key = f"SHIELD {tokens[index]}"
                    index += 1
                while True:
                    layer, width = tokens[index], int(tokens[index + 1])
                    index += 2
                    extra = []
                    while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        extra.extend(tokens[index + 1:index + 3])
                        index += 3
                    items_of_path = []
                    last = None
                    while tokens[index] not in ("NEW", "+", ";"):
                        if tokens[index] == "(":
                            end = tokens.index(")", index)
                            inner = tokens[index + 1:end]
                            if len(inner) not in (2, 3):
                                raise DefError(f"{where}: special net {name}: bad point")
                            x = last[0] if inner[0] == "*" else int(inner[0])
                            y = last[1] if inner[1] == "*" else int(inner[1])
                            items_of_path.append((x, y) + tuple(int(value) for value in inner[2:]))
                            last = (x, y)
                            index = end + 1
                        elif tokens[index] == "DO":
                            if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                                raise DefError(f"{where}: special net {name}: bad via array")
                            items_of_path.append(tuple(tokens[index:index + 7]))
                            index += 7
                        elif tokens[index] == "MASK":
                            items_of_path.append(tuple(tokens[index:index + 2]))
                            index += 2
                        else:
                            items_of_path.append((tokens[index],))
                            index += 1
                    pieces[(key, layer, width, tuple(extra), tuple(items_of_path))] += 1
                    if tokens[index] != "NEW":
                        break
                    index += 1
            elif key in ("RECT", "POLYGON", "VIA"):
                values = []
                while tokens[index] not in ("+", ";"):
                    values.append(tokens[index])
                    index += 1
                pieces[(key,) + tuple(values)] += 1
            elif key in ("USE", "SOURCE", "WEIGHT", "PROPERTY", "VOLTAGE", "FIXEDBUMP", "ORIGINAL", "PATTERN",
                         "ESTCAP", "SHIELDNET", "VIRTUAL"):
                values = []
                while tokens[index] not in ("+", ";"):
                    values.append(tokens[index])
                    index += 1
                attributes.append((key,) + tuple(values))
            else:
                raise DefError(f"{where}: special net {name}: + {key} not handled")
        items[name] = (connections, pieces, tuple(sorted(attributes)))
    return items


def fill_items(design):
    items = collections.Counter()
    for first, _, tokens in design.statements("FILLS"):
        layer, flags, boxes = fill_boxes(tokens, f"{design.path}:{first + 1}")
        for box in boxes:
            items[(layer,) + box] += 1
    return items


def generic_items(design, section):
    if section == "GROUPS":
        return collections.Counter(group_item(tokens) for _, _, tokens in design.statements(section))
    return collections.Counter(" ".join(tokens) for _, _, tokens in design.statements(section))


# A group's members are a set: a DEF written again lists them in another order
def group_item(tokens):
    end = tokens.index("+") if "+" in tokens else len(tokens) - 1
    return (tokens[1], " ".join(sorted(tokens[2:end])), " ".join(tokens[end:]))


def net_items(design, wiring):
    items = {}
    for first, _, net in net_statements(design):
        if net.name in items:
            raise DefError(f"{design.path}:{first + 1}: net {net.name} twice")
        items[net.name] = (collections.Counter(net.connections), tuple(sorted(net.attributes)), wiring.shapes(net))
    return items


def counted(design):
    for section in design.sections:
        if section in ("PROPERTYDEFINITIONS",):
            continue
        found = sum(1 for _ in design.statements(section))
        if found != design.declared(section):
            raise DefError(f"{design.path}: {section} declares {design.declared(section)} and holds {found}")


def compare(arguments):
    release = Def(arguments.release)
    eco = Def(arguments.eco)
    patch = read_names(arguments.nets)
    tech = Tech()
    if arguments.lef:
        tech = read_lef(arguments.lef, release.dbu)
    for design in (release, eco):
        counted(design)
    differences = []

    def differ(text):
        differences.append(text)

    # Header, rows and tracks
    before, after = header_items(release), header_items(eco)
    for group in sorted(set(before) | set(after)):
        if before[group] != after[group]:
            lost = sorted((before[group] - after[group]).elements())[:2]
            gained = sorted((after[group] - before[group]).elements())[:2]
            differ(f"{group}: release only {lost}, ECO only {gained}")

    # Sections compared statement by statement
    for section in ("VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "GROUPS", "PROPERTYDEFINITIONS",
                    "PINPROPERTIES", "SLOTS", "SCANCHAINS", "STYLES", "COMPONENTMASKSHIFT"):
        if (section in release.sections) != (section in eco.sections):
            differ(f"{section}: in one DEF only")
        elif generic_items(release, section) != generic_items(eco, section):
            differ(f"{section}: statements differ")

    components_before, components_after = component_items(release), component_items(eco)
    changed_components = sorted(name for name in set(components_before) | set(components_after)
                                if components_before.get(name) != components_after.get(name))
    for name in changed_components:
        differ(f"component {name}: {components_before.get(name)} -> {components_after.get(name)}")

    pins_before, pins_after = pin_items(release), pin_items(eco)
    for name in sorted(set(pins_before) | set(pins_after)):
        if pins_before.get(name) != pins_after.get(name):
            differ(f"pin {name} differs")

    special_before, special_after = special_items(release), special_items(eco)
    for name in sorted(set(special_before) | set(special_after)):
        if special_before.get(name) != special_after.get(name):
            differ(f"special net {name} differs")

    # Nets as shape sets, so that the same wiring in another order matches
    wiring_before = Wiring(tech, def_vias(release, tech), def_rules(release, tech))
    wiring_after = Wiring(tech, def_vias(eco, tech), def_rules(eco, tech))
    nets_before, nets_after = net_items(release, wiring_before), net_items(eco, wiring_after)
    compared = 0
    changed_patch = []
    for name in sorted(set(nets_before) | set(nets_after)):
        old, new = nets_before.get(name), nets_after.get(name)
        if old is not None and new is not None:
            compared += 1
        if old == new:
            continue
        if name in patch:
            changed_patch.append(name)
            continue
        if old is None or new is None:
            differ(f"net {name}: only in the {'ECO' if old is None else 'release'}, not a patch net")
            continue
        parts = [label for label, a, b in (("connections", old[0], new[0]), ("attributes", old[1], new[1]),
                                             ("wiring", old[2], new[2])) if a != b]
        detail = ""
        if old[2] != new[2]:
            lost = sorted((old[2] - new[2]).elements())[:2]
            gained = sorted((new[2] - old[2]).elements())[:2]
            detail = f" (release only {lost}, ECO only {gained})"
        differ(f"net {name}: {' and '.join(parts)} changed{detail}")

    # Fill: the release's less exactly the removed boxes
    fill_before, fill_after = fill_items(release), fill_items(eco)
    removed = collections.Counter()
    if arguments.removed_fill:
        with open(arguments.removed_fill) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 5:
                    raise DefError(f"{arguments.removed_fill}:{number}: not a fill box")
                removed[(words[0],) + tuple(int(word) for word in words[1:])] += 1
    if removed - fill_before:
        differ(f"fill: {sum((removed - fill_before).values())} removed boxes are not in the release")
    expected = fill_before - removed
    if expected != fill_after:
        lost = sorted((expected - fill_after).elements())
        gained = sorted((fill_after - expected).elements())
        differ(f"fill: {len(lost)} boxes missing and {len(gained)} boxes added beyond the removed list, "
               f"first {(lost + gained)[:2]}")
    removed_count = sum(fill_before.values()) - sum(fill_after.values())

    print(f"compare: {compared} nets compared, {len(changed_patch)} nets changed "
          f"({len(changed_patch)} of {len(patch)} patch nets)")
    print(f"compare: {len(changed_components)} components changed, {removed_count} fill boxes removed")
    for name in changed_patch:
        print(f"compare: patch net {name} changed")
    for text in differences[:20]:
        print(f"compare: DIFFERENCE {text}")
    if len(differences) > 20:
        print(f"compare: {len(differences) - 20} more differences")
    if differences:
        print(f"compare: FAIL, {len(differences)} differences outside the patch nets")
        return 1
    print("compare: PASS, only the patch nets changed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="DEF steps of the metal-only ECO stage")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("scratch", help="scratch DEF for routing the patch nets alone")
    step.add_argument("input")
    step.add_argument("nets")
    step.add_argument("output")
    step.add_argument("--lef", action="append", required=True)
    step = commands.add_parser("splice", help="patch nets' routing into the patched DEF")
    step.add_argument("patched")
    step.add_argument("routed")
    step.add_argument("nets")
    step.add_argument("output")
    step = commands.add_parser("fill", help="remove fill near the patch nets")
    step.add_argument("input")
    step.add_argument("nets")
    step.add_argument("output")
    step.add_argument("--lef", action="append", required=True)
    step.add_argument("--spacing", type=float, help="um on every layer, in place of the fill flow's figures")
    step.add_argument("--settings", help="level's fill.json, for its space_to_metal")
    step.add_argument("--rules", help="kit rules JSON (default: the kit's in PDK_ROOT)")
    step.add_argument("--removed", help="removed boxes (default: OUTPUT.removed_fill)")
    step = commands.add_parser("compare", help="exit 1 unless only the patch nets changed")
    step.add_argument("release")
    step.add_argument("eco")
    step.add_argument("nets")
    step.add_argument("--removed-fill")
    step.add_argument("--lef", action="append", help="tech LEF, for wire widths (default: the kit's)")
    arguments = parser.parse_args()
    try:
        if arguments.command == "compare":
            if not arguments.lef:
                arguments.lef = [os.path.join(os.environ.get("PDK_ROOT", ""),
                                              "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")]
            return compare(arguments)
        {"scratch": scratch, "splice": splice, "fill": fill}[arguments.command](arguments)
        return 0
    except (DefError, ValueError, IndexError, KeyError, OSError, StopIteration) as error:
        print(f"def_eco {arguments.command}: ERROR {type(error).__name__}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
