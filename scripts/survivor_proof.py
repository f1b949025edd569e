#!/usr/bin/env python3
# ==============================================================================
# survivor_proof.py : surviving mutants against the RTL, by formal equivalence
# ==============================================================================
"""Prove that a mutant changes no output of its module after a reset.

Each case in tests/survivors.toml names a module, a change to its RTL and the
outcome expected of the proof. The script writes two copies of the RTL, one
unchanged and one with the change, and a harness that drives both with the
same free inputs, forces the reset in the first cycle, and asserts in every
later cycle that every output of the two copies is equal. ABC's sequential
equivalence engine (dprove: bounded model checking, register correspondence,
induction, interpolation and property-directed reachability) then proves the
assertions or finds a trace.

The model is the RTL in zero-delay form, from a start of zeros:
- Each clock gate becomes the enable of the registers it clocks (enable or
  test mode, as the kit's gate passes them), which is the same behaviour at
  every rising edge of the clock.
- Each memory macro is cut out: its inputs become outputs of the module,
  compared like the others, and its outputs become free inputs shared by the
  two copies. This lets read data take any value, so a proof holds for any
  memory contents, while a trace may need a read that no memory would give.
  A case may keep a memory instead (memories = [...]): the memory model of
  the bench then takes the unchanged copy's inputs, which the assertions hold
  equal to the changed copy's, and its read data goes to both.
- Later resets and every other input are free in every cycle. A case may
  assume a property of its inputs that the rest of the design guarantees; the
  assumption and its reason stand in the case. A property over several cycles
  reads registers of the harness that the case declares (monitor), which may
  read the unchanged copy's outputs (gold_NAME).
- A case may change both copies alike (model_change), where the model would
  otherwise be too deep for the engine, with the reason why no behaviour of
  the unchanged RTL is lost in the case.

A case passes when the outcome is the expected one: "equivalent" (proved) or
"differs" (a trace found). An undecided proof, a time-out or an error fails.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tomllib

RTL_MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(.*?)\s*\b(\w+)\s*,?\s*(//.*)?$")
GATE = re.compile(
    r"mfs_clock_gate\s+(\w+)\s*\(\s*"
    r"\.clk\s*\((\w+)\)\s*,\s*"
    r"\.enable\s*\((.*?)\)\s*,\s*"
    r"\.test_mode\s*\((\w+)\)\s*,\s*"
    r"\.gated_clk\s*\((\w+)\)\s*\)\s*;", re.S)
INSTANCE = re.compile(r"^(\s*)(mfs_map_ram|mfs_tp_ram)\s+(\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)


class ProofError(Exception):
    pass


# ------------------------------------------------------------------------------
# RTL copies
# ------------------------------------------------------------------------------

def module_names(rtl_dir):
    names = set()
    for name in sorted(os.listdir(rtl_dir)):
        if name.endswith(".sv"):
            with open(os.path.join(rtl_dir, name)) as stream:
                names.update(RTL_MODULE.findall(stream.read()))
    return names


def ports_of(text, module):
    """The ANSI port list of a module, as (direction, type, name)"""
    match = re.search(r"\bmodule\s+%s\b(.*?)\);" % re.escape(module), text, re.S)
    if not match:
        raise ProofError("module %s not found" % module)
    ports = []
    for line in match.group(1).splitlines():
        found = PORT.match(line)
        if found:
            ports.append((found.group(1), found.group(2).strip(), found.group(3)))
    if not ports:
        raise ProofError("no ports read for module %s" % module)
    return ports


def ungate(text):
    """Clock gates become register enables"""
    gates = GATE.findall(text)
    for instance, clock, enable, test, gated in gates:
        pattern = r"always_ff\s*@\(\s*posedge\s+%s\s*\)" % re.escape(gated)
        if not re.search(pattern, text):
            raise ProofError("no register on gated clock %s" % gated)
        text = re.sub(pattern, "always_ff @(posedge %s) if (%s_enable)" % (clock, gated), text)
    text = GATE.sub(lambda m: "logic %s_enable;\n  assign %s_enable = (%s) | %s;"
                    % (m.group(5), m.group(5), m.group(3).strip(), m.group(4)), text)
    if "mfs_clock_gate" in text.replace("module mfs_clock_gate", ""):
        raise ProofError("a clock gate was not recognised")
    return text


def cut_macros(text, module, macro_ports):
    """Memory macros become ports of the module; returns text, new ports and
    the kind of each instance cut"""
    added = []
    instances = {}

    def replace(match):
        indent, kind, instance, body = match.groups()
        instances[instance] = kind
        lines = []
        for port, expression in CONNECTION.findall(body):
            direction, kind_type = macro_ports[kind][port]
            expression = expression.strip()
            if port == "clk":
                continue
            name = "cut_%s_%s" % (instance, port)
            if direction == "input":
                added.append(("output", kind_type, name))
                lines.append("%sassign %s = %s;" % (indent, name, expression))
            else:
                added.append(("input", kind_type, name))
                lines.append("%sassign %s = %s;" % (indent, expression, name))
        return "\n".join(lines)

    text = INSTANCE.sub(replace, text)
    if added:
        header = re.search(r"\bmodule\s+%s\b.*?\(\s*\n" % re.escape(module), text, re.S)
        if not header:
            raise ProofError("port list of %s not found" % module)
        declarations = "".join("  %s %s %s,\n" % port for port in added)
        text = text[:header.end()] + declarations + text[header.end():]
    return text, added, instances


def rename(text, names, suffix):
    for name in sorted(names, key=len, reverse=True):
        text = re.sub(r"\b%s\b" % re.escape(name), name + suffix, text)
    return text


def apply_change(text, change, path):
    old, new = change["old"], change["new"]
    count = text.count(old)
    if count != 1:
        raise ProofError("change of %s: '%s' found %d times" % (path, old, count))
    return text.replace(old, new)


def write_copy(rtl_dir, out_dir, case, suffix, mutate, macro_ports):
    """One copy of the RTL: every module renamed, gates and macros taken out"""
    names = module_names(rtl_dir) - {"mfs_pkg"}
    module = case["module"]
    files = []
    added = []
    instances = {}
    for name in [case["file"]] + case.get("also", []):
        with open(os.path.join(rtl_dir, name)) as stream:
            text = stream.read()
        if name == case["file"]:
            for change in case.get("model_change", []):
                text = apply_change(text, change, name)
        if mutate and name == case["file"]:
            for change in case.get("change", []):
                text = apply_change(text, change, name)
        if re.search(r"\bmodule\s+%s\b" % re.escape(module), text):
            text = ungate(text)
            text, added, instances = cut_macros(text, module, macro_ports)
        path = os.path.join(out_dir, "%s%s.sv" % (name[:-3], suffix))
        with open(path, "w") as stream:
            stream.write(rename(text, names, suffix))
        files.append(path)
    return files, added, instances


# ------------------------------------------------------------------------------
# Harness
# ------------------------------------------------------------------------------

def harness(case, ports, added, instances):
    """Both copies on the same inputs, the reset forced in the first cycle"""
    module = case["module"]
    resets = case.get("resets", ["rst_logic"])
    gold_inputs = dict(case.get("gold_inputs", {}))
    mutant_inputs = dict(case.get("mutant_inputs", {}))
    qualify = case.get("qualify", {})
    everything = ports + added

    # A memory kept in the model takes the unchanged copy's cut inputs, and its
    # read data goes to both copies.
    memories = []
    for instance in case.get("memories", []):
        if instance not in instances:
            raise ProofError("memory %s is not a macro of %s" % (instance, module))
        prefix = "cut_%s_" % instance
        connections = [".clk(clk)"]
        for direction, kind, name in added:
            if not name.startswith(prefix):
                continue
            port = name[len(prefix):]
            if direction == "output":
                connections.append(".%s(gold_%s)" % (port, name))
            else:
                memories.append("  %s memory_%s;" % (kind, name))
                connections.append(".%s(memory_%s)" % (port, name))
                gold_inputs[name] = "memory_%s" % name
                mutant_inputs[name] = "memory_%s" % name
        memories.append("  %s_g u_memory_%s (\n    %s\n  );"
                        % (instances[instance], instance, ",\n    ".join(connections)))
    inputs = [p for p in everything if p[0] == "input" and p[2] not in gold_inputs]
    outputs = [p for p in everything if p[0] == "output"]

    lines = ["// Generated by scripts/survivor_proof.py for case %s: do not edit." % case["name"],
             "module proof_top",
             "  import mfs_pkg::*;",
             "("]
    declarations = ["  input %s %s" % (kind, name) for _, kind, name in inputs]
    declarations += ["  input %s" % extra for extra in case.get("extra_inputs", [])]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    lines.append("  logic first = 1'b1;")
    lines.append("  always_ff @(posedge clk) first <= 1'b0;")
    lines.append("")
    for shared in case.get("shared", []):
        lines.append("  " + shared.replace("%g", "_g"))
    for _, kind, name in outputs:
        lines.append("  %s gold_%s;" % (kind, name))
        lines.append("  %s mutant_%s;" % (kind, name))
    lines.extend(memories)
    for copy, prefix, suffix, overrides in (("gold", "gold_", "_g", gold_inputs),
                                            ("mutant", "mutant_", "_m", mutant_inputs)):
        connections = []
        for direction, _, name in everything:
            if direction == "output":
                connections.append(".%s(%s%s)" % (name, prefix, name))
            elif name in overrides:
                connections.append(".%s(%s)" % (name, overrides[name]))
            elif name in resets:
                connections.append(".%s(%s | first)" % (name, name))
            else:
                connections.append(".%s(%s)" % (name, name))
        lines.append("  %s%s u_%s (\n    %s\n  );" % (module, suffix, copy, ",\n    ".join(connections)))
    lines.append("")
    for monitor in case.get("monitor", []):
        lines.append("  " + monitor)
    lines.append("")
    lines.append("  always_comb begin")
    for assumption in case.get("assume", []):
        lines.append("    assume (%s);" % assumption)
    lines.append("    if (!first) begin")
    for _, _, name in outputs:
        check = "assert (gold_%s == mutant_%s);" % (name, name)
        if name in qualify:
            check = "if (gold_%s) %s" % (qualify[name], check)
        lines.append("      " + check)
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def sby_file(files):
    """Only the model: a one-cycle check, vacuous as the reset is forced"""
    names = [os.path.basename(path) for path in files]
    return "\n".join([
        "[options]",
        "mode bmc",
        "depth 1",
        "",
        "[engines]",
        "abc bmc3",
        "",
        "[script]",
        "read_slang --allow-use-before-declare --top proof_top %s" % " ".join(names),
        "prep -top proof_top",
        "setundef -zero -init",
        "",
        "[files]",
        *files,
        "",
    ])


def prove(model, log, timeout):
    """Sequential equivalence of the two copies: every bad-state output of
    the model (an assertion of the harness) is proved constant zero, or a
    trace is found"""
    script = "read_aiger %s; fold; strash; print_stats; dprove -v -T %d" % (model, max(60, timeout - 120))
    with open(log, "w") as stream:
        try:
            subprocess.run(["yosys-abc", "-c", script], cwd=os.path.dirname(log), stdout=stream,
                           stderr=subprocess.STDOUT, timeout=timeout, check=False)
        except subprocess.TimeoutExpired:
            return "undecided (time-out)", ""
    with open(log) as stream:
        text = stream.read()
    if re.search(r"^Networks are equivalent", text, re.M):
        return "equivalent", ""
    if re.search(r"^Networks are not equivalent", text, re.M | re.I):
        frame = re.findall(r"asserted in frame (\d+)", text)
        return "differs", " (cycle %s)" % frame[-1] if frame else ""
    return "undecided", ""


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

def run_case(case, rtl_dir, models_dir, build, timeout):
    work = os.path.abspath(os.path.join(build, case["name"]))
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)

    macro_ports = {}
    for kind in ("mfs_map_ram", "mfs_tp_ram"):
        with open(os.path.join(rtl_dir, kind + ".sv")) as stream:
            macro_ports[kind] = {name: (direction, kind_type)
                                 for direction, kind_type, name in ports_of(stream.read(), kind)}

    gold, added, instances = write_copy(rtl_dir, work, case, "_g", False, macro_ports)
    mutant, added_mutant, _ = write_copy(rtl_dir, work, case, "_m", True, macro_ports)
    if added != added_mutant:
        raise ProofError("the change altered the macro ports")
    with open(os.path.join(rtl_dir, case["file"])) as stream:
        ports = ports_of(stream.read(), case["module"])

    top = os.path.join(work, "proof_top.sv")
    with open(top, "w") as stream:
        stream.write(harness(case, ports, added, instances))
    package = os.path.join(rtl_dir, "mfs_pkg.sv")
    models = [os.path.join(models_dir, name) for name in case.get("models", [])]
    files = [os.path.abspath(path) for path in [package] + models + gold + mutant + [top]]
    sby = os.path.join(work, "model.sby")
    with open(sby, "w") as stream:
        stream.write(sby_file(files))

    # The model: the harness flattened, memories mapped, registers zero at start
    with open(os.path.join(work, "model.log"), "w") as stream:
        subprocess.run(["sby", "-f", "model.sby"], cwd=work, stdout=stream,
                       stderr=subprocess.STDOUT, check=False)
    model = os.path.join(work, "model", "model", "design_aiger.aig")
    status_file = os.path.join(work, "model", "status")
    status = ""
    if os.path.exists(status_file):
        with open(status_file) as stream:
            words = stream.read().split()
        status = words[0] if words else ""
    if status != "PASS" or not os.path.exists(model):
        raise ProofError("no model was built (see %s)" % os.path.join(work, "model.log"))

    log = os.path.join(work, "proof.log")
    outcome, where = prove(model, log, timeout)
    return outcome, where, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/survivors.toml")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--build", default="build/proofs")
    parser.add_argument("--only", default="")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with open(args.cases, "rb") as stream:
        cases = tomllib.load(stream)["case"]
    if args.only:
        wanted = set(args.only.split(","))
        cases = [case for case in cases if case["name"] in wanted]
        if len(cases) != len(wanted):
            print("survivor_proof: FAIL unknown case in --only %s" % args.only)
            return 1
    if not cases:
        print("survivor_proof: FAIL no case in %s" % args.cases)
        return 1
    os.makedirs(args.build, exist_ok=True)

    def attempt(case):
        try:
            return run_case(case, args.rtl, args.models, args.build, args.timeout) + (None,)
        except ProofError as error:
            return None, None, None, str(error)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(attempt, cases))

    failures = 0
    for case, (outcome, where, log, error) in zip(cases, results):
        if error:
            print("survivor_proof: FAIL %s: %s" % (case["name"], error))
            failures += 1
            continue
        verdict = "ok" if outcome == case["expect"] else "FAIL"
        if verdict != "ok":
            failures += 1
        print("survivor_proof: %-4s %-22s %-10s expected %-10s%s"
              % (verdict, case["name"], outcome, case["expect"], where))
    print("survivor_proof: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
