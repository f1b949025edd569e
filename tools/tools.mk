# ==============================================================================
# tools.mk : gatesyn, laypnr, eqcheck and poppy for the mfs flow
# ==============================================================================

FLOW_DIR     ?= build/flow
THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_FILE  ?= design.json
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# Each stage runs under --no-guess, which stops at anything dropped, defaulted
# or guessed, and ends by the checks that its hook names.
#
# STA-1122: the kit's fast Liberty gives XOR and XNOR cells a non-unate arc
# beside the two unate ones that the slow Liberty has; the timer passes the
# extra arc by, and the unate arcs stay timed at both corners.
#
# STA-9764 with this text: once input delays follow the clock tree, laypnr
# counts the 31 unused configuration data inputs up_req_data[63:33], which
# drive nothing, as unconstrained endpoints; OpenSTA does not. The flow's own
# check of the constraints passes over inputs that drive nothing only.
#
# STA-1556: from the clock tree on, a stage loads the slow and fast corners,
# and the end-of-stage checks, which name no corner, take the first (slow);
# they ask only whether every register is clocked and the layout is whole.
#
# DRT-9890: the technology LEF gives density bounds for the bump pad layer,
# which the block does not draw; no routing step holds them.
#
# LPN-0006, in the views stage only: the timing models leave out the exceptions
# with -to or -through (the scan outputs' bound in functional mode and the
# pacing synchronizer's first stage), which makes them tighter, not looser.
FLOW_HOOKS_DIR = tools/hooks
PNR = FLOW_HOOKS=$(FLOW_HOOKS_DIR) laypnr -threads $(THREADS) -no_init -no_splash \
      --no-guess --allow STA-1122 --allow "STA-9764:31 unconstrained endpoint(s)" \
      --allow STA-1556 --allow DRT-9890 $(if $(findstring 12_views,$(1)),--allow LPN-0006) \
      --run-record $(or $(2),$(FLOW_DIR)/logs)/$(1).run.json -exit

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR        = $(FLOW_DIR)/synth
SYNTH_NETLIST    = $(SYNTH_DIR)/mfs_synth.v
SYNTH_SDC        = constraints/mfs_func.sdc

INPUTS_synth = tools/synth.tcl $(wildcard tools/grades/$(GRADE).tcl) $(DESIGN_FILE) $(RTL_FILES) \
               constraints/mfs_func.sdc constraints/mfs_common.sdc
INPUTS_ref   = tools/eqcheck_inputs.py $(RTL_FILES)

# Libraries of the equivalence check: every cell that the netlists may hold,
# by absolute path, since the check runs in a folder of its own
EQ_LIBS = $(abspath $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*) \
          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib)

# The grade's RTL is a patched copy, made before its content is summed.
$(FLOW_DIR)/hash/synth.sum $(FLOW_DIR)/hash/ref.sum: $(GRADE_RTL)

# Synthesis is not given the grade's bound on the paths out of reset step 1:
# it sees one gate and no wire on each of them, far inside the bound.
$(SYNTH_NETLIST): $(FLOW_DIR)/hash/synth.sum $(GRADE_KIT)
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	@echo "flow: synthesis"
	@env -u RESET_RESOLUTION PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	  SYNTH_SDC=$(SYNTH_SDC) GRADE=$(GRADE) TMPDIR=/tmp \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(SYNTH_DIR)/synth.log

# The reference and the job of the equivalence check come with synthesis. The
# reference leaves out the scan outputs, which the RTL ties low and the chains
# drive after stitching.
$(SYNTH_DIR)/mfs_ref.v: $(FLOW_DIR)/hash/ref.sum $(GRADE_KIT)
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	@gatesyn ref --top mfs $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --threads $(THREADS) \
	  --findings $(SYNTH_DIR)/mfs_ref.findings -o $@ $(RTL_FILES) > $(SYNTH_DIR)/ref.log 2>&1 || \
	  { tail -20 $(SYNTH_DIR)/ref.log; rm -f $@; exit 1; }
	@python3 tools/eqcheck_inputs.py job $(SYNTH_DIR)/eqcheck.yaml $(THREADS) $(EQ_LIBS)

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/mfs_ref.v

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real build folder with its inputs one level down.
$(FLOW_DIR)/eqcheck.ok: $(FLOW_DIR)/6_place.v $(SYNTH_NETLIST) $(SYNTH_DIR)/mfs_ref.v
	@rm -f $@
	@echo "flow: equivalence of the placed netlist with the RTL"
	@set -e; work=$$(realpath $(FLOW_DIR))/eqcheck; rm -rf $$work; mkdir -p $$work/in; \
	  cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/mfs_ref.v $(SYNTH_DIR)/mfs_ref.v.boxes $$work/in/; \
	  cp $(SYNTH_DIR)/eqcheck.yaml $$work/job.yaml; \
	  python3 tools/eqcheck_inputs.py netlist $(FLOW_DIR)/6_place.v $$work/in/mfs_place.v; \
	  cd $$work && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -30 eqcheck.out; exit 1; }; \
	  tail -1 eqcheck.out
	@touch $@

.PHONY: eqcheck equivalence
eqcheck equivalence: $(FLOW_DIR)/eqcheck.ok

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------

# Every control output must be known once reset has acted, from an unknown
# start; the bench's own check fails the run otherwise.
XCHECK_DIR   = $(FLOW_DIR)/../xcheck
XCHECK_FILES = $(RTL_FILES) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv \
               tb/models/fakeregfile_64x64.sv $(shell cat tb/mfs_tb.f)

.PHONY: xcheck
xcheck: $(GRADE_RTL)
	@mkdir -p $(XCHECK_DIR)
	@echo "sim: four-state reset run"
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	@poppy sim -f $(XCHECK_DIR)/files.f --top mfs_tb --timescale 1ns/1ps --seed 1 \
	  +test=xcheck +period_ns=$(CLK_MC_PERIOD_NS) > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep -q "^BENCH PASS" $(XCHECK_DIR)/xcheck.log || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep -E "dr09_four_state_reset|^BENCH" $(XCHECK_DIR)/xcheck.log

# ------------------------------------------------------------------------------
# Port traces of the grade against the base
# ------------------------------------------------------------------------------

# Every bench run of the grade, at the grade's period, on the base's RTL and
# on the grade's, with scripts/port_trace.sv bound into mfs. Each pair of
# traces must be identical at every clk_mc edge, and each run must pass.
PORTS_DIR         = build/ports
PORTS_DESIGN      = designs/mfs_4800.json
PORTS_PERIOD_NS   = $(shell python3 -c 'import json; print(json.load(open("$(PORTS_DESIGN)"))["clocks"][0]["period_ns"])')
PORTS_BASE_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PORTS_GRADE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PORTS_DESIGN)"))["files"]))')
PORTS_TB_FILES    = tb/models/ICGx1_ASAP7_75t_L.sv \
                    $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
                    scripts/port_trace.sv

# Runs into folder $(1), with the grade's RTL taken from folder $(2); at most
# four simulations at a time
port_runs = rm -rf $(1); mkdir -p $(1); \
  printf '%s\n' $(PORTS_BASE_FILES) $(PORTS_TB_FILES) > $(1)/base.f; \
  printf '%s\n' $(patsubst build/mfs_4800/rtl/%,$(2)/%,$(PORTS_GRADE_FILES)) $(PORTS_TB_FILES) > $(1)/grade.f; \
  python3 scripts/port_trace.py runs $(PORTS_DESIGN) > $(1)/runs.txt || exit 1; \
  xargs -P 4 -L 1 sh -c 'side=$$1; name=$$2; shift 2; \
    poppy sim -f $(1)/$$side.f --top mfs_tb --timescale 1ns/1ps --seed 1 "$$@" +period_ns=$(PORTS_PERIOD_NS) \
      > $(1)/$$name.$$side.log 2>&1; echo $$? > $(1)/$$name.$$side.rc' run < $(1)/runs.txt

.PHONY: grade-ports grade-ports-bad
grade-ports: build/mfs_4800/rtl/patched.ok
	@echo "sim: port traces of the grade against the base, at $(PORTS_PERIOD_NS) ns"
	@$(call port_runs,$(PORTS_DIR)/runs,build/mfs_4800/rtl)
	@python3 scripts/port_trace.py compare $(PORTS_DESIGN) $(PORTS_DIR)/runs

# The grade's RTL with tests/cases/grade_ports_bad.patch, which keeps the bench
# passing; the comparison alone must find the difference.
grade-ports-bad: build/mfs_4800/rtl/patched.ok
	@rm -rf $(PORTS_DIR)/bad
	@mkdir -p $(PORTS_DIR)/bad
	@cp -r build/mfs_4800/rtl $(PORTS_DIR)/bad/rtl
	@patch -s -d $(PORTS_DIR)/bad -p1 < tests/cases/grade_ports_bad.patch || { echo "grade-ports-bad: patch does not apply"; exit 1; }
	@echo "sim: port traces of the grade with tests/cases/grade_ports_bad.patch against the base"
	@$(call port_runs,$(PORTS_DIR)/bad/runs,$(PORTS_DIR)/bad/rtl)
	@python3 scripts/port_trace.py compare $(PORTS_DESIGN) $(PORTS_DIR)/bad/runs > $(PORTS_DIR)/bad/compare.txt; \
	  status=$$?; cat $(PORTS_DIR)/bad/compare.txt; \
	  [ $$status -ne 0 ] && grep -q "^ports: .* differs at edge" $(PORTS_DIR)/bad/compare.txt || \
	  { echo "grade-ports-bad: the comparison passed the broken RTL"; exit 1; }
	@echo "grade-ports-bad: FAIL reported, as it must be"

# A surviving mutant of the grade, rebuilt by its patch in a copy of the
# grade's RTL, against the base: its traces must be identical in every run.
PORTS_MUTANT ?= tests/grade_m14.patch

.PHONY: grade-ports-mutant
grade-ports-mutant: build/mfs_4800/rtl/patched.ok
	@rm -rf $(PORTS_DIR)/mutant
	@mkdir -p $(PORTS_DIR)/mutant
	@cp -r build/mfs_4800/rtl $(PORTS_DIR)/mutant/rtl
	@patch -s -d $(PORTS_DIR)/mutant -p1 < $(PORTS_MUTANT) || { echo "grade-ports-mutant: $(PORTS_MUTANT) does not apply"; exit 1; }
	@echo "sim: port traces of the grade with $(PORTS_MUTANT) against the base"
	@$(call port_runs,$(PORTS_DIR)/mutant/runs,$(PORTS_DIR)/mutant/rtl)
	@python3 scripts/port_trace.py compare $(PORTS_DESIGN) $(PORTS_DIR)/mutant/runs

# ------------------------------------------------------------------------------
# Macro port access counts
# ------------------------------------------------------------------------------

# The workload at the grade's period on the released RTL and on the grade's,
# with every macro port's clocked, enabled and held cycles counted by
# scripts/macro_access.sv, gives the table of expected clock pin power.
ACCESS_DIR    = build/access
ACCESS_TABLE ?= doc/macro_access_4800.rst
ACCESS_BENCH  = tb/models/ICGx1_ASAP7_75t_L.sv \
                $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
                scripts/macro_access.sv
ACCESS_RTL_released = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ACCESS_RTL_grade    = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mfs_4800.json"))["files"]))')

.PHONY: macro-access
macro-access: build/mfs_4800/rtl/patched.ok
	@mkdir -p $(ACCESS_DIR)
	@for rtl in released grade; do \
	  if [ $$rtl = released ]; then files="$(ACCESS_RTL_released)"; else files="$(ACCESS_RTL_grade)"; fi; \
	  printf '%s\n' $$files $(ACCESS_BENCH) > $(ACCESS_DIR)/$$rtl.f; \
	  poppy sim -f $(ACCESS_DIR)/$$rtl.f --top mfs_tb --timescale 1ns/1ps --seed 1 +test=workload +seed=1 \
	    +period_ns=0.833 > $(ACCESS_DIR)/$$rtl.log 2>&1 || { tail -20 $(ACCESS_DIR)/$$rtl.log; exit 1; }; \
	  grep -q "^BENCH PASS" $(ACCESS_DIR)/$$rtl.log || { tail -20 $(ACCESS_DIR)/$$rtl.log; exit 1; }; \
	done
	@python3 scripts/macro_access.py --before $(ACCESS_DIR)/released.log --after $(ACCESS_DIR)/grade.log \
	  --period-ns 0.833 --run $(RUN) > $(ACCESS_TABLE).new
	@mv $(ACCESS_TABLE).new $(ACCESS_TABLE)
	@grep "^Total" $(ACCESS_TABLE)

# A run that ended with errors gives no table.
.PHONY: macro-access-bad
macro-access-bad:
	@! python3 scripts/macro_access.py --before tests/cases/access_bad.txt --after tests/cases/access_bad.txt \
	  --period-ns 0.833 --run bad > /dev/null && echo "macro-access-bad: FAIL reported, as it must be"

# ------------------------------------------------------------------------------
# Bench checks on broken RTL
# ------------------------------------------------------------------------------

# Each tests/cases/bench_*.patch breaks a copy of the RTL, and the run that its
# header names must end in BENCH FAIL with the text that its header expects.
BENCH_CASES_DIR = $(FLOW_DIR)/../bench_cases
BENCH_TB_FILES  = tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv \
                  tb/models/fakeregfile_64x64.sv $(shell cat tb/mfs_tb.f)

.PHONY: bench-cases
bench-cases:
	@for patch in tests/cases/bench_*.patch; do \
	  name=$$(basename $$patch .patch); \
	  dir=$(BENCH_CASES_DIR)/$$name; \
	  args=$$(sed -n 's/^# run: *//p' $$patch); \
	  expect=$$(sed -n 's/^# expect: *//p' $$patch); \
	  [ -n "$$args" ] && [ -n "$$expect" ] || { echo "bench-cases: $$name has no run or expect line"; exit 1; }; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  patch -s -d $$dir -p1 < $$patch || { echo "bench-cases: $$name does not apply"; exit 1; }; \
	  printf "$$dir/%s\n" $(RTL_FILES) > $$dir/files.f; \
	  printf '%s\n' $(BENCH_TB_FILES) >> $$dir/files.f; \
	  poppy sim -f $$dir/files.f --top mfs_tb --timescale 1ns/1ps --seed 1 $$args \
	    +period_ns=$(CLK_MC_PERIOD_NS) > $$dir/sim.log 2>&1; \
	  if grep -q "^BENCH FAIL" $$dir/sim.log && grep -F "BENCH ERROR" $$dir/sim.log | grep -qF -- "$$expect"; then \
	    echo "bench-cases: $$name fails as expected: $$(grep -F "BENCH ERROR" $$dir/sim.log | grep -m1 -F -- "$$expect")"; \
	  else \
	    echo "bench-cases: $$name was not caught (see $$dir/sim.log)"; exit 1; \
	  fi; \
	done
