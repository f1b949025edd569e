# ==============================================================================
# scan_shift.py : scan chain trace and shift simulation inputs
# ==============================================================================

import glob
import json
import os
import re
import sys

SETTINGS       = "flow/settings/scan.tcl"
TEST_MODE_PORT = "test_mode"
KIT_SUFFIX     = "_ASAP7_75t_R"
FLUSH_MARGIN   = 64

# The kit's models switch flops, clock buffers and clock gates with zero delay,
# and the order of events within one time step is the simulator's choice. A
# flop could then capture the new value of a flop on an earlier clock branch,
# so the run-time copies delay every flop output by 10 ps.
FLOP_DELAY = "#(0.01)"

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match and not match.group(2).endswith("{"):
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

class Netlist:
    def __init__(self, path):
        self.path      = path
        self.ports     = {}
        self.instances = {}
        self.assigns   = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens   = TOKEN.findall(text)
        self.position = 0
        self.parse()

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError("%s: expected '%s' at '%s'" % (self.path, expected, " ".join(self.tokens[self.position:self.position + 8])))
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def net(self):
        token = self.take()
        if token == "{":
            nets = self.net()
            while self.peek() == ",":
                self.take()
                nets.extend(self.net())
            self.take("}")
            return nets
        if self.peek() == "[":
            self.take()
            index = self.take()
            self.take("]")
            return ["%s[%s]" % (token, index)]
        return [token]

    def parse(self):
        self.take("module")
        self.take()
        self.skip_statement()
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout"):
                bits = None
                if self.peek() == "[":
                    self.take()
                    left = int(self.take())
                    self.take(":")
                    right = int(self.take())
                    self.take("]")
                    bits = range(min(left, right), max(left, right) + 1)
                while True:
                    name = self.take()
                    if bits is None:
                        self.ports[name] = word
                    for bit in bits or []:
                        self.ports["%s[%d]" % (name, bit)] = word
                    if self.take() == ";":
                        break
            elif word == "wire":
                self.skip_statement()
            elif word == "assign":
                target = self.net()
                self.take("=")
                source = self.net()
                self.take(";")
                for left, right in zip(target, source):
                    self.assigns[left] = right
            else:
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.net() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                self.instances[name] = (word, pins)

# ------------------------------------------------------------------------------
# Cell pins
# ------------------------------------------------------------------------------

DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*"
                         r"((?!(?:input|output|inout)\b)[A-Za-z_]\w*(?:\s*,\s*(?!(?:input|output|inout)\b)[A-Za-z_]\w*)*)")

def module_texts(path):
    text = open(path).read()
    return {match.group(1): match.group(0)
            for match in re.finditer(r"\bmodule\s+(\w+).*?\bendmodule\b", text, flags=re.S)}

def module_outputs(text):
    outputs = set()
    for direction, names in DECLARATION.findall(text):
        if direction == "output":
            outputs.update(name.strip() for name in names.split(","))
    return outputs

# The cell files, and the empty modules of the physical cells (taps, fill)
def kit_models(kit_dir):
    paths = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    return paths + [os.path.join(kit_dir, "empty.v")] if paths else []

class Library:
    def __init__(self, kit_dir, project_models):
        self.kit_dir = kit_dir
        self.kit     = {}
        self.project = {}
        for path in kit_models(kit_dir):
            self.kit.update(module_texts(path))
        if not self.kit:
            raise ValueError("no cell models of the kit in " + kit_dir)
        for path in project_models:
            self.project.update(module_texts(path))
        self.outputs = {}

    # A cell of any threshold takes the pins of its kit model of the same name.
    def kit_name(self, cell):
        return re.sub(r"_ASAP7_75t_(R|L|SL)$", KIT_SUFFIX, cell)

    def cell_outputs(self, cell):
        if cell not in self.outputs:
            if cell in self.project:
                self.outputs[cell] = module_outputs(self.project[cell])
            elif self.kit_name(cell) in self.kit:
                self.outputs[cell] = module_outputs(self.kit[self.kit_name(cell)])
            else:
                raise ValueError("no model of cell " + cell)
        return self.outputs[cell]

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

def is_scan_flop(cell):
    return cell.startswith("SDF")

def is_flop(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL"))

def is_buffer(cell):
    return cell.startswith(("BUF", "HB", "INV", "CKINV"))

def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))

def is_clock_gate(cell):
    return cell.startswith("ICG")

class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.drivers = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port, None)
        for target, source in netlist.assigns.items():
            self.drivers[target] = ("assign", source, None)
        for name, (cell, pins) in netlist.instances.items():
            outputs = library.cell_outputs(cell)
            for pin, nets in pins.items():
                if pin in outputs:
                    for net in nets:
                        if net in self.drivers:
                            raise ValueError("net %s has two drivers" % net)
                        self.drivers[net] = ("cell", name, pin)

        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            outputs = library.cell_outputs(cell)
            for pin, nets in pins.items():
                if pin not in outputs:
                    for net in nets:
                        self.loads.setdefault(net, []).append((name, pin))
        self.library = library

    def pin_net(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # Cells that a clock gate's output reaches through buffers and inverters
    def gated_cells(self, name):
        cells = set()
        queue = [self.pin_net(name, "GCLK")]
        seen  = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, _ in self.loads.get(net, []):
                cell = self.netlist.instances[load][0]
                if is_buffer(cell):
                    queue.append(self.pin_net(load, "Y"))
                else:
                    cells.add(cell)
        return cells

    # A macro is a cell with a model of the project's that is no clock gate
    def is_macro(self, cell):
        return cell in self.library.project and not is_clock_gate(cell)

    # Walks back through buffers, inverters and assigns (and clock gates when
    # asked) to the first other driver. Gives that driver and the parity.
    def walk_back(self, net, through_gates=False):
        parity  = 0
        visited = set()
        while True:
            if net is None:
                return ("open", None, None), parity
            if net in visited:
                return ("loop", net, None), parity
            visited.add(net)
            if re.match(r"\d+'", net):
                return ("constant", net, None), parity
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net, None), parity
            kind, name, pin = driver
            if kind == "assign":
                net = name
                continue
            if kind == "cell":
                cell = self.netlist.instances[name][0]
                if is_buffer(cell):
                    parity ^= is_inverter(cell)
                    net = self.pin_net(name, "A")
                    continue
                if through_gates and is_clock_gate(cell) and pin == "GCLK":
                    net = self.pin_net(name, "CLK")
                    continue
            return driver, parity

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

# A tie cell's low output, its high one inverted, or a constant zero
def is_held_low(netlist, driver, inversions):
    kind, name, pin = driver
    if kind == "constant":
        return name.endswith("b0") != bool(inversions)
    if kind == "cell" and netlist.instances[name][0].startswith("TIE"):
        return (pin == "L") != bool(inversions)
    return False

def describe(driver):
    kind, name, pin = driver
    if kind == "cell":
        return "%s/%s" % (name, pin)
    if kind in ("port", "constant", "undriven", "loop"):
        return "%s %s" % (kind, name)
    return kind

def trace(netlist_path, library, settings):
    netlist = Netlist(netlist_path)
    design  = Design(netlist, library)
    faults  = []
    in_port, out_port = settings["SCAN_IN_PORT"][0], settings["SCAN_OUT_PORT"][0]
    enable_port       = settings["SCAN_ENABLE_PORT"][0]
    max_length        = int(settings["SCAN_MAX_LENGTH"][0])
    clock_chains      = settings["SCAN_CLOCK_CHAINS"]
    excluded          = [re.compile(re.escape(pattern).replace(r"\*", ".*")) for pattern in settings["SCAN_EXCLUDE"]]

    outputs = sorted(int(port[len(out_port) + 1:-1]) for port in netlist.ports if port.startswith(out_port + "["))
    inputs  = sorted(int(port[len(in_port) + 1:-1]) for port in netlist.ports if port.startswith(in_port + "["))
    if not outputs or outputs != list(range(len(outputs))) or inputs != outputs:
        faults.append("scan ports %s and %s do not pair up as buses from bit 0" % (in_port, out_port))

    # The chains of the first listed clocks are fixed, the last clock has the rest.
    own_chains = {}
    first = 0
    for clock, count in zip(clock_chains[0::2], clock_chains[1::2]):
        for chain in range(first, first + int(count)):
            own_chains[chain] = clock
        first += int(count)

    # chains, from each output back to its input
    chains   = []
    on_chain = {}
    for chain in outputs:
        flops  = []
        parity = 0
        net    = "%s[%d]" % (out_port, chain)
        while True:
            driver, inversions = design.walk_back(net)
            parity ^= inversions
            kind, name, pin = driver
            if kind == "port" and name == "%s[%d]" % (in_port, chain):
                break
            if kind == "cell" and is_scan_flop(netlist.instances[name][0]) and pin == "QN":
                if name in on_chain:
                    faults.append("chain %d reaches %s, already on chain %d" % (chain, name, on_chain[name]))
                    break
                on_chain[name] = chain
                flops.append(name)
                parity ^= 1
                net = design.pin_net(name, "SI")
                continue
            faults.append("chain %d stops at %s after %d flops" % (chain, describe(driver), len(flops)))
            break
        flops.reverse()

        # one clock a chain, on a rising edge
        clocks = set()
        for name in flops:
            driver, inversions = design.walk_back(design.pin_net(name, "CLK"), through_gates=True)
            if driver[0] != "port" or inversions:
                faults.append("chain %d: clock of %s comes from %s%s" % (chain, name, describe(driver), ", inverted" if inversions else ""))
            else:
                clocks.add(driver[1])
        clock = "/".join(sorted(clocks)) or "none"
        if len(clocks) != 1:
            faults.append("chain %d has clocks %s" % (chain, clock))
        elif chain in own_chains and clock != own_chains[chain]:
            faults.append("chain %d is on %s, not on its own clock %s" % (chain, clock, own_chains[chain]))
        elif chain not in own_chains and clock in own_chains.values():
            faults.append("chain %d is on %s, which has its own chains" % (chain, clock))
        if len(flops) > max_length:
            faults.append("chain %d holds %d flops, over %d" % (chain, len(flops), max_length))
        chains.append({"chain": chain, "clock": clock, "length": len(flops), "inverts": parity, "flops": flops})

    # every flop on a chain, but for the excluded synchronizer stages
    missing = []
    for name, (cell, _) in sorted(netlist.instances.items()):
        if not is_flop(cell) or name in on_chain:
            continue
        if not is_scan_flop(cell) and any(pattern.fullmatch(name) for pattern in excluded):
            continue
        missing.append(name)
    if missing:
        faults.append("flops on no chain: %d, among them %s" % (len(missing), " ".join(missing[:3])))

    # Scan enable at every scan flop and test mode at every clock gate. A gate
    # that clocks macros alone has no flop behind it to shift, and its test
    # enable is held low.
    for name, (cell, _) in sorted(netlist.instances.items()):
        if is_scan_flop(cell):
            pin, port = "SE", enable_port
        elif is_clock_gate(cell):
            pin, port = "SE", TEST_MODE_PORT
            sinks = design.gated_cells(name)
            if sinks and all(design.is_macro(sink) for sink in sinks):
                driver, inversions = design.walk_back(design.pin_net(name, pin))
                if not is_held_low(netlist, driver, inversions):
                    faults.append("%s/%s of a macro clock gate comes from %s%s, not a low tie" %
                                  (name, pin, describe(driver), ", inverted" if inversions else ""))
                continue
        else:
            continue
        driver, inversions = design.walk_back(design.pin_net(name, pin))
        if driver[:2] != ("port", port) or inversions:
            faults.append("%s/%s comes from %s%s, not %s" % (name, pin, describe(driver), ", inverted" if inversions else "", port))

    return netlist, chains, faults

def print_table(chains, faults, limit=20):
    print("scan: %-5s  %-7s  %6s  %s" % ("chain", "clock", "length", "inverts"))
    for chain in chains:
        print("scan: %-5d  %-7s  %6d  %d" % (chain["chain"], chain["clock"], chain["length"], chain["inverts"]))
    lengths = [chain["length"] for chain in chains] or [0]
    print("scan: %d chains, %d flops, lengths %d to %d" % (len(chains), sum(lengths), min(lengths), max(lengths)))
    for fault in faults[:limit]:
        print("scan: FAULT " + fault)
    if len(faults) > limit:
        print("scan: FAULT and %d more" % (len(faults) - limit))

# ------------------------------------------------------------------------------
# Bench header
# ------------------------------------------------------------------------------

def write_header(chains, path):
    lengths = [chain["length"] for chain in chains]
    clocks  = ['"%s"' % chain["clock"] for chain in chains]
    lines = [
        "// scan_chains.svh : chain table written by scripts/scan_shift.py",
        "localparam int    SCAN_CHAINS = %d;" % len(chains),
        "localparam int    SCAN_CYCLES = %d;" % (max(lengths) + FLUSH_MARGIN),
        "localparam int    CHAIN_LENGTH  [SCAN_CHAINS] = '{%s};" % ", ".join(str(length) for length in lengths),
        "localparam bit    CHAIN_INVERTS [SCAN_CHAINS] = '{%s};" % ", ".join(str(chain["inverts"]) for chain in chains),
        "localparam string CHAIN_CLOCK   [SCAN_CHAINS] = '{%s};" % ", ".join(clocks),
    ]
    open(path, "w").write("\n".join(lines) + "\n")

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Run-time copies of the kit's models under the names that the netlist uses,
# with the flop outputs delayed. The project's own models are left to it.
def write_cells(netlist, library, path):
    cells = sorted({cell for cell, _ in netlist.instances.values()} - set(library.project))
    kit_text = ""
    for model in kit_models(library.kit_dir):
        kit_text += open(model).read()
    primitives = {}
    for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", kit_text, flags=re.S):
        primitives.setdefault(match.group(1), match.group(0))
    parts = ["`timescale 1ns/10ps"]
    parts.extend(primitives.values())
    for cell in cells:
        text = library.kit.get(library.kit_name(cell))
        if text is None:
            raise ValueError("no model of cell " + cell)
        text = re.sub(r"\bmodule\s+\w+", "module " + cell, text, count=1)
        if re.search(r"\baltos_dff", text):
            text, count = re.subn(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf %s (\1," % FLOP_DELAY, text)
            if count != 1:
                raise ValueError("no single output buffer in the model of " + cell)
        parts.append(text)
    open(path, "w").write("\n\n".join(parts) + "\n")

# ------------------------------------------------------------------------------
# Bad netlists
# ------------------------------------------------------------------------------

def instance_span(text, name):
    escaped = name[1:] if name.startswith("\\") else None
    pattern = (r"\\" + re.escape(escaped) + r"\s") if escaped else (r"\b" + re.escape(name) + r"\s*\(")
    match = re.search(r"\n\s*\w+\s+" + pattern, text)
    if not match:
        raise ValueError("instance %s not found" % name)
    return match.start(), text.index(";", match.end())

def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, ".%s(%s)" % (pin, net), text[start:end], count=1)
    if count != 1:
        raise ValueError("instance %s has no pin %s" % (name, pin))
    return text[:start] + statement + text[end:]

# Each case line names an edit by chain and position, counted from the scan
# input, so that it holds from one netlist to the next.
def write_bad(cases_path, netlist, chains, out_dir, library):
    os.makedirs(os.path.join(out_dir, "cases"), exist_ok=True)
    original = open(netlist.path).read()
    written  = []
    for line in open(cases_path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        name, kind, numbers = words[0], words[1], [int(word) for word in words[2:]]
        text = original
        if kind == "swap":
            first  = chains[numbers[0]]["flops"][numbers[1]]
            second = chains[numbers[2]]["flops"][numbers[3]]
            first_net  = netlist.instances[first][1]["SI"][0]
            second_net = netlist.instances[second][1]["SI"][0]
            text = reconnect(text, first, "SI", second_net)
            text = reconnect(text, second, "SI", first_net)
            note = "%s takes the scan input of %s and back" % (first, second)
        elif kind == "cut":
            flop = chains[numbers[0]]["flops"][numbers[1]]
            text = reconnect(text, flop, "SI", "1'b0")
            note = "%s scan input tied low" % flop
        elif kind == "untest":
            design = Design(netlist, library)
            gates  = sorted(name for name, (cell, _) in netlist.instances.items()
                           if is_clock_gate(cell) and any(is_flop(sink) for sink in design.gated_cells(name)))
            gate = gates[numbers[0]]
            text = reconnect(text, gate, "SE", "1'b0")
            note = "%s, a register clock gate, test enable tied low" % gate
        else:
            raise ValueError("unknown edit " + kind)
        path = os.path.join(out_dir, "cases", name + ".v")
        open(path, "w").write(text)
        print("scan: bad case %s: %s" % (name, note))
        written.append(path)
    if not written:
        raise ValueError("no case in " + cases_path)
    return written

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# The table of the trace with the result of the shift for each chain. A chain
# without its line in the simulation log fails.
def report(run_dir):
    chains  = json.load(open(os.path.join(run_dir, "chains.json")))["chains"]
    results = {}
    summary = None
    for line in open(os.path.join(run_dir, "sim.log")):
        match = re.match(r"SCAN chain (\d+) \S+ length \d+ inverts \d: (pass|FAIL)(.*)", line)
        if match:
            results[int(match.group(1))] = (match.group(2), match.group(3).strip(", \n"))
        elif line.startswith("SCAN PASS") or "SCAN FAIL" in line:
            summary = line.strip()
    print("scan: %-5s  %-7s  %6s  %-7s  %s" % ("chain", "clock", "length", "inverts", "shift"))
    failed = 0
    for chain in chains:
        result, detail = results.get(chain["chain"], ("FAIL", "no result in the log"))
        failed += result != "pass"
        print("scan: %-5d  %-7s  %6d  %-7d  %s, %s" % (chain["chain"], chain["clock"], chain["length"], chain["inverts"], result, detail))
    lengths = [chain["length"] for chain in chains]
    print("scan: %d chains, %d flops, lengths %d to %d, %d chains fail the shift" % (len(chains), sum(lengths), min(lengths), max(lengths), failed))
    print("scan: " + (summary or "FAIL, the simulation log has no summary"))
    return 1 if failed or not summary or not summary.startswith("SCAN PASS") else 0

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def main(arguments):
    if len(arguments) == 2 and arguments[0] == "report":
        return report(arguments[1])
    if len(arguments) < 3 or arguments[0] not in ("trace", "bad"):
        sys.exit("usage: scan_shift.py trace NETLIST OUT_DIR [MODELS...] | bad CASES NETLIST OUT_DIR [MODELS...] | report OUT_DIR")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    kit_dir  = os.path.join(platform, "verilog", "stdcell")
    settings = read_settings(SETTINGS)
    if arguments[0] == "trace":
        netlist_path, out_dir, models = arguments[1], arguments[2], arguments[3:]
    else:
        cases, netlist_path, out_dir, models = arguments[1], arguments[2], arguments[3], arguments[4:]

    # trace, table and simulation inputs
    library = Library(kit_dir, models)
    os.makedirs(out_dir, exist_ok=True)
    netlist, chains, faults = trace(netlist_path, library, settings)
    print_table(chains, faults)
    json.dump({"netlist": netlist_path, "chains": chains, "faults": faults},
              open(os.path.join(out_dir, "chains.json"), "w"), indent=1)
    write_header(chains, os.path.join(out_dir, "scan_chains.svh"))
    write_cells(netlist, library, os.path.join(out_dir, "cells.v"))
    if faults:
        print("scan: trace FAILED with %d faults in %s" % (len(faults), netlist_path))
        return 1
    print("scan: trace passed on %s" % netlist_path)

    # The bad cases are edits of a netlist that traces clean, checked against
    # its table.
    if arguments[0] == "bad":
        write_bad(cases, netlist, chains, out_dir, library)
    return 0

if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (ValueError, KeyError, IndexError, OSError) as error:
        print("scan: FAILED: %s" % error)
        sys.exit(1)
