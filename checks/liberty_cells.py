# ----------------------------------------------------------------------------
# liberty_cells.py
# Liberty cell functions and four-state simulation models
# ----------------------------------------------------------------------------

import gzip
import re
import subprocess


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Library lists
# ----------------------------------------------------------------------------

def flow_libraries(corner="typical"):
    """Cell Liberty files and macro names of one corner, as flow/libraries.tcl lists them."""
    script = ("source flow/libraries.tcl\n"
              f"puts [join $cell_libraries({corner}) \\n]\n"
              "puts ----\n"
              "puts [join $macro_names \\n]\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise LibertyError(f"flow/libraries.tcl: {result.stderr.strip()}")
    cells, _, macros = result.stdout.partition("----\n")
    return cells.split(), macros.split()


# ----------------------------------------------------------------------------
# Liberty text
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<open>[A-Za-z_][\w.]*\s*\((?P<group_args>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<complex>[A-Za-z_][\w.]*\s*\([^)]*\)\s*;)
  | (?P<attribute>(?P<name>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*(;|\n))
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group_text(text):
    """Tree of one cell's text, keeping the groups and simple attributes."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\\\s*\n", " ", text)
    root = Group("root", [])
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group("open"):
            head = match.group("open")
            kind = head[:head.index("(")].strip()
            args = [arg.strip().strip('"') for arg in match.group("group_args").split(",")]
            group = Group(kind, [arg for arg in args if arg])
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise LibertyError("unbalanced braces")
            stack.pop()
        elif match.group("attribute"):
            stack[-1].attributes[match.group("name")] = match.group("value").strip().strip('"')
    if len(stack) != 1:
        raise LibertyError("unclosed group")
    return root


CELL_HEAD = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", re.MULTILINE)


def read_cells(paths, wanted):
    """Parsed cell groups, by name, of the cells in wanted that the files hold."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        heads = list(CELL_HEAD.finditer(text))
        for index, head in enumerate(heads):
            name = head.group(1)
            if name not in wanted or name in cells:
                continue
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            tree = parse_group_text(text[head.start():end])
            found = tree.children("cell")
            if not found:
                raise LibertyError(f"{path}: cell {name} does not parse")
            cells[name] = found[0]
    return cells


# ----------------------------------------------------------------------------
# Boolean expressions
# ----------------------------------------------------------------------------

# Precedence from high to low: negation, XOR, AND (also by juxtaposition), OR.
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\].]*)|([01])\b|(.))")


def parse_expression(text):
    tokens = []
    for match in EXPRESSION_TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                return node
            node = ("and", node, parse_xor())

    def parse_xor():
        node = parse_not()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_not())
        return node

    def parse_not():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_atom():
        kind, value = take() if position < len(tokens) else ("end", None)
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced parenthesis in '{text}'")
            return node
        raise LibertyError(f"unexpected '{value}' in '{text}'")

    node = parse_or()
    if position != len(tokens):
        raise LibertyError(f"trailing text in '{text}'")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def verilog(node):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "var":
        return node[1]
    if kind == "not":
        return f"~{verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1])} {operator} {verilog(node[2])})"


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

class Cell:
    """Pins, output functions and state of one Liberty cell."""

    def __init__(self, group):
        self.name = group.args[0]
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.flops = []
        self.latches = []
        self.tables = []
        for pin in group.children("pin"):
            name = pin.args[0]
            direction = pin.attributes.get("direction", "")
            function = pin.attributes.get("function") or pin.attributes.get("state_function")
            if direction == "input":
                self.inputs.append(name)
            elif direction == "output":
                self.outputs.append(name)
                if function:
                    self.functions[name] = parse_expression(function)
        if group.children("bus"):
            raise LibertyError(f"{self.name}: bus pins are not modelled")
        for flop in group.children("ff"):
            for attribute in ("clear", "preset"):
                if attribute in flop.attributes:
                    raise LibertyError(f"{self.name}: flip-flop {attribute} is not modelled")
            clock = flop.attributes.get("clocked_on", "")
            edge = "negedge" if clock.startswith("!") else "posedge"
            self.flops.append((flop.args, edge, clock.lstrip("!"), parse_expression(flop.attributes["next_state"])))
        for latch in group.children("latch"):
            self.latches.append((latch.args, parse_expression(latch.attributes["enable"]),
                                 parse_expression(latch.attributes["data_in"])))
        for table in group.children("statetable"):
            inputs = table.args[0].split()
            states = table.args[1].split() if len(table.args) > 1 else []
            rows = []
            for row in table.attributes.get("table", "").split(","):
                parts = [part.split() for part in row.split(":")]
                if len(parts) != 3 or len(parts[0]) != len(inputs):
                    raise LibertyError(f"{self.name}: statetable row '{row.strip()}' does not parse")
                rows.append(parts)
            if len(states) != 1:
                raise LibertyError(f"{self.name}: statetables of more than one state are not modelled")
            self.tables.append((inputs, states[0], rows))

    @property
    def sequential(self):
        return bool(self.flops or self.latches or self.tables)

    def repeater_inversion(self):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        node = self.functions.get(self.outputs[0])
        if node is None or variables(node) != {self.inputs[0]}:
            return None
        values = [evaluate(node, {self.inputs[0]: bit}) for bit in (0, 1)]
        return {(0, 1): 0, (1, 0): 1}.get(tuple(values))

    def scan_inversion(self, output, scan_enable="SE", scan_input="SI"):
        """Whether output, after one clock with scan_enable high, is the complement of scan_input.

        None when the cell is no single flip-flop with those pins, or when the
        output then depends on anything but scan_input."""
        if len(self.flops) != 1 or scan_enable not in self.inputs or scan_input not in self.inputs:
            return None
        (state, *complement), _edge, _clock, next_state = self.flops[0]
        node = self.functions.get(output)
        if node is None:
            return None
        others = sorted(variables(next_state) - {scan_enable, scan_input})
        seen = set()
        for scan_bit in (0, 1):
            for bits in range(1 << len(others)):
                values = {name: (bits >> index) & 1 for index, name in enumerate(others)}
                values[scan_enable] = 1
                values[scan_input] = scan_bit
                stored = evaluate(next_state, values)
                outputs = {state: stored}
                if complement:
                    outputs[complement[0]] = 1 - stored
                seen.add((scan_bit, evaluate(node, outputs)))
        if seen == {(0, 0), (1, 1)}:
            return 0
        if seen == {(0, 1), (1, 0)}:
            return 1
        return None


def verilog_model(cell):
    """Four-state SystemVerilog model of a cell, without delays or timing checks."""
    ports = cell.inputs + cell.outputs
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for name in cell.inputs:
        lines.append(f"  input {name};")
    for name in cell.outputs:
        lines.append(f"  output {name};")

    # A clock that goes from its idle level to an unknown one may or may not
    # have an edge, so the state then keeps only a value that the next state
    # agrees with. From an unknown level to the active one counts as an edge,
    # as the first edge of a clock does.
    for names, edge, clock, next_state in cell.flops:
        active = "1" if edge == "posedge" else "0"
        state, value = names[0], verilog(next_state)
        lines.append(f"  reg {state};")
        lines.append(f"  always @({edge} {clock}) begin")
        lines.append(f"    if ({clock} === 1'b{active}) {state} <= {value};")
        lines.append(f"    else {state} <= {state} === {value} ? {state} : 1'bx;")
        lines.append("  end")
        if len(names) > 1:
            lines.append(f"  wire {names[1]} = ~{names[0]};")

    for names, enable, data in cell.latches:
        lines.append(f"  reg {names[0]};")
        lines.append("  always_comb begin")
        lines.append(f"    if ({verilog(enable)} === 1'b1) {names[0]} = {verilog(data)};")
        lines.append(f"    else if ({verilog(enable)} !== 1'b0 && {names[0]} !== {verilog(data)}) {names[0]} = 1'bx;")
        lines.append("  end")
        if len(names) > 1:
            lines.append(f"  wire {names[1]} = ~{names[0]};")

    # A row can apply when none of its known inputs contradicts it. The state
    # takes a value only when every row that can apply agrees on it, so an
    # unknown input that cannot matter leaves the state known. The blocks are
    # always_comb so that they also run at time 0, as a latch that is open
    # then would.
    for inputs, state, rows in cell.tables:
        lines.append(f"  reg {state};")
        lines.append("  always_comb begin : table_" + state)
        lines.append("    reg low, high;")
        lines.append("    low = 1'b0;")
        lines.append("    high = 1'b0;")
        for pattern, _current, result in rows:
            terms = []
            for name, value in zip(inputs, pattern):
                if value in ("L", "H"):
                    terms.append(f"{name} !== 1'b{1 if value == 'L' else 0}")
                elif value != "-":
                    raise LibertyError(f"{cell.name}: statetable input value {value} is not modelled")
            condition = " && ".join(terms) if terms else "1'b1"
            outcome = result[0]
            if outcome == "L":
                action = "low = 1'b1;"
            elif outcome == "H":
                action = "high = 1'b1;"
            elif outcome == "N":
                action = (f"begin if ({state} !== 1'b1) low = 1'b1; "
                          f"if ({state} !== 1'b0) high = 1'b1; end")
            else:
                raise LibertyError(f"{cell.name}: statetable result {outcome} is not modelled")
            lines.append(f"    if ({condition}) {action}")
        lines.append(f"    {state} = low == high ? 1'bx : high;")
        lines.append("  end")

    for name in cell.outputs:
        if name in cell.functions:
            lines.append(f"  assign {name} = {verilog(cell.functions[name])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
