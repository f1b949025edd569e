# ==============================================================================
# final.mk : layout target and clock tree checks
# ==============================================================================

FLOW_DIR     ?= build/flow
CHECKS_DIR   ?= build/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FINAL_DEF    ?= $(FLOW_DIR)/final/mfs_final.def
PLACED_DEF   ?= $(FLOW_DIR)/6_place.def
CLOCK_DEF    ?= $(FLOW_DIR)/7_cts.def
CLOCK_SPEF   ?=

CHECKS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR)
SIGNOFF_DIR ?= build/signoff/mfs

# ------------------------------------------------------------------------------
# Layout targets
# ------------------------------------------------------------------------------

FINAL_CHECK = $(CHECKS_ENV) FINAL_DEF=$(FINAL_DEF) REFERENCE_DEF=$(PLACED_DEF) \
              openroad -no_init -no_splash -threads 1 -exit scripts/check_final.tcl

# Each check of the bad case must fail, or the check proves nothing.
FINAL_BAD_CHECKS = slvt tracks layers pins macros

.PHONY: final-check final-check-bad
final-check:
	@mkdir -p $(CHECKS_DIR)
	@echo "checks: layout targets of $(FINAL_DEF)"
	@$(FINAL_CHECK) > $(CHECKS_DIR)/final.log 2>&1; status=$$?; \
	  grep -E "^(check [a-z]+:|  |die_area)" $(CHECKS_DIR)/final.log; tail -1 $(CHECKS_DIR)/final.log; exit $$status

final-check-bad:
	@mkdir -p $(CHECKS_DIR)
	@echo "checks: layout targets on tests/cases/final_bad.tcl, expected to fail"
	@if CHECK_CASE=tests/cases/final_bad.tcl $(FINAL_CHECK) > $(CHECKS_DIR)/final_bad.log 2>&1; then \
	  echo "checks: the bad case passed"; exit 1; fi
	@grep -E "FAIL$$" $(CHECKS_DIR)/final_bad.log
	@for check in $(FINAL_BAD_CHECKS); do \
	  grep -qE "^check $$check: .* FAIL$$" $(CHECKS_DIR)/final_bad.log || \
	    { echo "checks: the $$check check missed the bad case"; exit 1; }; done
	@echo "checks: every check caught the bad case"

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Three corners run side by side, one thread each.
CLOCK_CHECK = $(CHECKS_ENV) CLOCK_DEF=$(CLOCK_DEF) \
              openroad -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl

.PHONY: clock-report clock-report-bad
clock-report:
	@mkdir -p $(CHECKS_DIR)
	@echo "checks: clock tree of $(CLOCK_DEF)"
	@CHECKS_DIR=$(CHECKS_DIR) CLOCK_SPEF=$(CLOCK_SPEF) $(CLOCK_CHECK)

# The bad case always takes estimated parasitics, as the nets it changes are in
# no extracted file.
clock-report-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@echo "checks: clock tree on tests/cases/clock_bad.tcl, expected to fail"
	@if CHECKS_DIR=$(CHECKS_DIR)/bad CLOCK_SPEF= CLOCK_CASE=tests/cases/clock_bad.tcl $(CLOCK_CHECK) \
	  > $(CHECKS_DIR)/bad/clock_report.log 2>&1; then \
	  echo "checks: the bad case passed"; exit 1; fi
	@for mark in " SLEW " " MACRO"; do grep -E "$$mark" $(CHECKS_DIR)/bad/clock_report.txt || \
	  { tail -5 $(CHECKS_DIR)/bad/clock_report.log; echo "checks: the bad case failed without$$mark"; exit 1; }; done
	@echo "checks: the clock report caught the bad case"

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

.PHONY: hold-count
hold-count:
	@mkdir -p $(CHECKS_DIR)
	@FINAL_DEF=$(FINAL_DEF) HOLD_REPORT=$(CHECKS_DIR)/hold_count.txt $(CHECKS_ENV) \
	  openroad -no_init -no_splash -exit scripts/hold_count.tcl > $(CHECKS_DIR)/hold_count.log 2>&1 || \
	  { tail -5 $(CHECKS_DIR)/hold_count.log; exit 1; }
	@grep "^hold_count" $(CHECKS_DIR)/hold_count.log

# ------------------------------------------------------------------------------
# IR feed points
# ------------------------------------------------------------------------------

# The committed feed points must be those of the final DEF: the worst bump
# offset is found again and compared.
IR_SOURCES ?= signoff/mfs_power.toml

.PHONY: ir-sources ir-sources-update
ir-sources:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/ir_sources.py $(FINAL_DEF) $(CHECKS_DIR)/$(notdir $(IR_SOURCES))
	@diff -q $(IR_SOURCES) $(CHECKS_DIR)/$(notdir $(IR_SOURCES)) > /dev/null || \
	  { echo "checks: $(IR_SOURCES) is not that of $(FINAL_DEF): make ir-sources-update"; exit 1; }
	@echo "checks: $(IR_SOURCES) holds the feed points of $(FINAL_DEF)"

ir-sources-update:
	@python3 scripts/ir_sources.py $(FINAL_DEF) $(IR_SOURCES)

# ------------------------------------------------------------------------------
# Port slack
# ------------------------------------------------------------------------------

# Worst slack by edge, setup at SS and hold at FF, on sign-off's parasitics.
PORT_CHECK = $(CHECKS_ENV) PORT_DEF=$(FINAL_DEF) openroad -no_init -no_splash -threads 1 -exit scripts/port_slack.tcl

.PHONY: port-slack
port-slack:
	@mkdir -p $(CHECKS_DIR)
	@PORT_CORNER=SS PORT_PATH=max PORT_SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef $(PORT_CHECK) \
	  > $(CHECKS_DIR)/port_slack_SS.log 2>&1 & \
	PORT_CORNER=FF PORT_PATH=min PORT_SPEF=$(SIGNOFF_DIR)/parasitics/FF.spef $(PORT_CHECK) \
	  > $(CHECKS_DIR)/port_slack_FF.log 2>&1; fast=$$?; wait $$!; slow=$$?; \
	  grep -h "^port_slack" $(CHECKS_DIR)/port_slack_SS.log $(CHECKS_DIR)/port_slack_FF.log; \
	  [ $$slow -eq 0 ] && [ $$fast -eq 0 ]

# ------------------------------------------------------------------------------
# Reset step paths
# ------------------------------------------------------------------------------

# Slack of the paths into and out of reset step 1 at SS, and the failure rate
# of that single flop at the resolution time that the least slack leaves.
STEP_SPEF   ?= $(SIGNOFF_DIR)/parasitics/SS.spef
STEP_TIMING ?= $(SIGNOFF_DIR)/timing/func/SS/sta.tsv
RESET_RATE  ?= 1

# Setup at SS and hold at FF of each macro clock gate's enable, on the
# sign-off's parasitics; a check with no path, or one that fails, fails.
GATE_CHECK = $(CHECKS_ENV) GATE_DEF=$(FINAL_DEF) openroad -no_init -no_splash -threads 1 -exit scripts/gate_enables.tcl

.PHONY: gate-enables
gate-enables:
	@mkdir -p $(CHECKS_DIR)
	@GATE_CORNER=SS GATE_SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef $(GATE_CHECK) > $(CHECKS_DIR)/gate_enables_SS.log 2>&1 & \
	GATE_CORNER=FF GATE_SPEF=$(SIGNOFF_DIR)/parasitics/FF.spef $(GATE_CHECK) > $(CHECKS_DIR)/gate_enables_FF.log 2>&1; \
	  fast=$$?; wait $$!; slow=$$?; [ $$slow -eq 0 ] && [ $$fast -eq 0 ] || { echo "gate_enables: a run failed"; exit 1; }
	@python3 scripts/gate_enables.py $(CHECKS_DIR)/gate_enables_SS.log $(CHECKS_DIR)/gate_enables_FF.log

# An enable that misses its setup must fail the table.
.PHONY: gate-enables-bad
gate-enables-bad:
	@! python3 scripts/gate_enables.py tests/cases/gate_enables_bad.txt tests/cases/gate_enables_bad.txt && \
	  echo "gate-enables-bad: FAIL reported, as it must be"

# The failure rate of all six instances must reach 1,000 years; a path held
# by a maximum delay gets the period less the bound beside its slack.
STEP_PATHS = FINAL_DEF=$(FINAL_DEF) STEP_SPEF=$(STEP_SPEF) $(CHECKS_ENV) \
             openroad -no_init -no_splash -threads 4 -exit scripts/step_paths.tcl
RESET_MTBF = python3 scripts/reset_mtbf.py --timing $(STEP_TIMING) --spef $(STEP_SPEF) \
             --kit $(PLATFORM_DIR)/lib/NLDM --rate $(RESET_RATE)

.PHONY: reset-mtbf reset-mtbf-bad reset-mtbf-readings
reset-mtbf:
	@mkdir -p $(CHECKS_DIR)
	@STEP_REPORT=$(CHECKS_DIR)/step_paths.tsv $(STEP_PATHS) > $(CHECKS_DIR)/step_paths.log 2>&1 || \
	  { tail -5 $(CHECKS_DIR)/step_paths.log; exit 1; }
	@grep "^step paths" $(CHECKS_DIR)/step_paths.log
	@$(RESET_MTBF) --paths $(CHECKS_DIR)/step_paths.tsv

# A path that misses its bound must fail, however its slack reads.
reset-mtbf-bad:
	@! $(RESET_MTBF) --paths tests/cases/step_paths_bad.tsv && echo "reset-mtbf-bad: FAIL reported, as it must be"

# The resolution time under the bound against the setup slack of the same
# paths timed without it, on one layout; each bound read 30 ps long must fail.
reset-mtbf-readings: reset-mtbf
	@STEP_REPORT=$(CHECKS_DIR)/step_paths_free.tsv RESET_RESOLUTION= $(STEP_PATHS) \
	  > $(CHECKS_DIR)/step_paths_free.log 2>&1 || { tail -5 $(CHECKS_DIR)/step_paths_free.log; exit 1; }
	@python3 scripts/step_readings.py $(CHECKS_DIR)/step_paths.tsv $(CHECKS_DIR)/step_paths_free.tsv $(CLK_MC_PERIOD)
	@awk -F '\t' -v OFS='\t' '$$1 == "from_step_one" { $$6 += 30 } 1' $(CHECKS_DIR)/step_paths.tsv \
	  > $(CHECKS_DIR)/step_paths_bad.tsv
	@! python3 scripts/step_readings.py $(CHECKS_DIR)/step_paths_bad.tsv $(CHECKS_DIR)/step_paths_free.tsv \
	  $(CLK_MC_PERIOD) > $(CHECKS_DIR)/step_readings_bad.log 2>&1 && \
	  echo "reset-mtbf-readings: a bound read 30 ps long reported FAIL, as it must"
