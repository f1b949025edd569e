#!/usr/bin/env python3
# ==============================================================================
# gate_enables.py : setup and hold slack table of macro gate enables
# ==============================================================================

import re
import sys

GATE = re.compile(r"^gate_enables: (\S+)$")
CHECK = re.compile(r"^(\S+)/ENA \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+) \((MET|VIOLATED)\)$")


def read(path):
    gates = {}
    gate = None
    for line in open(path):
        line = line.strip()
        match = GATE.match(line)
        if match:
            gate = match.group(1)
            gates[gate] = []
            continue
        match = CHECK.match(line)
        if match and gate == match.group(1):
            gates[gate].append(float(match.group(2)))
    return gates


def main():
    slow, fast = read(sys.argv[1]), read(sys.argv[2])
    failed = 0
    if not slow or sorted(slow) != sorted(fast):
        print("gate_enables: the two corners list no gate or different gates")
        return 1
    for gate in sorted(slow):
        if len(slow[gate]) != 2 or len(fast[gate]) != 2:
            print("gate_enables: %s has no setup or hold check" % gate)
            failed += 1
            continue
        setup, hold = slow[gate][0], fast[gate][1]
        mark = "" if setup >= 0 and hold >= 0 else "  FAIL"
        failed += bool(mark)
        print("gate_enables: %-40s setup at SS %+7.1f ps, hold at FF %+7.1f ps%s" % (gate, setup, hold, mark))
    print("gate_enables: %d gates, %d failed" % (len(slow), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
