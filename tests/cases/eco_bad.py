#!/usr/bin/env python3
# ==============================================================================
# eco_bad.py : ECO DEF and netlist with faults the ECO checks catch
# ==============================================================================

import re
import sys

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# A banned cell back in the DEF and the netlist, the die one site wider, one
# pin and one macro moved, and 6% of the standard cells moved by one site.
BANNED_CELL  = "AO33x2_ASAP7_75t_R"
SITE_WIDTH   = 54
MOVED_SHARE  = 0.06

def_in, netlist_in, def_out, netlist_out = sys.argv[1:5]

with open(def_in) as stream:
    lines = stream.read().split("\n")

section = None
banned_done = pin_done = macro_done = False
cells = [index for index, line in enumerate(lines) if re.match(r"^\s+- \S+ (?!FILLER|DECAP|TAPCELL|fake)\S+ .*PLACED", line)]
moved = set(cells[::int(1 / MOVED_SHARE)][:int(len(cells) * MOVED_SHARE) + 1])
banned_name = None

for index, line in enumerate(lines):
    words = line.split()
    if words[:1] in (["COMPONENTS"], ["PINS"]):
        section = words[0]
    elif words[:1] == ["END"]:
        section = None

    if words[:1] == ["DIEAREA"]:
        numbers = re.findall(r"-?\d+", line)
        numbers[2] = str(int(numbers[2]) + SITE_WIDTH)
        lines[index] = "DIEAREA ( {} {} ) ( {} {} ) ;".format(*numbers)
    elif section == "COMPONENTS" and words[:1] == ["-"]:
        if not macro_done and words[2].startswith("fake"):
            lines[index] = line.replace(" FN ;", " XX ;").replace(" N ;", " FN ;").replace(" XX ;", " N ;")
            macro_done = True
        elif not banned_done and index in moved and "\\" not in words[1]:
            banned_name = words[1]
            lines[index] = line.replace(f" {words[2]} ", f" {BANNED_CELL} ", 1)
            banned_done = True
        elif index in moved:
            lines[index] = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + SITE_WIDTH} ", line, 1)
    elif section == "PINS" and not pin_done and re.search(r"\+ (PLACED|FIXED) \(", line):
        lines[index] = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + SITE_WIDTH} ", line, 1)
        pin_done = True

if not (banned_done and pin_done and macro_done):
    sys.exit("eco_bad: the DEF lacks a cell, pin or macro to change")
with open(def_out, "w") as stream:
    stream.write("\n".join(lines))

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

with open(netlist_in) as stream:
    text = stream.read()
pattern = re.compile(r"^(\s*)(\w+)(\s+" + re.escape(banned_name) + r"\s*\()", re.M)
text, count = pattern.subn(lambda match: match.group(1) + BANNED_CELL + match.group(3), text, 1)
if count != 1:
    sys.exit(f"eco_bad: instance {banned_name} is not in the netlist")
with open(netlist_out, "w") as stream:
    stream.write(text)
print(f"eco_bad: {def_out} and {netlist_out}, {len(moved)} of {len(cells)} cells moved, "
      f"{banned_name} made {BANNED_CELL}")
