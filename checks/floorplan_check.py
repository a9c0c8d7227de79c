#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py
# Floorplan, pin, keep-out and scan targets of placement
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
CORE_CHAINS = 32
CHAINS = 33
TOP_LAYER = 7
SCAN_EN_FANOUT = 32
STRIP_DENSITY = 0.50

PORT_SIDES = [
    (r"pg_in_", "north", "west"),
    (r"pg_out_", "north", "east"),
    (r"nd_out_", "south", "west"),
    (r"nd_in_", "south", "east"),
    (r"(clk|rst_n|reg_clk|reg_rst_n|rp_.*)$", "west", None),
    (r"scan_", "east", None),
]

# Group order inside each half edge, west to east
EDGE_GROUPS = ["data", "user", "valid", "ready", "last"]

# ----------------------------------------------------------------------------
# F0 targets
# ----------------------------------------------------------------------------

# F0's outline is given in whole rows and sites (flow/floorplan_f0.tcl), so
# its core area is fixed and only the netlist's cell area moves the
# utilization. 0.5 % of the core is 174 um2 of cells. The netlists of this
# RTL differ by at most 29 um2 (A0 7,742 um2, E0 7,714 um2, F0 7,719 um2)
# and D0's spare islands add 56 um2, so a change of that size stays well
# inside the tolerance, while a lost or doubled block does not. F0's ring
# gates then took the ring entries' load selects out of the netlist, 325.9
# um2 by synthesis (20,546.4 against 20,220.5 um2 with the SRAMs), or 0.94%
# of the core. E0's netlist had placed at 60.19%, so F0's own places at
# 59.25%, in the same outline.
F0_UTILIZATION = 0.5925
F0_UTILIZATION_TOLERANCE = 0.005
F0_DIE = (0.000, 0.000, 243.000, 151.740)
F0_CORE = (3.456, 2.160, 239.544, 149.580)
F0_ROWS = 546
F0_SITES = 4372
F0_OUTLINE_SETTINGS = {
    "core_rows": 546,
    "core_sites": 4372,
    "site_width": 0.054,
    "row_height": 0.270,
    "margin_x": 3.456,
    "margin_y": 2.160,
}
F0_STREAMS = ("pg_in", "pg_out", "nd_out", "nd_in")
F0_STREAM_PITCH = 0.192
F0_SCAN_SPAN = 0.90


class Report:
    def __init__(self):
        self.failures = {}
        self.order = []

    def check(self, name):
        if name not in self.order:
            self.order.append(name)

    def fail(self, name, message):
        self.check(name)
        self.failures.setdefault(name, []).append(message)

    def finish(self):
        passed = 0
        for name in self.order:
            messages = self.failures.get(name, [])
            if messages:
                for message in messages[:10]:
                    print(f"FAIL {name}: {message}")
                if len(messages) > 10:
                    print(f"FAIL {name}: {len(messages) - 10} more")
            else:
                print(f"PASS {name}")
                passed += 1
        failed = len(self.order) - passed
        print(f"{passed} passed, {failed} failed")
        return 1 if failed else 0


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.inputs = set()
        self.outputs = set()


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "INPUT":
                        master.inputs.add(pin)
                    elif words[1] == "OUTPUT":
                        master.outputs.add(pin)
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    master.inputs.discard(pin)
                    master.outputs.discard(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.layers = set()


def unescape(name):
    return name.replace("\\", "")


def statements(stream):
    """Yields each ';'-terminated DEF statement as a list of words."""
    words = []
    for line in stream:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";") and not word.startswith("("):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)


def read_def(path):
    design = Design()
    section = None
    with open(path) as stream:
        for words in statements(stream):
            if not words:
                continue
            # An END line has no ';' of its own, so it opens the next statement.
            if words[0] == "END" and len(words) > 1:
                if words[1] == section:
                    section = None
                words = words[2:]
                if not words:
                    continue
            head = words[0]
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = head
                continue
            if section is None:
                if head == "UNITS":
                    design.units = float(words[3])
                elif head == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    design.die = [value / design.units for value in numbers[:4]]
                elif head == "ROW":
                    x, y = float(words[3]) / design.units, float(words[4]) / design.units
                    count = int(words[7])
                    step = float(words[11]) / design.units
                    design.rows.append((words[1], x, y, count, step))
                continue
            if head != "-":
                continue
            if section == "COMPONENTS":
                name, master = unescape(words[1]), words[2]
                orient = status = None
                x = y = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                        status = word
                        x = float(words[index + 2]) / design.units
                        y = float(words[index + 3]) / design.units
                        orient = words[index + 5]
                design.components[name] = (master, x, y, orient, status)
            elif section == "PINS":
                name = unescape(words[1])
                layer = None
                box = None
                location = None
                direction = ""
                for index, word in enumerate(words):
                    if word == "LAYER":
                        layer = words[index + 1]
                        box = [float(words[index + k]) / design.units for k in (3, 4, 7, 8)]
                    elif word in ("PLACED", "FIXED", "COVER"):
                        location = (float(words[index + 2]) / design.units,
                                    float(words[index + 3]) / design.units)
                    elif word == "DIRECTION":
                        direction = words[index + 1]
                design.pins[name] = (layer, location, box, direction)
                if layer:
                    design.layers.add(layer)
            elif section == "NETS":
                name = unescape(words[1])
                terminals = []
                index = 2
                while index < len(words):
                    if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        terminals.append((unescape(words[index + 1]), unescape(words[index + 2])))
                        index += 4
                    elif words[index] in ("ROUTED", "NEW", "FIXED", "COVER"):
                        if index + 1 < len(words):
                            design.layers.add(words[index + 1])
                        index += 2
                    else:
                        index += 1
                design.nets[name] = terminals
            elif section == "SPECIALNETS":
                for index, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                        design.layers.add(words[index + 1])
            elif section == "BLOCKAGES":
                if words[1] == "PLACEMENT":
                    density = None
                    if "PARTIAL" in words:
                        density = float(words[words.index("PARTIAL") + 1])
                    numbers = [float(word) / design.units for word in words
                               if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    if density is not None:
                        numbers = numbers[1:]
                    design.blockages.append((density, numbers[:4]))
                elif words[1] == "LAYER":
                    design.layers.add(words[2])
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def row_height(masters):
    return min(master.height for master in masters.values() if master.kind.startswith("CORE WELLTAP"))


def core_box(design, masters):
    x0 = min(row[1] for row in design.rows)
    y0 = min(row[2] for row in design.rows)
    x1 = max(row[1] + row[3] * row[4] for row in design.rows)
    y1 = max(row[2] for row in design.rows) + row_height(masters)
    return x0, y0, x1, y1


def component_box(design, masters, name):
    master_name, x, y, orient, _ = design.components[name]
    master = masters[master_name]
    if orient in ("E", "W", "FE", "FW"):
        return x, y, x + master.height, y + master.width
    return x, y, x + master.width, y + master.height


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(0.0, width) * max(0.0, height)


def is_physical(master):
    return master.kind.startswith("CORE WELLTAP") or master.kind.startswith("ENDCAP") \
        or master.name.startswith(("TAPCELL", "FILLER", "DECAP"))


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def tcl_setting(text, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", text, re.MULTILINE)
    return match.group(1) if match else None


OUTLINE_SETTINGS = ("core_utilization", "core_aspect")
MACRO_SETTINGS = ("channel_width", "macro_halo", "pin_strip_width", "pin_strip_density")


def check_settings(report, flow_dir, revision_script=None, plan="a0"):
    report.check("settings")
    scripts = {}
    for path in glob.glob(os.path.join(flow_dir, "*.tcl")):
        with open(path) as stream:
            scripts[os.path.basename(path)] = stream.read()
    floorplan = scripts.get("floorplan.tcl")
    if floorplan is None:
        report.fail("settings", "flow/floorplan.tcl is missing")
        return {}

    # A revision's floorplan script may set its own macro settings. The
    # outline is that of floorplan.tcl, except in F0.
    revision = None
    if revision_script is not None:
        if not os.path.isfile(revision_script):
            report.fail("settings", f"{revision_script} is missing")
            return {}
        with open(revision_script) as stream:
            revision = stream.read()
    if plan == "f0":
        settings = f0_settings(report, revision, revision_script)
        check_chain_settings(report, scripts)
        check_layer_settings(report, scripts)
        return settings

    settings = {}
    sources = {}
    for name in OUTLINE_SETTINGS + MACRO_SETTINGS:
        value = None
        if revision is not None and name in MACRO_SETTINGS:
            value = tcl_setting(revision, name)
            sources[name] = os.path.basename(revision_script)
        if value is None:
            value = tcl_setting(floorplan, name)
            sources[name] = "floorplan.tcl"
        if value is None:
            report.fail("settings", f"floorplan.tcl sets no {name}")
        else:
            try:
                settings[name] = float(value)
            except ValueError:
                report.fail("settings", f"{sources[name]} sets {name} to {value}, not a number")
    if revision is not None:
        print("settings: " + ", ".join(f"{name} {settings.get(name)} from {sources[name]}"
                                       for name in OUTLINE_SETTINGS + MACRO_SETTINGS))
    if settings.get("core_utilization") != UTILIZATION:
        report.fail("settings", f"core_utilization {settings.get('core_utilization')}, target {UTILIZATION}")
    if settings.get("core_aspect") != ASPECT:
        report.fail("settings", f"core_aspect {settings.get('core_aspect')}, target {ASPECT}")
    check_chain_settings(report, scripts)
    check_layer_settings(report, scripts)
    return settings


def check_chain_settings(report, scripts):
    stitch = scripts.get("scan_stitch.tcl", "")
    if tcl_setting(stitch, "core_chains") != str(CORE_CHAINS):
        report.fail("settings", f"scan_stitch.tcl core_chains is not {CORE_CHAINS}")


def check_layer_settings(report, scripts):
    report.check("layers")
    layer_commands = 0
    for name, text in scripts.items():
        for match in re.finditer(r"set_routing_layers(.*)", text):
            layer_commands += 1
            for low, high in re.findall(r"M(\d+)-M(\d+)", match.group(1)):
                if int(low) < 1 or int(high) > TOP_LAYER:
                    report.fail("layers", f"{name}: set_routing_layers{match.group(1)}")
        for match in re.finditer(r"-layers?\s+\{?([^}\n]*)", text):
            for layer in re.findall(r"\bM(\d+)\b", match.group(1)):
                if int(layer) > TOP_LAYER:
                    report.fail("layers", f"{name}: M{layer} in '{match.group(0).strip()}'")
    if layer_commands == 0:
        report.fail("layers", "no set_routing_layers in the flow scripts")


# F0's floorplan script gives its outline, macro and keep-out settings
# itself, and none of them falls back to floorplan.tcl.
def f0_settings(report, text, script):
    source = os.path.basename(script) if script else "no floorplan script"
    if text is None:
        report.fail("settings", "F0 needs its own floorplan script (--floorplan-script)")
        return {}
    settings = {}
    for name in list(F0_OUTLINE_SETTINGS) + ["channel_width", "macro_halo", "channel_density"]:
        value = tcl_setting(text, name)
        if value is None:
            report.fail("settings", f"{source} sets no {name}")
            continue
        try:
            settings[name] = float(value)
        except ValueError:
            report.fail("settings", f"{source} sets {name} to {value}, not a number")
    print("settings: " + ", ".join(f"{name} {settings[name]:g}" for name in settings) + f" from {source}")
    for name, target in F0_OUTLINE_SETTINGS.items():
        if name in settings and abs(settings[name] - target) > 1e-9:
            report.fail("settings", f"{name} {settings[name]:g}, target {target:g}")
    return settings


def check_def_layers(report, design, label):
    report.check("layers")
    for layer in sorted(design.layers):
        match = re.fullmatch(r"M(\d+)", layer)
        if layer.startswith("Pad") or (match and int(match.group(1)) > TOP_LAYER):
            report.fail("layers", f"{label} has shapes on {layer}")


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

def check_outline(report, design, masters, floorplan=True, plan="a0"):
    if floorplan:
        report.check("utilization")
    report.check("outline")
    x0, y0, x1, y1 = core_box(design, masters)
    width, height = x1 - x0, y1 - y0
    die_width, die_height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    for label, (w, h) in (("core", (width, height)), ("die", (die_width, die_height))):
        if abs(w / h - ASPECT) > ASPECT_TOLERANCE * ASPECT:
            report.fail("outline", f"{label} {w:.3f} x {h:.3f} um is {w / h:.3f}:1, target {ASPECT}:1")
    if plan == "f0":
        check_f0_outline(report, design, (x0, y0, x1, y1))
    target, tolerance = (F0_UTILIZATION, F0_UTILIZATION_TOLERANCE) if plan == "f0" \
        else (UTILIZATION, UTILIZATION_TOLERANCE)

    # Repair and hold buffers fill a routed layout, so its cell area says
    # nothing about the utilization that the floorplan was drawn for.
    if not floorplan:
        print(f"floorplan: core {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
              f"utilization not judged on a final layout")
        return
    cell_area = macro_area = 0.0
    for name, (master_name, *_rest) in design.components.items():
        master = masters.get(master_name)
        if master is None:
            report.fail("utilization", f"{name}: master {master_name} not in the LEFs")
            continue
        if master.kind.startswith("BLOCK"):
            macro_area += master.width * master.height
        elif not is_physical(master):
            cell_area += master.width * master.height
    utilization = (cell_area + macro_area) / (width * height)
    print(f"floorplan: core {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
          f"utilization {100 * utilization:.2f} %")
    if abs(utilization - target) > tolerance:
        report.fail("utilization", f"{100 * utilization:.2f} % at the floorplan, target {100 * target:.2f} %")


def check_f0_outline(report, design, core):
    for label, found, target in (("die", design.die, F0_DIE), ("core", core, F0_CORE)):
        if any(abs(a - b) > 0.0005 for a, b in zip(found, target)):
            report.fail("outline", f"{label} ({', '.join(f'{value:.3f}' for value in found)}), "
                                   f"target ({', '.join(f'{value:.3f}' for value in target)})")
    rows = len({round(row[2], 4) for row in design.rows})
    steps = {round(row[4], 4) for row in design.rows}
    sites = round((core[2] - core[0]) / min(steps)) if steps else 0
    if rows != F0_ROWS or sites != F0_SITES or len(steps) != 1:
        report.fail("outline", f"{rows} rows of {sites} sites of {sorted(steps)} um, "
                               f"target {F0_ROWS} rows of {F0_SITES} sites")


ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


def macro_roles(design):
    """Page buffers as (direction, index) and map stores by direction."""
    buffers = {}
    stores = {}
    for name, (master, *_rest) in design.components.items():
        match = re.match(r"^u_(prog|read)[./]u_pgbuf[./]u_pb([0-3])[./]", name)
        if master == "fakeram7_64x256" and match:
            buffers[(match.group(1), int(match.group(2)))] = name
        match = re.match(r"^u_(prog|read)[./]u_mapstore[./]", name)
        if master == "fakeram7_128x64" and match:
            stores[match.group(1)] = name
    return buffers, stores


# Page buffer pairs by arrangement, upper row first. The first buffer of a
# pair is mirrored (MY) on the west side of the channel, the second is R0 on
# the east side.
ARRANGEMENTS = {
    "slot": [(0, 1), (2, 3)],
    "parity": [(0, 2), (1, 3)],
}


def pair_label(arrangement, pair):
    if arrangement == "slot":
        return f"slot {pair[0] // 2} (pb{pair[0]}, pb{pair[1]})"
    return f"pair (pb{pair[0]}, pb{pair[1]})"


def check_macros(report, design, masters, settings, arrangement="slot", plan="a0"):
    report.check("macros")
    buffers, stores = macro_roles(design)
    if len(buffers) != 8 or len(stores) != 2:
        report.fail("macros", f"found {len(buffers)} page buffers and {len(stores)} map stores, expected 8 and 2")
        return buffers, stores
    pairs = ARRANGEMENTS[arrangement]
    expected = {first: "FN" for first, _ in pairs}
    expected.update({second: "N" for _, second in pairs})
    middle_x = (design.die[0] + design.die[2]) / 2
    middle_y = (design.die[1] + design.die[3]) / 2
    channel = settings.get("channel_width", 0.0)
    for direction in ("prog", "read"):
        boxes = {index: component_box(design, masters, buffers[(direction, index)]) for index in range(4)}
        for index in range(4):
            name = buffers[(direction, index)]
            orient = design.components[name][3]
            if orient != expected[index]:
                report.fail("macros", f"{name} is {ORIENTATIONS.get(orient, orient)}, expected {ORIENTATIONS[expected[index]]}")
            box = boxes[index]
            centre_x = (box[0] + box[2]) / 2
            if (direction == "prog") != (centre_x < middle_x):
                report.fail("macros", f"{name} lies in the wrong half")
            if box[3] < middle_y:
                report.fail("macros", f"{name} lies in the south half")
        for first, second in pairs:
            gap = boxes[second][0] - boxes[first][2]
            if abs(gap - channel) > 0.2:
                report.fail("macros", f"{direction} pb{first}-pb{second} channel {gap:.2f} um, setting {channel} um")
            if abs(boxes[second][1] - boxes[first][1]) > 0.01:
                report.fail("macros", f"{direction} pb{first} and pb{second} are not in one row")
        upper, lower = pairs
        if not boxes[upper[0]][1] > boxes[lower[0]][1]:
            report.fail("macros", f"{direction} {pair_label(arrangement, upper)} is not the upper row")
        if plan == "f0":
            continue
        store = stores[direction]
        box = component_box(design, masters, store)
        if design.components[store][3] != "N":
            report.fail("macros", f"{store} is {ORIENTATIONS.get(design.components[store][3])}, expected R0")
        if (box[1] + box[3]) / 2 > middle_y:
            report.fail("macros", f"{store} lies in the north half")
        if (direction == "prog") != ((box[0] + box[2]) / 2 < middle_x):
            report.fail("macros", f"{store} lies in the wrong half")
    if plan == "f0":
        check_f0_stores(report, design, masters, buffers, stores, pairs)
    return buffers, stores


# F0 stacks both map stores in the middle column between the clusters,
# beside the lower row, the program store in R0 above the read store in MY.
def check_f0_stores(report, design, masters, buffers, stores, pairs):
    prog = [component_box(design, masters, buffers[("prog", index)]) for index in range(4)]
    read = [component_box(design, masters, buffers[("read", index)]) for index in range(4)]
    column = (max(box[2] for box in prog), min(box[0] for box in read))
    lower = component_box(design, masters, buffers[("prog", pairs[1][0])])
    boxes = {}
    for direction, orient in (("prog", "N"), ("read", "FN")):
        store = stores[direction]
        box = boxes[direction] = component_box(design, masters, store)
        if design.components[store][3] != orient:
            report.fail("macros", f"{store} is {ORIENTATIONS.get(design.components[store][3])}, "
                                  f"expected {ORIENTATIONS[orient]}")
        if box[0] < column[0] - 0.01 or box[2] > column[1] + 0.01:
            report.fail("macros", f"{store} lies outside the middle column ({column[0]:.3f} to {column[1]:.3f} um)")
        if box[1] < lower[1] - 0.01 or box[3] > lower[3] + 0.01:
            report.fail("macros", f"{store} is not beside the lower row")
    if abs(boxes["prog"][0] - boxes["read"][0]) > 0.01:
        report.fail("macros", "the map stores do not stand one above the other")
    if boxes["prog"][1] < boxes["read"][3] - 0.01:
        report.fail("macros", "the program map store is not above the read map store")


def pin_edge(box, orient):
    """x of the pin edge of a fakeram: left edge unmirrored, right edge under MY."""
    return box[2] if orient == "FN" else box[0]


def pin_strips(report, floorplan, masters, macros, settings):
    """Partial blockage beside the pin edge of every macro at the floorplan, or none at all."""
    if settings.get("no_pin_strips"):
        partial = [rect for density, rect in floorplan.blockages if density is not None]
        if partial:
            report.fail("keepouts", f"{len(partial)} partial blockages where the floorplan sets no pin strips")
        else:
            print("keepouts: no pin strips, as the floorplan sets")
        return {}
    halo = settings.get("macro_halo", 0.0)
    strip_width = settings.get("pin_strip_width", 0.0)
    strip_density = settings.get("pin_strip_density", 0.0)
    strips = {}
    for name in macros:
        box = component_box(floorplan, masters, name)
        edge = pin_edge(box, floorplan.components[name][3])
        found = None
        for density, rect in floorplan.blockages:
            if density is None:
                continue
            near = min(abs(rect[0] - edge), abs(rect[2] - edge))
            if abs(near - halo) < 0.01 and rect[1] <= box[1] + 0.01 and rect[3] >= box[3] - 0.01:
                found = (density, rect)
        if found is None:
            report.fail("keepouts", f"{name} has no low-density strip at its pins")
            continue
        density, rect = found
        if abs(rect[2] - rect[0] - strip_width) > 0.01 or abs(density - strip_density) > 0.01:
            report.fail("keepouts", f"{name} strip is {rect[2] - rect[0]:.2f} um at {density:.0f} %")
        strips[name] = rect
    return strips


def channel_keepouts(report, floorplan, placed, masters, settings, pairs):
    """F0's channel keep-outs: at the set density in the floorplan, gone from every later DEF."""
    left = [rect for density, rect in placed.blockages if density is not None]
    if left:
        report.fail("keepouts", f"{len(left)} partial blockages left after placement, "
                                f"where flow/place.tcl removes them before legalization")
    if floorplan is None:
        if not left:
            print("keepouts: no partial blockage in the final layout")
        return
    halo = settings.get("macro_halo", 0.0)
    channel = settings.get("channel_width", 0.0)
    density = settings.get("channel_density", 0.0)
    buffers, _ = macro_roles(floorplan)
    found = [(value, rect) for value, rect in floorplan.blockages if value is not None]
    matched = 0
    densities = set()
    for direction in ("prog", "read"):
        boxes = [component_box(floorplan, masters, buffers[(direction, index)])
                 for index in range(4) if (direction, index) in buffers]
        if len(boxes) != 4:
            report.fail("keepouts", f"{direction} channel keep-out not judged, the cluster has {len(boxes)} buffers")
            continue
        west_edge = max(component_box(floorplan, masters, buffers[(direction, first)])[2] for first, _ in pairs)
        target = (west_edge + halo, min(box[1] for box in boxes),
                  west_edge + channel - halo, max(box[3] for box in boxes))
        hits = [entry for entry in found if all(abs(a - b) < 0.01 for a, b in zip(entry[1], target))]
        if not hits:
            report.fail("keepouts", f"no keep-out over the {direction} channel "
                                    f"({', '.join(f'{value:.3f}' for value in target)})")
            continue
        matched += 1
        for value, _ in hits:
            densities.add(value)
            if abs(value - density) > 0.01:
                report.fail("keepouts", f"{direction} channel keep-out at {value:.0f} %, setting {density:.0f} %")
    if len(found) > matched:
        report.fail("keepouts", f"{len(found) - matched} partial blockages outside the channels")
    if matched:
        print(f"keepouts: {matched} channel keep-outs at {', '.join(f'{value:.0f}' for value in sorted(densities))} % "
              f"in the floorplan, setting {density:.0f} %, {len(left)} after placement")


def check_keepouts(report, floorplan, placed, masters, settings, plan="a0", pairs=None):
    """Halos and pin strips. Without a floorplan DEF the halos are judged on the placed one alone."""
    report.check("keepouts")
    halo = settings.get("macro_halo", 0.0)
    drawn = floorplan or placed
    macros = [name for name, entry in drawn.components.items()
              if masters.get(entry[0]) and masters[entry[0]].kind.startswith("BLOCK")]
    if plan == "f0":
        channel_keepouts(report, floorplan, placed, masters, settings, pairs)
        strips = {}
    else:
        strips = pin_strips(report, floorplan, masters, macros, settings) if floorplan else {}

    # Rows cut around macros, and no cell inside a halo
    for name in macros:
        box = component_box(drawn, masters, name)
        keepout = (box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001)
        for row in drawn.rows:
            row_box = (row[1], row[2], row[1] + row[3] * row[4], row[2] + row_height(masters))
            if overlap(row_box, keepout) > 0:
                report.fail("keepouts", f"row {row[0]} enters the halo of {name}")
        for other, entry in placed.components.items():
            master = masters.get(entry[0])
            if master is None or master.kind.startswith("BLOCK") or entry[1] is None:
                continue
            if overlap(component_box(placed, masters, other), keepout) > 0:
                report.fail("keepouts", f"{other} lies within the halo of {name}")

    # A routed layout holds no placement blockages, and its hold buffers are
    # meant to fill the strips.
    if plan == "f0":
        return
    if floorplan is None:
        print("keepouts: pin strips not judged on a final layout")
        return

    # Whitespace left in the strips after placement
    fullest = 0.0
    for name, rect in strips.items():
        area = sum(overlap(component_box(placed, masters, other), rect)
                   for other, entry in placed.components.items()
                   if masters.get(entry[0]) and not masters[entry[0]].kind.startswith("BLOCK")
                   and entry[1] is not None)
        density = area / ((rect[2] - rect[0]) * (rect[3] - rect[1]))
        fullest = max(fullest, density)
        if density > STRIP_DENSITY:
            report.fail("keepouts", f"{name} pin strip is {100 * density:.0f} % full after placement")
    if strips:
        print(f"keepouts: fullest SRAM pin strip {100 * fullest:.1f} % after placement")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def pin_side(design, name):
    layer, location, box, direction = design.pins[name]
    x, y = location
    die = design.die
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        edge = "inside"
    return edge, x, y


def bus_parts(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def edge_group(name):
    base, _ = bus_parts(name)
    for group in EDGE_GROUPS:
        if base.endswith("_" + group) or (group == "data" and base.endswith("_tdata")) \
                or (group == "user" and base.endswith("_tuser")) \
                or base.endswith("_t" + group):
            return group
    return None


def check_pins(report, design, masters, plan="a0"):
    report.check("pins")
    report.check("pin_order")
    signal_pins = [name for name, entry in design.pins.items() if name not in ("VDD", "VSS")]
    middle_x = (design.die[0] + design.die[2]) / 2
    if plan == "f0":
        middle_x = f0_split(report, design, masters)
    middle_y = (design.die[1] + design.die[3]) / 2
    height = design.die[3] - design.die[1]
    buses = {}
    groups = {}
    for name in signal_pins:
        if design.pins[name][1] is None:
            report.fail("pins", f"{name} is not placed")
            continue
        edge, x, y = pin_side(design, name)
        rule = next(((side, half) for pattern, side, half in PORT_SIDES if re.match(pattern, name)), None)
        if rule is None:
            report.fail("pins", f"{name} has no side in the floorplan")
            continue
        side, half = rule
        if edge != side:
            report.fail("pins", f"{name} is on the {edge} edge, expected {side}")
        if half is not None and (half == "west") != (x < middle_x):
            report.fail("pins", f"{name} is in the wrong half of the {side} edge")
        if side == "west" and abs(y - middle_y) > 0.2 * height:
            report.fail("pins", f"{name} is not at the middle of the west edge")
        if side in ("north", "south"):
            base, bit = bus_parts(name)
            if bit is not None:
                buses.setdefault(base, []).append((bit, x))
            prefix = base.split("_")[0] + "_" + base.split("_")[1]
            groups.setdefault(prefix, []).append((edge_group(name), x, name))

    for base, bits in buses.items():
        positions = [x for _, x in sorted(bits)]
        if any(b <= a for a, b in zip(positions, positions[1:])):
            report.fail("pin_order", f"{base} is not in ascending bit order west to east")
    for prefix, members in groups.items():
        ranks = [(EDGE_GROUPS.index(group) if group in EDGE_GROUPS else -1, x, name)
                 for group, x, name in members]
        for rank, x, name in ranks:
            if rank < 0:
                report.fail("pin_order", f"{name} belongs to no group of its edge")
        ordered = sorted(ranks, key=lambda entry: entry[1])
        if [entry[0] for entry in ordered] != sorted(entry[0] for entry in ordered):
            report.fail("pin_order", f"{prefix} groups are not data, user, valid, ready, last west to east")

    if "clk" in design.pins:
        clocks = pin_side(design, "clk")
        if abs(clocks[2] - middle_y) > 1.0:
            report.fail("pin_order", "clk is not at the middle of the west edge")
    if plan == "f0":
        check_f0_pins(report, design, groups)


# F0's streams stand over their clusters, so the program and read halves of
# its edges meet at the middle of the middle column, as its floorplan
# regions do, and not at the middle of the die.
def f0_split(report, design, masters):
    buffers, _ = macro_roles(design)
    prog = [component_box(design, masters, name) for (direction, _), name in buffers.items() if direction == "prog"]
    read = [component_box(design, masters, name) for (direction, _), name in buffers.items() if direction == "read"]
    if len(prog) != 4 or len(read) != 4:
        report.fail("pins", "the halves of the edges are not found, since the clusters are incomplete")
        return (design.die[0] + design.die[2]) / 2
    split = (max(box[2] for box in prog) + min(box[0] for box in read)) / 2
    print(f"pins: program and read halves meet at x {split:.3f} um")
    return split


def check_f0_pins(report, design, groups):
    for name, (layer, location, _, _) in design.pins.items():
        if location is None or name in ("VDD", "VSS"):
            continue
        edge = pin_side(design, name)[0]
        expected = "M5" if edge in ("north", "south") else "M4"
        if layer != expected:
            report.fail("pins", f"{name} on the {edge} edge is on {layer}, expected {expected}")

    # North and south streams at one pitch from end to end
    for prefix in F0_STREAMS:
        if prefix not in groups:
            report.fail("pins", f"no {prefix} stream on the north or south edge")
    for prefix, members in sorted(groups.items()):
        positions = sorted(x for _, x, _ in members)
        steps = [b - a for a, b in zip(positions, positions[1:])]
        off = [step for step in steps if abs(step - F0_STREAM_PITCH) > 0.0005]
        if off:
            report.fail("pins", f"{prefix} stream has {len(off)} steps other than {F0_STREAM_PITCH} um, "
                                f"{min(off):.3f} to {max(off):.3f} um")

    # Scan pins spread over the east edge at one step
    scan = sorted((pin_side(design, name)[2] for name in design.pins
                   if name.startswith("scan_") and design.pins[name][1] is not None
                   and pin_side(design, name)[0] == "east"), reverse=True)
    height = design.die[3] - design.die[1]
    if len(scan) < 2:
        report.fail("pins", f"{len(scan)} scan pins on the east edge")
        return
    steps = [a - b for a, b in zip(scan, scan[1:])]
    span = scan[0] - scan[-1]
    if max(steps) - min(steps) > 0.0005:
        report.fail("pins", f"east scan pins at steps of {min(steps):.3f} to {max(steps):.3f} um, not one step")
    if span < F0_SCAN_SPAN * height:
        report.fail("pins", f"east scan pins span {span:.3f} um of the {height:.3f} um edge, "
                            f"at least {100 * F0_SCAN_SPAN:.0f} %")
    print(f"pins: {len(scan)} scan pins at {min(steps):.3f} um over {span:.3f} um of the {height:.3f} um east edge")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        self.port_net = {}
        for net, terminals in design.nets.items():
            for instance, pin in terminals:
                if instance == "PIN":
                    self.port_net[pin] = net
                    continue
                self.net_of[(instance, pin)] = net
                master = masters.get(design.components.get(instance, ("",))[0])
                if master is None:
                    continue
                if pin in master.outputs:
                    self.driver[net] = (instance, pin)
                elif pin in master.inputs:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.masters[self.design.components[instance][0]]

    def is_repeater(self, instance):
        master = self.master(instance)
        return len(master.inputs) == 1 and len(master.outputs) == 1 \
            and master.name.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF"))

    def repeater_output(self, instance):
        master = self.master(instance)
        return self.net_of.get((instance, next(iter(master.outputs))))

    def trace_back(self, net):
        """Source of a net through repeaters: ('port', name), ('inst', name) or None."""
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for instance, pin in self.design.nets.get(net, []) if instance == "PIN"
                     and self.design.pins.get(pin, (None, None, None, ""))[3] == "INPUT"]
            if ports:
                return ("port", ports[0])
            driver = self.driver.get(net)
            if driver is None:
                return None
            if not self.is_repeater(driver[0]):
                return ("inst", driver[0])
            master = self.master(driver[0])
            net = self.net_of.get((driver[0], next(iter(master.inputs))))
        return None

    def domain(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(32):
            source = self.trace_back(net)
            if source is None:
                return None
            if source[0] == "port":
                return source[1]
            if not self.master(source[1]).name.startswith("ICG"):
                return None
            net = self.net_of.get((source[1], "CLK"))
        return None

    def forward(self, net, pin_name):
        """Pins called pin_name and scan outputs reached from a net through repeaters."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in self.design.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                if (instance, pin) not in self.loads.get(current, []):
                    continue
                if pin == pin_name:
                    found.append((instance, pin))
                elif self.is_repeater(instance):
                    stack.append(self.repeater_output(instance))
        return found


def check_scan(report, design, masters):
    report.check("scan_chains")
    report.check("scan_enable")
    netlist = Netlist(design, masters)
    flops = {name for name, entry in design.components.items() if entry[0].startswith("SDF")}
    plain = [name for name, entry in design.components.items()
             if re.match(r"(DFF|DHL|DLL|ASYNC)", entry[0])]
    if plain:
        report.fail("scan_chains", f"{len(plain)} flip-flops or latches are not scan cells, first {plain[0]}")
    if not flops:
        report.fail("scan_chains", "no scan flip-flops")
        return

    domains = {flop: netlist.domain(flop) for flop in flops}
    on_chain = {}
    lengths = {}
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        if port not in netlist.port_net:
            report.fail("scan_chains", f"{port} is not connected")
            continue
        reached = netlist.forward(netlist.port_net[port], "SI")
        members = []
        end = None
        while True:
            cells = [entry for entry in reached if entry[0] != "PIN"]
            ports = [entry[1] for entry in reached if entry[0] == "PIN"]
            if len(cells) + len(ports) != 1:
                where = members[-1] if members else port
                report.fail("scan_chains", f"chain {index} branches or stops after {where}: {reached[:4]}")
                break
            if ports:
                end = ports[0]
                break
            flop = cells[0][0]
            if flop in on_chain:
                report.fail("scan_chains", f"{flop} is on chains {on_chain[flop]} and {index}")
                break
            on_chain[flop] = index
            members.append(flop)
            reached = netlist.forward(netlist.net_of.get((flop, "QN")), "SI")
        if end is None:
            continue
        if end != f"scan_out[{index}]":
            report.fail("scan_chains", f"chain {index} ends at {end}")
        chain_domains = {domains.get(flop) for flop in members}
        expected = "clk" if index < CORE_CHAINS else "reg_clk"
        if chain_domains != {expected}:
            report.fail("scan_chains", f"chain {index} runs on {sorted(map(str, chain_domains))}, expected {expected}")
        if members:
            last = members[-1]
            source = netlist.trace_back(netlist.net_of.get((last, "D")))
            if source is not None and (source[0] == "port" or
                                       (source[1] in flops and domains.get(source[1]) != domains.get(last))):
                report.fail("scan_chains", f"chain {index} ends on {last}, a synchronizer's first stage")
        lengths.setdefault(expected, []).append(len(members))
    for domain, counts in sorted(lengths.items()):
        print(f"scan: {len(counts)} chains on {domain}, {min(counts)} to {max(counts)} flops")
    missing = flops - set(on_chain)
    if missing:
        report.fail("scan_chains", f"{len(missing)} scan flip-flops are on no chain, first {sorted(missing)[0]}")

    root = netlist.port_net.get("scan_en")
    if root is None:
        report.fail("scan_enable", "scan_en is not connected")
        return
    fanout = len(netlist.loads.get(root, []))
    if fanout > SCAN_EN_FANOUT:
        report.fail("scan_enable", f"scan_en drives {fanout} loads, at most {SCAN_EN_FANOUT} for a buffer tree")
    enables = {entry[0] for entry in netlist.forward(root, "SE") if entry[0] != "PIN"}
    missing = flops - enables
    if missing:
        report.fail("scan_enable", f"{len(missing)} scan enables are not on the scan_en tree, first {sorted(missing)[0]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds the placed or final layout to the floorplan and scan targets.")
    parser.add_argument("--build", default="build/glt", help="folder of the stage results")
    parser.add_argument("--floorplan", help="floorplan DEF (default BUILD/2_floorplan.def)")
    parser.add_argument("--placed", help="placed DEF (default BUILD/3_place.def)")
    parser.add_argument("--final", help="final DEF, judged alone, in place of the floorplan and placed DEFs")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--floorplan-script",
                        help="floorplan script of the revision, whose macro settings replace those of floorplan.tcl")
    parser.add_argument("--pairs", choices=sorted(ARRANGEMENTS), default="slot",
                        help="page buffer pairs: slot (pb0, pb1 upper) or parity (pb0, pb2 upper)")
    parser.add_argument("--no-pin-strips", action="store_true",
                        help="the floorplan draws no low-density strips at the SRAM pins")
    parser.add_argument("--plan", choices=("a0", "f0"), default="a0",
                        help="outline, macro, keep-out and pin targets: A0's, which B0 to E0 keep, or F0's")
    arguments = parser.parse_args()

    report = Report()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, name) for name in ("fakeram7_64x256.lef", "fakeram7_128x64.lef")]
    if arguments.final:
        layouts = [arguments.final]
    else:
        layouts = [arguments.floorplan or os.path.join(arguments.build, "2_floorplan.def"),
                   arguments.placed or os.path.join(arguments.build, "3_place.def")]
    missing = [path for path in lefs + layouts if not os.path.isfile(path)]
    if missing or len(lefs) < 5:
        report.fail("inputs", "missing " + ", ".join(missing or ["cell LEFs"]))
        return report.finish()
    report.check("inputs")

    masters = read_lef(lefs)
    plan = arguments.plan
    settings = check_settings(report, arguments.flow, arguments.floorplan_script, plan)
    settings["no_pin_strips"] = arguments.no_pin_strips
    if arguments.final:
        floorplan = None
        placed = read_def(arguments.final)
        check_def_layers(report, placed, "final layout")
        check_outline(report, placed, masters, floorplan=False, plan=plan)
    else:
        floorplan = read_def(layouts[0])
        placed = read_def(layouts[1])
        check_def_layers(report, floorplan, "floorplan")
        check_def_layers(report, placed, "placement")
        check_outline(report, floorplan, masters, plan=plan)
    check_macros(report, placed, masters, settings, arguments.pairs, plan)
    check_keepouts(report, floorplan, placed, masters, settings, plan, ARRANGEMENTS[arguments.pairs])
    check_pins(report, placed, masters, plan)
    check_scan(report, placed, masters)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
