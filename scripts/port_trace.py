#!/usr/bin/env python3
# ==============================================================================
# port_trace.py : port traces of the grade against the base
# ==============================================================================

import argparse
import json
import os
import sys

SIDES = ("base", "grade")
FIELDS_PREFIX = "PORT_FIELDS "
TRACE_PREFIX = "PORTS "
SHOWN_FIELDS = 4


class RunError(Exception):
    pass


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def bench_runs(design):
    with open(design) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    if not plusargs:
        raise RunError(f"{design} names no bench run")
    return [(run_name(words), words) for words in plusargs]


# ------------------------------------------------------------------------------
# Logs
# ------------------------------------------------------------------------------

def read_log(folder, name, side):
    """Field names and trace lines of one simulation, which must have passed."""
    log = os.path.join(folder, f"{name}.{side}.log")
    status = os.path.join(folder, f"{name}.{side}.rc")
    if not os.path.isfile(log) or not os.path.isfile(status):
        raise RunError(f"no {side} run")
    with open(status) as handle:
        code = handle.read().strip()
    if code != "0":
        raise RunError(f"{side} run exited with {code or 'no status'} (see {log})")

    fields = None
    trace = []
    verdicts = []
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith(TRACE_PREFIX):
                trace.append(line[len(TRACE_PREFIX):])
            elif line.startswith(FIELDS_PREFIX):
                fields = line[len(FIELDS_PREFIX):].split()
            elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                verdicts.append(line.strip())

    if verdicts != ["BENCH PASS"]:
        raise RunError(f"{side} run did not end in BENCH PASS (see {log})")
    if fields is None or not trace:
        raise RunError(f"{side} run holds no port trace (see {log})")
    for number, line in enumerate(trace, 1):
        if len(line.split()) != len(fields):
            raise RunError(f"{side} trace line {number} has {len(line.split())} fields, not {len(fields)}")
    return fields, trace


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# A digit that the base leaves unknown, such as a write data payload read from
# a memory row never written, matches any digit of the grade; the reverse does
# not hold.
UNKNOWN = "xXzZ"


def same_value(old, new):
    if old == new:
        return True
    if len(old) != len(new):
        return False
    return all(a == b or a in UNKNOWN for a, b in zip(old, new))


def first_difference(fields, base, grade):
    """Edge and differing ports of the first line that differs, or None, and
    the count of edges that matched only through unknown digits of the base."""
    unknown = 0
    for base_line, grade_line in zip(base, grade):
        if base_line == grade_line:
            continue
        base_values = base_line.split()
        grade_values = grade_line.split()
        ports = [f"{field} {old} -> {new}"
                 for field, old, new in zip(fields, base_values, grade_values)
                 if not same_value(old, new)]
        if ports:
            return (base_values[0], ports), unknown
        unknown += 1
    return None, unknown


def compare_run(folder, name):
    base_fields, base = read_log(folder, name, "base")
    grade_fields, grade = read_log(folder, name, "grade")
    if base_fields != grade_fields:
        raise RunError("the two traces name different ports")

    difference, unknown = first_difference(base_fields, base, grade)
    if difference:
        edge, ports = difference
        shown = "; ".join(ports[:SHOWN_FIELDS])
        if len(ports) > SHOWN_FIELDS:
            shown += f"; {len(ports) - SHOWN_FIELDS} more"
        raise RunError(f"differs at edge {edge}: {shown}")
    if len(base) != len(grade):
        raise RunError(f"differs in length: base {len(base)} edges, grade {len(grade)}")
    return len(base), unknown


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def list_runs(args):
    for name, plusargs in bench_runs(args.design):
        for side in SIDES:
            print(side, name, plusargs)


def compare(args):
    runs = bench_runs(args.design)
    failed = 0
    for name, _ in runs:
        try:
            edges, unknown = compare_run(args.folder, name)
            note = f", {unknown} of them equal only where the base is unknown" if unknown else ""
            print(f"ports: {name} identical, {edges} edges{note}")
        except RunError as error:
            failed += 1
            print(f"ports: {name} {error}")

    if failed:
        print(f"grade-ports: FAIL, {failed} of {len(runs)} runs differ or did not pass")
        return 1
    print(f"grade-ports: PASS, all {len(runs)} runs identical on every port and passing")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Port traces of the grade against the base")
    commands = parser.add_subparsers(dest="command", required=True)

    runs = commands.add_parser("runs", help="one line a simulation: side, run name, plusargs")
    runs.add_argument("design")
    runs.set_defaults(action=list_runs)

    check = commands.add_parser("compare", help="compare each run's two traces")
    check.add_argument("design")
    check.add_argument("folder")
    check.set_defaults(action=compare)

    args = parser.parse_args()
    try:
        return args.action(args) or 0
    except (OSError, ValueError, KeyError, RunError) as error:
        print(f"grade-ports: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
