# ----------------------------------------------------------------------------
# eco_compare.py
# Differences of a metal-only ECO between two DEFs
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import time
from collections import Counter

from eco_route import (TECH_LEF, DefError, DefFile, Net, Technology, Wiring, add_def_vias, match_names,
                       read_names, statement_name, tokens_of)

# Differences printed for each kind, at most
SHOWN = 20


def statements_by_name(definition, section):
    if section not in definition.sections:
        return {}
    return {statement_name(statement): statement for statement in definition.sections[section].statements}


def placement(statement):
    words = tokens_of(statement)
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            return (words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])
    return (words[2], None, None, None)


def nets_of(definition):
    nets = {}
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for name, statement in statements_by_name(definition, section).items():
            if name in nets:
                raise DefError(f"{definition.path}: net {name} is in both SPECIALNETS and NETS")
            nets[name] = (statement, special)
    return nets


def shapes_of(net, wiring):
    shapes = Counter()
    for element in wiring.elements(net):
        for shape in wiring.shapes(element):
            shapes[shape] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    try:
        return compare(args)
    except DefError as error:
        print(f"compare: error: {error}")
        return 1


def compare(args):
    started = time.time()
    allowed = set(args.layers.split(","))
    start = DefFile(args.start)
    final = DefFile(args.final)
    failures = []

    def fail(kind, text):
        failures.append((kind, text))

    # ------------------------------------------------------------------------
    # Outline, vias and ports
    # ------------------------------------------------------------------------

    start_die = re.search(r"^DIEAREA .*;", start.pieces[0], re.M)
    final_die = re.search(r"^DIEAREA .*;", final.pieces[0], re.M)
    if start_die is None or final_die is None or start_die.group(0) != final_die.group(0):
        fail("outline", "the die areas differ")

    start_vias = statements_by_name(start, "VIAS")
    final_vias = statements_by_name(final, "VIAS")
    for name in sorted(start_vias.keys() & final_vias.keys()):
        if tokens_of(start_vias[name]) != tokens_of(final_vias[name]):
            fail("via", f"via {name} is defined anew")
    for name in sorted(start_vias.keys() - final_vias.keys()):
        fail("via", f"via {name} is gone")

    start_ports = statements_by_name(start, "PINS")
    final_ports = statements_by_name(final, "PINS")
    for name in sorted(start_ports.keys() | final_ports.keys()):
        if name not in start_ports or name not in final_ports:
            fail("port", f"port {name} is only in the {'final' if name in final_ports else 'start'} DEF")
        elif tokens_of(start_ports[name]) != tokens_of(final_ports[name]):
            fail("port", f"port {name} differs")

    # ------------------------------------------------------------------------
    # Components
    # ------------------------------------------------------------------------

    start_components = statements_by_name(start, "COMPONENTS")
    final_components = statements_by_name(final, "COMPONENTS")
    for name in sorted(start_components.keys() | final_components.keys()):
        if name not in start_components or name not in final_components:
            fail("component", f"component {name} is only in the "
                              f"{'final' if name in final_components else 'start'} DEF")
            continue
        before = placement(start_components[name])
        after = placement(final_components[name])
        if before != after:
            fail("component", f"component {name}: {' '.join(map(str, before))} became {' '.join(map(str, after))}")

    # ------------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------------

    technology = Technology([TECH_LEF] + args.lef)
    unknown = sorted(allowed - set(technology.layers))
    if unknown:
        raise DefError(f"--layers names {' '.join(unknown)}, which the LEF does not have")
    add_def_vias(technology, start)
    start_wiring = Wiring(technology, start)
    final_technology = Technology([TECH_LEF] + args.lef)
    add_def_vias(final_technology, final)
    final_wiring = Wiring(final_technology, final)

    start_nets = nets_of(start)
    final_nets = nets_of(final)
    known = start_nets.keys() | final_nets.keys()
    changed = set(match_names(read_names(args.changed), known, args.changed))

    rerouted = []
    rewritten = []
    for name in sorted(known):
        before = start_nets.get(name)
        after = final_nets.get(name)
        if name not in changed:
            if before is None or after is None:
                fail("net", f"net {name} is only in the {'final' if after else 'start'} DEF")
                continue
            if before[1] != after[1]:
                fail("net", f"net {name} moved between SPECIALNETS and NETS")
                continue
            if tokens_of(before[0]) == tokens_of(after[0]):
                continue
        before_net = Net(before[0], before[1]) if before else None
        after_net = Net(after[0], after[1]) if after else None
        before_shapes = shapes_of(before_net, start_wiring) if before_net else Counter()
        after_shapes = shapes_of(after_net, final_wiring) if after_net else Counter()
        removed = before_shapes - after_shapes
        added = after_shapes - before_shapes
        layers = Counter(shape[0] for shape in removed.elements())
        layers.update(shape[0] for shape in added.elements())
        summary = " ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        if name in changed:
            if layers:
                rerouted.append(f"{name}: shapes changed {summary}")
            outside = sorted(layer for layer in layers if layer not in allowed)
            if outside:
                fail("layer", f"changed net {name} changes shapes on {' '.join(outside)}")
            continue
        if sorted(before_net.connections) != sorted(after_net.connections):
            fail("net", f"net {name}: connections differ")
        if sorted(before_net.attributes) != sorted(after_net.attributes):
            fail("net", f"net {name}: attributes differ")
        if layers:
            fail("net", f"net {name} is not in the changed list and changes shapes on {summary}")
        else:
            rewritten.append(name)

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    print(f"compare: start {args.start}")
    print(f"compare: final {args.final}")
    print(f"compare: components {len(start_components)} and {len(final_components)}, "
          f"nets {len(start_nets)} and {len(final_nets)}, changed list {len(changed)}")
    print(f"compare: layers allowed to the changed nets: {' '.join(sorted(allowed))}")
    print(f"compare: nets rerouted {len(rerouted)}")
    for line in rerouted:
        print(f"compare:   {line}")
    print(f"compare: nets written in another form, same shapes {len(rewritten)}")
    for name in rewritten[:SHOWN]:
        print(f"compare:   {name}")
    for kind in ("outline", "via", "port", "component", "net", "layer"):
        shown = [text for failure_kind, text in failures if failure_kind == kind]
        print(f"compare: {kind} differences outside the rules {len(shown)}")
        for text in shown[:SHOWN]:
            print(f"compare:   {text}")
        if len(shown) > SHOWN:
            print(f"compare:   and {len(shown) - SHOWN} more")
    result = "fail" if failures else "pass"
    print(f"compare: {result}, {len(failures)} differences outside the rules, {time.time() - started:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
