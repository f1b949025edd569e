# ==============================================================================
# kit.mk : kit update, banned instances and timing at new capacitance
# ==============================================================================

KIT_DIR      ?= build/kit
KIT_SOURCE   ?= $(FLOW_HOME)/platforms/asap7
KIT_THREADS  ?= 4
KIT_DEF      ?= $(firstword $(wildcard $(FLOW_DIR)/final/mfs_final.def) $(FLOW_DIR)/6_place.def)
KIT_REPORTS   = $(KIT_DIR)/reports

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

# As in the flow, a hash file is rewritten only when the sums differ, so a
# step reruns when the content of its inputs changes, not their dates.
$(KIT_DIR)/hash/%.sum: KIT_FORCE
	@mkdir -p $(@D)
	@sha256sum $(KIT_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: KIT_FORCE
KIT_FORCE:

KIT_INPUTS_update = scripts/kit_update.py $(sort $(shell find -L $(KIT_SOURCE) -type f))
KIT_INPUTS_timing = flow/kit_timing.tcl flow/load.tcl flow/checks.tcl flow/settings/common.tcl \
                    constraints/mfs_func.sdc constraints/mfs_common.sdc $(KIT_DEF)

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------

$(KIT_DIR)/kit.ok: $(KIT_DIR)/hash/update.sum
	@rm -f $@
	@echo "kit: update of $(KIT_SOURCE) into $(KIT_DIR)/asap7"
	@python3 scripts/kit_update.py --source $(KIT_SOURCE) --out $(KIT_DIR) --jobs $(KIT_THREADS) \
	  > $(KIT_DIR)/update.log 2>&1 || { grep -E "^(FAIL|kit: update)" $(KIT_DIR)/update.log; exit 1; }
	@grep -E "^kit: (liberty [A-Z]+ |lef [A-Z]+|setRC|rcx|[0-9]+ files|updated)" $(KIT_DIR)/update.log
	@touch $@

.PHONY: kit-update
kit-update: $(KIT_DIR)/kit.ok

# The bad kit must fail on each of its faults, or the update proves nothing.
KIT_BAD_FAULTS = "family AO333 matched no cell" "no capacitance for M7" "cannot parse 'Metal 3 OVR 2'"

.PHONY: kit-update-bad
kit-update-bad:
	@echo "kit: update of the kit from tests/cases/kit_bad.py, expected to fail"
	@rm -rf $(KIT_DIR)/bad
	@python3 tests/cases/kit_bad.py $(KIT_SOURCE) $(KIT_DIR)/bad/source
	@if python3 scripts/kit_update.py --source $(KIT_DIR)/bad/source --out $(KIT_DIR)/bad --jobs $(KIT_THREADS) \
	  > $(KIT_DIR)/bad/update.log 2>&1; then echo "kit: the bad kit passed the update"; exit 1; fi
	@grep -E "^FAIL" $(KIT_DIR)/bad/update.log
	@for fault in $(KIT_BAD_FAULTS); do \
	  grep -q "$$fault" $(KIT_DIR)/bad/update.log || { echo "kit: fault not caught: $$fault"; exit 1; }; \
	done
	@echo "kit: the update caught every fault of the bad kit"

# ------------------------------------------------------------------------------
# Banned instances
# ------------------------------------------------------------------------------

KIT_BANNED_LIST = python3 scripts/kit_banned.py --cells $(KIT_DIR)/cells.txt --def $(KIT_DEF) \
                  --report $(KIT_REPORTS)/banned_instances.txt

# kit-banned lists them, and kit-banned-none also fails while any remains.
.PHONY: kit-banned kit-banned-none
kit-banned: $(KIT_DIR)/kit.ok
	@mkdir -p $(KIT_REPORTS)
	@$(KIT_BANNED_LIST)

kit-banned-none: $(KIT_DIR)/kit.ok
	@mkdir -p $(KIT_REPORTS)
	@$(KIT_BANNED_LIST) --none

# ------------------------------------------------------------------------------
# Timing at the old and new capacitance
# ------------------------------------------------------------------------------

KIT_TIMING_ENV = PLATFORM_DIR=$(KIT_DIR)/asap7 KIT_SOURCE=$(KIT_SOURCE) KIT_BANNED=$(KIT_DIR)/banned \
                 KIT_DEF=$(KIT_DEF) KIT_REPORTS=$(KIT_REPORTS) FLOW_DIR=$(KIT_DIR) THREADS=$(KIT_THREADS)

$(KIT_REPORTS)/timing_%.summary: $(KIT_DIR)/kit.ok $(KIT_DIR)/hash/timing.sum
	@mkdir -p $(@D) $(KIT_DIR)/logs
	@rm -f $@
	@echo "kit: timing of $(KIT_DEF) at the $* capacitance"
	@KIT_RC=$* $(KIT_TIMING_ENV) openroad -no_init -no_splash -threads $(KIT_THREADS) -exit flow/kit_timing.tcl \
	  > $(KIT_DIR)/logs/timing_$*.log 2>&1 || { tail -20 $(KIT_DIR)/logs/timing_$*.log; exit 1; }
	@test -s $@ || { echo "kit: no summary in $@"; exit 1; }

# Both runs write the macros' corner copies into one folder, so they run in turn.
$(KIT_REPORTS)/timing_new.summary: | $(KIT_REPORTS)/timing_old.summary

.PHONY: kit-timing
kit-timing: $(KIT_REPORTS)/timing_old.summary $(KIT_REPORTS)/timing_new.summary
	@echo "kit: $(KIT_DEF), figures in ps           old        new"
	@paste $^ | awk '{ printf "kit-timing: %-20s %10s %10s\n", $$1, $$2, $$4 }'
