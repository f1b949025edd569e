# ==============================================================================
# power.mk : power table by corner and mode
# ==============================================================================

POWER_CONFIG  ?= signoff/mfs_power_table.toml
POWER_CASES   ?= SS_func TT_func FF_func
POWER_THREADS ?= 1
POWER_TABLE   ?= doc/power_table.rst
POWER_DIR     ?= build/signoff
RUN           ?=

# ------------------------------------------------------------------------------
# Sign-off power runs
# ------------------------------------------------------------------------------

# One run of the power check for each corner and mode, all side by side, each
# with its own output folder; its console output stays beside that folder,
# since a run empties its folder first.
POWER_CORNER = $(word 1,$(subst _, ,$*))
POWER_MODE   = $(word 2,$(subst _, ,$*))

.PHONY: power-runs
power-runs: $(addprefix power-run-,$(POWER_CASES))

power-run-%:
	@mkdir -p $(POWER_DIR)
	@echo "power: $(POWER_CORNER) $(POWER_MODE) on $(FLOW_DIR)"
	@$(SIGNOFF) run $(POWER_CONFIG) --only power -D flow=$(FLOW_DIR) -D corner=$(POWER_CORNER) -D mode=$(POWER_MODE) \
	  --out $(POWER_DIR)/power_$* -j $(POWER_THREADS) > $(POWER_DIR)/power_$*.log 2>&1; status=$$?; \
	  tail -3 $(POWER_DIR)/power_$*.log; exit $$status

# ------------------------------------------------------------------------------
# Shift power
# ------------------------------------------------------------------------------

# The workload never shifts the chains, so shift power comes from the scan shift
# simulation of the final netlist, on the sign-off's TT parasitics.
SHIFT_SCAN_DIR ?= build/scan/power
SHIFT_RUN      = $(SHIFT_SCAN_DIR)/mfs_final
SHIFT_REPORT   = $(SHIFT_RUN)/shift_power.tsv
SHIFT_SPEF    ?= $(POWER_DIR)/power_TT_func/parasitics/TT.spef

.PHONY: shift-power
shift-power:
	@$(MAKE) --no-print-directory scan-activity NETLIST=$(FLOW_DIR)/final/mfs_final.v SCAN_DIR=$(SHIFT_SCAN_DIR) \
	  SCAN_THREADS=2
	@SHIFT_NETLIST=$(FLOW_DIR)/final/mfs_final.v SHIFT_SPEF=$(SHIFT_SPEF) SHIFT_ACTIVITY=$(SHIFT_RUN)/activity.saif \
	  SHIFT_REPORT=$(SHIFT_REPORT) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/shift_power.tcl > $(SHIFT_RUN)/shift_power.log 2>&1; \
	  status=$$?; grep "^shift power" $(SHIFT_RUN)/shift_power.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^shift power: written" $(SHIFT_RUN)/shift_power.log; then \
	    echo "power: shift power FAILED, see $(SHIFT_RUN)/shift_power.log"; exit 1; fi

# Activity written under another scope must leave the nets unannotated and
# stop the estimate.
SHIFT_BAD_CASE = tests/cases/power_bad/shift_scope.saif

.PHONY: shift-power-bad
shift-power-bad:
	@mkdir -p $(SHIFT_SCAN_DIR)/bad
	@if SHIFT_NETLIST=$(FLOW_DIR)/final/mfs_final.v SHIFT_SPEF=$(SHIFT_SPEF) SHIFT_ACTIVITY=$(SHIFT_BAD_CASE) \
	  SHIFT_REPORT=$(SHIFT_SCAN_DIR)/bad/shift_power.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/shift_power.tcl > $(SHIFT_SCAN_DIR)/bad/shift_power.log 2>&1; then \
	  echo "power: the bad case $(SHIFT_BAD_CASE) passed"; exit 1; fi
	@grep "^shift power: FAILED, .* nets annotated" $(SHIFT_SCAN_DIR)/bad/shift_power.log || \
	  { tail -3 $(SHIFT_SCAN_DIR)/bad/shift_power.log; echo "power: the bad case broke the estimate"; exit 1; }

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# Every run goes on, so that each case's verdict reaches the table, and the
# target fails afterwards if any run failed.
.PHONY: power-table power-table-update power-table-bad
power-table:
	@test -n "$(RUN)" || { echo "power: name the run, as in make power-table RUN=r16"; exit 1; }
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k -j $(words $(POWER_CASES)) power-runs; status=$$?; \
	  echo "power: sign-off runs took $$(( $$(date +%s) - start )) s"; \
	  $(MAKE) --no-print-directory shift-power || status=1; \
	  $(MAKE) --no-print-directory power-table-update RUN=$(RUN) || exit 1; exit $$status

power-table-update:
	@test -n "$(RUN)" || { echo "power: name the run, as in make power-table RUN=r16"; exit 1; }
	@python3 scripts/power_table.py --run $(RUN) --out $(POWER_TABLE) --shift $(SHIFT_REPORT) $(POWER_TABLE_SPLIT) \
	  $(addprefix $(POWER_DIR)/power_,$(POWER_CASES))

# A report without a power check, one without figures and one that cannot be
# read must each stop the table.
power-table-bad:
	@for case in tests/cases/power_bad/*/; do \
	  said=$$(python3 scripts/power_table.py --run bad --out $(POWER_DIR)/power_table_bad.rst $$case 2>&1) && \
	    { echo "power: the bad case $$case passed"; exit 1; }; \
	  echo "$$said" | grep "^power table: FAILED" || { echo "$$said" | tail -3; echo "power: $$case broke the table"; exit 1; }; \
	done
	@echo "power: every bad case stopped the table"
