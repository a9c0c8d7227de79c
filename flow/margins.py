#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# margins.py
# Router against sign-off timing, items and derived margins
# ----------------------------------------------------------------------------

import argparse
import decimal
import json
import math
import os
import re
import statistics
import sys

# Items: a pin at this slew or more, an endpoint under this hold slack, in ps
SLEW_ITEM = 75.0
HOLD_ITEM = 5.0

# Router's slew classes of the relative difference, in ps
SLEW_CLASSES = [75.0, 70.0, 65.0, 60.0]

# Endpoints between cells under this hold slack at sign-off, in ps
HOLD_POPULATION = 30.0

# Margin steps and the reserve that each margin keeps beyond the worst
# difference seen, in % and ps
SLEW_STEP = 0.5
HOLD_STEP = 0.5
RESERVE = 1.2


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_table(path, header):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    rows = {}
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise Failure(f"{path} starts with {first}, not {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, value, other = fields
                value = float(value)
            except ValueError:
                raise Failure(f"{path}:{number} cannot be read: {line.strip()}")
            if not math.isfinite(value):
                raise Failure(f"{path}:{number} holds no figure: {line.strip()}")
            if name in rows:
                raise Failure(f"{path}:{number} repeats {name}")
            rows[name] = (value, other)
    if not rows:
        raise Failure(f"{path} holds no rows")
    return rows


def slew_limit(signoff, mode):
    path = os.path.join(signoff, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    with open(path) as handle:
        report = json.load(handle)
    item_name = f"slew/{mode}/SS"
    try:
        items = report["checks"]["electrical"]["items"]
    except (KeyError, TypeError):
        raise Failure(f"{path} holds no electrical check")
    for item in items:
        if item.get("name") == item_name:
            found = re.search(r"\(at most ([0-9.eE+-]+)\)", item.get("text", ""))
            if not found:
                raise Failure(f"{path}, item {item_name}, gives no limit: {item.get('text')}")
            return float(found.group(1)) * 1000.0
    raise Failure(f"{path} holds no item {item_name}")


def other_side(rows, name, path):
    if name not in rows:
        raise Failure(f"{name} is an item, but {path} does not hold it")
    return rows[name][0]


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# The spread is the standard deviation of the items themselves.
def spread_text(values):
    return ps(statistics.pstdev(values), sign=False)


# Figures are dumped to 1 fs, and a difference that ends in 5 fs is rounded
# away from zero.
def ps(value, sign=True):
    rounded = decimal.Decimal(f"{value:.3f}").quantize(decimal.Decimal("0.01"), rounding=decimal.ROUND_HALF_UP)
    return f"{rounded:+}" if sign else f"{rounded}"


def difference(signoff, router):
    return (round(signoff * 1000) - round(router * 1000)) / 1000


def summary_row(label, differences):
    if not differences:
        return [label, "0", "-", "-", "-", "-"]
    return [label, str(len(differences)), ps(max(differences)), ps(statistics.mean(differences)),
            spread_text(differences), ps(min(differences))]


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def is_cell_pin(name):
    return "/" in name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the three sessions")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the layout")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    paths = {name: os.path.join(args.out, f"{name}.tsv")
             for name in ["router_slew", "signoff_slew", "router_hold", "signoff_hold"]}
    router_slew = read_table(paths["router_slew"], ["pin", "slew_ps", "net"])
    signoff_slew = read_table(paths["signoff_slew"], ["pin", "slew_ps", "net"])
    router_hold = read_table(paths["router_hold"], ["endpoint", "slack_ps", "startpoint"])
    signoff_hold = read_table(paths["signoff_hold"], ["endpoint", "slack_ps", "startpoint"])
    limit = slew_limit(args.signoff, args.mode)

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    # Items
    slew_pins = sorted(pin for pin in set(router_slew) | set(signoff_slew)
                       if router_slew.get(pin, (0.0,))[0] >= SLEW_ITEM
                       or signoff_slew.get(pin, (0.0,))[0] >= SLEW_ITEM)
    slew_items = []
    for pin in slew_pins:
        router = other_side(router_slew, pin, paths["router_slew"])
        signoff = other_side(signoff_slew, pin, paths["signoff_slew"])
        slew_items.append((pin, router_slew[pin][1], router, signoff, difference(signoff, router)))

    hold_ends = sorted(end for end in set(router_hold) | set(signoff_hold)
                       if router_hold.get(end, (math.inf,))[0] < HOLD_ITEM
                       or signoff_hold.get(end, (math.inf,))[0] < HOLD_ITEM)
    hold_items = []
    for end in hold_ends:
        router = other_side(router_hold, end, paths["router_hold"])
        signoff = other_side(signoff_hold, end, paths["signoff_hold"])
        hold_items.append((end, signoff_hold.get(end, router_hold.get(end))[1], router, signoff,
                           difference(signoff, router)))

    with open(os.path.join(args.out, "slew_items.tsv"), "w") as handle:
        handle.write("pin\tnet\trouter_ps\tsignoff_ps\tdifference_ps\n")
        for pin, net, router, signoff, change in slew_items:
            handle.write(f"{pin}\t{net}\t{router:.3f}\t{signoff:.3f}\t{change:+.3f}\n")
    with open(os.path.join(args.out, "hold_items.tsv"), "w") as handle:
        handle.write("endpoint\tstartpoint\trouter_ps\tsignoff_ps\tdifference_ps\n")
        for end, start, router, signoff, change in hold_items:
            handle.write(f"{end}\t{start}\t{router:.3f}\t{signoff:.3f}\t{change:+.3f}\n")

    def pins_and_nets(rows, floor):
        pins = [pin for pin, (slew, net) in rows.items() if slew >= floor]
        return len(pins), len({rows[pin][1] for pin in pins})

    def ends_under(rows, ceiling):
        return sum(1 for slack, start in rows.values() if slack < ceiling)

    slew_nets = len({item[1] for item in slew_items})
    signoff_pins, signoff_nets = pins_and_nets(signoff_slew, SLEW_ITEM)
    router_pins, router_nets = pins_and_nets(router_slew, SLEW_ITEM)
    port_starts = sum(1 for item in hold_items if not is_cell_pin(item[1]))
    say(f"margins: slew at SS, {SLEW_ITEM:g} ps or more: sign-off {signoff_pins} pins ({signoff_nets} nets), "
        f"router {router_pins} pins ({router_nets} nets), {len(slew_items)} items")
    say(f"margins: hold at FF, under {HOLD_ITEM:g} ps: sign-off {ends_under(signoff_hold, HOLD_ITEM)} endpoints, "
        f"router {ends_under(router_hold, HOLD_ITEM)}, {len(hold_items)} items, {port_starts} of them from ports")
    say()
    say("Sign-off minus router, in ps:")
    say()
    for line in table([summary_row(f"Slew, SS, {slew_nets} nets", [item[4] for item in slew_items]),
                       summary_row("Hold, FF", [item[4] for item in hold_items])],
                      ["Items", "Count", "Max", "Mean", "Spread", "Min"]):
        say(line)
    say()

    # Slew margin
    rows = []
    worst_relative = None
    for floor in SLEW_CLASSES:
        pins = [pin for pin, (slew, net) in router_slew.items() if slew >= floor]
        if not pins:
            rows.append([f"{floor:g} ps or more", "0", "0", "-", "-"])
            continue
        differences = []
        relatives = []
        for pin in pins:
            signoff = other_side(signoff_slew, pin, paths["signoff_slew"])
            router = router_slew[pin][0]
            differences.append(difference(signoff, router))
            relatives.append(difference(signoff, router) / router * 100.0)
        nets = len({router_slew[pin][1] for pin in pins})
        rows.append([f"{floor:g} ps or more", f"{len(pins):,}", str(nets),
                     ps(max(differences)), f"{max(relatives):+.1f} %"])
        worst_relative = max(relatives)
    say("By the router's slew of the pin:")
    say()
    for line in table(rows, ["Router's slew", "Pins", "Nets", "Worst (ps)", "Worst relative"]):
        say(line)
    say()
    if worst_relative is None:
        raise Failure(f"the router has no pin at {SLEW_CLASSES[-1]:g} ps or more, so no slew margin is derived")

    # The smallest step of margin at which a pin repaired to the target,
    # read with the worst relative difference, keeps the reserve under the
    # limit.
    slew_margin = SLEW_STEP
    while limit * (1.0 - slew_margin / 100.0) * (1.0 + worst_relative / 100.0) > limit - RESERVE:
        slew_margin += SLEW_STEP
    target = limit * (1.0 - slew_margin / 100.0)
    read = target * (1.0 + worst_relative / 100.0)
    say(f"margins: slew limit {limit:.1f} ps, worst relative {worst_relative:+.1f} % from "
        f"{SLEW_CLASSES[-1]:g} ps up")
    say(f"margins: slew margin {slew_margin:.1f} %, target {target:.1f} ps, read as {read:.1f} ps "
        f"at sign-off, reserve {limit - read:.1f} ps")

    # Hold margin, from the endpoints between cells, whose difference is the
    # extraction's alone
    population = []
    for end, (slack, start) in signoff_hold.items():
        if slack < HOLD_POPULATION and is_cell_pin(end) and is_cell_pin(start):
            router = other_side(router_hold, end, paths["router_hold"])
            population.append((difference(slack, router), end, slack, router))
    if not population:
        raise Failure(f"sign-off has no endpoint between cells under {HOLD_POPULATION:g} ps, "
                      "so no hold margin is derived")
    differences = [entry[0] for entry in population]
    worst = min(population)
    shortfall = max(0.0, -worst[0])
    hold_margin = math.ceil((shortfall + RESERVE) / HOLD_STEP - 1e-9) * HOLD_STEP
    say(f"margins: hold between cells, {len(population):,} endpoints under {HOLD_POPULATION:g} ps at sign-off: "
        f"mean {ps(statistics.mean(differences))} ps, spread {spread_text(differences)} ps, "
        f"worst {ps(worst[0])} ps ({worst[1]}, {worst[2]:.2f} ps at sign-off against {worst[3]:.2f} ps)")
    say(f"margins: hold margin {hold_margin:.1f} ps beyond the uncertainty, "
        f"worst shortfall {shortfall:.2f} ps and reserve {RESERVE:.1f} ps")

    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"PASS margins: summary written to {os.path.join(args.out, 'summary.txt')}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL margins: {failure}")
        sys.exit(1)
