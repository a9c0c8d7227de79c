#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lockstep_sources.py
# Prefixed copies of a revision's RTL modules
# ----------------------------------------------------------------------------

"""Writes a copy of each RTL file into an output folder with every module
that the files declare renamed by a prefix, at its declaration and at each
instantiation, so that two revisions elaborate side by side. Cells and
macros, which the files instantiate but do not declare, keep their names and
are shared by both copies. Comments and strings are left as they are."""

import argparse
import os
import re
import sys

# A quote that opens no string on its line matches nothing, and an opening
# comment mark without its end matches only "open"
TOKEN = re.compile(
    r"(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<open>/\*)"
    r"|(?P<string>\"(?:\\.|[^\"\\\n])*\")"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<word>[`$]?[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<space>\s+)"
    r"|(?P<other>[^\"])",
    re.DOTALL,
)

UNITS = ("module", "macromodule", "interface", "package", "program", "primitive")

# Words that may stand where an instantiation's module name would
KEYWORDS = set("""
    always always_comb always_ff always_latch and assert assign assume automatic begin bit break byte case
    casex casez const continue cover default disable do else end endcase endfunction endgenerate endmodule
    endtask enum event final for forever fork function generate genvar if iff import initial inout input int
    integer join join_any join_none localparam logic longint module negedge not or output packed parameter
    posedge priority property real realtime reg repeat return sequence shortint signed static string struct
    supply0 supply1 task time tri typedef union unique unsigned var void wait wand while wire wor
""".split())


def fail(message):
    sys.exit(f"lockstep_sources: {message}")


def tokens(path, text):
    """(kind, text, line) for every token, comments and strings included."""
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(f"{path}:{line}: text that is no token, such as a string without its end")
        kind = match.lastgroup
        if kind == "open":
            fail(f"{path}:{line}: comment without its end")
        yield kind, match.group(), line
        line += match.group().count("\n")
        position = match.end()
    if position != len(text):
        fail(f"{path}:{line}: text that is no token, such as a string without its end")


def code(items):
    """Indices of the tokens that are code, neither space nor comment."""
    return [index for index, item in enumerate(items) if item[0] not in ("space", "comment")]


def declarations(path, items):
    names = []
    kept = code(items)
    for position, index in enumerate(kept):
        kind, text, line = items[index]
        if kind != "word" or text not in UNITS:
            continue
        if position + 1 >= len(kept):
            fail(f"{path}:{line}: {text} without a name")
        name_kind, name, _ = items[kept[position + 1]]
        if text not in ("module", "macromodule"):
            fail(f"{path}:{line}: {text} {name} would be declared twice when both copies are loaded")
        if name_kind != "word" or name.startswith(("`", "$")):
            fail(f"{path}:{line}: module name {name} is not a plain identifier")
        names.append((name, line))
    return names


def instantiated(items):
    """(name, line) of each module instantiation, by its form: a name, then
    a parameter list or an instance name and its port list."""
    found = []
    kept = code(items)
    for position, index in enumerate(kept[:-2]):
        kind, text, line = items[index]
        if kind != "word" or text in KEYWORDS or text.startswith(("`", "$")):
            continue
        before = items[kept[position - 1]][1] if position > 0 else ";"
        if before in (".", ":", "'"):
            continue
        second = items[kept[position + 1]]
        third = items[kept[position + 2]]
        if second[1] == "#" and third[1] == "(":
            found.append((text, line))
        elif (second[0] == "word" and second[1] not in KEYWORDS and not second[1].startswith(("`", "$"))
              and third[1] in ("(", "[")):
            found.append((text, line))
    return found


def rename(path, items, modules, prefix, counts):
    kept = code(items)
    for position, index in enumerate(kept):
        kind, text, line = items[index]
        if kind != "word" or text not in modules:
            continue
        before = items[kept[position - 1]][1] if position > 0 else ""
        after = items[kept[position + 1]] if position + 1 < len(kept) else ("", "", line)
        if before in ("module", "macromodule"):
            counts[text]["declared"] += 1
        elif after[1] == "#" or (after[0] == "word" and not after[1].startswith(("`", "$"))):
            counts[text]["instances"] += 1
        else:
            fail(f"{path}:{line}: {text} is used other than as a module declaration or instantiation")
        items[index] = (kind, prefix + text, line)
    return "".join(item[1] for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True, help="module that must be declared and is never instantiated")
    parser.add_argument("--keep", action="append", default=[],
                        help="cell or macro that the files instantiate and must not declare")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", args.prefix):
        fail(f"prefix {args.prefix} is not an identifier")

    # Declared modules
    sources = {}
    declared = {}
    for path in args.files:
        if not os.path.isfile(path):
            fail(f"no file {path}")
        base = os.path.basename(path)
        if base in sources:
            fail(f"two files named {base}")
        with open(path) as handle:
            items = list(tokens(path, handle.read()))
        sources[base] = (path, items)
        for name, line in declarations(path, items):
            if name in declared:
                fail(f"{name} declared in {declared[name]} and in {path}:{line}")
            declared[name] = f"{path}:{line}"
    if not declared:
        fail("the files declare no module")
    if args.top not in declared:
        fail(f"top {args.top} is not declared in the files")

    # Every instantiated module declared here or shared
    for base, (path, items) in sources.items():
        for name, line in instantiated(items):
            if name not in declared and name not in args.keep:
                fail(f"{path}:{line}: {name} is instantiated, and neither declared in the files nor kept by --keep")

    # Cells and macros that stay shared
    for name in args.keep:
        if name in declared:
            fail(f"{name} is declared in {declared[name]}, so it would not be shared")
        found = any(item[0] == "word" and item[1] == name
                    for _, items in sources.values() for item in items)
        if not found:
            fail(f"{name} is instantiated in none of the files")

    # Renamed copies
    os.makedirs(args.out, exist_ok=True)
    counts = {name: {"declared": 0, "instances": 0} for name in declared}
    for base, (path, items) in sources.items():
        text = rename(path, items, declared, args.prefix, counts)
        for kind, word, line in tokens(path, text):
            if kind == "word" and word in declared:
                fail(f"{path}:{line}: {word} is left without the prefix")
        with open(os.path.join(args.out, base), "w") as handle:
            handle.write(text)

    # Every module found where it was expected
    for name, count in sorted(counts.items()):
        if count["declared"] != 1:
            fail(f"{name} renamed at {count['declared']} declarations, 1 expected")
        if name == args.top and count["instances"] != 0:
            fail(f"top {name} is instantiated {count['instances']} times")
        if name != args.top and count["instances"] == 0:
            fail(f"{name} is declared and never instantiated")

    instances = sum(count["instances"] for count in counts.values())
    print(f"lockstep_sources: {len(declared)} modules of {len(sources)} files renamed to {args.prefix}*, "
          f"{instances} instantiations, shared {', '.join(sorted(args.keep)) or 'none'}")


if __name__ == "__main__":
    main()
