# ==============================================================================
# eqcheck_inputs.py : eqcheck job and placed netlist without scan outputs
# ==============================================================================

import re
import sys

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# The inputs lie one folder below the job, as eqcheck asks.
def write_job(job, threads, libs):
    lines = [
        "input_paths:",
        "  - ['in/mfs_ref.v', 'in/mfs_ref.v.boxes']",
        "  - ['in/mfs_place.v', 'in/mfs_ref.v.boxes']",
        "verilog_design1_top: mfs",
        "verilog_design2_top: mfs",
        "liberty_files: [" + ", ".join("'%s'" % lib for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [clk_mc, clk_ref]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "threads: " + threads,
        "budget_wall_s: 900",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    open(job, "w").write("\n".join(lines) + "\n")

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# The scan outputs become inner wires, as the reference leaves them out.
def write_netlist(placed, netlist):
    text = open(placed).read()
    head, rest = text.split(");", 1)
    head, listed = re.subn(r",\s*scan_out\b", "", head)
    rest, declared = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out;", r"wire\1 scan_out;", rest, count=1)
    if listed != 1 or declared != 1:
        sys.exit("eqcheck_inputs: no scan_out output port in " + placed)
    open(netlist, "w").write(head + ");" + rest)

if sys.argv[1] == "job":
    write_job(sys.argv[2], sys.argv[3], sys.argv[4:])
elif sys.argv[1] == "netlist":
    write_netlist(sys.argv[2], sys.argv[3])
else:
    sys.exit("eqcheck_inputs: job or netlist")
