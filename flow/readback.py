# ----------------------------------------------------------------------------
# readback.py
# Summary and cross-checks of a hand-off read-back
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
import time

import klayout.db as db

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Log lines that count against a session. An INFO line never does.
MESSAGE = re.compile(r"^\[(ERROR|WARNING) ([A-Z]+-\d+)\]|^Error: ")


class Summary:
    def __init__(self):
        self.checks = []

    def check(self, source, name, passed, detail):
        self.checks.append((source, name, "pass" if passed else "fail", detail))

    @property
    def failed(self):
        return [entry for entry in self.checks if entry[2] == "fail"]


def read_session(folder, name, summary):
    session = {"name": name, "exit": None, "seconds": None, "facts": [], "ports": {},
               "warnings": [], "errors": []}

    status_path = os.path.join(folder, f"{name}.status")
    if os.path.exists(status_path):
        with open(status_path) as stream:
            words = stream.read().split()
        if len(words) == 2:
            session["exit"], session["seconds"] = int(words[0]), int(words[1])
    summary.check(name, "exit", session["exit"] == 0,
                  f"exit {session['exit']}" if session["exit"] is not None else "no status file")

    log_path = os.path.join(folder, f"{name}.log")
    if os.path.exists(log_path):
        with open(log_path, errors="replace") as stream:
            for line in stream:
                match = MESSAGE.match(line)
                if match:
                    kind = "warnings" if match.group(1) == "WARNING" else "errors"
                    session[kind].append(line.strip())
    else:
        session["errors"].append("no log")
    summary.check(name, "log", not session["warnings"] and not session["errors"],
                  "; ".join((session["errors"] + session["warnings"])[:3]) or "no warning or error")

    facts_path = os.path.join(folder, f"{name}.facts")
    if os.path.exists(facts_path):
        with open(facts_path) as stream:
            for line in stream:
                words = line.split()
                if words:
                    session["facts"].append(words)
    summary.check(name, "facts", bool(session["facts"]) and fact(session, "failures") is not None,
                  "complete" if fact(session, "failures") is not None else "facts file missing or cut short")

    for words in session["facts"]:
        if words[0] == "check":
            summary.check(name, words[1], words[2] == "pass", " ".join(words[3:]))

    for kind in ("lef_ports", "def_ports", "liberty_ports", "netlist_ports"):
        path = os.path.join(folder, f"{name}.{kind}")
        if os.path.exists(path):
            with open(path) as stream:
                session["ports"][kind] = dict(line.split() for line in stream if line.strip())
    return session


def fact(session, key):
    for words in session["facts"]:
        if words[0] == key:
            return words[1:]
    return None


def facts(session, key):
    return [words[1:] for words in session["facts"] if words[0] == key]


def number(session, key, index=0):
    values = fact(session, key)
    if values is None or len(values) <= index:
        return None
    value = float(values[index])
    return int(value) if value.is_integer() else value


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def read_gds(path, design):
    start = time.time()
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    result = {"tops": [cell.name for cell in tops], "dbu": layout.dbu}
    top = layout.cell(design)
    if top is not None:
        box = top.dbbox()
        result["box"] = (box.left, box.bottom, box.right, box.top)
        cells = 0
        vias = 0
        for instance in top.each_inst():
            if layout.cell(instance.cell_index).name.startswith("VIA"):
                vias += 1
            else:
                cells += 1
        result["cells"] = cells
        result["vias"] = vias
    result["seconds"] = round(time.time() - start)
    return result


# ----------------------------------------------------------------------------
# Summary text
# ----------------------------------------------------------------------------

def table(headings, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headings, *rows)]
    lines = ["  " + "  ".join(f"{str(item):<{width}}" for item, width in zip(headings, widths)).rstrip()]
    for row in rows:
        lines.append("  " + "  ".join(f"{str(item):<{width}}" for item, width in zip(row, widths)).rstrip())
    return lines


def arc_rows(sessions):
    corners = [name for name in ("liberty_slow", "liberty_fast") if name in sessions]
    arcs = {}
    for corner in corners:
        for words in facts(sessions[corner], "arc"):
            group, port, clock = words[0], words[1], words[2]
            values = dict(zip(words[3::2], words[4::2]))
            arcs.setdefault((group, port, clock), {})[corner] = values
    rows = []
    for (group, port, clock), by_corner in arcs.items():
        row = [group, port, clock]
        for corner in ("liberty_slow", "liberty_fast"):
            values = by_corner.get(corner, {})
            if "setup" in values:
                row += [values["setup"], values["hold"]]
            elif "clock_to_output_max" in values:
                row += [values["clock_to_output_min"] + " to", values["clock_to_output_max"]]
            elif "minimum_period" in values:
                row += ["period " + values["minimum_period"], "width " + values["pulse_width"]]
            else:
                row += ["none", "none"]
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="hand-off folder that was read")
    parser.add_argument("--sessions", required=True, help="folder of the sessions' logs and facts")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="sessions that must have run")
    parser.add_argument("--design-json", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="glt")
    args = parser.parse_args()

    summary = Summary()
    sessions = {name: read_session(args.sessions, name, summary) for name in args.expect}
    layout = sessions.get("layout")
    database = sessions.get("database")
    design = args.design

    # ------------------------------------------------------------------------
    # Ports in every view
    # ------------------------------------------------------------------------

    reference = layout["ports"].get("lef_ports") if layout else None
    if reference is None:
        summary.check("views", "ports", False, "no LEF port list to compare with")
    else:
        for session in sessions.values():
            for kind, ports in session["ports"].items():
                if kind == "lef_ports":
                    continue
                missing = sorted(set(reference) - set(ports))
                extra = sorted(set(ports) - set(reference))
                turned = sorted(name for name in set(reference) & set(ports) if reference[name] != ports[name])
                label = "ports_def" if kind == "def_ports" else f"ports_{session['name']}"
                summary.check("views", label, not (missing or extra or turned),
                              f"{len(ports)} ports against {len(reference)} LEF signal pins, "
                              f"{len(missing)} missing, {len(extra)} extra, {len(turned)} of other direction "
                              + " ".join((missing + extra + turned)[:5]))
        for name in args.expect:
            if name.startswith(("liberty", "netlist")) and not sessions[name]["ports"]:
                summary.check("views", f"ports_{name}", False, "no port list")

    # ------------------------------------------------------------------------
    # Cells and names
    # ------------------------------------------------------------------------

    if layout and database:
        def_cells = number(layout, "def_components")
        db_cells = number(database, "db_components")
        summary.check("views", "database_cells", def_cells is not None and def_cells == db_cells,
                      f"database {db_cells}, DEF {def_cells}")
        names = {fact(layout, "def_design")[0] if fact(layout, "def_design") else None,
                 fact(database, "db_design")[0] if fact(database, "db_design") else None}
        summary.check("views", "design_name", names == {design}, f"names {sorted(map(str, names))}")
        for name, session in sessions.items():
            if name.startswith("netlist"):
                logic = number(database, "db_logic_cells")
                cells = number(session, "netlist_cells")
                summary.check("views", f"cells_{name}", logic is not None and logic == cells,
                              f"netlist {cells}, database without physical cells {logic}")

    # ------------------------------------------------------------------------
    # GDS against the DEF
    # ------------------------------------------------------------------------

    gds_path = os.path.join(args.folder, f"{design}.gds")
    gds = None
    if not os.path.exists(gds_path):
        summary.check("gds", "read", False, f"no {gds_path}")
    else:
        gds = read_gds(gds_path, design)
        summary.check("gds", "top_cell", gds["tops"] == [design], f"top cells {gds['tops']}")
        if layout and "box" in gds:
            width, height = number(layout, "def_size", 0), number(layout, "def_size", 1)
            left, bottom, right, top = gds["box"]
            inside = left >= -1e-6 and bottom >= -1e-6 and right <= width + 1e-6 and top <= height + 1e-6
            summary.check("gds", "extent", inside,
                          f"GDS {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} um, DEF die {width} x {height} um")
            summary.check("gds", "cells", gds["cells"] == number(layout, "def_components"),
                          f"GDS {gds['cells']} cell instances, DEF {number(layout, 'def_components')} components")

    # ------------------------------------------------------------------------
    # Corners and clocks
    # ------------------------------------------------------------------------

    # The fast view must be faster at every output, which a session that held
    # both corners would not give.
    if "liberty_slow" in sessions and "liberty_fast" in sessions:
        slow = {tuple(words[:2]): dict(zip(words[3::2], words[4::2])) for words in facts(sessions["liberty_slow"], "arc")}
        fast = {tuple(words[:2]): dict(zip(words[3::2], words[4::2])) for words in facts(sessions["liberty_fast"], "arc")}
        slower = []
        compared = 0
        for key, values in slow.items():
            if "clock_to_output_max" in values and key in fast:
                try:
                    if float(fast[key]["clock_to_output_max"]) >= float(values["clock_to_output_max"]):
                        slower.append(key[1])
                    compared += 1
                except ValueError:
                    slower.append(key[1])
        summary.check("views", "fast_corner", compared > 0 and not slower,
                      f"{compared} outputs compared, fast not below slow at: {' '.join(slower) or 'none'}")

    with open(args.design_json) as stream:
        clocks = {clock["port"]: clock["period_ns"] * 1000 for clock in json.load(stream)["clocks"]}
    for name, session in sessions.items():
        if name.startswith("netlist") and name.endswith("func"):
            read = {words[0]: float(words[1]) for words in facts(session, "clock")}
            same = set(read) == set(clocks) and all(abs(read[port] - clocks[port]) < 0.01 for port in clocks)
            summary.check("views", f"clock_periods_{name}", same, f"SDC {read}, design {clocks}")

    # ------------------------------------------------------------------------
    # Text
    # ------------------------------------------------------------------------

    failed = summary.failed
    result = "PASS" if not failed else "FAIL"
    seconds = sum(session["seconds"] or 0 for session in sessions.values()) + (gds["seconds"] if gds else 0)
    lines = [
        f"# Generated by flow/readback.py from the sessions of flow/readback.tcl. Not edited by hand.",
        f"{design} {args.revision.upper()} hand-off read-back of {args.folder}",
        "",
        f"Result: {result}, {len(summary.checks)} checks, {len(failed)} failed, {seconds} s of sessions and GDS",
        "",
        "Sessions",
    ]
    lines += table(["session", "exit", "seconds", "warnings", "errors"],
                   [[name, session["exit"], session["seconds"], len(session["warnings"]), len(session["errors"])]
                    for name, session in sessions.items()])

    if layout:
        lines += ["", "Layout"]
        rows = [
            ["LEF size (um)", " x ".join(fact(layout, "lef_size") or ["none"]), "area " + " ".join(fact(layout, "lef_area") or ["none"])],
            ["DEF die (um)", " x ".join(fact(layout, "def_size") or ["none"]), "area " + " ".join(fact(layout, "def_area") or ["none"])],
            ["LEF pins", " ".join(fact(layout, "lef_pins") or ["none"]), "signal " + " ".join(fact(layout, "lef_signal_pins") or ["none"])],
            ["DEF pins", " ".join(fact(layout, "def_pins") or ["none"]), ""],
            ["DEF components", " ".join(fact(layout, "def_components") or ["none"]), ""],
        ]
        if gds and "box" in gds:
            left, bottom, right, top = gds["box"]
            rows.append(["GDS top cell", ", ".join(gds["tops"]), f"{right - left:.3f} x {top - bottom:.3f} um, "
                         f"{gds['cells']} cells, {gds['vias']} vias"])
        lines += table(["item", "value", "detail"], rows)

    if database:
        lines += ["", "Database and dont_touch marks"]
        rows = [[words[0][len("cells_"):], words[1], words[3]] for words in database["facts"]
                if words[0].startswith("cells_")]
        rows.append(["all", " ".join(fact(database, "db_components") or ["none"]),
                     " ".join(fact(database, "marked_cells") or ["none"])])
        rows.append(["clock nets", " ".join(fact(database, "clock_nets") or ["none"]),
                     " ".join(fact(database, "marked_nets") or ["none"])])
        lines += table(["kind", "count", "marked"], rows)

    if "liberty_slow" in sessions or "liberty_fast" in sessions:
        condition = fact(sessions.get("liberty_slow") or sessions["liberty_fast"], "arc_condition") or []
        lines += ["", f"Liberty arcs in ps ({' '.join(condition)}); setup and hold, or clock to output min to max"]
        lines += table(["group", "port", "clock", "slow", "", "fast", ""], arc_rows(sessions))
        for name in ("liberty_slow", "liberty_fast"):
            if name in sessions:
                lines.append(f"  {name}: library {' '.join(fact(sessions[name], 'library') or ['none'])}, "
                             f"cell area {' '.join(fact(sessions[name], 'cell_area') or ['none'])} um2, "
                             f"{' '.join(fact(sessions[name], 'liberty_ports') or ['none'])} ports, "
                             f"clock pins {' '.join(fact(sessions[name], 'clock_pins') or ['none'])}, "
                             f"ports without an arc {' '.join(fact(sessions[name], 'ports_without_arc') or ['none'])}")

    netlists = [name for name in sessions if name.startswith("netlist")]
    if netlists:
        lines += ["", "Netlist, parasitics and constraints (slacks in ps, for information)"]
        rows = []
        for name in netlists:
            session = sessions[name]
            clocks_read = " ".join(f"{words[0]}={float(words[1]):g}" for words in facts(session, "clock"))
            rows.append([name, " ".join(fact(session, "netlist_cells") or ["none"]),
                         " ".join(fact(session, "spef_unannotated_drivers") or ["none"]), clocks_read,
                         " ".join(fact(session, "worst_setup_slack") or ["none"]),
                         " ".join(fact(session, "worst_hold_slack") or ["none"])])
        lines += table(["session", "cells", "unannotated drivers", "clocks", "setup", "hold"], rows)

    lines += ["", "Checks"]
    lines += table(["result", "source", "check", "detail"],
                   [[entry[2], entry[0], entry[1], entry[3]] for entry in summary.checks])

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as stream:
        stream.write(text)
    print(text, end="")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
