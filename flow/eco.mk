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

ECO_COMMON = flow/eco_common.tcl $(FLOW_COMMON) flow/settings/place.tcl flow/settings/route.tcl \
             flow/settings/eco.tcl $(SDC_FILES)

INPUTS_eco_1_swap   = $(ECO_COMMON) flow/eco_1_swap.tcl
INPUTS_eco_2_repair = $(ECO_COMMON) flow/eco_2_repair.tcl
INPUTS_eco_3_final  = $(ECO_COMMON) flow/eco_3_final.tcl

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
$(eval $(call eco_stage,eco_3_final,$(ECO_DIR)/eco_2_repair.odb))

$(ECO_FINAL)/mfs_eco.def $(ECO_FINAL)/mfs_eco.v $(ECO_FINAL)/mfs_eco.spef: $(ECO_DIR)/eco_3_final.odb

$(ECO_FINAL)/mfs_eco.gds: $(ECO_FINAL)/mfs_eco.def flow/gds.py
	@echo "eco: GDS"
	@PLATFORM_DIR=$(ECO_PLATFORM) $(PYTHON_EXE) flow/gds.py $< $@ > $(ECO_DIR)/logs/gds.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_DIR)/logs/gds.log

.PHONY: eco-swap eco-repair eco-final eco-gds
eco-swap:   $(ECO_DIR)/eco_1_swap.odb
eco-repair: $(ECO_DIR)/eco_2_repair.odb
eco-final:  $(ECO_DIR)/eco_3_final.odb
eco-gds:    $(ECO_FINAL)/mfs_eco.gds
