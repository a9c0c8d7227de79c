#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# latency_check.py
# Latency assertion counted in the workload run
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys

COUNTED_LINE = re.compile(r"^LATENCY assertion (\S+) evaluations (\d+) failures (\d+)$", re.MULTILINE)
BENCH_LINE = re.compile(r"^BENCH (PASS|FAIL.*)$", re.MULTILINE)

# The broken copy delays the program lanes' valid by one stage, so every
# beat reaches the output register a cycle past the planned schedule.
BROKEN_FILE = "rtl/glt_seq_prog.sv"
# Each site is matched with any spacing, so that realigned columns in the RTL
# do not lose it.
BROKEN_EDITS = [
    (r"^(\s*)logic\s+stage3_valid;\n",
     "\\1logic stage3_valid;\n\\1logic stage3_late;\n"),
    (r"^(\s*)stage3_valid\s*<=\s*1'b0;\n",
     "\\1stage3_valid <= 1'b0;\n\\1stage3_late <= 1'b0;\n"),
    (r"^(\s*)lane_valid\s*<=\s*stage3_valid;\n",
     "\\1stage3_late <= stage3_valid;\n\\1lane_valid <= stage3_late;\n"),
]


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL latency: {message}")
    return 1


# ----------------------------------------------------------------------------
# Instrumented copies
# ----------------------------------------------------------------------------

def closing_parenthesis(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise CheckError("unbalanced parentheses after the assertion")


def top_level_implication(body):
    depth = 0
    for index in range(len(body) - 2):
        if body[index] == "(":
            depth += 1
        elif body[index] == ")":
            depth -= 1
        elif depth == 0 and body[index:index + 3] in ("|->", "|=>"):
            return index
    raise CheckError("the assertion has no implication, so it has no antecedent to count")


def instrument(text, name):
    """Adds a count of the assertion's attempts with a true antecedent, and of its failures."""
    match = re.search(rf"^([ \t]*){re.escape(name)}\s*:\s*assert\s+property\s*\(", text, re.MULTILINE)
    if match is None:
        raise CheckError(f"no assertion {name}")
    indent = match.group(1)
    open_index = match.end() - 1
    close_index = closing_parenthesis(text, open_index)
    semicolon = re.match(r"\s*;", text[close_index + 1:])
    if semicolon is None:
        raise CheckError(f"{name} already has an action block")
    body = text[open_index + 1:close_index]
    antecedent = body[:top_level_implication(body)].strip()
    end = close_index + 1 + semicolon.end()
    counters = (f"{indent}int latency_evaluations = 0;\n"
                f"{indent}int latency_failures = 0;\n\n")
    action = (f" else begin\n{indent}  latency_failures++;\n"
              f"{indent}  $error(\"%m failed\");\n{indent}end\n\n")
    cover = (f"{indent}c_{name}_evaluated : cover property (\n{indent}  {antecedent}\n"
             f"{indent}) latency_evaluations++;\n\n"
             f"{indent}final $display(\"LATENCY assertion {name} evaluations %0d failures %0d\",\n"
             f"{indent}               latency_evaluations, latency_failures);\n")
    return text[:match.start()] + counters + text[match.start():close_index + 1] + action + cover + text[end:]


def break_copy(text):
    for pattern, replacement in BROKEN_EDITS:
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != 1:
            raise CheckError(f"the broken copy's edit site '{pattern}' is found {count} times in {BROKEN_FILE}")
    return text


def prepare(arguments):
    try:
        with open(arguments.design) as stream:
            design = json.load(stream)
    except (OSError, ValueError) as error:
        return fail(f"{arguments.design}: {error}")
    rtl_files = design["files"]
    bench_files = design["bench"]["files"]
    missing = [path for path in rtl_files + bench_files if not os.path.isfile(path)]
    if missing:
        return fail(f"no file {missing[0]}")

    holders = []
    for path in rtl_files:
        with open(path) as stream:
            if re.search(rf"^\s*{re.escape(arguments.assertion)}\s*:\s*assert\s+property", stream.read(), re.MULTILINE):
                holders.append(path)
    if len(holders) != 1:
        return fail(f"assertion {arguments.assertion} is in {len(holders)} RTL files, expected 1")
    holder = holders[0]
    # A description of patched copies names the file under the copies' folder.
    broken = [path for path in rtl_files if path == BROKEN_FILE or path.endswith("/" + BROKEN_FILE)]
    if len(broken) != 1:
        return fail(f"{BROKEN_FILE} is not in {arguments.design}" if not broken
                    else f"{BROKEN_FILE} is named {len(broken)} times in {arguments.design}")
    broken_file = broken[0]

    models = sorted(glob.glob("tb/macros/*.sv"))
    for variant in ("counted", "broken"):
        folder = os.path.join(arguments.out, variant)
        os.makedirs(folder, exist_ok=True)
        replaced = {}
        try:
            with open(holder) as stream:
                replaced[holder] = instrument(stream.read(), arguments.assertion)
            if variant == "broken":
                source = replaced.get(broken_file)
                if source is None:
                    with open(broken_file) as stream:
                        source = stream.read()
                replaced[broken_file] = break_copy(source)
        except CheckError as error:
            return fail(str(error))
        listed = []
        for path in rtl_files:
            if path in replaced:
                copy = os.path.join(folder, os.path.basename(path))
                with open(copy, "w") as stream:
                    stream.write(replaced[path])
                listed.append(os.path.abspath(copy))
            else:
                listed.append(os.path.abspath(path))
        for path in models + bench_files:
            if os.path.abspath(path) not in listed:
                listed.append(os.path.abspath(path))
        with open(os.path.join(arguments.out, f"{variant}.f"), "w") as stream:
            stream.write("\n".join(listed) + "\n")
    print(f"latency: {arguments.assertion} in {holder}, counted and broken copies in {arguments.out}")
    return 0


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def read_run(log_path, status_path):
    try:
        with open(log_path) as stream:
            log = stream.read()
        with open(status_path) as stream:
            status = int(stream.read().strip())
    except (OSError, ValueError) as error:
        raise CheckError(f"simulation result unreadable: {error}")
    counted = COUNTED_LINE.findall(log)
    bench = BENCH_LINE.findall(log)
    return status, counted, bench


def judge(arguments):
    try:
        status, counted, bench = read_run(arguments.log, arguments.status)
        broken_status, broken_counted, _ = read_run(arguments.broken_log, arguments.broken_status)
    except CheckError as error:
        return fail(str(error))

    failures = 0
    if len(counted) != 1:
        return fail(f"the workload run ended without the assertion count (exit {status})")
    _, evaluations, fired = counted[0]
    evaluations, fired = int(evaluations), int(fired)
    if len(broken_counted) != 1:
        return fail(f"the broken copy's run ended without the assertion count (exit {broken_status})")
    broken_evaluations, broken_fired = int(broken_counted[0][1]), int(broken_counted[0][2])

    if not bench:
        failures += fail(f"the workload run ended without a bench result (exit {status})")
    elif bench[-1] != "PASS":
        failures += fail(f"the workload run does not pass (BENCH {bench[-1]}), so it is no evidence")
    elif status != 0:
        failures += fail(f"the workload run passed its bench but the simulator exited {status}")
    if evaluations == 0:
        failures += fail(f"{arguments.assertion} never had a true antecedent in the workload run")
    if fired:
        failures += fail(f"{arguments.assertion} failed {fired} times in {evaluations} evaluations (target 0)")
    if broken_fired == 0:
        failures += fail(f"{arguments.assertion} did not fire on the broken copy ({broken_evaluations} evaluations)")
    if failures:
        print(f"latency: {arguments.assertion} evaluated {evaluations} times, failed {fired} times; "
              f"on the broken copy it failed {broken_fired} times in {broken_evaluations}")
        return 1
    print(f"PASS latency: {arguments.assertion} evaluated {evaluations} times in the workload run and never failed "
          f"(target 5 cycles), and it fired {broken_fired} times on a copy with one more lane stage")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Latency assertion counted in the workload run.")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="write the counted and broken copies and their file lists")
    setup.add_argument("--out", required=True)
    setup.add_argument("--assertion", required=True)
    setup.add_argument("--design", default="design.json", help="design description naming the RTL and bench files")
    verdict = commands.add_parser("judge", help="read both runs")
    verdict.add_argument("--assertion", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", required=True)
    verdict.add_argument("--broken-log", required=True)
    verdict.add_argument("--broken-status", required=True)
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
