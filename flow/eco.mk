# ==============================================================================
# eco.mk : kit-update ECO stages on the routed base, checks and views
# ==============================================================================

ECO_DIR      ?= build/eco
ECO_KIT      ?= $(KIT_DIR)
ECO_PLATFORM  = $(ECO_KIT)/asap7
ECO_FINAL     = $(ECO_DIR)/final

# The base is the base flow's own output, so that a clean build makes the
# base first and the ECO on it.
ECO_ENV = PLATFORM_DIR=$(ECO_PLATFORM) THREADS=$(THREADS) FLOW_DIR=$(ECO_DIR) ECO_BASE=$(FLOW_DIR) \
          ECO_KIT=$(ECO_KIT)

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

$(ECO_DIR)/hash/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) $(wildcard $(FLOW_HOOKS_DIR)/$*.tcl) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO_COMMON = flow/eco_common.tcl flow/edit.tcl $(FLOW_COMMON) flow/settings/place.tcl flow/settings/route.tcl \
             flow/settings/eco.tcl $(SDC_FILES)

INPUTS_eco_1_swap   = $(ECO_COMMON) flow/eco_1_swap.tcl
INPUTS_eco_2_repair = $(ECO_COMMON) flow/eco_2_repair.tcl
INPUTS_eco_3_slew   = $(INPUTS_10_slew)
INPUTS_eco_4_drive  = $(INPUTS_10_drive)
INPUTS_eco_5_final  = $(ECO_COMMON) flow/eco_5_final.tcl

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

define eco_stage
$(ECO_DIR)/$(1).odb: $(2) $(ECO_DIR)/hash/$(1).sum
	@mkdir -p $(ECO_DIR)/logs
	@rm -f $$@
	@echo "eco: $(1)"
	@$(ECO_ENV) $(call PNR,$(1),$(ECO_DIR)/logs) flow/$(1).tcl > $(ECO_DIR)/logs/$(1).log 2>&1 || \
	  { tail -20 $(ECO_DIR)/logs/$(1).log; echo "eco: $(1) failed, see $(ECO_DIR)/logs/$(1).log"; exit 1; }
	@grep -E "^eco: " $(ECO_DIR)/logs/$(1).log || true
endef

$(eval $(call eco_stage,eco_1_swap,$(FLOW_DIR)/11_final.odb $(ECO_KIT)/kit.ok))
$(eval $(call eco_stage,eco_2_repair,$(ECO_DIR)/eco_1_swap.odb))
$(eval $(call eco_stage,eco_5_final,$(ECO_DIR)/eco_4_drive.odb))

# The slew stage reads the repaired design's DEF in OpenROAD's timer, whose
# wire slew is the sign-off timer's.
$(ECO_DIR)/eco_3_slew.txt: $(ECO_DIR)/eco_2_repair.odb $(ECO_DIR)/hash/eco_3_slew.sum
	@rm -f $@
	@echo "eco: eco_3_slew"
	@$(ECO_ENV) SLEW_DEF=$(ECO_DIR)/eco_2_repair.def SLEW_SPEF=$(ECO_DIR)/eco_repair_after.spef SLEW_LIST=$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/slew.tcl \
	  > $(ECO_DIR)/logs/eco_3_slew.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/logs/eco_3_slew.log; echo "eco: eco_3_slew failed, see $(ECO_DIR)/logs/eco_3_slew.log"; exit 1; }
	@grep -E "^slew: " $(ECO_DIR)/logs/eco_3_slew.log

$(ECO_DIR)/eco_4_drive.odb: $(ECO_DIR)/eco_3_slew.txt $(ECO_DIR)/eco_2_repair.odb $(ECO_DIR)/hash/eco_4_drive.sum
	@rm -f $@
	@echo "eco: eco_4_drive"
	@$(ECO_ENV) DRIVE_DB=$(ECO_DIR)/eco_2_repair.odb DRIVE_LIST=$(ECO_DIR)/eco_3_slew.txt DRIVE_STAGE=eco_4_drive \
	  $(call PNR,eco_4_drive,$(ECO_DIR)/logs) flow/drive.tcl > $(ECO_DIR)/logs/eco_4_drive.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/logs/eco_4_drive.log; echo "eco: eco_4_drive failed, see $(ECO_DIR)/logs/eco_4_drive.log"; exit 1; }
	@grep -E "^(eco|drive): " $(ECO_DIR)/logs/eco_4_drive.log

$(ECO_FINAL)/mfs_eco.def $(ECO_FINAL)/mfs_eco.v $(ECO_FINAL)/mfs_eco.spef: $(ECO_DIR)/eco_5_final.odb

$(ECO_FINAL)/mfs_eco.gds: $(ECO_FINAL)/mfs_eco.def flow/gds.py
	@echo "eco: GDS"
	@PLATFORM_DIR=$(ECO_PLATFORM) $(PYTHON_EXE) flow/gds.py $< $@ > $(ECO_DIR)/logs/gds.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_DIR)/logs/gds.log

.PHONY: eco-swap eco-repair eco-slew eco-drive eco-final eco-gds
eco-swap:   $(ECO_DIR)/eco_1_swap.odb
eco-repair: $(ECO_DIR)/eco_2_repair.odb
eco-slew:   $(ECO_DIR)/eco_3_slew.txt
eco-drive:  $(ECO_DIR)/eco_4_drive.odb
eco-final:  $(ECO_DIR)/eco_5_final.odb
eco-gds:    $(ECO_FINAL)/mfs_eco.gds

# ------------------------------------------------------------------------------
# ECO checks
# ------------------------------------------------------------------------------

ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_FLAVOURS   = L R SL
ECO_LEFS       = $(foreach vt,$(ECO_FLAVOURS),$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
                   $(ECO_KIT)/banned/lef/asap7sc7p5t_28_$(vt)_1x_220121a_banned.lef) \
                 $(ECO_PLATFORM)/lef/fakeram_256x128.lef $(ECO_PLATFORM)/lef/fakeregfile_64x64.lef
ECO_CHECK      = python3 scripts/eco_check.py --lef $(ECO_LEFS) --cells $(ECO_KIT)/cells.txt \
                 --base $(FLOW_DIR)/final/mfs_final.def

# (a) no banned cell, (b) outline, pins and macros as in the base, (c) at most
# 5% of the other cells changed
.PHONY: eco-banned eco-frozen eco-changes
eco-banned:
	@$(ECO_CHECK) banned --eco $(ECO_FINAL)/mfs_eco.def --netlist $(ECO_FINAL)/mfs_eco.v

eco-frozen:
	@$(ECO_CHECK) frozen --eco $(ECO_FINAL)/mfs_eco.def

eco-changes:
	@$(ECO_CHECK) changes --eco $(ECO_FINAL)/mfs_eco.def

# Each check must fail on the bad copy, for its own reason.
ECO_BAD_LINES = "check banned: DEF FAIL" "check banned: netlist FAIL" "check frozen: outline.* FAIL" \
                "check frozen: pins.* FAIL" "check frozen: macros.* FAIL" "check changes: .* FAIL"

.PHONY: eco-check-bad
eco-check-bad:
	@rm -rf $(ECO_DIR)/bad
	@mkdir -p $(ECO_DIR)/bad
	@echo "eco: checks on the bad copy from tests/cases/eco_bad.py, expected to fail"
	@python3 tests/cases/eco_bad.py $(ECO_FINAL)/mfs_eco.def $(ECO_FINAL)/mfs_eco.v \
	  $(ECO_DIR)/bad/mfs_eco.def $(ECO_DIR)/bad/mfs_eco.v
	@for check in banned frozen changes; do \
	  if $(ECO_CHECK) $$check --eco $(ECO_DIR)/bad/mfs_eco.def --netlist $(ECO_DIR)/bad/mfs_eco.v \
	    > $(ECO_DIR)/bad/$$check.log 2>&1; then echo "eco: the bad copy passed eco-$$check"; exit 1; fi; \
	done
	@cat $(ECO_DIR)/bad/*.log | grep -E "FAIL$$"
	@for line in $(ECO_BAD_LINES); do \
	  cat $(ECO_DIR)/bad/*.log | grep -qE "^$$line$$" || { echo "eco: not caught: $$line"; exit 1; }; \
	done
	@echo "eco: every check caught the bad copy"

# ------------------------------------------------------------------------------
# Targets of the base on the ECO
# ------------------------------------------------------------------------------

# The project's own checks, pointed at the ECO's outputs and the updated kit
ECO_POINT = PLATFORM_DIR=$(ECO_PLATFORM) FINAL_DEF=$(ECO_FINAL)/mfs_eco.def CHECKS_DIR=$(ECO_CHECKS_DIR)

.PHONY: eco-final-check eco-clock-report eco-hold-count eco-ir-sources eco-scan-sim
# The base's placement, its reference for pins and macros, holds banned cells,
# so this check reads the installed kit's LEF, whose cells have the same
# shapes and pins as the updated one's.
eco-final-check:
	@$(MAKE) --no-print-directory final-check $(ECO_POINT) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PLACED_DEF=$(FLOW_DIR)/6_place.def

eco-clock-report:
	@$(MAKE) --no-print-directory clock-report $(ECO_POINT) CLOCK_DEF=$(ECO_FINAL)/mfs_eco.def \
	  CLOCK_SPEF=$(ECO_FINAL)/mfs_eco.spef

eco-hold-count:
	@$(MAKE) --no-print-directory hold-count $(ECO_POINT)

eco-ir-sources:
	@$(MAKE) --no-print-directory ir-sources $(ECO_POINT)

eco-scan-sim:
	@$(MAKE) --no-print-directory scan-sim PLATFORM_DIR=$(ECO_PLATFORM) NETLIST=$(ECO_FINAL)/mfs_eco.v \
	  SCAN_DIR=$(ECO_DIR)/scan

# On the ECO's sign-off timing and parasitics, once its sign-off has run
.PHONY: eco-reset-mtbf
eco-reset-mtbf:
	@$(MAKE) --no-print-directory reset-mtbf $(ECO_POINT) SIGNOFF_DIR=build/signoff/mfs_eco

.PHONY: eco-checks
eco-checks: eco-banned eco-frozen eco-changes eco-final-check eco-clock-report eco-hold-count eco-ir-sources \
            eco-scan-sim

# ------------------------------------------------------------------------------
# Specification table of the cell map
# ------------------------------------------------------------------------------

.PHONY: eco-table
eco-table:
	@tclsh scripts/eco_table.tcl doc/eco_table.rst

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# As for the base (flow/flow.mk), from the ECO's database and the updated kit
ECO_HANDOFF  = $(ECO_DIR)/views/handoff
ECO_VIEW_ENV = $(ECO_ENV) VIEW_DB=$(ECO_DIR)/eco_5_final.odb VIEW_DIR=$(ECO_HANDOFF)

$(ECO_HANDOFF)/mfs_%.lib: $(ECO_DIR)/eco_5_final.odb flow/12_views.tcl flow/checks.tcl $(SDC_FILES)
	@mkdir -p $(@D) $(ECO_DIR)/logs
	@echo "eco: views at $*"
	@VIEW_CORNER=$* $(ECO_VIEW_ENV) $(call PNR,12_views_$*,$(ECO_DIR)/logs) flow/12_views.tcl \
	  > $(ECO_DIR)/logs/12_views_$*.log 2>&1 || { tail -20 $(ECO_DIR)/logs/12_views_$*.log; exit 1; }

$(ECO_HANDOFF)/mfs_%.spef: $(ECO_HANDOFF)/mfs_%.lib ;
$(ECO_HANDOFF)/mfs.lef $(ECO_HANDOFF)/mfs_func.sdc: $(ECO_HANDOFF)/mfs_TT.lib ;

$(ECO_HANDOFF)/mfs_shift.sdc: $(ECO_DIR)/eco_5_final.odb flow/12_views.tcl $(SDC_FILES)
	@mkdir -p $(@D) $(ECO_DIR)/logs
	@echo "eco: shift mode constraints"
	@VIEW_CORNER=TT VIEW_MODE=shift $(ECO_VIEW_ENV) $(call PNR,12_views_shift,$(ECO_DIR)/logs) flow/12_views.tcl \
	  > $(ECO_DIR)/logs/12_views_shift.log 2>&1 || { tail -20 $(ECO_DIR)/logs/12_views_shift.log; exit 1; }

.PHONY: handoff-eco
handoff: handoff-eco
handoff-eco: $(addprefix $(ECO_HANDOFF)/,$(VIEW_FILES)) $(ECO_FINAL)/mfs_eco.gds
	@cp $(ECO_FINAL)/mfs_eco.gds $(ECO_FINAL)/mfs_eco.v $(ECO_HANDOFF)/
	@$(call view_check,$(ECO_HANDOFF),$(ECO_HANDOFF)/mfs_FF.lib)
	@$(call view_top,$(ECO_PLATFORM),$(ECO_HANDOFF),mfs_eco.v,$(ECO_DIR)/views/top,)
	@ls $(ECO_HANDOFF)
