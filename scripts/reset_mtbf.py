# ==============================================================================
# reset_mtbf.py : failure rate of the single reset step flop
# ==============================================================================

import argparse
import glob
import gzip
import math
import os
import re
import sys

VT_NAMES   = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNER     = "SS"
INSTANCES  = 6
YEAR       = 365.25 * 24 * 3600

# The window is taken at every data slew of the table up to this value, in ps.
DATA_SLEW_LIMIT = 80.0


def fail(message):
    sys.exit(f"reset_mtbf: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\-+*]+|[(){}:;,]')


def parse_group(tokens, at):
    # at points just past the opening brace
    group = {"attributes": {}, "groups": []}
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            return group, at + 1
        name = token
        if tokens[at + 1] == ":":
            group["attributes"][name] = tokens[at + 2].strip('"')
            at += 3
            if at < len(tokens) and tokens[at] == ";":
                at += 1
            continue
        if tokens[at + 1] != "(":
            fail(f"unexpected Liberty token '{tokens[at + 1]}' after '{name}'")
        close = tokens.index(")", at + 2)
        arguments = [t.strip('"') for t in tokens[at + 2:close] if t != ","]
        at = close + 1
        if at < len(tokens) and tokens[at] == "{":
            child, at = parse_group(tokens, at + 1)
            child["type"] = name
            child["name"] = arguments[0] if arguments else ""
            group["groups"].append(child)
        else:
            group["attributes"][name] = arguments
            if at < len(tokens) and tokens[at] == ";":
                at += 1
    fail("Liberty group is not closed")


def find_cell(files, cell):
    for path in files:
        text = read_text(path)
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        depth = 0
        for index in range(text.index("{", start), len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    body = text[text.index("{", start) + 1:index + 1].replace("\\\n", " ")
                    group, _ = parse_group(TOKEN.findall(body), 0)
                    return group, path
        fail(f"cell {cell} in {path} is not closed")
    fail(f"cell {cell} is in none of {len(files)} Liberty files")


def subgroups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def pin(cell, name):
    for child in subgroups(cell, "pin"):
        if child["name"] == name:
            return child
    fail(f"pin {name} not found")


def timing(pin_group, related, kind):
    for child in subgroups(pin_group, "timing"):
        attributes = child["attributes"]
        if attributes.get("related_pin") == related and attributes.get("timing_type") == kind \
                and "when" not in attributes:
            return child
    fail(f"no unconditional {kind} arc from {related}")


def table(timing_group, kind):
    for child in subgroups(timing_group, kind):
        first = [float(v) for v in child["attributes"]["index_1"][0].split(",")]
        second = [float(v) for v in child["attributes"]["index_2"][0].split(",")]
        rows = [[float(v) for v in row.split(",")] for row in child["attributes"]["values"]]
        return first, second, rows
    fail(f"no {kind} table")


def bracket(axis, value):
    index = max(0, min(len(axis) - 2, next((i - 1 for i, a in enumerate(axis) if a >= value), len(axis) - 1)))
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(lut, first, second):
    axis_one, axis_two, rows = lut
    i, u = bracket(axis_one, first)
    j, v = bracket(axis_two, second)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])

# ------------------------------------------------------------------------------
# Run inputs
# ------------------------------------------------------------------------------

def read_timing(path, register):
    period = clock_slew = master = None
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "clock" and fields[1] == "clk_mc":
            period = float(fields[2]) * 1000
        elif fields[0] == "register" and fields[1] == f"{register}/CLK":
            clock_slew = max(float(fields[6]), float(fields[7])) * 1000
        elif fields[0] == "cell" and register in fields[3:]:
            master = fields[1]
    for name, value in (("clk_mc period", period), ("clock slew of " + register, clock_slew),
                        ("cell of " + register, master)):
        if value is None:
            fail(f"no {name} in {path}")
    return period, clock_slew, master


def read_paths(path):
    # group, endpoint, slack, arrival, required, and the maximum delay that
    # holds the path in place of the period, or none
    rows = []
    for line in read_text(path).splitlines():
        if line.startswith("#") or line.startswith("group\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line}")
        try:
            slack = float(fields[2])
            bound = None if fields[5] == "none" else float(fields[5])
        except ValueError:
            fail(f"unparsed line in {path}: {line}")
        rows.append((fields[0], fields[1], slack, bound))
    if not any(row[0] == "from_step_one" for row in rows):
        fail(f"no path out of step 1 in {path}")
    return rows


def resolution_time(row, period):
    # A path held to a maximum delay keeps the period less the bound beside
    # its slack under the bound; with the latencies of both clock pins in the
    # timing, that is its setup slack against the period.
    _, _, slack, bound = row
    if bound is None:
        return slack
    return slack + period - bound


def read_load(path, register, libraries):
    # Wire capacitance of the net that the register's output drives, plus the
    # Liberty capacitance of the pins on it.
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    index = None
    net_total = None
    connections = []
    found = None
    with open(path) as stream:
        for line in stream:
            if index is None:
                match = re.match(r"\*(\d+) (\S+)$", line.strip())
                if match and match.group(2).replace("\\", "") == register:
                    index = match.group(1)
                continue
            if line.startswith("*D_NET"):
                net_total = float(line.split()[2]) * 1000
                connections = []
                continue
            match = re.match(r"\*I \*(\d+):(\S+) ([IO]) \*D (\S+)", line)
            if match:
                connections.append(match.groups())
                continue
            if line.startswith("*CAP") and any(c[0] == index and c[2] == "O" for c in connections):
                found = (net_total, connections)
                break
    if index is None:
        fail(f"{register} is not in the name map of {path}")
    if found is None:
        fail(f"no net driven by {register} in {path}")
    wire, connections = found
    pins = 0.0
    for instance, pin_name, direction, cell in connections:
        if direction == "I":
            cell_group, _ = find_cell(libraries(cell), cell)
            pins += float(pin(cell_group, pin_name)["attributes"]["capacitance"])
    return wire, pins

# ------------------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="sign-off timing facts of clk_mc at SS")
    parser.add_argument("--paths", required=True, help="step path slacks from scripts/step_paths.tcl")
    parser.add_argument("--spef", required=True, help="parasitics at SS")
    parser.add_argument("--kit", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--rate", type=float, default=1.0, help="reset assertions a second")
    parser.add_argument("--register", default="rst_ready$_DFF_P_")
    parser.add_argument("--years", type=float, default=1000.0, help="least MTBF of all instances together")
    options = parser.parse_args()

    period, clock_slew, master = read_timing(options.timing, options.register)
    paths = read_paths(options.paths)
    vt = VT_NAMES[master.rsplit("_", 1)[1]]

    def libraries(cell):
        cell_vt = VT_NAMES[cell.rsplit("_", 1)[1]]
        files = sorted(glob.glob(os.path.join(options.kit, f"asap7sc7p5t_*_{cell_vt}_{CORNER}_nldm_*.lib*")))
        if not files:
            fail(f"no {cell_vt} {CORNER} Liberty in {options.kit}")
        return files

    flop, flop_file = find_cell(libraries(master), master)
    wire, pins = read_load(options.spef, options.register, libraries)
    load = wire + pins

    # Clock to output at the sign-off clock slew and the extracted load
    arc = timing(pin(flop, "QN"), "CLK", "rising_edge")
    clock_to_q = max(lookup(table(arc, kind), clock_slew, load) for kind in ("cell_rise", "cell_fall"))

    # Window: setup plus hold of the data pin, widest over data slews and edges
    setup_arc = timing(pin(flop, "D"), "CLK", "setup_rising")
    hold_arc = timing(pin(flop, "D"), "CLK", "hold_rising")
    window = None
    for edge in ("rise_constraint", "fall_constraint"):
        setup_table = table(setup_arc, edge)
        hold_table = table(hold_arc, edge)
        for data_slew in setup_table[0]:
            if data_slew > DATA_SLEW_LIMIT:
                continue
            setup = lookup(setup_table, data_slew, clock_slew)
            hold = lookup(hold_table, data_slew, clock_slew)
            if window is None or setup + hold > window[0]:
                window = (setup + hold, setup, hold, edge.split("_")[0], data_slew)

    # Tau: delay of the same threshold's smallest inverter driving its own input
    inverter_name = f"INVx1_ASAP7_75t_{master.rsplit('_', 1)[1]}"
    inverter, inverter_file = find_cell(libraries(inverter_name), inverter_name)
    inverter_input = float(pin(inverter, "A")["attributes"]["capacitance"])
    inverter_arc = timing(pin(inverter, "Y"), "A", "combinational")
    slew = 10.0
    for _ in range(50):
        rise = lookup(table(inverter_arc, "rise_transition"), slew, inverter_input)
        fall = lookup(table(inverter_arc, "fall_transition"), slew, inverter_input)
        slew = (rise + fall) / 2
    tau = sum(lookup(table(inverter_arc, kind), slew, inverter_input) for kind in ("cell_rise", "cell_fall")) / 2

    # Resolution time: least time left out of step 1
    step_rows = [row for row in paths if row[0] == "from_step_one"]
    least = min(step_rows, key=lambda row: resolution_time(row, period))
    endpoint, slack, bound = least[1], least[2], least[3]
    resolution = resolution_time(least, period)
    clock = 1e12 / period
    failures = window[0] * 1e-12 * clock * options.rate * math.exp(-resolution / tau)
    mtbf = 1 / failures
    chip_mtbf = mtbf / INSTANCES
    tau_limit = resolution / math.log(1000 * YEAR * INSTANCES * window[0] * 1e-12 * clock * options.rate)

    rows = [
        ("step 1 flop", master, os.path.basename(flop_file)),
        ("clock period", f"{period:.1f} ps", "sign-off timing"),
        ("clock slew at the flop", f"{clock_slew:.1f} ps", "sign-off timing"),
        ("output load", f"{load:.2f} fF", f"wire {wire:.2f} fF, pins {pins:.2f} fF"),
        ("clock to output", f"{clock_to_q:.1f} ps", "Liberty, slower edge"),
        ("setup", f"{window[1]:.1f} ps", f"data {window[3]}, slew {window[4]:.0f} ps"),
        ("hold", f"{window[2]:.1f} ps", f"data {window[3]}, slew {window[4]:.0f} ps"),
        ("window (setup + hold)", f"{window[0]:.1f} ps", "widest up to a data slew of 80 ps"),
        ("inverter FO1 delay (tau)", f"{tau:.2f} ps", f"{inverter_name}, slew {slew:.1f} ps, load {inverter_input:.3f} fF"),
        ("bound out of step 1", "none" if bound is None else f"{bound:.1f} ps",
         "maximum delay of the constraints"),
        ("slack", f"{slack:.1f} ps", "under the bound" if bound is not None else "against the period"),
        ("resolution time", f"{resolution:.1f} ps", f"least out of step 1, to {endpoint}"),
        ("reset assertions", f"{options.rate:g} a second", "assumption"),
        ("MTBF per instance", f"{mtbf:.2e} s ({mtbf / YEAR:.2e} years)", ""),
        (f"MTBF of {INSTANCES} instances", f"{chip_mtbf:.2e} s ({chip_mtbf / YEAR:.2e} years)", ""),
        ("tau for 1,000 years a chip", f"{tau_limit:.1f} ps", ""),
    ]
    for name, value, source in rows:
        print(f"reset_mtbf: {name:<26} {value:<34} {source}")

    aim = chip_mtbf / YEAR >= options.years
    print(f"reset_mtbf: {INSTANCES} instances {'keep' if aim else 'miss'} {options.years:g} years: "
          f"{'PASS' if aim else 'FAIL'}")
    if not aim:
        sys.exit(1)


main()
