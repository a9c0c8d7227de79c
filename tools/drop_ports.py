#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_ports.py
# Copy of a netlist without some top outputs
# ----------------------------------------------------------------------------

"""Usage: drop_ports.py TOP INPUT OUTPUT PORT..

eqcheck compares every output of the two designs. Scan outputs that the
reference lacks are turned into plain wires of the top module, so the logic
behind them stays but is not compared.
"""

import re
import sys


def main():
    top, source, target = sys.argv[1:4]
    ports = sys.argv[4:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"drop_ports: module {top} not found in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: {top} has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    for port in ports:
        declaration = re.compile(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"wire\1" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port} in {source}")

    text = text[:header.start()] + f"module {top}({kept});" + body + text[body_end:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
