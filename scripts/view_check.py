#!/usr/bin/env python3
# ==============================================================================
# view_check.py : timing models ordered by corner
# ==============================================================================
"""Fail unless every output's clock-to-output delay grows from FF to TT to SS.

A timing model written with several corners loaded takes the slow corner's
delays for the fast one, which hides hold misses at the top.
"""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
TABLE = re.compile(r'^\s*cell_(rise|fall)\s*\(')
VALUES = re.compile(r'values\s*\(\s*"([-\d.eE+]+)')


def clock_to_output(path):
    """Smallest entry of each output's rising-edge delay tables, by pin"""
    delays = {}
    pin = None
    edge = False
    table = False
    with open(path) as stream:
        for line in stream:
            match = PIN.match(line)
            if match:
                pin, edge, table = match.group(1), False, False
                continue
            match = TYPE.match(line)
            if match:
                edge = match.group(1) == "rising_edge"
                continue
            if edge and TABLE.match(line):
                table = True
            if table:
                match = VALUES.search(line)
                if match:
                    value = float(match.group(1))
                    delays[pin] = min(delays.get(pin, value), value)
                    table = False
    return delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ss", required=True)
    parser.add_argument("--tt", required=True)
    parser.add_argument("--ff", required=True)
    args = parser.parse_args()

    corners = {name: clock_to_output(path) for name, path in
               (("SS", args.ss), ("TT", args.tt), ("FF", args.ff))}
    pins = sorted(corners["SS"])
    failures = []
    if not pins:
        failures.append("no clock-to-output arc in the SS model")
    for name in ("TT", "FF"):
        missing = set(pins) ^ set(corners[name])
        if missing:
            failures.append(f"{len(missing)} outputs differ between SS and {name}, "
                            f"first {sorted(missing)[0]}")
    for pin in pins:
        ss, tt, ff = (corners[name].get(pin) for name in ("SS", "TT", "FF"))
        if None in (tt, ff):
            continue
        if not ff < tt < ss:
            failures.append(f"{pin}: FF {ff} TT {tt} SS {ss} ps, not FF < TT < SS")

    low = min(pins, key=lambda pin: corners["FF"].get(pin, 0)) if pins else None
    if low:
        print(f"view_check: {len(pins)} outputs with clock-to-output arcs; least at FF "
              f"{low} {corners['FF'][low]} ps (TT {corners['TT'][low]}, SS {corners['SS'][low]})")
    for failure in failures[:20]:
        print(f"view_check: FAIL {failure}")
    if len(failures) > 20:
        print(f"view_check: FAIL and {len(failures) - 20} more")
    print("view_check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
