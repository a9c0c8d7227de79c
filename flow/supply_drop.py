#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# supply_drop.py
# Sign-off copies of A0 to E0 at the specification's supply budget, and the
# table of their static drop
# ----------------------------------------------------------------------------

"""Three commands.

write: copies the sign-off configuration of each released revision and the
limits file that it includes into a build folder. The limits copy adds 3 mW
to each page buffer (fakeram7_64x256) beside the 1 mW of each map store,
and the configuration copy includes that limits copy in place of the locked
one. Nothing else changes: the line that is changed must be found exactly
once, and the copies must read as the originals but for those keys. Fails
when a final DEF or design description that a configuration names is
missing.

table: prints the drop per rail from the report.json of each revision's
run (checks ir and power), with what is left of the limit for the parent.
Fails on a missing report, check or rail, or a line that it cannot read.

check: fails unless the final DEF and design description that the copies
of the revisions given name are there.
"""

import argparse
import json
import os
import re
import sys
import tomllib

# Revision, configuration, limits file of that configuration
REVISIONS = [
    ("a0", "glt"),
    ("b0", "glt_b0"),
    ("c0", "glt_c0"),
    ("d0", "glt_d0"),
    ("d1", "glt_d1"),
    ("e0", "glt_e0"),
]

SIGNOFF_DIR = "signoff"
OLD_MACRO_LINE = "macro_mw = { fakeram7_128x64 = 1.0 }"
NEW_MACRO_LINE = "macro_mw = { fakeram7_64x256 = 3.0, fakeram7_128x64 = 1.0 }"
NEW_MACRO_MW = {"fakeram7_64x256": 3.0, "fakeram7_128x64": 1.0}

# The supply of the kit's typical corner, 0.7 V, in mV
SUPPLY_MV = 700.0
# Eight page buffers at 3 mW and two map stores at 1 mW are added, so a run
# on the copies has at least this much SRAM power
MIN_MACRO_MW = 8 * 3.0 + 2 * 1.0

RAILS = ["VDD", "VSS"]
DROP_TEXT = re.compile(
    r"^(?P<pct>\d+(?:\.\d+)?) % \(at most (?P<limit>\d+(?:\.\d+)?)\), "
    r"(?P<mv>\d+(?:\.\d+)?) mV at (?P<point>\S+) \((?P<x>-?\d+(?:\.\d+)?), (?P<y>-?\d+(?:\.\d+)?)\)$"
)


def fail(message):
    print(f"supply_drop: {message}", file=sys.stderr)
    sys.exit(1)


def replace_once(text, path, match, old, new):
    """text with the one line for which match(line) holds replaced by new(line)."""
    lines = text.split("\n")
    found = [i for i, line in enumerate(lines) if match(line)]
    if len(found) != 1:
        fail(f"{path}: {len(found)} lines match {old!r}, where exactly one must")
    lines[found[0]] = new(lines[found[0]])
    return "\n".join(lines), found[0]


def drop_keys(data, keys):
    """A copy of parsed TOML without the dotted keys given."""
    data = json.loads(json.dumps(data))
    for key in keys:
        *parents, last = key.split(".")
        node = data
        for part in parents:
            node = node.get(part, {})
        node.pop(last, None)
    return data


def resolve(value, variables):
    for name, setting in variables.items():
        value = value.replace(f"${name}", setting)
    return value


def check_inputs(rev, config_path, data):
    """Fails unless the final DEF and design description of a configuration are there."""
    variables = data.get("vars", {})
    for path in (resolve(data["files"]["def"], variables), resolve(data["design"], variables)):
        if not os.path.isfile(path):
            fail(f"{config_path} needs {path}, which is missing: the released layout of {rev.upper()} "
                 f"must be in place (this target builds no layout)")


def check(args):
    for rev, config in REVISIONS:
        if rev in args.revs:
            path = os.path.join(args.dir, f"{config}.toml")
            if not os.path.isfile(path):
                fail(f"{path} is missing: write the copies first")
            with open(path, "rb") as f:
                check_inputs(rev, path, tomllib.load(f))


def write(args):
    copies = []
    for rev, config in REVISIONS:
        config_path = os.path.join(SIGNOFF_DIR, f"{config}.toml")
        limits_path = os.path.join(SIGNOFF_DIR, f"{config}.limits.toml")
        config_copy = os.path.join(args.dir, f"{config}.toml")
        limits_copy = os.path.join(args.dir, f"{config}.limits.toml")

        with open(config_path) as f:
            config_text = f.read()
        with open(limits_path) as f:
            limits_text = f.read()

        # Limits: only the macro_mw line changes.
        new_limits, _ = replace_once(
            limits_text, limits_path,
            lambda line: line.strip() == OLD_MACRO_LINE,
            OLD_MACRO_LINE,
            lambda line: line.replace(OLD_MACRO_LINE, NEW_MACRO_LINE))

        # Configuration: only the path of the limits file in the include line.
        quoted = f'"{limits_path}"'
        def include_line(line):
            return re.match(r"\s*include\s*=", line) is not None
        def new_include(line):
            if line.count(quoted) != 1:
                fail(f"{config_path}: the include line names {quoted} {line.count(quoted)} times, where exactly once it must: {line}")
            return line.replace(quoted, f'"{limits_copy}"')
        new_config, _ = replace_once(config_text, config_path, include_line, "include = ...", new_include)

        # The copies read as the originals but for the changed keys.
        old_l, new_l = tomllib.loads(limits_text), tomllib.loads(new_limits)
        if new_l.get("power", {}).get("macro_mw") != NEW_MACRO_MW:
            fail(f"{limits_copy}: power.macro_mw reads {new_l.get('power', {}).get('macro_mw')}, not {NEW_MACRO_MW}")
        if drop_keys(old_l, ["power.macro_mw"]) != drop_keys(new_l, ["power.macro_mw"]):
            fail(f"{limits_copy}: differs from {limits_path} beyond power.macro_mw")
        old_c, new_c = tomllib.loads(config_text), tomllib.loads(new_config)
        if drop_keys(old_c, ["include"]) != drop_keys(new_c, ["include"]):
            fail(f"{config_copy}: differs from {config_path} beyond include")
        old_inc = old_c["include"] if isinstance(old_c["include"], list) else [old_c["include"]]
        new_inc = new_c["include"] if isinstance(new_c["include"], list) else [new_c["include"]]
        if [limits_copy if p == limits_path else p for p in old_inc] != new_inc:
            fail(f"{config_copy}: include reads {new_inc}")

        check_inputs(rev, config_copy, new_c)
        copies.append((rev, ((limits_copy, new_limits), (config_copy, new_config))))

    # Nothing is written until all six copies are made.
    os.makedirs(args.dir, exist_ok=True)
    for rev, files in copies:
        for path, text in files:
            with open(path, "w") as f:
                f.write(text)
        print(f"supply_drop: {rev.upper()}: wrote {files[1][0]} and {files[0][0]}")


def read_report(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path) as f:
            return json.load(f)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{path} cannot be read: {error}")


def table(args):
    rows = []
    for rev, config in REVISIONS:
        if args.revs and rev not in args.revs:
            continue
        path = os.path.join(f"{args.prefix}_{rev}", "report.json")
        report = read_report(path)
        checks = report.get("checks", {})
        for name in ("power", "ir"):
            if name not in checks:
                fail(f"{path}: no {name} check")
        if checks["power"].get("status") != "pass":
            fail(f"{path}: the power check did not pass ({checks['power'].get('status')})")
        figures = report.get("figures", {})
        for name in ("power_mw", "macro_power_mw"):
            if not isinstance(figures.get(name), (int, float)):
                fail(f"{path}: no figure {name}")
        if figures["macro_power_mw"] < MIN_MACRO_MW:
            fail(f"{path}: the SRAMs draw {figures['macro_power_mw']:.2f} mW, below the {MIN_MACRO_MW:.0f} mW "
                 f"that the supply budget adds, so this run did not take the copied limits")
        items = {item.get("name"): item for item in checks["ir"].get("items", [])}
        for rail in RAILS:
            item = items.get(f"drop/{rail}")
            if item is None:
                fail(f"{path}: no item drop/{rail} in the ir check")
            found = DROP_TEXT.match(item.get("text", ""))
            if not found:
                fail(f"{path}: drop/{rail} reads {item.get('text')!r}, which is not understood")
            pct, limit, mv = float(found["pct"]), float(found["limit"]), float(found["mv"])
            if abs(pct * SUPPLY_MV / 100 - mv) > 0.01:
                fail(f"{path}: drop/{rail} gives {pct} % and {mv} mV, which disagree at {SUPPLY_MV:.0f} mV")
            rows.append([rev.upper(), rail, f"{pct:.2f}", f"{mv:.2f}",
                         f"{found['point']} ({found['x']}, {found['y']})",
                         f"{limit - pct:.2f}", f"{(limit - pct) * SUPPLY_MV / 100:.2f}",
                         item.get("status", "?"), f"{figures['power_mw']:.2f}", f"{figures['macro_power_mw']:.2f}"])
    if not rows:
        fail("no revision chosen")
    head = ["Rev", "Rail", "Drop %", "mV", "Worst point", "Left %", "Left mV", "Item", "Power mW", "SRAM mW"]
    widths = [max(len(str(r[i])) for r in rows + [head]) for i in range(len(head))]
    for row in [head, ["-" * w for w in widths]] + rows:
        print("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)).rstrip())


parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
commands = parser.add_subparsers(dest="command", required=True)
p_write = commands.add_parser("write", help="write the configuration and limits copies")
p_write.add_argument("--dir", default="build/supply_drop", help="folder of the copies")
p_check = commands.add_parser("check", help="fail unless the layouts that the copies name are there")
p_check.add_argument("--dir", default="build/supply_drop", help="folder of the copies")
p_check.add_argument("revs", nargs="+", choices=[rev for rev, _ in REVISIONS])
p_table = commands.add_parser("table", help="print the drop per rail from the reports")
p_table.add_argument("--prefix", default="build/signoff/supply_drop",
                     help="report folders are PREFIX_<rev>, for example build/signoff/supply_drop_e0")
p_table.add_argument("--revs", nargs="*", help="revisions to print (default: all six)")
args = parser.parse_args()

if args.command == "write":
    if os.path.abspath(args.dir) == os.path.abspath(SIGNOFF_DIR) or \
       os.path.abspath(args.dir).startswith(os.path.abspath(SIGNOFF_DIR) + os.sep):
        fail("the copies never go into signoff/")
    write(args)
elif args.command == "check":
    check(args)
else:
    table(args)
