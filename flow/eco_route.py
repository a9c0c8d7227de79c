# ----------------------------------------------------------------------------
# eco_route.py
# Held and spliced DEFs of a metal-only ECO route
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM   = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
FLAVOURS   = ["L", "R", "SL"]
MACROS     = ["fakeram7_64x256", "fakeram7_128x64"]

TECH_LEF   = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS  = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]
MACRO_LEFS = [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]

ROUTE_STATES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_ROUTE_STATES = {"ROUTED", "FIXED", "COVER", "SHIELD"}


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\S+')


def lef_tokens(path):
    with open(path) as handle:
        return [token for token in TOKEN.findall(handle.read()) if not token.startswith("#")]


def skip_statement(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def skip_block(tokens, index, name):
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        index += 1
    return index + 2


class Technology:
    """Layers, vias and cell pins of the LEF files, in DEF units."""

    def __init__(self, lef_files, units=1000):
        self.units  = units
        self.layers = []
        self.kind   = {}
        self.width  = {}
        self.vias   = {}
        self.macros = {}
        for path in lef_files:
            self.read(path)

    def dbu(self, token):
        return int(round(float(token) * self.units))

    def read(self, path):
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "LAYER":
                index = self.read_layer(tokens, index + 2, tokens[index + 1])
            elif token == "VIA":
                index = self.read_via(tokens, index + 2, tokens[index + 1])
            elif token == "MACRO":
                index = self.read_macro(tokens, index + 2, tokens[index + 1])
            elif token in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                index = skip_block(tokens, index + 2, tokens[index + 1])
            elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = skip_block(tokens, index + 1, token)
            elif token == "END":
                index += 2
            else:
                index = skip_statement(tokens, index)

    def read_layer(self, tokens, index, name):
        if name not in self.kind:
            self.layers.append(name)
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            end = skip_statement(tokens, index)
            statement = tokens[index:end - 1]
            if statement[0] == "TYPE":
                self.kind[name] = statement[1]
            elif statement[0] == "WIDTH" and len(statement) == 2 and name not in self.width:
                self.width[name] = self.dbu(statement[1])
            index = end
        return index + 2

    def read_via(self, tokens, index, name):
        if tokens[index].upper() in ("DEFAULT", "GENERATED"):
            index += 1
        shapes = []
        layer = None
        rule = {}
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            end = skip_statement(tokens, index)
            statement = tokens[index:end - 1]
            keyword = statement[0]
            if keyword == "LAYER":
                layer = statement[1]
            elif keyword == "RECT":
                values = statement[3:] if statement[1] == "MASK" else statement[1:]
                x1, y1, x2, y2 = (self.dbu(value) for value in values)
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword == "POLYGON":
                raise DefError(f"{name}: polygon vias are not handled")
            elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                             "ORIGIN", "OFFSET", "PATTERN"):
                rule[keyword] = statement[1:]
            index = end
        if rule:
            shapes = rule_via_shapes(rule, self.dbu, name)
        self.vias[name] = shapes
        return index + 2

    def read_macro(self, tokens, index, name):
        macro = {"size": (0, 0), "origin": (0, 0), "pins": {}}
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            keyword = tokens[index]
            if keyword == "PIN":
                index = self.read_pin(tokens, index + 2, tokens[index + 1], macro)
                continue
            if keyword == "OBS":
                while tokens[index] != "END":
                    index = skip_statement(tokens, index + (1 if tokens[index] == "OBS" else 0))
                index += 1
                continue
            end = skip_statement(tokens, index)
            statement = tokens[index:end - 1]
            if keyword == "SIZE":
                macro["size"] = (self.dbu(statement[1]), self.dbu(statement[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (self.dbu(statement[1]), self.dbu(statement[2]))
            index = end
        self.macros[name] = macro
        return index + 2

    def read_pin(self, tokens, index, name, macro):
        shapes = macro["pins"].setdefault(name, [])
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            if tokens[index] != "PORT":
                index = skip_statement(tokens, index)
                continue
            index += 1
            layer = None
            while tokens[index] != "END":
                end = skip_statement(tokens, index)
                statement = tokens[index:end - 1]
                if statement[0] == "LAYER":
                    layer = statement[1]
                elif statement[0] == "RECT":
                    values = statement[3:] if statement[1] == "MASK" else statement[1:]
                    x1, y1, x2, y2 = (self.dbu(value) for value in values)
                    shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif statement[0] in ("POLYGON", "VIA"):
                    raise DefError(f"pin {name}: port {statement[0].lower()} shapes are not handled")
                index = end
            index += 1
        return index + 2

    def via_layers(self, name):
        return {shape[0] for shape in self.vias[name]}

    def routing_layers_of_via(self, name):
        return [layer for layer in self.layers
                if layer in self.via_layers(name) and self.kind.get(layer) == "ROUTING"]


def rule_via_shapes(rule, dbu, name):
    """Shapes of a via given by a via rule's parameters."""
    try:
        bottom, cut, top = rule["LAYERS"]
        cut_x, cut_y = (dbu(value) for value in rule["CUTSIZE"])
        space_x, space_y = (dbu(value) for value in rule["CUTSPACING"])
        enclosure = [dbu(value) for value in rule["ENCLOSURE"]]
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
    except (KeyError, ValueError) as error:
        raise DefError(f"via {name}: incomplete rule ({error})")
    if "PATTERN" in rule or "OFFSET" in rule or "ORIGIN" in rule:
        raise DefError(f"via {name}: via rule patterns and offsets are not handled")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    half_x, half_y = width // 2, height // 2
    return [
        (bottom, -half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1]),
        (cut, -half_x, -half_y, half_x, half_y),
        (top, -half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3]),
    ]


# ----------------------------------------------------------------------------
# DEF sections and statements
# ----------------------------------------------------------------------------

SECTION_NAMES = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
STATEMENT_START = re.compile(r"\n(?=[ \t]*- )")
QUOTED_TOKEN = re.compile(r'"[^"]*"|\S+')


def tokens_of(text):
    return QUOTED_TOKEN.findall(text) if '"' in text else text.split()


class Section:
    def __init__(self, name, statements, tail):
        self.name = name
        self.statements = statements
        self.tail = tail

    def text(self):
        body = "".join(statement if statement.endswith("\n") else statement + "\n"
                       for statement in self.statements)
        return f"{self.name} {len(self.statements)} ;\n{body}{self.tail}"


class DefFile:
    """A DEF file as text pieces, with its sections split into statements."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.pieces = []
        self.sections = {}
        self.units = 1000
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if units:
            self.units = int(units.group(1))
        position = 0
        for match in re.finditer(r"^[ \t]*(" + "|".join(SECTION_NAMES) + r") (\d+) ;[ \t]*\n", text, re.M):
            name = match.group(1)
            end = re.compile(r"^[ \t]*END " + name + r"\b.*\n", re.M).search(text, match.end())
            if end is None:
                raise DefError(f"{path}: section {name} has no end")
            body = text[match.end():end.start()]
            statements = [chunk for chunk in STATEMENT_START.split("\n" + body) if chunk.strip()]
            statements = [chunk.lstrip("\n") for chunk in statements]
            for chunk in statements:
                words = tokens_of(chunk)
                if words[0] != "-" or words[-1] != ";":
                    raise DefError(f"{path}: unparsed statement in {name}: {chunk[:80]!r}")
            if len(statements) != int(match.group(2)):
                raise DefError(f"{path}: {name} declares {match.group(2)} statements, holds {len(statements)}")
            self.pieces.append(text[position:match.start()])
            section = Section(name, statements, end.group(0))
            self.pieces.append(section)
            self.sections[name] = section
            position = end.end()
        self.pieces.append(text[position:])

    def section(self, name):
        if name not in self.sections:
            raise DefError(f"{self.path}: no {name} section")
        return self.sections[name]

    def write(self, path):
        with open(path, "w") as handle:
            for piece in self.pieces:
                handle.write(piece.text() if isinstance(piece, Section) else piece)


def statement_name(statement):
    return tokens_of(statement[:statement.index("\n")] if "\n" in statement else statement)[1]


# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

class Net:
    """One statement of NETS or SPECIALNETS, split into its parts."""

    def __init__(self, statement, special):
        self.special = special
        words = tokens_of(statement)
        self.name = words[1]
        self.connections = []
        self.attributes = []
        self.routes = []
        index = 2
        while words[index] == "(":
            end = words.index(")", index)
            self.connections.append(tuple(words[index + 1:end]))
            index = end + 1
        states = SPECIAL_ROUTE_STATES if special else ROUTE_STATES
        while words[index] != ";":
            if words[index] != "+":
                raise DefError(f"net {self.name}: unexpected {words[index]!r}")
            keyword = words[index + 1]
            end = index + 2
            while words[end] != ";" and not (words[end] == "+" and not
                                              (special and words[end + 1] in ("SHAPE", "STYLE", "MASK"))):
                end += 1
            if keyword in states or (special and keyword in ("RECT", "POLYGON", "VIA")):
                self.routes.append((keyword, words[index + 2:end]))
            elif keyword in ("SUBNET", "VPIN", "SHIELDNET"):
                raise DefError(f"net {self.name}: + {keyword} is not handled")
            else:
                self.attributes.append((keyword, tuple(words[index + 2:end])))
            index = end

    def attribute(self, keyword):
        for name, values in self.attributes:
            if name == keyword:
                return values
        return None

    def pins(self):
        return {connection[:2] for connection in self.connections}


def point(words, index, previous):
    """A point ( x y [ext] ) at words[index], with * taken from the point before."""
    if words[index] != "(":
        raise DefError(f"expected a point at {' '.join(words[index:index + 4])!r}")
    end = words.index(")", index)
    values = words[index + 1:end]
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = None
    if len(values) == 3:
        extension = previous[2] if values[2] == "*" else int(values[2])
    elif len(values) != 2:
        raise DefError(f"bad point {' '.join(words[index:end + 1])!r}")
    return (x, y, extension), end + 1


def split_new(words):
    pieces = [[]]
    for word in words:
        if word == "NEW":
            pieces.append([])
        else:
            pieces[-1].append(word)
    return pieces


class Wiring:
    """Shapes of a DEF's wiring, at the widths of the LEF and of the DEF's
    non-default rules."""

    def __init__(self, technology, definition):
        self.technology = technology
        self.rules = {}
        if "NONDEFAULTRULES" in definition.sections:
            for statement in definition.sections["NONDEFAULTRULES"].statements:
                words = tokens_of(statement)
                widths = {}
                index = 2
                while words[index] != ";":
                    if words[index] == "+" and words[index + 1] == "LAYER":
                        layer = words[index + 2]
                        index += 3
                        while words[index] not in ("+", ";"):
                            if words[index] == "WIDTH":
                                widths[layer] = int(words[index + 1])
                            elif words[index] == "WIREEXT":
                                raise DefError(f"rule {words[1]}: WIREEXT is not handled")
                            index += 2
                    else:
                        index += 1
                self.rules[words[1]] = widths

    def width(self, layer, rule):
        if rule is not None and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        if layer not in self.technology.width:
            raise DefError(f"layer {layer} has no width in the LEF")
        return self.technology.width[layer]

    def elements(self, net):
        """Segments, vias and patches of a net's wiring, in DEF units.

        seg:  (layer, width, x1, y1, ext1, x2, y2, ext2)
        via:  (layer, name, x, y)
        rect: (layer, x1, y1, x2, y2)
        """
        if net.special:
            yield from self.special_elements(net)
            return
        ndr = net.attribute("NONDEFAULTRULE")
        net_rule = ndr[0] if ndr else None
        for _, words in net.routes:
            for piece in split_new(words):
                yield from self.regular_piece(net.name, piece, net_rule)

    def regular_piece(self, name, words, net_rule):
        layer = words[0]
        rule = net_rule
        index = 1
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if words[index] == "TAPER":
                rule = None
                index += 1
            elif words[index] == "TAPERRULE":
                rule = words[index + 1]
                index += 2
            else:
                raise DefError(f"net {name}: STYLE wiring is not handled")
        width = self.width(layer, rule)
        previous = None
        while index < len(words):
            word = words[index]
            if word == "(":
                current, index = point(words, index, previous or (0, 0, None))
                if previous is not None:
                    default = width // 2
                    start = default if previous[2] is None else previous[2]
                    end = default if current[2] is None else current[2]
                    yield ("seg", layer, width, previous[0], previous[1], start, current[0], current[1], end)
                previous = current
            elif word == "VIRTUAL":
                previous, index = point(words, index + 1, previous)
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise DefError(f"net {name}: bad RECT")
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                x, y = previous[0], previous[1]
                yield ("rect", layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2))
                index += 7
            elif word == "MASK":
                raise DefError(f"net {name}: MASK wiring is not handled")
            else:
                if word not in self.technology.vias:
                    raise DefError(f"net {name}: unknown via or keyword {word!r}")
                if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    raise DefError(f"net {name}: rotated vias are not handled")
                yield ("via", layer, word, previous[0], previous[1])
                others = [other for other in self.technology.routing_layers_of_via(word) if other != layer]
                if others:
                    layer = others[0]
                    width = self.width(layer, rule)
                index += 1

    def special_elements(self, net):
        for keyword, words in net.routes:
            if keyword == "RECT":
                layer = words[0]
                (x1, y1, _), index = point(words, 1, (0, 0, None))
                (x2, y2, _), index = point(words, index, (x1, y1, None))
                yield ("rect", layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                continue
            if keyword in ("POLYGON", "VIA"):
                raise DefError(f"special net {net.name}: + {keyword} is not handled")
            for piece in split_new(words):
                layer, width = piece[0], int(piece[1])
                index = 2
                previous = None
                while index < len(piece):
                    word = piece[index]
                    if word == "+":
                        index += 3
                    elif word == "(":
                        current, index = point(piece, index, previous or (0, 0, None))
                        if previous is not None:
                            start = previous[2] or 0
                            end = current[2] or 0
                            yield ("seg", layer, width, previous[0], previous[1], start, current[0], current[1], end)
                        previous = current
                    elif word in ("MASK", "DO"):
                        raise DefError(f"special net {net.name}: {word} wiring is not handled")
                    else:
                        if word not in self.technology.vias:
                            raise DefError(f"special net {net.name}: unknown via {word!r}")
                        yield ("via", layer, word, previous[0], previous[1])
                        index += 1

    def shapes(self, element):
        """Rectangles (layer, x1, y1, x2, y2) of one element."""
        kind = element[0]
        if kind == "rect":
            return [element[1:]]
        if kind == "via":
            _, _, name, x, y = element
            return [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in self.technology.vias[name]]
        _, layer, width, x1, y1, start, x2, y2, end = element
        half = width // 2
        if y1 == y2 and x1 != x2:
            if x1 > x2:
                x1, x2, start, end = x2, x1, end, start
            return [(layer, x1 - start, y1 - half, x2 + end, y1 + half)]
        if x1 != x2:
            raise DefError(f"diagonal segment ({x1} {y1}) ({x2} {y2}) on {layer}")
        if y1 > y2:
            y1, y2, start, end = y2, y1, end, start
        return [(layer, x1 - half, y1 - start, x1 + half, y2 + end)]


# ----------------------------------------------------------------------------
# Held DEF
# ----------------------------------------------------------------------------

def special_text(net, wiring):
    """A regular net as a special net whose special wiring draws its shapes."""
    connections = " ".join("( " + " ".join(connection) + " )" for connection in net.connections)
    lines = [f"    - {net.name} {connections}"]
    use = net.attribute("USE")
    if use:
        lines[0] += f" + USE {use[0]}"
    wires = []
    patches = []
    for element in wiring.elements(net):
        kind = element[0]
        if kind == "seg":
            _, layer, width, x1, y1, start, x2, y2, end = element
            if (x1, y1) == (x2, y2):
                patches.extend(wiring.shapes(element))
            else:
                wires.append(f"{layer} {width} ( {x1} {y1} {start} ) ( {x2} {y2} {end} )")
        elif kind == "via":
            _, layer, name, x, y = element
            wires.append(f"{layer} 0 ( {x} {y} ) {name}")
        else:
            patches.append(element[1:])
    for index, wire in enumerate(wires):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + wire)
    for layer, x1, y1, x2, y2 in patches:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return "\n".join(lines) + " ;\n"


def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        raise DefError(f"{path} names no net")
    return names


def match_names(names, known, path):
    """The DEF names of listed nets. A list may give a name without the DEF's
    escapes (u_a.b[3] for u_a.b\\[3\\]), as Tcl list handling leaves it."""
    plain = {}
    for name in known:
        if "\\" in name:
            plain.setdefault(name.replace("\\", ""), []).append(name)
    matched = []
    missing = []
    for name in names:
        if name in known:
            matched.append(name)
        elif len(plain.get(name, [])) == 1:
            matched.append(plain[name][0])
        else:
            missing.append(name)
    if missing:
        raise DefError(f"{path}: {len(missing)} listed nets not found: {' '.join(missing[:10])}")
    return matched


def hold(args):
    started = time.time()
    technology = Technology([TECH_LEF] + args.lef)
    patched = DefFile(args.def_file)
    add_def_vias(technology, patched)
    wiring = Wiring(technology, patched)
    nets = patched.section("NETS")
    specials = patched.section("SPECIALNETS")
    names = {statement_name(statement): statement for statement in nets.statements}
    changed = set(match_names(read_names(args.changed), names, args.changed))

    kept = []
    held = []
    shapes = 0
    still_wired = []
    for statement in nets.statements:
        name = statement_name(statement)
        if name in changed:
            kept.append(statement)
            if Net(statement, False).routes:
                still_wired.append(name)
            continue
        net = Net(statement, False)
        text = special_text(net, wiring)
        shapes += text.count("\n")
        held.append(text)
    nets.statements = kept
    specials.statements = specials.statements + held
    patched.write(args.out)

    print(f"hold: {len(held)} nets held as special nets, {shapes} special wires and patches")
    print(f"hold: {len(kept)} changed nets left to route")
    for name in still_wired:
        print(f"hold: changed net {name} still has wiring, which the router keeps or mends")
    print(f"hold: wrote {args.out} in {time.time() - started:.1f} s")
    return 0


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

# Rows hold N, S, FN and FS cells only, so rotated cells stop the check.
ORIENTATIONS = {
    "N":  lambda x, y, w, h: (x, y),
    "S":  lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
}


def transform_of(orient, owner):
    if orient not in ORIENTATIONS:
        raise DefError(f"{owner} is placed {orient}, which the check does not handle")
    return ORIENTATIONS[orient]


def placed_rect(rect, location, orient, size, owner):
    layer, x1, y1, x2, y2 = rect
    width, height = size
    transform = transform_of(orient, owner)
    ax, ay = transform(x1, y1, width, height)
    bx, by = transform(x2, y2, width, height)
    x, y = location
    return (layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def read_placements(definition):
    placements = {}
    for statement in definition.section("COMPONENTS").statements:
        words = tokens_of(statement)
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                placements[words[1]] = (words[2], (int(words[index + 2]), int(words[index + 3])), words[index + 5])
                break
        else:
            placements[words[1]] = (words[2], None, None)
    return placements


def read_ports(definition):
    if "PINS" not in definition.sections:
        return {}
    return {statement_name(statement): statement for statement in definition.sections["PINS"].statements}


def port_shapes(statement):
    words = tokens_of(statement)
    shapes = []
    location = None
    orient = "N"
    for index, word in enumerate(words):
        if words[index - 1] != "+":
            continue
        if word == "LAYER":
            layer = words[index + 1]
            values = [value for value in words[index + 2:index + 12] if value not in ("(", ")")]
            if values[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                values = values[2:]
            x1, y1, x2, y2 = (int(value) for value in values[:4])
            shapes.append((layer, x1, y1, x2, y2))
        elif word in ("PLACED", "FIXED", "COVER"):
            location = (int(words[index + 2]), int(words[index + 3]))
            orient = words[index + 5]
        elif word in ("POLYGON", "VIA") or (word == "PORT" and words.count("PORT") > 1):
            raise DefError(f"port {words[1]}: + {word} is not handled")
    if location is None:
        raise DefError(f"port {words[1]} is not placed")
    transform = transform_of(orient, f"port {words[1]}")
    placed = []
    for layer, x1, y1, x2, y2 in shapes:
        ax, ay = transform(x1, y1, 0, 0)
        bx, by = transform(x2, y2, 0, 0)
        placed.append((layer, location[0] + min(ax, bx), location[1] + min(ay, by),
                       location[0] + max(ax, bx), location[1] + max(ay, by)))
    return placed


def touches(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def open_pins(net, wiring, placements, ports):
    """Pins of a net that its wiring, by metal alone, leaves apart from the
    first pin. Each via and each pin counts as one piece, whatever its
    shapes."""
    pieces = []
    pin_pieces = []
    for connection in net.connections:
        component, pin = connection[0], connection[1]
        if component == "PIN":
            if pin not in ports:
                raise DefError(f"net {net.name}: no port {pin}")
            shapes = port_shapes(ports[pin])
        else:
            if component not in placements:
                raise DefError(f"net {net.name}: no component {component}")
            master, location, orient = placements[component]
            macro = wiring.technology.macros.get(master)
            if macro is None or pin not in macro["pins"] or location is None:
                raise DefError(f"net {net.name}: no placed pin {component}/{pin} in the LEF files")
            origin = macro["origin"]
            shapes = [placed_rect((layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]),
                                  location, orient, macro["size"], component)
                      for layer, x1, y1, x2, y2 in macro["pins"][pin]]
        pin_pieces.append(len(pieces))
        pieces.append(shapes)
    for element in wiring.elements(net):
        pieces.append(wiring.shapes(element))

    parent = list(range(len(pieces)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = {}
    for index, shapes in enumerate(pieces):
        for shape in shapes:
            by_layer.setdefault(shape[0], []).append((shape, index))
    for entries in by_layer.values():
        entries.sort(key=lambda entry: entry[0][1])
        for position, (shape, index) in enumerate(entries):
            for other, other_index in entries[position + 1:]:
                if other[1] > shape[3]:
                    break
                if touches(shape, other):
                    first, second = root(index), root(other_index)
                    if first != second:
                        parent[first] = second
    if not pin_pieces:
        return []
    reference = root(pin_pieces[0])
    return [" ".join(net.connections[position][:2]) for position, index in enumerate(pin_pieces)
            if root(index) != reference]


def splice(args):
    started = time.time()
    technology = Technology([TECH_LEF] + CELL_LEFS + MACRO_LEFS + args.lef)
    patched = DefFile(args.patched)
    routed = DefFile(args.routed)
    nets = patched.section("NETS")
    positions = {statement_name(statement): index for index, statement in enumerate(nets.statements)}
    routed_nets = {statement_name(statement): statement for statement in routed.section("NETS").statements}
    changed = match_names(read_names(args.changed), positions, args.changed)
    failures = []

    # vias and rules of the patched DEF and the LEF
    known_vias = set(technology.vias)
    patched_vias = {}
    if "VIAS" in patched.sections:
        patched_vias = {statement_name(statement): statement for statement in patched.sections["VIAS"].statements}
    known_vias |= set(patched_vias)
    routed_vias = {}
    if "VIAS" in routed.sections:
        routed_vias = {statement_name(statement): statement for statement in routed.sections["VIAS"].statements}
    for name, statement in routed_vias.items():
        if name in patched_vias and tokens_of(patched_vias[name]) != tokens_of(statement):
            failures.append(f"via {name} differs between the patched and the routed DEF")

    added_vias = []
    for name in changed:
        if name not in routed_nets:
            failures.append(f"net {name} is missing from the routed DEF")
            continue
        before = Net(nets.statements[positions[name]], False)
        after = Net(routed_nets[name], False)
        if before.pins() != after.pins():
            failures.append(f"net {name}: the routed DEF connects other pins")
        if sorted(before.attributes) != sorted(after.attributes):
            failures.append(f"net {name}: the routed DEF has other attributes")
        for _, words in after.routes:
            for word in words:
                if re.match(r"^[A-Za-z_]", word) and word not in known_vias and word not in added_vias \
                        and word in routed_vias:
                    added_vias.append(word)
        nets.statements[positions[name]] = routed_nets[name]
    if added_vias:
        vias = patched.section("VIAS")
        vias.statements = vias.statements + [routed_vias[name] for name in added_vias]
        for name in added_vias:
            print(f"splice: via {name} of the routed DEF added")

    # connections by metal
    add_def_vias(technology, patched)
    wiring = Wiring(technology, patched)
    placements = read_placements(patched)
    ports = read_ports(patched)
    report = []
    for name in changed:
        if name not in routed_nets:
            continue
        net = Net(nets.statements[positions[name]], False)
        layers = {}
        vias = {}
        for element in wiring.elements(net):
            if element[0] == "seg":
                _, layer, _, x1, y1, start, x2, y2, end = element
                layers[layer] = layers.get(layer, 0) + abs(x2 - x1) + abs(y2 - y1)
            elif element[0] == "via":
                cut = [layer for layer in technology.via_layers(element[2]) if technology.kind.get(layer) == "CUT"]
                for layer in cut:
                    vias[layer] = vias.get(layer, 0) + 1
        try:
            opens = open_pins(net, wiring, placements, ports)
        except DefError as error:
            failures.append(str(error))
            continue
        if len(net.connections) > 1 and not net.routes:
            failures.append(f"net {name} has {len(net.connections)} pins and no wiring")
        for pin in opens:
            failures.append(f"net {name}: pin {pin} is not joined to {' '.join(net.connections[0][:2])}")
        wire_text = " ".join(f"{layer} {length / patched.units:.2f}" for layer, length in sorted(layers.items()))
        via_text = " ".join(f"{layer} {count}" for layer, count in sorted(vias.items()))
        report.append(f"splice: net {name} pins {len(net.connections)} um {wire_text or '-'} vias {via_text or '-'}"
                      f" {'open' if opens else 'joined'}")

    for line in report:
        print(line)
    for failure in failures:
        print(f"splice: error: {failure}")
    if failures:
        print(f"splice: {len(changed)} nets, {len(failures)} errors, {args.out} not written")
        return 1
    patched.write(args.out)
    print(f"splice: {len(changed)} nets spliced, wrote {args.out} in {time.time() - started:.1f} s")
    return 0


def add_def_vias(technology, definition):
    if "VIAS" in definition.sections:
        for statement in definition.sections["VIAS"].statements:
            technology.vias[statement_name(statement)] = def_via_shapes(statement)


def def_via_shapes(statement):
    """Shapes of a via of a DEF's VIAS section."""
    words = tokens_of(statement)
    name = words[1]
    shapes = []
    rule = {}
    index = 2
    while words[index] != ";":
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1]
        end = index + 2
        while words[end] not in ("+", ";"):
            end += 1
        values = words[index + 2:end]
        if keyword == "RECT":
            layer = values[0]
            numbers = [int(value) for value in values if value.lstrip("-").isdigit()]
            x1, y1, x2, y2 = numbers[-4:]
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword == "POLYGON":
            raise DefError(f"via {name}: polygons are not handled")
        else:
            rule[keyword] = values
        index = end
    if rule:
        return rule_via_shapes(rule, int, name)
    return shapes


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--changed", required=True)
    hold_parser.add_argument("--out", required=True)
    hold_parser.add_argument("--lef", action="append", default=[])

    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--changed", required=True)
    splice_parser.add_argument("--out", required=True)
    splice_parser.add_argument("--lef", action="append", default=[])

    args = parser.parse_args()
    try:
        return hold(args) if args.command == "hold" else splice(args)
    except DefError as error:
        print(f"{args.command}: error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
