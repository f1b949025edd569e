#!/usr/bin/env python3
# ==============================================================================
# eco_check.py : ECO layout against its base and the kit update
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP"}
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class CheckError(Exception):
    pass


def read_classes(lef_files):
    classes = {}
    for path in lef_files:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif words[:1] == ["CLASS"] and macro is not None:
                    classes[macro] = " ".join(words[1:])
                elif words[:1] == ["END"] and macro is not None and words[1:2] == [macro]:
                    macro = None
    if not classes:
        raise CheckError("no MACRO with a CLASS in the LEF files")
    return classes


def read_cells(path):
    status = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 3 or words[1] not in ("kept", "banned"):
                raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
            status[words[0]] = words[1]
    if "banned" not in status.values():
        raise CheckError(f"{path} names no banned cell")
    return status


def sections(path):
    """The DEF's statements and sections, as one string each."""
    with open(path) as stream:
        text = stream.read()
    result = {"text": text}
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if die is None:
        raise CheckError(f"{path}: no DIEAREA")
    result["die"] = " ".join(die.group(1).split())
    result["rows"] = sorted(" ".join(row.split()) for row in re.findall(r"^ROW\s+(.*?);", text, re.M))
    if not result["rows"]:
        raise CheckError(f"{path}: no ROW")
    for name in ("COMPONENTS", "PINS"):
        match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.M | re.S)
        if match is None:
            raise CheckError(f"{path}: no {name} section")
        statements = [" ".join(part.split()) for part in re.split(r"^\s*-\s+", match.group(2), flags=re.M)[1:]]
        if len(statements) != int(match.group(1)):
            raise CheckError(f"{path}: {name} gives {match.group(1)} entries, {len(statements)} read")
        result[name] = statements
    return result


def read_components(path, def_sections=None):
    parts = def_sections or sections(path)
    components = {}
    for statement in parts["COMPONENTS"]:
        words = statement.split()
        placement = PLACEMENT.search(statement)
        if len(words) < 2 or placement is None:
            raise CheckError(f"{path}: cannot parse component '{statement[:80]}'")
        components[words[0]] = (words[1], placement.group(1), placement.group(2), placement.group(3),
                                placement.group(4))
    return components


def read_pins(path, def_sections):
    pins = {}
    for statement in def_sections["PINS"]:
        name = statement.split()[0]
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)((?:\s+MASK\s+\d+)?\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))",
                            statement)
        places = re.findall(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not shapes or not places:
            raise CheckError(f"{path}: pin {name} has no layer shape or place")
        pins.setdefault(name, []).append((sorted(" ".join((layer + box).split()) for layer, box in shapes),
                                          sorted(places)))
    return pins


def read_netlist(path):
    instances = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["module"]:
                inside = True
                continue
            if words[:1] == ["endmodule"]:
                inside = False
                continue
            if not inside or not words or words[0] in VERILOG_KEYWORDS:
                continue
            match = VERILOG_INSTANCE.match(line)
            if match:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        raise CheckError(f"{path}: no cell instance found")
    return instances


def eco_suffix(settings):
    with open(settings) as stream:
        match = re.search(r"^set\s+ECO_SUFFIX\s+(\S+)", stream.read(), re.M)
    if match is None:
        raise CheckError(f"{settings}: no ECO_SUFFIX")
    return match.group(1)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_banned(options):
    status = read_cells(options.cells)
    classes = read_classes(options.lef)
    failed = False
    for kind, instances in (("DEF", {name: entry[0] for name, entry in read_components(options.eco).items()}),
                            ("netlist", read_netlist(options.netlist))):
        banned = {}
        unknown = {}
        for name, master in instances.items():
            if status.get(master) == "banned":
                banned.setdefault(master, []).append(name)
            elif master not in status and master not in classes:
                unknown.setdefault(master, []).append(name)
        count = sum(len(names) for names in banned.values())
        print(f"eco-banned: {kind} {count} banned of {len(instances)} instances")
        for master, names in sorted(banned.items()):
            print(f"  {master}: {len(names)}, such as {names[0]}")
        for master, names in sorted(unknown.items()):
            print(f"  {master}: {len(names)} instances of a cell in no LEF, such as {names[0]}")
        if count or unknown:
            print(f"check banned: {kind} FAIL")
            failed = True
        else:
            print(f"check banned: {kind} pass")
    return failed


def check_frozen(options):
    classes = read_classes(options.lef)
    base = sections(options.base)
    eco = sections(options.eco)
    failed = False

    def verdict(name, differences, total):
        nonlocal failed
        for line in differences[:10]:
            print(f"  {line}")
        state = "FAIL" if differences or not total else "pass"
        failed |= state == "FAIL"
        print(f"check frozen: {name}, {len(differences)} of {total} differ {state}")

    outline = []
    if base["die"] != eco["die"]:
        outline.append(f"die area {eco['die']}, base {base['die']}")
    if base["rows"] != eco["rows"]:
        outline.append(f"{len(set(base['rows']) ^ set(eco['rows']))} rows differ")
    verdict("outline and rows", outline, 1 + len(base["rows"]))

    base_pins = read_pins(options.base, base)
    eco_pins = read_pins(options.eco, eco)
    pins = [f"pin {name} is {eco_pins.get(name)}, base {base_pins.get(name)}"
            for name in sorted(set(base_pins) | set(eco_pins)) if base_pins.get(name) != eco_pins.get(name)]
    verdict("pins (name, layer, shape, place)", pins, len(base_pins))

    base_cells = read_components(options.base, base)
    eco_cells = read_components(options.eco, eco)
    base_macros = {name: entry for name, entry in base_cells.items() if classes.get(entry[0]) == "BLOCK"}
    eco_macros = {name: entry for name, entry in eco_cells.items() if classes.get(entry[0]) == "BLOCK"}
    macros = [f"macro {name} is {eco_macros.get(name)}, base {base_macros.get(name)}"
              for name in sorted(set(base_macros) | set(eco_macros)) if base_macros.get(name) != eco_macros.get(name)]
    verdict("macros (name, cell, place, orientation)", macros, len(base_macros))
    return failed


def check_changes(options):
    status = read_cells(options.cells)
    classes = read_classes(options.lef)
    suffix = eco_suffix(options.settings)
    base = read_components(options.base)
    eco = read_components(options.eco)

    def logic(entry):
        kind = classes.get(entry[0])
        if kind is None:
            raise CheckError(f"cell {entry[0]} is in no LEF")
        return kind != "BLOCK" and kind not in PHYSICAL_CLASSES

    base = {name: entry for name, entry in base.items() if logic(entry)}
    eco = {name: entry for name, entry in eco.items() if logic(entry)}
    banned = {name for name, entry in base.items() if status.get(entry[0]) == "banned"}
    added_pattern = re.compile(r"^(.*)" + re.escape(suffix) + r"\d+$")

    counts = {"added": [], "removed": [], "resized": [], "moved": []}
    replacements = 0
    for name, entry in eco.items():
        if name in banned:
            replacements += 1
            continue
        if name not in base:
            match = added_pattern.match(name)
            if match and match.group(1) in banned:
                replacements += 1
            else:
                counts["added"].append(name)
            continue
        old = base[name]
        if old[0] != entry[0]:
            counts["resized"].append(f"{name} {old[0]} -> {entry[0]}")
        elif old[1:] != entry[1:]:
            counts["moved"].append(f"{name} {' '.join(map(str, old[2:]))} -> {' '.join(map(str, entry[2:]))}")
    counts["removed"] = sorted(name for name in base if name not in eco and name not in banned)
    removed_banned = sum(1 for name in banned if name not in eco)

    others = len(base) - len(banned)
    changed = sum(len(names) for names in counts.values())
    share = 100.0 * changed / len(base) if base else 100.0
    print(f"eco-changes: base {len(base)} standard cells, {len(banned)} banned; ECO {len(eco)} standard cells "
          f"(fill, taps, decap and macros left out)")
    print(f"eco-changes: {len(banned)} banned instances, {replacements} replacement cells, "
          f"{removed_banned} banned names gone")
    for kind, names in counts.items():
        print(f"eco-changes: {kind:8} {len(names):6}" + (f"  such as {names[0]}" if names else ""))
    state = "pass" if base and others > 0 and share <= options.limit else "FAIL"
    print(f"check changes: {changed} of {len(base)} base cells added, removed, resized or moved besides the "
          f"banned ones and their replacements, {share:.2f}% against {options.limit:g}% {state}")
    return state == "FAIL"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check an ECO layout against its base and the kit update.")
    parser.add_argument("check", choices=["banned", "frozen", "changes"])
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--base", help="DEF of the base")
    parser.add_argument("--netlist", help="netlist of the ECO")
    parser.add_argument("--cells", help="cell list of the kit update")
    parser.add_argument("--settings", default="flow/settings/eco.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--limit", type=float, default=5.0, help="changed share of the base's cells, in percent")
    options = parser.parse_args()

    needed = {"banned": ["cells", "netlist"], "frozen": ["base"], "changes": ["base", "cells"]}[options.check]
    for name in needed:
        if getattr(options, name) is None:
            parser.error(f"{options.check} needs --{name}")
    try:
        failed = {"banned": check_banned, "frozen": check_frozen, "changes": check_changes}[options.check](options)
    except (OSError, CheckError) as error:
        print(f"FAIL eco-{options.check}: {error}")
        return 1
    print(f"eco-{options.check}: {'FAILED' if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
