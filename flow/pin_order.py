#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py
# Pin order document from the final DEFs of each revision
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
import textwrap

# Positions closer than this (um) count as one pitch
TOLERANCE = 0.0005

EDGE_ORDER = ["north", "south", "west", "east", "top"]

# North and south pins are listed west to east, west and east pins north to
# south, as in the Escallonia-GLT Interface Specification.
EDGE_DIRECTION = {
    "north": ("west to east", 1),
    "south": ("west to east", 1),
    "west": ("north to south", -1),
    "east": ("north to south", -1),
}


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"[^"]*"|[();]|[^\s();]+')

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = None
        self.special = False
        self.ports = []

    def record(self):
        return {
            "net": self.net,
            "direction": self.direction,
            "use": self.use,
            "special": self.special,
            "layers": [sorted({shape[0] for shape in port["shapes"]}) for port in self.ports],
            "shapes": [port["shapes"] for port in self.ports],
            "positions": [port["point"] for port in self.ports],
            "orientation": [(port["status"], port["orient"]) for port in self.ports],
        }

    def absolute_shapes(self):
        shapes = []
        for port in self.ports:
            transform = ORIENTATIONS[port["orient"]]
            px, py = port["point"]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                ax0, ay0 = transform(x0, y0)
                ax1, ay1 = transform(x1, y1)
                shapes.append((layer, (px + min(ax0, ax1), py + min(ay0, ay1),
                                       px + max(ax0, ax1), py + max(ay0, ay1))))
        return shapes


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.pins = {}
        self.sha256 = None


def number(token, context):
    try:
        return int(token)
    except ValueError:
        try:
            return float(token)
        except ValueError:
            raise ParseError(f"{context}: '{token}' is not a number")


def take_point(tokens, index, context):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise ParseError(f"{context}: expected ( x y ) at '{' '.join(tokens[index:index + 4])}'")
    return (number(tokens[index + 1], context), number(tokens[index + 2], context)), index + 4


def parse_pin(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"pin statement does not start with '- NAME': '{' '.join(tokens[:6])}'")
    pin = Pin(tokens[1])
    context = f"pin {pin.name}"
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ParseError(f"{context}: expected '+' at '{' '.join(tokens[index:index + 4])}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2

        if keyword == "NET":
            pin.net = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword == "DIRECTION":
            pin.direction = tokens[index]
            index += 1
        elif keyword == "USE":
            pin.use = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "point": None, "status": None, "orient": None}
            pin.ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "point": None, "status": None, "orient": None}
                pin.ports.append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, index = take_point(tokens, index, context)
            high, index = take_point(tokens, index, context)
            port["shapes"].append((layer, (low[0], low[1], high[0], high[1])))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise ParseError(f"{context}: placement before any shape")
            port["status"] = keyword
            port["point"], index = take_point(tokens, index, context)
            port["orient"] = tokens[index]
            index += 1
            if port["orient"] not in ORIENTATIONS:
                raise ParseError(f"{context}: unknown orientation '{port['orient']}'")
        else:
            raise ParseError(f"{context}: keyword '+ {keyword}' is not read by this script")

    if pin.net is None:
        raise ParseError(f"{context}: no NET")
    if not pin.ports:
        raise ParseError(f"{context}: no shape")
    for port in pin.ports:
        if not port["shapes"]:
            raise ParseError(f"{context}: a port without a shape")
        if port["point"] is None:
            raise ParseError(f"{context}: a port that is not placed")
    return pin


def read_def(path):
    layout = Layout(path)
    digest = hashlib.sha256()
    section = None
    declared = None
    statement = []
    try:
        stream = open(path, "rb")
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")

    with stream:
        for raw in stream:
            digest.update(raw)
            line = raw.decode("ascii", errors="replace")
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = number(words[3], "UNITS")
                elif words[:1] == ["DIEAREA"]:
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise ParseError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                    layout.die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                elif words[:1] == ["PINS"]:
                    section = "PINS"
                    declared = number(words[1], "PINS")
                continue
            if section == "PINS":
                if line.split()[:2] == ["END", "PINS"]:
                    section = "done"
                    if statement:
                        raise ParseError(f"{path}: unterminated pin statement before END PINS")
                    continue
                for token in TOKEN.findall(line):
                    if token == ";":
                        pin = parse_pin(statement)
                        if pin.name in layout.pins:
                            raise ParseError(f"{path}: pin {pin.name} is given twice")
                        layout.pins[pin.name] = pin
                        statement = []
                    else:
                        statement.append(token)

    layout.sha256 = digest.hexdigest()
    if layout.units is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    if layout.die is None:
        raise ParseError(f"{path}: no DIEAREA")
    if section != "done":
        raise ParseError(f"{path}: no complete PINS section")
    if declared != len(layout.pins):
        raise ParseError(f"{path}: PINS declares {declared} pins, {len(layout.pins)} were read")
    return layout


# ----------------------------------------------------------------------------
# Pin geometry
# ----------------------------------------------------------------------------

BIT = re.compile(r"^(.*)\[(\d+)\]$")


def split_bit(name):
    match = BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def microns(value, layout):
    return value / layout.units


def place(layout):
    x0, y0, x1, y1 = layout.die
    placed = {}
    for name, pin in layout.pins.items():
        shapes = pin.absolute_shapes()
        layers = sorted({layer for layer, _ in shapes})
        bx0 = min(box[0] for _, box in shapes)
        by0 = min(box[1] for _, box in shapes)
        bx1 = max(box[2] for _, box in shapes)
        by1 = max(box[3] for _, box in shapes)
        edges = []
        if by1 == y1:
            edges.append("north")
        if by0 == y0:
            edges.append("south")
        if bx0 == x0:
            edges.append("west")
        if bx1 == x1:
            edges.append("east")
        if len(edges) > 1:
            raise ParseError(f"{layout.path}: pin {name} touches the {' and '.join(edges)} edges")
        edge = edges[0] if edges else "top"
        if edge == "top" and pin.use not in ("POWER", "GROUND"):
            raise ParseError(f"{layout.path}: signal pin {name} touches no edge of the die")
        if edge in ("north", "south"):
            position = (bx0 + bx1) / 2
        elif edge in ("west", "east"):
            position = (by0 + by1) / 2
        else:
            position = None
        placed[name] = {
            "edge": edge,
            "layer": "/".join(layers),
            "position": None if position is None else microns(position, layout),
            "size": (microns(bx1 - bx0, layout), microns(by1 - by0, layout)),
            "shapes": shapes,
            "direction": (pin.direction or "").lower(),
            "use": (pin.use or "").lower(),
        }

    # The order along an edge is only defined if no two pins share a place.
    for edge in EDGE_DIRECTION:
        sequence = edge_sequence(placed, edge)
        for first, second in zip(sequence, sequence[1:]):
            if abs(placed[first]["position"] - placed[second]["position"]) < TOLERANCE:
                raise ParseError(f"{layout.path}: pins {first} and {second} share position "
                                 f"{placed[first]['position']:.3f} on the {edge} edge")
    return placed


def edge_sequence(placed, edge):
    sign = EDGE_DIRECTION[edge][1]
    names = [name for name, pin in placed.items() if pin["edge"] == edge]
    return sorted(names, key=lambda name: sign * placed[name]["position"])


# Runs of consecutive bits of one bus at a steady pitch
def runs_of(sequence, placed):
    runs = []
    for name in sequence:
        base, bit = split_bit(name)
        pin = placed[name]
        if runs:
            run = runs[-1]
            last = run["names"][-1]
            last_base, last_bit = split_bit(last)
            pitch = abs(pin["position"] - placed[last]["position"])
            step = None if bit is None or last_bit is None else bit - last_bit
            joins = (base == last_base and bit is not None and step in (1, -1)
                     and pin["layer"] == run["layer"]
                     and (run["step"] is None or step == run["step"])
                     and (run["pitch"] is None or abs(pitch - run["pitch"]) < TOLERANCE))
            if joins:
                run["names"].append(name)
                run["step"] = step
                run["pitch"] = pitch
                continue
        runs.append({"names": [name], "layer": pin["layer"], "step": None, "pitch": None})
    return runs


def bus_table(placed):
    buses = {}
    for name, pin in placed.items():
        base, bit = split_bit(name)
        buses.setdefault(base, []).append((bit, name))
    rows = []
    for base, members in buses.items():
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        pins = [placed[name] for _, name in members]
        edges = sorted({pin["edge"] for pin in pins})
        layers = sorted({pin["layer"] for pin in pins})
        directions = sorted({pin["direction"] for pin in pins})
        row = {
            "base": base,
            "width": len(members),
            "bits": (members[0][0], members[-1][0]),
            "edge": edges[0] if len(edges) == 1 else "mixed",
            "layer": layers[0] if len(layers) == 1 else "mixed",
            "direction": directions[0] if len(directions) == 1 else "mixed",
            "first": pins[0]["position"],
            "last": pins[-1]["position"],
            "order": "",
            "pitch": "",
        }
        if len(members) > 1 and row["edge"] in EDGE_DIRECTION:
            steps = [b["position"] - a["position"] for a, b in zip(pins, pins[1:])]
            way, sign = EDGE_DIRECTION[row["edge"]]
            if all(step * sign > 0 for step in steps):
                row["order"] = way
            elif all(step * sign < 0 for step in steps):
                row["order"] = " to ".join(reversed(way.split(" to ")))
            else:
                row["order"] = "not monotonic"
            sizes = [abs(step) for step in steps]
            if max(sizes) - min(sizes) < TOLERANCE:
                row["pitch"] = f"{sizes[0]:.3f}"
            else:
                row["pitch"] = f"{min(sizes):.3f} to {max(sizes):.3f}"
        rows.append(row)
    edge_rank = {edge: rank for rank, edge in enumerate(EDGE_ORDER + ["mixed"])}

    def key(row):
        sign = EDGE_DIRECTION.get(row["edge"], ("", 1))[1]
        position = row["first"] if row["first"] is not None else 0.0
        return (edge_rank[row["edge"]], sign * position, row["base"])

    return sorted(rows, key=key)


# ----------------------------------------------------------------------------
# A0 against a later revision
# ----------------------------------------------------------------------------

ASPECTS = [
    ("names", "pin names"),
    ("layers", "layers"),
    ("shapes", "shapes"),
    ("positions", "positions"),
    ("orientation", "orientation and placement status"),
    ("connection", "net, direction and use"),
]


def points(values, units):
    return ", ".join(f"({x / units:.3f}, {y / units:.3f})" for x, y in values)


def compare(first, second, label="B0"):
    differences = {aspect: [] for aspect, _ in ASPECTS}
    for name in sorted(set(first.pins) | set(second.pins)):
        if name not in first.pins or name not in second.pins:
            side = "A0" if name in first.pins else label
            differences["names"].append((name, f"only in {side}"))
            continue
        a = first.pins[name].record()
        b = second.pins[name].record()
        if a["layers"] != b["layers"]:
            differences["layers"].append((name, f"{a['layers']} against {b['layers']}"))
        if a["shapes"] != b["shapes"]:
            differences["shapes"].append((name, f"{a['shapes']} against {b['shapes']}"))
        if a["positions"] != b["positions"]:
            differences["positions"].append(
                (name, f"{points(a['positions'], first.units)} against {points(b['positions'], second.units)}"))
        if a["orientation"] != b["orientation"]:
            differences["orientation"].append((name, f"{a['orientation']} against {b['orientation']}"))
        connection_a = (a["net"], a["direction"], a["use"], a["special"])
        connection_b = (b["net"], b["direction"], b["use"], b["special"])
        if connection_a != connection_b:
            differences["connection"].append((name, f"{connection_a} against {connection_b}"))
    if first.units != second.units:
        differences["positions"].append(("UNITS", f"{first.units} against {second.units}"))
    if first.die != second.die:
        differences["positions"].append(("DIEAREA", f"{first.die} against {second.die}"))
    return differences


# ----------------------------------------------------------------------------
# A0 against a revision of another outline
# ----------------------------------------------------------------------------

ORDER_ASPECTS = [
    ("names", "pin names"),
    ("directions", "direction"),
    ("edges", "edge"),
    ("layers", "layer"),
    ("order", "order along the edge"),
]


def compare_order(first_placed, second_placed, label):
    """Pins of a revision with its own die against A0's, by everything but position and shape."""
    differences = {aspect: [] for aspect, _ in ORDER_ASPECTS}
    common = []
    for name in sorted(set(first_placed) | set(second_placed)):
        if name not in first_placed or name not in second_placed:
            side = "A0" if name in first_placed else label
            differences["names"].append((name, f"only in {side}"))
            continue
        a, b = first_placed[name], second_placed[name]
        if a["direction"] != b["direction"]:
            differences["directions"].append((name, f"{a['direction'] or 'none'} against {b['direction'] or 'none'}"))
        if a["edge"] != b["edge"]:
            differences["edges"].append((name, f"{a['edge']} against {b['edge']}"))
        else:
            common.append(name)
        if a["layer"] != b["layer"]:
            differences["layers"].append((name, f"{a['layer']} against {b['layer']}"))

    # Pins that keep their edge must keep their order among each other.
    kept = set(common)
    for edge in EDGE_DIRECTION:
        first = [name for name in edge_sequence(first_placed, edge) if name in kept]
        second = [name for name in edge_sequence(second_placed, edge) if name in kept]
        for index, (a, b) in enumerate(zip(first, second), start=1):
            if a != b:
                differences["order"].append((a, f"pin {index:,} of the {edge} edge in A0, {b} in {label}"))
    return differences


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, character):
    return [text, character * len(text), ""]


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False) + [""]


def run_name(label, run):
    return f'{label} (run "{run}")' if run else label


def bit_label(names):
    base, first = split_bit(names[0])
    if len(names) == 1:
        return names[0]
    _, last = split_bit(names[-1])
    return f"{base}[{first}] to [{last}]"


def joined(labels):
    return labels[0] if len(labels) == 1 else ", ".join(labels[:-1]) + " and " + labels[-1]


def compared_section(section, labels, others, placed, a0_run):
    lines = heading(f"1.{section} {joined(labels)}", "-")
    if len(others) == 1:
        label, _, run, _ = others[0]
        lines += paragraph(
            f"The pins of {run_name('A0', a0_run)} and {run_name(label, run)} were compared "
            "pin by pin in name, layer, shape, position, orientation and connection, with "
            "the result below.")
    else:
        compared = joined([run_name(label, run) for label, _, run, _ in others])
        lines += paragraph(
            f"The pins of {compared} were each compared with those of {run_name('A0', a0_run)} "
            "pin by pin in name, layer, shape, position, orientation and connection, with "
            "the results below.")
    rows = []
    for aspect, label in ASPECTS:
        row = [label]
        for _, _, _, differences in others:
            found = differences[aspect]
            if not found:
                row.append("identical")
            else:
                row.append(f"{len(found):,} {'pin differs' if len(found) == 1 else 'pins differ'}")
        rows.append(row)
    lines += table(["Compared"] + [f"A0 against {label}" for label, *_ in others], rows)
    lines.append("")
    differing = {}
    for label, _, _, differences in others:
        differing[label] = len({name for found in differences.values() for name, _ in found})
    if not any(differing.values()):
        lines += paragraph(f"{joined(labels)} have identical pins, all {len(placed):,} of them.")
    else:
        for label, _, _, differences in others:
            count = differing[label]
            if count == 0:
                continue
            lines += paragraph(
                f"A0 and {label} differ in {count:,} {'pin' if count == 1 else 'pins'}. The first differences are listed "
                "below, and the order in the rest of this document is that of A0.")
            rows = []
            for aspect, aspect_label in ASPECTS:
                for name, text in differences[aspect][:10]:
                    rows.append([name, aspect_label, text])
            lines += table(["Pin", "Compared", f"A0 against {label}"], rows)
            lines.append("")
    return lines


def order_section(section, a0_run, entry):
    label, layout, run, differences, order_placed = entry
    width = microns(layout.die[2] - layout.die[0], layout)
    height = microns(layout.die[3] - layout.die[1], layout)
    lines = heading(f"1.{section} A0 and {label}", "-")
    lines += paragraph(
        f"{run_name(label, run)} has a die of its own, {width:.3f} x {height:.3f} um, so its pins "
        f"were compared with those of {run_name('A0', a0_run)} pin by pin in name, direction, edge "
        "and layer, and edge by edge in their order along the edge, but not in position or shape, "
        "with the result below.")
    rows = []
    for aspect, aspect_label in ORDER_ASPECTS:
        found = differences[aspect]
        rows.append([aspect_label, "identical" if not found else
                     f"{len(found):,} {'pin differs' if len(found) == 1 else 'pins differ'}"])
    lines += table(["Compared", f"A0 against {label}"], rows)
    lines.append("")
    count = len({name for found in differences.values() for name, _ in found})
    if count == 0:
        lines += paragraph(
            f"A0 and {label} have the same {len(order_placed):,} pins, each with the same direction, "
            "edge and layer, and in the same order along every edge.")
    else:
        lines += paragraph(
            f"A0 and {label} differ in {count:,} {'pin' if count == 1 else 'pins'}. The first differences "
            "are listed below.")
        rows = []
        for aspect, aspect_label in ORDER_ASPECTS:
            for name, text in differences[aspect][:10]:
                rows.append([name, aspect_label, text])
        lines += table(["Pin", "Compared", f"A0 against {label}"], rows)
        lines.append("")
    lines += paragraph(f"The pins of each edge of {label} are summarized below, with {label}'s positions.")
    lines += table(["Edge", "Layer", "Pins", "Shape (um, x by y)", "First (um)", "Last (um)"],
                   edge_rows(order_placed))
    lines.append("")
    return lines


def edge_rows(placed):
    rows = []
    for edge in EDGE_ORDER[:4]:
        sequence = edge_sequence(placed, edge)
        if not sequence:
            continue
        layers = sorted({placed[name]["layer"] for name in sequence})
        sizes = sorted({"{:.3f} x {:.3f}".format(*placed[name]["size"]) for name in sequence})
        rows.append([edge, ", ".join(layers), f"{len(sequence):,}", ", ".join(sizes),
                     f"{placed[sequence[0]]['position']:.3f}", f"{placed[sequence[-1]]['position']:.3f}"])
    return rows


def write_document(path, a0, others, placed, a0_run, ordered=()):
    """others holds (label, layout, run, differences) for each revision compared with A0,
    ordered the same with the placed pins added for each revision of another outline."""
    die_x0, die_y0, die_x1, die_y1 = (microns(value, a0) for value in a0.die)
    signal = {name: pin for name, pin in placed.items() if pin["edge"] != "top"}
    supply = {name: pin for name, pin in placed.items() if pin["edge"] == "top"}
    labels = ["A0"] + [label for label, *_ in others]

    sources = [f"{a0.path} (A0, SHA-256 {a0.sha256})"]
    sources += [f"{layout.path} ({label}, SHA-256 {layout.sha256})" for label, layout, *_ in others]
    sources += [f"{layout.path} ({label}, SHA-256 {layout.sha256})" for label, layout, *_ in ordered]
    lines = [".. Generated by flow/pin_order.py from"]
    for index, source in enumerate(sources):
        if index == len(sources) - 1:
            ending = "."
        elif index == len(sources) - 2:
            ending = " and"
        else:
            ending = ","
        lines.append(f"   {source}{ending}")
    lines += [
        "   Change the script or its inputs and run it again, not this file.",
        "",
        "========================",
        "Escallonia-GLT Pin Order",
        "========================",
        "",
    ]

    lines += heading("1 Pins", "=")
    lines += paragraph(
        f"The block ``glt`` has {len(signal):,} signal pins on the edges of its "
        f"{die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um die and {len(supply)} supply "
        "pins on its top face. The figures below are read from the final DEF of "
        f"{run_name('A0', a0_run)}, with the die's lower-left corner at "
        f"({die_x0:.3f}, {die_y0:.3f}). A position is the centre of a pin's shape "
        "along its edge, in um, x on the north and south edges and y on the west "
        "and east edges. Pins on the north and south edges are listed from west to "
        "east, and pins on the west and east edges from north to south.")

    lines += heading("1.1 Edges", "-")
    lines += ["The pins of each edge are summarized below.", ""]
    lines += table(["Edge", "Layer", "Pins", "Shape (um, x by y)", "First (um)", "Last (um)"], edge_rows(placed))
    lines.append("")

    section = 2
    if others:
        lines += compared_section(section, labels, others, placed, a0_run)
        section += 1
    for entry in ordered:
        lines += order_section(section, a0_run, entry)
        section += 1
    lines += heading("2 Buses and ports", "=")
    lines += paragraph(
        "Every bus and single-bit port is listed below, by edge and from its first "
        "pin. The bit order gives the way in which the bit index increases, and "
        "first and last are the positions of the lowest and the highest bit.")
    rows = []
    for row in bus_table(signal):
        name = row["base"] if row["bits"][0] is None else f"{row['base']}[{row['bits'][1]}:{row['bits'][0]}]"
        last = "" if row["width"] == 1 else f"{row['last']:.3f}"
        rows.append([name, row["direction"], row["edge"], row["layer"], row["order"],
                     f"{row['first']:.3f}", last, row["pitch"]])
    lines += table(["Port", "Dir", "Edge", "Layer", "Bit order", "First (um)", "Last (um)", "Pitch (um)"], rows)
    lines.append("")

    lines += heading("3 Order along each edge", "=")
    lines += paragraph(
        "The tables below give every pin in the order in which it is placed. Each "
        "row is a run of consecutive bits of one bus at a steady pitch, or a single "
        "pin, and the rows follow each other along the edge with no pin left out.")
    for number_, edge in enumerate(EDGE_ORDER[:4], start=1):
        sequence = edge_sequence(placed, edge)
        if not sequence:
            continue
        way = EDGE_DIRECTION[edge][0]
        lines += heading(f"3.{number_} {edge.capitalize()} edge", "-")
        lines += paragraph(f"The {len(sequence):,} pins of the {edge} edge are listed from {way}.")
        rows = []
        index = 1
        for run in runs_of(sequence, placed):
            names = run["names"]
            count = len(names)
            span = f"{index}" if count == 1 else f"{index} to {index + count - 1}"
            pitch = "" if run["pitch"] is None else f"{run['pitch']:.3f}"
            last = "" if count == 1 else f"{placed[names[-1]]['position']:.3f}"
            rows.append([span, bit_label(names), run["layer"], f"{placed[names[0]]['position']:.3f}", last, pitch])
            index += count
        lines += table(["Pins", "Ports", "Layer", "First (um)", "Last (um)", "Pitch (um)"], rows)
        lines.append("")

    lines += heading("4 Supply pins", "=")
    lines += paragraph(
        "The supply pins lie on the top face of the block, each as a set of "
        "straps. Their shapes are summarized below, with x of the straps' centres.")
    rows = []
    for name, pin in sorted(supply.items()):
        shapes = pin["shapes"]
        widths = sorted({f"{microns(box[2] - box[0], a0):.3f}" for _, box in shapes})
        centres = sorted(microns(box[0] + box[2], a0) / 2 for _, box in shapes)
        steps = sorted({f"{b - a:.3f}" for a, b in zip(centres, centres[1:])})
        low = min(microns(box[1], a0) for _, box in shapes)
        high = max(microns(box[3], a0) for _, box in shapes)
        rows.append([name, pin["use"], pin["layer"], f"{len(shapes)}", ", ".join(widths),
                     f"{centres[0]:.3f}", f"{centres[-1]:.3f}", ", ".join(steps) or "",
                     f"{low:.3f} to {high:.3f}"])
    lines += table(["Pin", "Use", "Layer", "Straps", "Width (um)", "First x (um)", "Last x (um)",
                    "Pitch (um)", "y (um)"], rows)
    lines.append("")

    with open(path, "w") as target:
        target.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

LATER = ["b0", "c0", "d0", "d1", "e0"]

# Revisions in an outline of their own, held to A0's pins by order alone
OWN_OUTLINE = ["f0"]

def main():
    parser = argparse.ArgumentParser(description="Writes the pin order of glt and compares A0 with later revisions.")
    parser.add_argument("--a0", required=True, help="final DEF of A0")
    for label in LATER:
        parser.add_argument(f"--{label}", help=f"final DEF of {label.upper()}")
    for label in OWN_OUTLINE:
        parser.add_argument(f"--{label}", help=f"final DEF of {label.upper()}, compared by order and not by position")
    parser.add_argument("--a0-run", default="", help="name of the run that signed the A0 DEF off")
    for label in LATER + OWN_OUTLINE:
        parser.add_argument(f"--{label}-run", default="",
                            help=f"name of the run that signed the {label.upper()} DEF off")
    parser.add_argument("--out", required=True, help="document to write")
    args = parser.parse_args()

    # A revision is compared when its DEF is named, and a named DEF that
    # cannot be read fails the run.
    revisions = [(label.upper(), getattr(args, label), getattr(args, f"{label}_run"))
                 for label in LATER if getattr(args, label)]
    own_outline = [(label.upper(), getattr(args, label), getattr(args, f"{label}_run"))
                   for label in OWN_OUTLINE if getattr(args, label)]
    if not revisions and not own_outline:
        parser.error("no revision to compare with A0")
    try:
        a0 = read_def(args.a0)
        placed = place(a0)
        layouts = []
        for label, path, run in revisions:
            layout = read_def(path)
            place(layout)
            layouts.append((label, layout, run))
        outline_layouts = []
        for label, path, run in own_outline:
            layout = read_def(path)
            outline_layouts.append((label, layout, run, place(layout)))
    except ParseError as error:
        print(f"FAIL pin_order: {error}")
        return 2

    others = [(label, layout, run, compare(a0, layout, label)) for label, layout, run in layouts]
    ordered = [(label, layout, run, compare_order(placed, own, label), own)
               for label, layout, run, own in outline_layouts]
    write_document(args.out, a0, others, placed, args.a0_run, ordered)

    edges = {}
    for pin in placed.values():
        edges[pin["edge"]] = edges.get(pin["edge"], 0) + 1
    summary = ", ".join(f"{edge} {edges[edge]}" for edge in EDGE_ORDER if edge in edges)
    counts = ", ".join(f"{label} {len(layout.pins)} pins" for label, layout, *_ in layouts + outline_layouts)
    print(f"pin_order: A0 {len(a0.pins)} pins ({summary}), {counts}")
    print(f"pin_order: wrote {args.out}")

    labels = ["A0"] + [label for label, *_ in others]
    failed = []
    for label, _, _, differences in others:
        # With B0 alone the lines keep the form that they had before C0.
        against = "" if len(others) == 1 else f" ({label})"
        for aspect, aspect_label in ASPECTS:
            found = differences[aspect]
            if found:
                if label not in failed:
                    failed.append(label)
                for name, text in found[:5]:
                    print(f"FAIL pin_order: {aspect_label} of {name} differ{against}: {text}")
                if len(found) > 5:
                    print(f"FAIL pin_order: {aspect_label} differ in {len(found) - 5} more pins{against}")
    for label, _, _, differences, _ in ordered:
        for aspect, aspect_label in ORDER_ASPECTS:
            found = differences[aspect]
            if found:
                if label not in failed:
                    failed.append(label)
                for name, text in found[:5]:
                    print(f"FAIL pin_order: {aspect_label} of {name} differs ({label}): {text}")
                if len(found) > 5:
                    print(f"FAIL pin_order: {aspect_label} differs in {len(found) - 5} more pins ({label})")
    if failed:
        for label in failed:
            print(f"FAIL pin_order: the pins of A0 and {label} differ")
        return 1
    if others:
        print(f"PASS pin_order: the pins of {joined(labels)} are identical")
    for label, *_ in ordered:
        print(f"PASS pin_order: {label} keeps the names, directions, edges, layers and order of A0's pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
