# ==============================================================================
# tools.mk : gatesyn, laypnr and eqcheck for the mfs flow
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

# Libraries of the equivalence check: every cell that the netlists may hold
EQ_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*) \
          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

$(SYNTH_NETLIST): $(FLOW_DIR)/hash/synth.sum $(GRADE_KIT)
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	@echo "flow: synthesis"
	@PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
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
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@echo "sim: four-state reset run"
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	@poppy sim -f $(XCHECK_DIR)/files.f --top mfs_tb --timescale 1ns/1ps --seed 1 \
	  +test=xcheck +period_ns=$(CLK_MC_PERIOD_NS) > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep -q "^BENCH PASS" $(XCHECK_DIR)/xcheck.log || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep -E "dr09_four_state_reset|^BENCH" $(XCHECK_DIR)/xcheck.log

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
