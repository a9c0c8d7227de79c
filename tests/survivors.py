#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# survivors.py
# Mutated copies of F0's sources and the survivor verdict
# ----------------------------------------------------------------------------

import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys

# Checks that each testbench reports, one PASS or FAIL line each. bench is
# the locked testbench's own verdict inside the contract runs.
CHECKS = {
    "glt_reset_shift_tb": ["buffer_reset", "gate_reset", "fetch_reset", "gate_shift"],
    "glt_contract_tb":    ["bench", "ring_enable", "map_fields"],
}

# Cell models that design.json does not list
MODELS = ["ICGx2_ASAP7_75t_L.sv"]

TIMEOUT_STATUS = 124
CHECK_LINE = re.compile(r"^(PASS|FAIL) ([a-z_]+):", re.MULTILINE)
BENCH_LINE = re.compile(r"^BENCH (PASS|FAIL)", re.MULTILINE)
PATCH_NAME = re.compile(r"^(\d+)_([a-z0-9_]+)\.patch$")


class SurvivorError(Exception):
    pass


def fail(message):
    print(f"FAIL test-f0-survivors: {message}")
    return 1


def mutant_label(name):
    number, short = name.split("_", 1)
    return f"mutant {int(number)} ({short})"


# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

def clock_period(design):
    periods = [clock["period_ns"] for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(periods) != 1:
        raise SurvivorError(f"design.json gives {len(periods)} clk periods, not one")
    return periods[0]


def rebase(path, sources, copy):
    """A file of F0's source folder, moved to the same place in a copy."""
    prefix = sources.rstrip("/") + "/"
    return copy.rstrip("/") + "/" + path[len(prefix):] if path.startswith(prefix) else path


def patched_copy(sources, patch, copy):
    if os.path.exists(copy):
        shutil.rmtree(copy)
    shutil.copytree(sources, copy)
    with open(patch) as stream:
        result = subprocess.run(["patch", "-s", "-p1", "-F", "0", "-d", copy], stdin=stream,
                                capture_output=True, text=True)
    if result.returncode != 0:
        raise SurvivorError(f"{os.path.basename(patch)} does not apply: {(result.stdout + result.stderr).strip()}")
    changed = filecmp.dircmp(sources, copy)
    if not differs(changed):
        raise SurvivorError(f"{os.path.basename(patch)} changes no file")


def differs(comparison):
    if comparison.diff_files or comparison.left_only or comparison.right_only:
        return True
    return any(differs(sub) for sub in comparison.subdirs.values())


def file_list(design, sources, copy, macros, testbench):
    files = [rebase(path, sources, copy) for path in design["files"]]
    if testbench == "glt_contract_tb":
        files += [rebase(path, sources, copy) for path in design["bench"]["files"]]
    else:
        files += [path for path in design["bench"]["files"] if path.startswith(macros.rstrip("/") + "/")]
    files += [os.path.join(macros, name) for name in MODELS]
    files.append(f"tests/{testbench}.sv")
    absent = [path for path in files if not os.path.isfile(path)]
    if absent:
        raise SurvivorError(f"no file {absent[0]}")
    return files


def prepare(arguments):
    try:
        with open(arguments.design) as stream:
            design = json.load(stream)
        period = clock_period(design)
        if not arguments.patches:
            raise SurvivorError("no mutant patch in tests/mutants")
        names = []
        for patch in arguments.patches:
            if PATCH_NAME.match(os.path.basename(patch)) is None:
                raise SurvivorError(f"{patch} is not named NN_short_name.patch")
            names.append(os.path.basename(patch)[:-len(".patch")])

        os.makedirs(arguments.out, exist_ok=True)
        copies = {"f0": arguments.sources}
        for name, patch in zip(names, arguments.patches):
            copies[name] = os.path.join(arguments.out, name, "src")
            patched_copy(arguments.sources, patch, copies[name])

        for name, copy in copies.items():
            os.makedirs(os.path.join(arguments.out, name), exist_ok=True)
            for testbench in CHECKS:
                files = file_list(design, arguments.sources, copy, arguments.macros, testbench)
                with open(os.path.join(arguments.out, name, f"{testbench}.f"), "w") as stream:
                    stream.write("\n".join(files) + "\n")
    except (OSError, ValueError, KeyError, SurvivorError) as error:
        return fail(str(error))

    with open(os.path.join(arguments.out, "copies"), "w") as stream:
        stream.write("\n".join(copies) + "\n")
    with open(os.path.join(arguments.out, "period_ns"), "w") as stream:
        stream.write(f"{period}\n")
    print(f"survivors: F0's sources and {len(names)} mutated copies at clk {period} ns")
    return 0


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def read_run(out, copy, run, testbench):
    """Failed checks of one run, or SurvivorError when the run gave no clear result."""
    where = f"{copy} run {run}"
    try:
        with open(os.path.join(out, copy, f"{run}.log")) as stream:
            log = stream.read()
        with open(os.path.join(out, copy, f"{run}.status")) as stream:
            status, milliseconds = (int(field) for field in stream.read().split())
    except (OSError, ValueError) as error:
        raise SurvivorError(f"{where}: no result ({error})")
    if status == TIMEOUT_STATUS:
        raise SurvivorError(f"{where}: timed out")

    verdicts = {}
    for result, check in CHECK_LINE.findall(log):
        verdicts.setdefault(check, []).append(result)
    if "bench" in CHECKS[testbench]:
        verdicts["bench"] = BENCH_LINE.findall(log)
    for check in CHECKS[testbench]:
        if len(verdicts.get(check, [])) != 1:
            raise SurvivorError(f"{where}: {len(verdicts.get(check, []))} verdict lines for {check}, not one "
                                f"(exit {status})")
    failed = [check for check in CHECKS[testbench] if verdicts[check][0] == "FAIL"]
    if status not in (0, 1) or (status == 0) != (not failed):
        raise SurvivorError(f"{where}: exit {status} with {len(failed)} failed checks")
    return failed, milliseconds


def judge(arguments):
    runs = []
    for item in arguments.runs:
        run, _, testbench = item.partition(":")
        if testbench not in CHECKS:
            return fail(f"run {run} names no known testbench")
        runs.append((run, testbench))
    try:
        with open(os.path.join(arguments.out, "copies")) as stream:
            copies = stream.read().split()
    except OSError as error:
        return fail(f"no list of copies: {error}")
    if not copies or copies[0] != "f0":
        return fail("the list of copies does not start with F0")

    errors = 0
    caught = 0
    for copy in copies:
        failures = {}
        seconds = 0.0
        try:
            for run, testbench in runs:
                failed, milliseconds = read_run(arguments.out, copy, run, testbench)
                seconds += milliseconds / 1000.0
                for check in failed:
                    failures.setdefault(check, []).append(run)
        except SurvivorError as error:
            print(f"survivors: {error}")
            errors += 1
            continue

        if copy == "f0":
            if failures:
                for check, failed_runs in failures.items():
                    print(f"survivors: F0 fails {check} in {', '.join(failed_runs)}")
                errors += 1
            else:
                checks = sum(len(CHECKS[testbench]) for _, testbench in runs)
                print(f"survivors: F0 passes {checks} checks in {len(runs)} runs ({seconds:.1f} s)")
        elif failures:
            caught += 1
            found = ", ".join(f"{check} in {len(failed_runs)} of {len(runs)} runs"
                              for check, failed_runs in sorted(failures.items()))
            print(f"survivors: {mutant_label(copy)} caught by {found} ({seconds:.1f} s)")
        else:
            print(f"survivors: {mutant_label(copy)} not caught ({seconds:.1f} s)")
            errors += 1

    mutants = len(copies) - 1
    if errors or caught != mutants:
        return fail(f"{caught} of {mutants} caught, {errors} errors")
    print(f"PASS test-f0-survivors: {caught} of {mutants} caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Mutated copies of F0's sources and the survivor verdict.")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="patch the copies and write their file lists")
    setup.add_argument("--design", required=True, help="F0's design.json")
    setup.add_argument("--sources", required=True, help="F0's patched source folder")
    setup.add_argument("--patches", nargs="*", default=[])
    setup.add_argument("--macros", default="tb/macros")
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="read every run of every copy")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--runs", nargs="+", required=True, help="RUN:TESTBENCH")
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
