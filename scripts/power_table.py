# ==============================================================================
# power_table.py : power table by corner and mode from sign-off reports
# ==============================================================================

import argparse
import csv
import json
import os
import sys
import tomllib

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "leakage_power_mw", "workload_ns"]

SHIFT_GROUPS = {"total": "power_mw", "clock": "clock_power_mw", "sequential": "sequential_power_mw",
                "combinational": "combinational_power_mw", "macro": "macro_power_mw"}

HEADER = ["Corner", "Mode", "Activity", "Total, mW", "Clock, mW", "Flip-flops, mW",
          "Combinational, mW", "Macros, mW", "Leakage, mW", "Run"]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def fail(message):
    print("power table: FAILED, %s" % message)
    sys.exit(1)


def read_run(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    try:
        report = json.load(open(path))
    except ValueError as error:
        fail("%s cannot be read: %s" % (path, error))
    power = report.get("checks", {}).get("power")
    if power is None:
        fail("%s has no power check" % path)
    items = {item.get("name"): item for item in power.get("items", [])}
    total = items.get("total", {}).get("text", "")
    corner = mode = None
    for word, following in zip(total.split(), total.split()[1:]):
        if word == "mode":
            mode = following.rstrip(",")
        if word == "corner":
            corner = following.rstrip(",")
    if corner is None or mode is None:
        fail("%s names no corner and mode in its total: '%s'" % (path, total))
    if power.get("status") != "pass":
        failed = ["%s: %s" % (name, item.get("text", "")) for name, item in items.items() if item.get("status") != "pass"]
        if not failed:
            fail("%s: the power check did not pass and names no failed item" % path)
        return {"corner": corner, "mode": mode, "activity": "workload", "status": power.get("status"),
                "failed": failed}
    figures = power.get("figures", {})
    row = {"corner": corner, "mode": mode, "activity": "workload", "status": "pass"}
    for name in FIGURES:
        value = figures.get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            fail("%s has no figure %s" % (path, name))
        row[name] = value
    return row


def read_shift(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    values = {}
    for fields in csv.reader(open(path), delimiter="\t"):
        if len(fields) == 5 and fields[0] != "group":
            values[fields[0]] = [float(value) for value in fields[1:]]
        elif len(fields) == 2:
            values[fields[0]] = float(fields[1])
    row = {"corner": "TT", "mode": "shift", "activity": "scan shift", "status": "pass"}
    for group, name in SHIFT_GROUPS.items():
        if group not in values:
            fail("%s has no %s group" % (path, group))
        row[name] = values[group][3]
    row["leakage_power_mw"] = values["total"][2]
    if "window_ns" not in values:
        fail("%s has no window" % path)
    row["workload_ns"] = values["window_ns"]
    return row

# The limits' fixed power of each macro instance of a run, in mW
def fixed_macro_mw(folder, limits_path):
    fixed = tomllib.load(open(limits_path, "rb")).get("power", {}).get("macro_mw", {})
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    total = 0.0
    for row in csv.DictReader(open(path), delimiter="\t"):
        total += fixed.get(row["cell"], 0.0)
    return total


# Rows of earlier runs in the table, the macro column split into the fixed
# part and the rest as the split header has them
def earlier_rows(path, run, fixed):
    rows = []
    if not os.path.isfile(path):
        return rows
    for line in open(path):
        cells = line.split()
        if len(cells) < 10 or cells[0] not in ("SS", "TT", "FF") or cells[-1] == run:
            continue
        if cells[2] == "scan":
            cells = cells[:2] + ["scan shift"] + cells[4:]
        if len(cells) == 10:
            macros = float(cells[7])
            part = fixed if cells[1] == "func" else 0.0
            cells = cells[:7] + ["%.1f" % part, "%.1f" % (macros - part)] + cells[8:]
        rows.append(cells)
    return rows

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--shift", help="shift power of the scan shift simulation")
    parser.add_argument("--limits", help="limits whose fixed macro power splits the macro column")
    parser.add_argument("--keep", action="store_true", help="keep the rows of earlier runs in the table")
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()

    runs = [read_run(folder) for folder in arguments.folders]
    fixed = fixed_macro_mw(arguments.folders[0], arguments.limits) if arguments.limits else None
    if arguments.shift:
        runs.append(read_shift(arguments.shift))

    # The shift estimate holds the macros' Liberty power alone.
    header = HEADER
    if fixed is not None:
        header = HEADER[:7] + ["Macros, fixed, mW", "Macros, Liberty, mW"] + HEADER[8:]
    rows = [header]
    if arguments.keep:
        rows += earlier_rows(arguments.out, arguments.run, fixed)
    for run in runs:
        source = run["activity"]
        if run["status"] != "pass":
            rows.append([run["corner"], run["mode"], source, "check " + run["status"]] + [""] * (len(header) - 5) +
                        [arguments.run])
            continue
        values = ["%.1f" % run[name] for name in FIGURES[:-1]]
        if fixed is not None:
            part = fixed if run["mode"] == "func" else 0.0
            values = values[:4] + ["%.1f" % part, "%.1f" % (run["macro_power_mw"] - part)] + values[5:]
        rows.append([run["corner"], run["mode"], source] + values + [arguments.run])

    lines = [".. Generated by scripts/power_table.py (make power-table RUN=%s); do not edit." % arguments.run, ""]
    lines += table(rows)
    failed = [run for run in runs if run["status"] != "pass"]
    if failed:
        lines.append("")
        for run in failed:
            lines.append("The power check at %s in the %s mode did not pass:" % (run["corner"], run["mode"]))
            lines.append("")
            for text in run["failed"]:
                lines.append("- %s" % text)
            lines.append("")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")
    print("power table: %d runs written to %s" % (len(runs), arguments.out))


if __name__ == "__main__":
    main()
