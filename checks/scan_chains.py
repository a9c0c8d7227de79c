#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chains of a netlist and the shift simulation verdict
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_cells  # noqa: E402

CHAINS = 33
CORE_CHAINS = 32
SCAN_ENABLE = "SE"
SCAN_INPUT = "SI"
SHIFT_MARGIN = 16


def fail(message):
    print(f"FAIL scan_shift: {message}")
    return 1


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = []


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
        match = re.fullmatch(r"(\S+)\s*(\[\d+\])?", text)
        return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", text)


def read_netlist(path, top):
    netlist = Netlist()
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.DOTALL)
    if match is None:
        raise ValueError(f"no module {top} in {path}")
    body = match.group(1)
    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(?:wire\s*)?(?:\[\d+:\d+\])?\s*(.*)", statement, re.DOTALL)
            for name in declaration.group(2).split(","):
                netlist.ports[net_name(name)] = declaration.group(1)
        elif head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            netlist.aliases.append((net_name(left), net_name(right)))
        elif head in ("wire", "supply0", "supply1", "reg") or statement.startswith("("):
            continue
        else:
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.DOTALL)
            if instance is None:
                raise ValueError(f"statement does not parse: {statement[:80]}")
            master, name, connections = instance.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
                if net and not net.startswith("{"):
                    pins[pin] = net_name(net)
            netlist.instances[name.lstrip("\\")] = (master, pins)
    return netlist


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin in cell.inputs:
                    self.loads.setdefault(net, []).append((name, pin))
                elif pin in cell.outputs:
                    self.drivers[net] = (name, pin)
        for left, right in netlist.aliases:
            self.loads.setdefault(right, []).append(("=", left))
            self.drivers[left] = ("=", right)

    def forward(self, net):
        """Scan inputs and output ports reached from net through repeaters, with their inversion."""
        reached = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversion = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                reached.append(("port", current, inversion))
            for instance, pin in self.loads.get(current, []):
                if instance == "=":
                    stack.append((pin, inversion))
                    continue
                master, pins = self.netlist.instances[instance]
                cell = self.cells[master]
                if pin == SCAN_INPUT and cell.flops:
                    reached.append(("flop", instance, inversion))
                    continue
                repeater = cell.repeater_inversion()
                if repeater is not None:
                    output = pins.get(cell.outputs[0])
                    if output is not None:
                        stack.append((output, inversion ^ repeater))
        return reached

    def clock_port(self, instance):
        """Clock port of a flip-flop, back through repeaters and clock gates."""
        master, pins = self.netlist.instances[instance]
        net = pins.get(self.cells[master].flops[0][2])
        for _ in range(64):
            if net in self.netlist.ports:
                return net
            if re.fullmatch(r"\w+\[\d+\]", net or "") and net.split("[")[0] in self.netlist.ports:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "=":
                net = driver[1]
                continue
            master, pins = self.netlist.instances[driver[0]]
            cell = self.cells[master]
            if cell.repeater_inversion() is not None:
                net = pins.get(cell.inputs[0])
            elif cell.tables and "CLK" in pins:
                net = pins["CLK"]
            else:
                return None
        return None


def trace_chains(graph):
    chains = []
    on_chain = {}
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        reached = graph.forward(port)
        members = []
        inversion = 0
        while True:
            if len(reached) != 1:
                where = members[-1] if members else port
                raise ValueError(f"chain {index} branches or stops after {where} ({len(reached)} scan loads)")
            kind, name, path_inversion = reached[0]
            inversion ^= path_inversion
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise ValueError(f"chain {index} ends at {name}")
                break
            if name in on_chain:
                raise ValueError(f"{name} is on chains {on_chain[name]} and {index}")
            on_chain[name] = index
            members.append(name)
            master, pins = graph.netlist.instances[name]
            cell = graph.cells[master]
            onward = []
            for output in cell.outputs:
                net = pins.get(output)
                if net is None:
                    continue
                for entry in graph.forward(net):
                    flop_inversion = cell.scan_inversion(output, SCAN_ENABLE, SCAN_INPUT)
                    if flop_inversion is None:
                        raise ValueError(f"{name} ({master}): output {output} is not a scan output")
                    onward.append((entry[0], entry[1], entry[2] ^ flop_inversion))
            reached = onward
        clocks = {graph.clock_port(member) for member in members}
        chains.append((index, members, inversion, clocks))
    return chains


# ----------------------------------------------------------------------------
# Preparation
# ----------------------------------------------------------------------------

def prepare(arguments):
    if not os.path.isfile(arguments.netlist):
        return fail(f"no netlist {arguments.netlist}")
    os.makedirs(arguments.out, exist_ok=True)
    try:
        libraries, macros = liberty_cells.flow_libraries("typical")
        netlist = read_netlist(arguments.netlist, arguments.top)
        masters = {master for master, _ in netlist.instances.values()}
        groups = liberty_cells.read_cells(libraries, masters)
        cells = {name: liberty_cells.Cell(group) for name, group in groups.items()}
    except (OSError, ValueError, liberty_cells.LibertyError) as error:
        return fail(str(error))

    missing = sorted(masters - set(cells) - set(macros))
    if missing:
        return fail(f"{len(missing)} masters have no Liberty cell, first {missing[0]}")
    macro_models = [os.path.join(arguments.macros, f"{name}.sv") for name in macros if name in masters]
    absent = [path for path in macro_models if not os.path.isfile(path)]
    if absent:
        return fail(f"no SRAM model {absent[0]}")

    try:
        chains = trace_chains(Graph(netlist, cells))
    except ValueError as error:
        return fail(str(error))

    flops = {name for name, (master, _) in netlist.instances.items() if master in cells and cells[master].flops}
    stitched = sum(len(members) for _, members, _, _ in chains)
    if stitched != len(flops):
        return fail(f"{stitched} of {len(flops)} flip-flops are on the chains")
    for index, members, inversion, clocks in chains:
        domain = "clk" if index < CORE_CHAINS else "reg_clk"
        if clocks != {domain}:
            return fail(f"chain {index} is clocked from {sorted(map(str, clocks))}, not {domain}")

    # Cell models
    models = os.path.join(arguments.out, "cells.sv")
    with open(models, "w") as stream:
        stream.write("// Generated by checks/scan_chains.py from the kit's Liberty functions\n")
        stream.write("`timescale 1ns/1ps\n\n")
        for name in sorted(masters & set(cells)):
            stream.write(liberty_cells.verilog_model(cells[name]) + "\n")

    # Chain table for the testbench
    lengths = [len(members) for _, members, _, _ in chains]
    with open(os.path.join(arguments.out, "scan_chains.svh"), "w") as stream:
        stream.write("// Generated by checks/scan_chains.py from " + arguments.netlist + "\n")
        stream.write(f"localparam int CHAINS = {CHAINS};\n")
        stream.write(f"localparam int SHIFT_CYCLES = {2 * max(lengths) + SHIFT_MARGIN};\n")
        stream.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        stream.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" +
                     ", ".join(str(inversion) for _, _, inversion, _ in chains) + "};\n")

    with open(os.path.join(arguments.out, "files.f"), "w") as stream:
        stream.write(f"+incdir+{os.path.abspath(arguments.out)}\n")
        for path in [models, *macro_models, arguments.netlist, arguments.testbench]:
            stream.write(os.path.abspath(path) + "\n")

    with open(os.path.join(arguments.out, "chains.txt"), "w") as stream:
        for index, members, inversion, _ in chains:
            stream.write(f"chain {index:2d} {len(members):4d} flip-flops "
                         f"{'inverting' if inversion else 'non-inverting'} {members[0]} to {members[-1]}\n")
    inverting = sum(inversion for _, _, inversion, _ in chains)
    print(f"scan_shift: {os.path.basename(arguments.netlist)}, {len(chains)} chains of {stitched} flip-flops, "
          f"{min(lengths)} to {max(lengths)} long, {inverting} inverting, {len(cells)} cell models")
    return 0


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def judge(arguments):
    try:
        with open(arguments.log) as stream:
            log = stream.read()
        with open(arguments.status) as stream:
            status = int(stream.read().strip())
    except (OSError, ValueError) as error:
        return fail(f"simulation result unreadable: {error}")
    chains = re.findall(r"^SHIFT chain (\d+) length (\d+) inverts (\d) compared (\d+) "
                        r"mismatches (\d+) unknown (\d+) early (\d+)$", log, re.MULTILINE)
    summary = re.search(r"^SHIFT total chains (\d+) cycles (\d+) compared (\d+) mismatches (\d+) "
                        r"unknown (\d+) early (\d+)$", log, re.MULTILINE)
    if summary is None or len(chains) != CHAINS:
        return fail(f"the simulation ended without its result (exit {status}, {len(chains)} chain lines)")

    failures = 0
    for index, length, _inverts, compared, mismatches, unknown, early in chains:
        if int(mismatches) or int(unknown) or int(early) or int(compared) < int(length):
            print(f"FAIL scan_shift: chain {index} of {length} flip-flops: {mismatches} mismatches, "
                  f"{unknown} unknown, {early} known before the pattern arrived, {compared} compared")
            failures += 1
    count, cycles, compared, mismatches, unknown, early = map(int, summary.groups())
    if status != 0 and failures == 0:
        return fail(f"the simulator exited {status}")
    if failures:
        return 1
    print(f"PASS scan_shift: {count} chains shifted {cycles} cycles at 100 MHz, {compared} bits compared at "
          f"scan_out, 0 mismatches (target 0)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist and the shift simulation verdict.")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace the chains and write models and the chain table")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--top", default="glt")
    setup.add_argument("--out", required=True)
    setup.add_argument("--macros", default="tb/macros", help="folder of the SRAM models")
    setup.add_argument("--testbench", default="checks/scan_shift_tb.sv")
    verdict = commands.add_parser("judge", help="read the simulation log")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", required=True)
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
