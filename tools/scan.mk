# ==============================================================================
# scan.mk : scan chain trace and shift simulation with poppy
# ==============================================================================

NETLIST      ?= build/flow/6_place.v
SCAN_DIR     ?= build/scan
SCAN_RUN      = $(SCAN_DIR)/$(basename $(notdir $(NETLIST)))
SCAN_SEED    ?= 1
SCAN_THREADS ?= 3
SCAN_CASES   ?= tests/cases/scan_bad.txt
SCAN_MODELS   = tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv
SCAN_TRACE    = PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_shift.py

# The netlist runs on zero-delay copies of the kit's models, with the chain
# table and the models from the trace folder given as $(1).
SCAN_SIM = poppy sim --top scan_shift_tb --timescale 1ns/1ps -nospecify +incdir+$(1) \
           --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --seed $(SCAN_SEED) +seed=$(SCAN_SEED) \
           scripts/scan_shift_tb.sv $(2) $(1)/cells.v $(SCAN_MODELS)

# ------------------------------------------------------------------------------
# Trace and shift
# ------------------------------------------------------------------------------

.PHONY: scan-sim
scan-sim:
	@rm -rf $(SCAN_RUN)
	@mkdir -p $(SCAN_RUN)
	@echo "scan: chains of $(NETLIST)"
	@$(SCAN_TRACE) trace $(NETLIST) $(SCAN_RUN) $(SCAN_MODELS) > $(SCAN_RUN)/trace.log 2>&1 || \
	  { grep -E "^scan: ([0-9]+ chains|FAULT|trace|FAILED)" $(SCAN_RUN)/trace.log; exit 1; }
	@grep -E "^scan: trace" $(SCAN_RUN)/trace.log
	@echo "scan: shift simulation, seed $(SCAN_SEED)"
	@start=$$(date +%s); \
	  $(call SCAN_SIM,$(SCAN_RUN),$(NETLIST)) > $(SCAN_RUN)/sim.log 2>&1; status=$$?; \
	  $(SCAN_TRACE) report $(SCAN_RUN); reported=$$?; \
	  echo "scan: simulation took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || [ $$reported -ne 0 ]; then \
	    grep -E "ERROR|error" $(SCAN_RUN)/sim.log | head -5; \
	    echo "scan: shift simulation FAILED, see $(SCAN_RUN)/sim.log"; exit 1; fi

# ------------------------------------------------------------------------------
# Shift activity
# ------------------------------------------------------------------------------

# The shift run again, writing the activity of every net from two cycles after
# the longest chain is full, so that no flop toggles from an unknown value.
# 5000 ps is the bench's shift period.
SCAN_ACTIVITY ?= $(SCAN_RUN)/activity.saif

.PHONY: scan-activity
scan-activity:
	@rm -rf $(SCAN_RUN)
	@mkdir -p $(SCAN_RUN)
	@$(SCAN_TRACE) trace $(NETLIST) $(SCAN_RUN) $(SCAN_MODELS) > $(SCAN_RUN)/trace.log 2>&1 || \
	  { grep -E "^scan: ([0-9]+ chains|FAULT|trace|FAILED)" $(SCAN_RUN)/trace.log; exit 1; }
	@longest=$$(sed -n 's/.*CHAIN_LENGTH *\[SCAN_CHAINS\] = .{\(.*\)};/\1/p' $(SCAN_RUN)/scan_chains.svh | tr -d ' ' | tr ',' '\n' | sort -n | tail -1); \
	  test -n "$$longest" || { echo "scan: no chain length in $(SCAN_RUN)/scan_chains.svh"; exit 1; }; \
	  from=$$(( (longest + 2) * 5000 )); \
	  echo "scan: shift activity of $(NETLIST) from $$from ps"; \
	  $(call SCAN_SIM,$(SCAN_RUN),$(NETLIST)) --activity $(SCAN_ACTIVITY) --activity-scope scan_shift_tb.dut \
	    --activity-from $$from > $(SCAN_RUN)/sim.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^SCAN PASS" $(SCAN_RUN)/sim.log || [ ! -s $(SCAN_ACTIVITY) ]; then \
	    echo "scan: shift activity FAILED, see $(SCAN_RUN)/sim.log"; exit 1; fi
	@grep "^SCAN PASS" $(SCAN_RUN)/sim.log

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# Each edited netlist must fail both the trace and the shift against the
# table of the netlist it was made from, or the check proves nothing. A run
# that breaks before its own verdict does not count as caught.
.PHONY: scan-sim-bad
scan-sim-bad:
	@rm -rf $(SCAN_DIR)/bad
	@mkdir -p $(SCAN_DIR)/bad
	@echo "scan: bad cases of $(SCAN_CASES) on $(NETLIST), each expected to fail"
	@$(SCAN_TRACE) bad $(SCAN_CASES) $(NETLIST) $(SCAN_DIR)/bad $(SCAN_MODELS) > $(SCAN_DIR)/bad/cases.log 2>&1 || \
	  { tail -20 $(SCAN_DIR)/bad/cases.log; exit 1; }
	@grep -E "^scan: bad case" $(SCAN_DIR)/bad/cases.log
	@caught=0; missed=0; \
	  for netlist in $(SCAN_DIR)/bad/cases/*.v; do \
	    case=$$(basename $$netlist .v); \
	    $(SCAN_TRACE) trace $$netlist $(SCAN_DIR)/bad/cases/$$case $(SCAN_MODELS) > $(SCAN_DIR)/bad/cases/$$case.trace.log 2>&1; \
	    if grep -q "^scan: trace FAILED" $(SCAN_DIR)/bad/cases/$$case.trace.log; then trace="failed"; \
	      elif grep -q "^scan: trace passed" $(SCAN_DIR)/bad/cases/$$case.trace.log; then trace="passed"; else trace="broke"; fi; \
	    $(call SCAN_SIM,$(SCAN_DIR)/bad,$$netlist) > $(SCAN_DIR)/bad/cases/$$case.sim.log 2>&1; \
	    if grep -q "SCAN FAIL" $(SCAN_DIR)/bad/cases/$$case.sim.log; then sim="failed"; \
	      elif grep -q "^SCAN PASS" $(SCAN_DIR)/bad/cases/$$case.sim.log; then sim="passed"; else sim="broke"; fi; \
	    echo "scan: case $$case: trace $$trace, simulation $$sim"; \
	    grep -E "FAULT" $(SCAN_DIR)/bad/cases/$$case.trace.log | head -2; \
	    grep -E "^SCAN.*FAIL" $(SCAN_DIR)/bad/cases/$$case.sim.log | head -3; \
	    if [ $$trace = failed ] && [ $$sim = failed ]; then caught=$$((caught + 1)); else missed=$$((missed + 1)); fi; \
	  done; \
	  echo "scan: $$caught bad cases caught, $$missed missed"; \
	  [ $$missed -eq 0 ] && [ $$caught -gt 0 ]
