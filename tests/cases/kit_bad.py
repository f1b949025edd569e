#!/usr/bin/env python3
# ==============================================================================
# kit_bad.py : kit copy with three faults the update must catch
# ==============================================================================

import gzip
import os
import sys

source = os.path.realpath(sys.argv[1])
target = sys.argv[2]

LIBERTY = "lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"
FAULTS  = {
    "setRC.tcl":          ("set_layer_rc -layer M7 ", "# M7 dropped "),
    "rcx_patterns.rules": ("Metal 3 OVER 2\n",        "Metal 3 OVR 2\n"),
    LIBERTY:              ("AO333x",                   "AO343x"),
}

# ------------------------------------------------------------------------------
# Linked copy
# ------------------------------------------------------------------------------

for root, _, files in os.walk(source):
    relative = os.path.relpath(root, source)
    os.makedirs(os.path.join(target, relative), exist_ok=True)
    for name in files:
        path = os.path.normpath(os.path.join(relative, name))
        link = os.path.join(target, path)
        if path not in FAULTS and not os.path.lexists(link):
            os.symlink(os.path.join(root, name), link)

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# M7 loses its capacitance in setRC.tcl, one rules table gets a kind that
# does not exist, and the RVT AO333 cells of the slow corner get another name.
for path, (old, new) in FAULTS.items():
    opener = gzip.open if path.endswith(".gz") else open
    with opener(os.path.join(source, path), "rt") as stream:
        text = stream.read()
    if old not in text:
        sys.exit(f"kit_bad: '{old.strip()}' not found in {path}")
    output = os.path.join(target, path)
    if os.path.lexists(output):
        os.remove(output)
    with opener(output, "wt") as stream:
        stream.write(text.replace(old, new))
    print(f"kit_bad: {path}: '{old.strip()}' made '{new.strip()}'")
