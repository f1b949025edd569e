#!/usr/bin/env python3
# ==============================================================================
# kit_banned.py : instances of banned cells in a placed design
# ==============================================================================

import argparse
import gzip
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_cells(path):
    status = {}
    with open(path) as stream:
        for line in stream:
            cell, state, reason = line.split()
            status[cell] = (state, reason.replace("_", " "))
    return status


def read_components(path):
    opener = gzip.open if path.endswith(".gz") else open
    components = []
    expected = None
    inside = False
    with opener(path, "rt") as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    expected = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            match = COMPONENT.match(line)
            if match:
                components.append((match.group(1), match.group(2)))
    if expected is None:
        raise ValueError("no COMPONENTS section")
    if len(components) != expected:
        raise ValueError(f"COMPONENTS gives {expected} instances, {len(components)} read")
    return components


def main():
    parser = argparse.ArgumentParser(description="List the instances of banned cells in a DEF.")
    parser.add_argument("--cells", required=True, help="cell list written by kit_update.py")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--none", action="store_true", help="fail if any banned instance remains")
    options = parser.parse_args()

    try:
        status = read_cells(options.cells)
        components = read_components(options.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL kit-banned: {error}")
        return 1

    banned = {}
    unknown = {}
    for instance, master in components:
        state = status.get(master)
        if state is None:
            unknown.setdefault(master, []).append(instance)
        elif state[0] == "banned":
            banned.setdefault(master, []).append(instance)

    count = sum(len(instances) for instances in banned.values())
    with open(options.report, "w") as stream:
        stream.write(f"Banned instances in {options.def_file}\n")
        stream.write(f"{count} of {len(components)} instances, {len(banned)} banned masters\n\n")
        stream.write(f"{'master':32} {'count':>6}  rule\n")
        for master, instances in sorted(banned.items(), key=lambda item: (-len(item[1]), item[0])):
            stream.write(f"{master:32} {len(instances):6}  {status[master][1]}\n")
        stream.write(f"\n{'instance':60} master\n")
        for master, instances in sorted(banned.items()):
            for instance in sorted(instances):
                stream.write(f"{instance:60} {master}\n")

    for master, instances in sorted(banned.items(), key=lambda item: (-len(item[1]), item[0])):
        print(f"kit-banned: {master:32} {len(instances):6}  {status[master][1]}")
    print(f"kit-banned: {count} of {len(components)} instances in {len(banned)} banned masters, "
          f"list in {options.report}")

    failed = False
    for master, instances in sorted(unknown.items()):
        print(f"FAIL kit-banned: master {master} ({len(instances)} instances) is in no cell LEF of the kit")
        failed = True
    if options.none and count:
        print(f"FAIL kit-banned: {count} banned instances remain")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
