#!/usr/bin/env python3
# ==============================================================================
# kit_update.py : updated kit copy, banned cells out, capacitance up
# ==============================================================================

import argparse
import gzip
import hashlib
import multiprocessing
import os
import re
import shutil
import sys

# ------------------------------------------------------------------------------
# Update rules
# ------------------------------------------------------------------------------

CAP_SCALE     = 1.12
SCALED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# The leg pattern must be exactly 33 or 333, so AO332, AO322 or OAI331 stay.
FAMILY_PATTERN = re.compile(r"^(AOI|OAI|AO|OA)(333|33)x")
FAMILIES       = ["AO33", "AO333", "AOI33", "AOI333", "OA33", "OA333", "OAI33", "OAI333"]

# Cell names end in the drive and the threshold flavour, such as NAND2xp33,
# NAND2x1p5, ICGx2p67DC or BUFx12f followed by _ASAP7_75t_SL. The drive is the
# number after the last x, with p as the decimal point.
NAME_PATTERN  = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
DRIVE_PATTERN = re.compile(r"x(\d*)(?:p(\d+))?[A-Za-z]*$")
FLAVOURS      = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
SMALL_SLVT    = "SLVT below x1"


def flavour(name):
    match = NAME_PATTERN.match(name)
    return FLAVOURS[match.group(2)] if match else None


def drive(name):
    match = NAME_PATTERN.match(name)
    if not match:
        return None
    strength = DRIVE_PATTERN.search(match.group(1))
    if not strength or (strength.group(1) == "" and strength.group(2) is None):
        return None
    whole = int(strength.group(1) or 0)
    fraction = float("0." + strength.group(2)) if strength.group(2) else 0.0
    return whole + fraction


def ban_reason(name, has_output):
    """Rule that bans a cell, or None. Cells without an output (fill, decap,
    tap) have no drive and fall under the family rule alone."""
    if flavour(name) is None:
        return None
    family = FAMILY_PATTERN.match(name)
    if family:
        return family.group(1) + family.group(2)
    if flavour(name) == "SLVT" and has_output:
        strength = drive(name)
        if strength is None:
            raise ValueError(f"cell {name}: no drive strength in its name")
        if strength < 1.0:
            return SMALL_SLVT
    return None


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIB_CELL   = re.compile(r"^[ \t]*cell[ \t]*\([ \t]*\"?([\w]+)\"?[ \t]*\)[ \t]*\{", re.M)
LIB_TOKENS = re.compile(r"[{}\"]|/\*")
LIB_NAME   = re.compile(r"library[ \t]*\([ \t]*\"?([\w.]+)\"?[ \t]*\)")
LIB_OUTPUT = re.compile(r"direction[ \t]*:[ \t]*\"?output")
CORNER     = re.compile(r"_(SS|TT|FF)_")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def write_text(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    if path.endswith(".gz"):
        # A fixed header time keeps the output equal for equal input.
        with open(path, "wb") as raw:
            with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as stream:
                stream.write(text.encode())
    else:
        with open(path, "w") as stream:
            stream.write(text)


def liberty_groups(text):
    """Top-level cell groups as (name, start, end); start is the line start."""
    groups = []
    depth = 0
    position = 0
    open_cell = None
    while True:
        token = LIB_TOKENS.search(text, position)
        if token is None:
            break
        kind = token.group(0)
        if kind == '"':
            close = text.find('"', token.end())
            if close < 0:
                raise ValueError(f"unclosed string at offset {token.start()}")
            position = close + 1
            continue
        if kind == "/*":
            close = text.find("*/", token.end())
            if close < 0:
                raise ValueError(f"unclosed comment at offset {token.start()}")
            position = close + 2
            continue
        if kind == "{":
            if depth == 1:
                line_start = text.rfind("\n", 0, token.start()) + 1
                cell = LIB_CELL.match(text, line_start)
                if cell and cell.end() == token.end():
                    open_cell = (cell.group(1), line_start)
            depth += 1
        else:
            depth -= 1
            if depth < 0:
                raise ValueError(f"unbalanced brace at offset {token.start()}")
            if depth == 1 and open_cell is not None:
                line_end = text.find("\n", token.end())
                end = len(text) if line_end < 0 else line_end + 1
                groups.append((open_cell[0], open_cell[1], end))
                open_cell = None
        position = token.end()
    if depth != 0:
        raise ValueError(f"{depth} braces left open at the end")
    return groups


def update_liberty(job):
    source, target, banned_target = job
    name = os.path.basename(source)
    result = {"file": name, "removed": [], "cells": 0, "corner": None, "flavours": set(), "error": None}
    try:
        text = read_text(source)
        names = LIB_CELL.findall(text)
        result["cells"] = len(names)
        result["flavours"] = {flavour(cell) for cell in names} - {None}
        corner = CORNER.search(name)
        result["corner"] = corner.group(1) if corner else None
        if result["flavours"] and result["corner"] is None:
            raise ValueError("standard cells in a file whose name gives no corner")

        # Files without a banned cell are linked, not parsed.
        if not any(FAMILY_PATTERN.match(cell) or (flavour(cell) == "SLVT" and drive(cell) is not None
                                                  and drive(cell) < 1.0) for cell in names):
            return result

        groups = liberty_groups(text)
        if len(groups) != len(names):
            raise ValueError(f"{len(names)} cell lines but {len(groups)} top-level cell groups")
        kept = []
        removed = []
        last = 0
        header = text[:groups[0][1]]
        footer = text[groups[-1][2]:]
        for cell, start, end in groups:
            if start != last and last != 0:
                kept.append(text[last:start])
            body = text[start:end]
            reason = ban_reason(cell, bool(LIB_OUTPUT.search(body)))
            if reason:
                removed.append(body)
                result["removed"].append((cell, reason))
            else:
                kept.append(body)
            last = end
        write_text(target, header + "".join(kept) + footer)

        # The removed cells form a library of their own, so that a design that
        # still holds them can be timed beside the updated kit.
        library = LIB_NAME.search(header)
        if library is None:
            raise ValueError("no library name in the header")
        banned_header = header[:library.start(1)] + library.group(1) + "_banned" + header[library.end(1):]
        write_text(banned_target, banned_header + "".join(removed) + footer)
    except (OSError, ValueError, EOFError) as error:
        result["error"] = str(error)
    return result


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

LEF_MACRO = re.compile(r"^MACRO\s+(\S+)\s*$")


def update_lef(source, target, banned_target):
    lines = read_text(source).splitlines(keepends=True)
    preamble_end = None
    macros = []
    index = 0
    while index < len(lines):
        match = LEF_MACRO.match(lines[index])
        if not match:
            index += 1
            continue
        if preamble_end is None:
            preamble_end = index
        name = match.group(1)
        end = index + 1
        while end < len(lines) and lines[end].split() != ["END", name]:
            end += 1
        if end == len(lines):
            raise ValueError(f"{os.path.basename(source)}: MACRO {name} has no END")
        body = "".join(lines[index:end + 1])
        macros.append((name, index, end + 1, "DIRECTION OUTPUT" in body))
        index = end + 1
    if not macros:
        return None

    preamble = "".join(lines[:preamble_end])
    tail = "".join(lines[macros[-1][2]:])
    kept = []
    removed = []
    result = {"file": os.path.basename(source), "macros": len(macros), "removed": [], "kept": []}
    for number, (name, start, end, has_output) in enumerate(macros):
        gap_end = macros[number + 1][1] if number + 1 < len(macros) else end
        body = "".join(lines[start:gap_end])
        reason = ban_reason(name, has_output)
        if reason:
            removed.append(body)
            result["removed"].append((name, reason))
        else:
            kept.append(body)
            result["kept"].append(name)
    if result["removed"]:
        write_text(target, preamble + "".join(kept) + tail)
        write_text(banned_target, preamble + "".join(removed) + tail)
    return result


# ------------------------------------------------------------------------------
# Layer RC of placement estimates
# ------------------------------------------------------------------------------

NUMBER    = r"([-+]?\d*\.?\d+(?:[eE][-+]?\d+)?)"
LAYER_RC  = re.compile(r"^\s*set_layer_rc\s.*-layer\s+(\S+)\s.*-capacitance\s+" + NUMBER)
WIRE_RC   = re.compile(r"^\s*set_wire_rc\s+(-signal|-clock)\s.*-capacitance\s+" + NUMBER)


def scaled_number(token, scale):
    value = float(token) * scale
    if "E" in token or "e" in token:
        digits = len(token.split("E" if "E" in token else "e")[0].split(".")[-1]) if "." in token else 0
        return f"{value:.{max(digits, 5)}{'E' if 'E' in token else 'e'}}"
    return f"{value:.6g}"


def update_setrc(source, target, failures):
    lines = read_text(source).splitlines(keepends=True)
    seen = {}
    output = []
    for number, line in enumerate(lines, 1):
        layer = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        match = None
        key = None
        if layer and layer.group(1) in SCALED_LAYERS:
            match, key = layer, layer.group(1)
        elif wire:
            match, key = wire, "set_wire_rc " + wire.group(1)
        if match is None:
            output.append(line)
            continue
        if key in seen:
            failures.append(f"setRC.tcl line {number}: {key} capacitance set twice")
        old = match.group(2)
        new = scaled_number(old, CAP_SCALE)
        seen[key] = (old, new)
        output.append(line[:match.start(2)] + new + line[match.end(2):])
    for key in SCALED_LAYERS + ["set_wire_rc -signal", "set_wire_rc -clock"]:
        if key not in seen:
            failures.append(f"setRC.tcl: no capacitance for {key}")
    write_text(target, "".join(output))
    return seen


# ------------------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------------------

# Each table row is distance, coupling, fringe and resistance, and belongs to
# the wire on the table's own metal. RESOVER tables hold resistance only.
RULE_SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
RULE_TABLE   = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)(?: UNDER (\d+))?$")
RULE_WIDTH   = re.compile(r"^WIDTH Table (\d+) entries:(\s+[-+.\deE]+)*\s*$")
RULE_DIST    = re.compile(r"^DIST count (\d+) width ([-+.\deE]+)(?: diag_width [-+.\deE]+ diag_dist [-+.\deE]+)?$")
RULE_HEADER  = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|"
                          r"DensityRate [-+.\deE ]+|DensityModel \d+|END DensityModel \d+)$")


def routing_layers(tech_lef):
    names = []
    current = None
    for line in read_text(tech_lef).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            current = words[1]
        elif words[:3] == ["TYPE", "ROUTING", ";"] and current and current not in names:
            names.append(current)
    return names


def update_rules(source, target, layers, failures):
    lines = read_text(source).splitlines()
    output = []
    stats = {}
    table = None
    rows_left = 0
    layer_count = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        where = f"rcx_patterns.rules line {number}"
        if rows_left:
            values = text.split()
            try:
                numbers = [float(value) for value in values]
            except ValueError:
                numbers = []
            if len(numbers) != 4:
                failures.append(f"{where}: expected 4 numbers in a table row, found '{text}'")
                output.append(line)
                rows_left -= 1
                continue
            metal, kind = table if table else (None, None)
            if kind not in (None, "RESOVER") and layers.get(metal) in SCALED_LAYERS:
                entry = stats.setdefault(layers[metal], {"tables": set(), "rows": 0, "old": 0.0, "new": 0.0})
                entry["rows"] += 1
                entry["old"] += numbers[1] + numbers[2]
                values[1] = scaled_number(values[1], CAP_SCALE) if numbers[1] else values[1]
                values[2] = scaled_number(values[2], CAP_SCALE) if numbers[2] else values[2]
                entry["new"] += float(values[1]) + float(values[2])
                line = " ".join(values)
            output.append(line)
            rows_left -= 1
            continue
        section = RULE_SECTION.match(text)
        sub = RULE_TABLE.match(text)
        dist = RULE_DIST.match(text)
        if text == "" or RULE_WIDTH.match(text) or section or text == "END DIST":
            if text == "END DIST" and table is None:
                failures.append(f"{where}: END DIST outside a table")
            if text == "END DIST":
                table = None
        elif RULE_HEADER.match(text):
            if text.startswith("LayerCount"):
                layer_count = int(text.split()[1])
        elif sub:
            metal = int(sub.group(1))
            if metal not in layers:
                failures.append(f"{where}: Metal {metal} is no routing layer of the technology")
            table = (metal, sub.group(2))
            if layers.get(metal) in SCALED_LAYERS and sub.group(2) != "RESOVER":
                stats.setdefault(layers[metal], {"tables": set(), "rows": 0, "old": 0.0, "new": 0.0})
                stats[layers[metal]]["tables"].add(text)
        elif dist:
            if table is None:
                failures.append(f"{where}: DIST outside a table")
            rows_left = int(dist.group(1))
        else:
            failures.append(f"{where}: cannot parse '{text}'")
        output.append(line)
    if rows_left:
        failures.append(f"rcx_patterns.rules: the last table lacks {rows_left} rows")
    if layer_count != len(layers):
        failures.append(f"rcx_patterns.rules: LayerCount {layer_count} against {len(layers)} routing layers")
    for name in SCALED_LAYERS:
        entry = stats.get(name)
        if not entry or entry["rows"] == 0 or entry["old"] <= 0.0:
            failures.append(f"rcx_patterns.rules: no capacitance rows of {name} found")
    write_text(target, "\n".join(output) + "\n")
    return stats


# ------------------------------------------------------------------------------
# Kit copy
# ------------------------------------------------------------------------------

def link_tree(source, target, written):
    count = 0
    for root, directories, files in os.walk(source):
        relative = os.path.relpath(root, source)
        os.makedirs(os.path.join(target, relative), exist_ok=True)
        for name in files:
            path = os.path.normpath(os.path.join(relative, name))
            if path in written:
                continue
            os.symlink(os.path.realpath(os.path.join(root, name)), os.path.join(target, path))
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Apply the kit update to a copy of the installed kit.")
    parser.add_argument("--source", required=True, help="installed platform folder")
    parser.add_argument("--out", required=True, help="folder of the updated kit, the banned views and lists")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    source = os.path.realpath(options.source)
    kit = os.path.join(options.out, "asap7")
    banned = os.path.join(options.out, "banned")
    staging = os.path.join(options.out, "staging")
    for folder in (staging, staging + "_banned"):
        shutil.rmtree(folder, ignore_errors=True)
    failures = []
    written = set()

    # Liberty
    lib_jobs = []
    for root, _, files in os.walk(source):
        for name in sorted(files):
            if name.endswith(".lib") or name.endswith(".lib.gz"):
                relative = os.path.relpath(os.path.join(root, name), source)
                lib_jobs.append((os.path.join(root, name), os.path.join(staging, relative),
                                 os.path.join(staging + "_banned", relative)))
    if not lib_jobs:
        failures.append(f"no Liberty files under {source}")
    with multiprocessing.Pool(options.jobs) as pool:
        lib_results = pool.map(update_liberty, sorted(lib_jobs))
    removed_by_group = {}
    for job, result in zip(sorted(lib_jobs), lib_results):
        if result["error"]:
            failures.append(f"{result['file']}: {result['error']}")
            continue
        for vt in result["flavours"]:
            removed_by_group.setdefault((vt, result["corner"]), set())
        for cell, reason in result["removed"]:
            removed_by_group.setdefault((flavour(cell), result["corner"]), set()).add((cell, reason))
        if result["removed"]:
            written.add(os.path.relpath(job[0], source))
            names = " ".join(cell.replace("_ASAP7_75t_", "_") for cell, _ in result["removed"])
            print(f"kit: liberty {result['file']}: {len(result['removed'])} of {result['cells']} cells removed: {names}")

    # LEF
    removed_by_lef = {}
    cell_list = []
    for root, _, files in os.walk(source):
        for name in sorted(files):
            if not name.endswith(".lef"):
                continue
            path = os.path.join(root, name)
            relative = os.path.relpath(path, source)
            try:
                # The database names a LEF library after its file, so the
                # banned macros take a name of their own.
                banned_relative = relative[:-len(".lef")] + "_banned.lef"
                result = update_lef(path, os.path.join(staging, relative),
                                    os.path.join(staging + "_banned", banned_relative))
            except (OSError, ValueError) as error:
                failures.append(f"{name}: {error}")
                continue
            if result is None:
                continue
            cell_list += [(cell, "kept", "-") for cell in result["kept"]]
            cell_list += [(cell, "banned", reason) for cell, reason in result["removed"]]
            for cell, reason in result["removed"]:
                removed_by_lef.setdefault(flavour(cell), set()).add((cell, reason))
            if result["removed"]:
                written.add(relative)
                print(f"kit: lef {name}: {len(result['removed'])} of {result['macros']} macros removed")

    # Every family in every flavour and corner, and the small SLVT cells
    for (vt, corner), removed in sorted(removed_by_group.items()):
        reasons = {reason for _, reason in removed}
        for family in FAMILIES:
            if family not in reasons:
                failures.append(f"liberty {vt} {corner}: the family {family} matched no cell")
        if vt == "SLVT" and SMALL_SLVT not in reasons:
            failures.append(f"liberty {vt} {corner}: no SLVT cell below x1 matched")
        print(f"kit: liberty {vt:4} {corner}: {len(removed):3} cells removed")
    for vt, removed in sorted(removed_by_lef.items()):
        reasons = {reason for _, reason in removed}
        for family in FAMILIES:
            if family not in reasons:
                failures.append(f"lef {vt}: the family {family} matched no macro")
        if vt == "SLVT" and SMALL_SLVT not in reasons:
            failures.append("lef SLVT: no SLVT macro below x1 matched")
        print(f"kit: lef {vt:4}: {len(removed):3} macros removed")
    if not removed_by_lef:
        failures.append("lef: no macro removed")

    # The views must agree on what is banned.
    for (vt, corner), removed in sorted(removed_by_group.items()):
        lef_names = {cell for cell, _ in removed_by_lef.get(vt, set())}
        lib_names = {cell for cell, _ in removed}
        for cell in sorted(lib_names ^ lef_names):
            side = "Liberty" if cell in lib_names else "LEF"
            failures.append(f"{vt} {corner}: {cell} is removed from the {side} alone")

    # Layer RC and extraction rules
    layers = {}
    tech = [path for path in (os.path.join(root, name) for root, _, files in os.walk(source) for name in files)
            if path.endswith(".lef") and "tech" in os.path.basename(path)]
    if len(tech) != 1:
        failures.append(f"expected one technology LEF, found {len(tech)}")
    else:
        layers = {number: name for number, name in enumerate(routing_layers(tech[0]), 1)}

    setrc = os.path.join(source, "setRC.tcl")
    if os.path.exists(setrc):
        for key, (old, new) in update_setrc(setrc, os.path.join(staging, "setRC.tcl"), failures).items():
            print(f"kit: setRC.tcl {key:20} capacitance {old} -> {new}")
        written.add("setRC.tcl")
    else:
        failures.append("no setRC.tcl in the kit")

    rules = os.path.join(source, "rcx_patterns.rules")
    if os.path.exists(rules) and layers:
        stats = update_rules(rules, os.path.join(staging, "rcx_patterns.rules"), layers, failures)
        for name in SCALED_LAYERS:
            entry = stats.get(name)
            if entry and entry["old"] > 0.0:
                print(f"kit: rcx_patterns.rules {name}: {len(entry['tables']):2} tables, {entry['rows']:4} rows, "
                      f"coupling and fringe x{entry['new'] / entry['old']:.4f}")
        written.add("rcx_patterns.rules")
    else:
        failures.append("no rcx_patterns.rules in the kit, or no routing layers")

    if failures:
        for failure in failures:
            print(f"FAIL kit: {failure}")
        print(f"kit: update failed with {len(failures)} faults, nothing installed under {options.out}")
        shutil.rmtree(staging, ignore_errors=True)
        shutil.rmtree(staging + "_banned", ignore_errors=True)
        return 1

    # Install
    linked = link_tree(source, staging, written)
    shutil.rmtree(kit, ignore_errors=True)
    shutil.rmtree(banned, ignore_errors=True)
    os.rename(staging, kit)
    os.rename(staging + "_banned", banned)
    with open(os.path.join(options.out, "cells.txt"), "w") as stream:
        for cell, status, reason in sorted(cell_list):
            stream.write(f"{cell} {status} {reason.replace(' ', '_')}\n")
    digest = hashlib.sha256()
    for relative in sorted(written):
        with open(os.path.join(kit, relative), "rb") as stream:
            digest.update(relative.encode() + stream.read())
    banned_cells = sorted({cell for cell, status, _ in cell_list if status == "banned"})
    print(f"kit: {len(written)} files rewritten, {linked} linked unchanged, {len(banned_cells)} banned cells")
    print(f"kit: updated kit in {kit}, content {digest.hexdigest()[:16]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
