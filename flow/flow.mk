# ==============================================================================
# flow.mk : layout stages through placement, and their checks
# ==============================================================================

THREADS        ?= 8
SDC_FILES      ?= constraints/mfs_func.sdc constraints/mfs_shift.sdc constraints/mfs_common.sdc \
                  constraints/mfs_flow.sdc

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_DIR=$(FLOW_DIR) \
           SYNTH_NETLIST=$(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes: each hash file is
# rewritten only when the sums differ, so its date moves with the content. A
# hook that the tool set gives for the stage counts among its inputs.
$(FLOW_DIR)/hash/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) $(wildcard $(FLOW_HOOKS_DIR)/$*.tcl) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# The design file holds the grade's clock period, which the constraints read.
FLOW_COMMON = flow/load.tcl flow/checks.tcl flow/settings/grade.tcl $(call settings,common) $(DESIGN_FILE)

INPUTS_1_floorplan = $(FLOW_COMMON) flow/1_floorplan.tcl $(call settings,floorplan scan) flow/scan.tcl \
                     $(SDC_FILES)
INPUTS_2_macros    = $(FLOW_COMMON) flow/2_macros.tcl $(call settings,macros)
INPUTS_3_pins      = $(FLOW_COMMON) flow/3_pins.tcl $(call settings,pins macros scan)
INPUTS_4_grid      = $(FLOW_COMMON) flow/4_grid.tcl $(call settings,grid macros floorplan)
INPUTS_5_gplace    = $(FLOW_COMMON) flow/5_gplace.tcl $(call settings,place scan) flow/scan.tcl $(SDC_FILES)
INPUTS_6_place     = $(FLOW_COMMON) flow/6_place.tcl $(call settings,place pins scan) $(SDC_FILES)
INPUTS_7_cts       = $(FLOW_COMMON) flow/7_cts.tcl $(call settings,place cts scan) flow/scan.tcl $(SDC_FILES)
INPUTS_8_groute    = $(FLOW_COMMON) flow/8_groute.tcl $(call settings,place route) $(SDC_FILES)
INPUTS_9_route     = $(FLOW_COMMON) flow/9_route.tcl $(call settings,route) $(SDC_FILES)
INPUTS_10_eco      = $(FLOW_COMMON) flow/10_eco.tcl $(call settings,place route) $(SDC_FILES)
INPUTS_10_slew     = flow/slew.tcl $(FLOW_COMMON) $(call settings,drive) $(SDC_FILES)
INPUTS_10_drive    = $(FLOW_COMMON) flow/edit.tcl flow/drive.tcl $(call settings,place route drive) $(SDC_FILES)
INPUTS_11_final    = $(FLOW_COMMON) flow/11_final.tcl $(call settings,route) $(SDC_FILES)
INPUTS_check       = scripts/check_floorplan.tcl flow/settings/grade.tcl \
                     $(call settings,common floorplan macros pins grid place scan)
INPUTS_early       = $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG:.toml=.limits.toml) $(DESIGN_FILE) $(SDC_FILES)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage reads the database of the one before and saves its own.
define stage
$(FLOW_DIR)/$(1).odb: $(2) $(FLOW_DIR)/hash/$(1).sum
	@mkdir -p $(FLOW_DIR)/logs
	@rm -f $$@
	@echo "flow: $(1)"
	@$(FLOW_ENV) $(call PNR,$(1)) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/logs/$(1).log; echo "flow: $(1) failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; }
endef

$(eval $(call stage,1_floorplan,$(SYNTH_NETLIST)))
$(eval $(call stage,2_macros,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_pins,$(FLOW_DIR)/2_macros.odb))
$(eval $(call stage,4_grid,$(FLOW_DIR)/3_pins.odb))
$(eval $(call stage,5_gplace,$(FLOW_DIR)/4_grid.odb))
$(eval $(call stage,6_place,$(FLOW_DIR)/5_gplace.odb))

$(eval $(call stage,7_cts,$(FLOW_DIR)/6_place.odb))
$(eval $(call stage,8_groute,$(FLOW_DIR)/7_cts.odb))
$(eval $(call stage,9_route,$(FLOW_DIR)/8_groute.odb))
$(eval $(call stage,10_eco,$(FLOW_DIR)/9_route.odb))
$(eval $(call stage,11_final,$(FLOW_DIR)/10_drive.odb))

# The slew stage reads the routed design's DEF in OpenROAD's timer, whose wire
# slew is the sign-off timer's, and lists the drivers that the next stage
# resizes.

$(FLOW_DIR)/10_slew.txt: $(FLOW_DIR)/10_eco.def $(FLOW_DIR)/hash/10_slew.sum
	@rm -f $@
	@echo "flow: 10_slew"
	@$(FLOW_ENV) SLEW_DEF=$(FLOW_DIR)/10_eco.def SLEW_SPEF=$(FLOW_DIR)/eco/after.spef SLEW_LIST=$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/slew.tcl > $(FLOW_DIR)/logs/10_slew.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/logs/10_slew.log; echo "flow: 10_slew failed, see $(FLOW_DIR)/logs/10_slew.log"; exit 1; }
	@grep -E "^slew: " $(FLOW_DIR)/logs/10_slew.log

$(FLOW_DIR)/10_drive.odb: $(FLOW_DIR)/10_slew.txt $(FLOW_DIR)/10_eco.odb $(FLOW_DIR)/hash/10_drive.sum
	@rm -f $@
	@echo "flow: 10_drive"
	@$(FLOW_ENV) DRIVE_DB=$(FLOW_DIR)/10_eco.odb DRIVE_LIST=$(FLOW_DIR)/10_slew.txt DRIVE_STAGE=10_drive \
	  $(call PNR,10_drive) flow/drive.tcl > $(FLOW_DIR)/logs/10_drive.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/logs/10_drive.log; echo "flow: 10_drive failed, see $(FLOW_DIR)/logs/10_drive.log"; exit 1; }
	@grep -E "^drive: " $(FLOW_DIR)/logs/10_drive.log

# A stage writes its DEF and netlist before its database, so each is dated
# anew once the database stands, or a later step could keep a result that was
# made from the stage's previous run.
define stage_output
$(1): $(2)
	@test -f $$@ || { echo "flow: $(2) was written without $$@"; exit 1; }
	@touch $$@
endef

$(eval $(call stage_output,$(FLOW_DIR)/10_eco.def,$(FLOW_DIR)/10_eco.odb))
$(eval $(call stage_output,$(FLOW_DIR)/1_floorplan.def,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage_output,$(FLOW_DIR)/6_place.def,$(FLOW_DIR)/6_place.odb))
$(eval $(call stage_output,$(FLOW_DIR)/6_place.v,$(FLOW_DIR)/6_place.odb))
$(eval $(call stage_output,$(FLOW_DIR)/7_cts.def,$(FLOW_DIR)/7_cts.odb))
$(eval $(call stage_output,$(FLOW_DIR)/7_cts.v,$(FLOW_DIR)/7_cts.odb))
$(eval $(call stage_output,$(FLOW_DIR)/final/mfs_final.def,$(FLOW_DIR)/11_final.odb))
$(eval $(call stage_output,$(FLOW_DIR)/final/mfs_final.v,$(FLOW_DIR)/11_final.odb))
$(eval $(call stage_output,$(FLOW_DIR)/final/mfs_final.spef,$(FLOW_DIR)/11_final.odb))

.PHONY: floorplan macros pins grid gplace place cts groute route eco drive final
floorplan: $(FLOW_DIR)/1_floorplan.odb
macros:    $(FLOW_DIR)/2_macros.odb
pins:      $(FLOW_DIR)/3_pins.odb
grid:      $(FLOW_DIR)/4_grid.odb
gplace:    $(FLOW_DIR)/5_gplace.odb
place:     $(FLOW_DIR)/6_place.odb
cts:       $(FLOW_DIR)/7_cts.odb
groute:    $(FLOW_DIR)/8_groute.odb
route:     $(FLOW_DIR)/9_route.odb
eco:       $(FLOW_DIR)/10_eco.odb
drive:     $(FLOW_DIR)/10_drive.odb
final:     $(FLOW_DIR)/11_final.odb

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

$(FLOW_DIR)/final/mfs_final.gds: $(FLOW_DIR)/final/mfs_final.def flow/gds.py
	@echo "flow: GDS"
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/gds.py $< $@ > $(FLOW_DIR)/logs/gds.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/gds.log

.PHONY: gds
gds: $(FLOW_DIR)/final/mfs_final.gds

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each corner's timing model and parasitics are written in a session of its
# own, and the shift mode's constraints in one more.
VIEW_CORNERS = SS TT FF
VIEW_FILES   = $(foreach corner,$(VIEW_CORNERS),mfs_$(corner).lib mfs_$(corner).spef) mfs.lef \
               mfs_func.sdc mfs_shift.sdc
HANDOFF      = $(FLOW_DIR)/views/handoff

$(HANDOFF)/mfs_%.lib: $(FLOW_DIR)/11_final.odb flow/12_views.tcl flow/checks.tcl $(SDC_FILES)
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	@echo "flow: views at $*"
	@VIEW_CORNER=$* $(FLOW_ENV) $(call PNR,12_views_$*) flow/12_views.tcl > $(FLOW_DIR)/logs/12_views_$*.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/logs/12_views_$*.log; exit 1; }

$(HANDOFF)/mfs_%.spef: $(HANDOFF)/mfs_%.lib ;
$(HANDOFF)/mfs.lef $(HANDOFF)/mfs_func.sdc: $(HANDOFF)/mfs_TT.lib ;

$(HANDOFF)/mfs_shift.sdc: $(FLOW_DIR)/11_final.odb flow/12_views.tcl $(SDC_FILES)
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	@echo "flow: shift mode constraints"
	@VIEW_CORNER=TT VIEW_MODE=shift $(FLOW_ENV) $(call PNR,12_views_shift) flow/12_views.tcl \
	  > $(FLOW_DIR)/logs/12_views_shift.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/12_views_shift.log; exit 1; }

# The top takes the GDS, the netlist, the abstract, the timing models and
# parasitics of each corner, and the constraints of each mode; the ECO's
# views join them (flow/eco.mk).
.PHONY: handoff handoff-base
handoff: handoff-base
handoff-base: $(addprefix $(HANDOFF)/,$(VIEW_FILES)) $(FLOW_DIR)/final/mfs_final.gds
	@cp $(FLOW_DIR)/final/mfs_final.gds $(FLOW_DIR)/final/mfs_final.v $(HANDOFF)/
	@$(call view_check,$(HANDOFF),$(HANDOFF)/mfs_FF.lib)
	@$(call view_top,$(PLATFORM_DIR),$(HANDOFF),mfs_final.v,$(FLOW_DIR)/views/top,)
	@ls $(HANDOFF)

# Clock-to-output must grow from FF to TT to SS in the timing models; the SS
# model given as the FF one must fail.
view_check = python3 scripts/view_check.py --ss $(1)/mfs_SS.lib --tt $(1)/mfs_TT.lib --ff $(2)

# Each data port bit's setup and hold slack from the timing model against flat
# timing of the final netlist and parasitics, at each corner, within the
# tolerance in ps (scripts/view_top.py). A model of another corner, or one with
# a driver inside its arcs, moves the port bits by 25 ps or more; in run r18 the
# largest difference was 9.1 ps, at the high-fanout input up_rsp_ready.
VIEW_TOP_TOLERANCE = 15
view_top = PLATFORM_DIR=$(1) python3 scripts/view_top.py --views $(2) --netlist $(2)/$(3) \
  --out $(4) --tolerance $(VIEW_TOP_TOLERANCE) $(5) > $(4).log 2>&1; status=$$?; \
  grep "^view_top" $(4).log; exit $$status

# The SS model given as the FF one must fail the comparison.
.PHONY: view-top-bad
view-top-bad:
	@echo "flow: model against flat timing with the SS model as the FF one, expected to fail"
	@mkdir -p $(FLOW_DIR)/views/bad
	@ln -sf $(abspath $(HANDOFF))/mfs_SS.lib $(FLOW_DIR)/views/bad/mfs_FF.lib
	@ln -sf $(abspath $(HANDOFF))/mfs_FF.spef $(FLOW_DIR)/views/bad/mfs_FF.spef
	@ln -sf $(abspath $(HANDOFF))/mfs_final.v $(FLOW_DIR)/views/bad/mfs_final.v
	@if ( $(call view_top,$(PLATFORM_DIR),$(FLOW_DIR)/views/bad,mfs_final.v,$(FLOW_DIR)/views/top_bad,--corners FF) ); then \
	  echo "flow: the SS model passed as the FF one"; exit 1; fi

.PHONY: view-check-bad
view-check-bad: $(HANDOFF)/mfs_SS.lib $(HANDOFF)/mfs_TT.lib
	@echo "flow: view check with the SS model as the FF one, expected to fail"
	@if $(call view_check,$(HANDOFF),$(HANDOFF)/mfs_SS.lib) > $(FLOW_DIR)/logs/view_check_bad.log; then \
	  echo "flow: the SS model passed as the FF one"; exit 1; fi
	@grep -m 1 "FAIL" $(FLOW_DIR)/logs/view_check_bad.log

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

CHECK = $(FLOW_ENV) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

$(FLOW_DIR)/check.ok: $(FLOW_DIR)/6_place.def $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/hash/check.sum
	@rm -f $@
	@echo "flow: floorplan and scan check"
	@$(CHECK) > $(FLOW_DIR)/logs/check.log 2>&1 || \
	  { grep -E "^(check|FAIL)" $(FLOW_DIR)/logs/check.log; exit 1; }
	@grep -E "^check" $(FLOW_DIR)/logs/check.log
	@touch $@

# Each bad case must fail the check by every fault that it holds, or the
# check proves nothing. A case lists the failure lines that it must give.
CHECK_BAD_floorplan_bad = "FAIL macros" "FAIL scan" "FAIL outline"
CHECK_BAD_pins_bad      = "FAIL pin_order: north" "FAIL pin_order: west" "FAIL pin_order: east"

CHECK_BAD_CASES         = floorplan_bad pins_bad

define check_bad
	@echo "flow: floorplan check on tests/cases/$(1).tcl, expected to fail"
	@if CHECK_CASE=tests/cases/$(1).tcl $(CHECK) > $(FLOW_DIR)/logs/check_$(1).log 2>&1; then \
	  echo "flow: the bad case $(1) passed the check"; exit 1; fi
	@grep -E "^FAIL" $(FLOW_DIR)/logs/check_$(1).log
	@for line in $(CHECK_BAD_$(1)); do grep -q "^$$line" $(FLOW_DIR)/logs/check_$(1).log || \
	  { echo "flow: the bad case $(1) did not give: $$line"; exit 1; }; done

endef

.PHONY: flow-check flow-check-bad
flow-check: $(FLOW_DIR)/check.ok

flow-check-bad: $(FLOW_DIR)/6_place.def $(FLOW_DIR)/1_floorplan.def
	$(foreach case,$(CHECK_BAD_CASES),$(call check_bad,$(case)))
	@echo "flow: the check caught every bad case"

# ------------------------------------------------------------------------------
# Early sign-off on the placed design
# ------------------------------------------------------------------------------

$(FLOW_DIR)/early.ok: $(FLOW_DIR)/6_place.def $(FLOW_DIR)/hash/early.sum
	@rm -f $@
	@echo "flow: signoff --early on both modes"
	@signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_place.def --out $(FLOW_DIR)/early -j $(THREADS) \
	  > $(FLOW_DIR)/logs/early.log 2>&1 || { tail -30 $(FLOW_DIR)/logs/early.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/early.log
	@touch $@

.PHONY: flow-early
flow-early: $(FLOW_DIR)/early.ok

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

$(FLOW_DIR)/reports/place.png: $(FLOW_DIR)/6_place.def flow/image.tcl
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) IMAGE=$@ IMAGE_DEF=$< openroad -no_init -no_splash -exit flow/image.tcl \
	  > $(FLOW_DIR)/logs/image.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/image.log; exit 1; }

$(FLOW_DIR)/reports/final.png: $(FLOW_DIR)/final/mfs_final.def flow/image.tcl
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) IMAGE=$@ IMAGE_DEF=$< IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" IMAGE_RESOLUTION=0.25 \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(FLOW_DIR)/logs/image_final.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/logs/image_final.log; exit 1; }

# The README's picture: the placed design coloured by unit, drawn by KLayout
# from a map of the cells that OpenROAD writes.
$(FLOW_DIR)/reports/units.png: $(FLOW_DIR)/6_place.def flow/unit_map.tcl flow/unit_image.py
	@mkdir -p $(@D)
	@$(FLOW_ENV) IMAGE_DEF=$< UNIT_MAP=$(FLOW_DIR)/reports/units.txt openroad -no_init -no_splash -exit \
	  flow/unit_map.tcl > $(FLOW_DIR)/logs/unit_map.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/unit_map.log; exit 1; }
	@QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/unit_image.py $(FLOW_DIR)/reports/units.txt $@ 640

.PHONY: flow-image
flow-image: $(FLOW_DIR)/reports/place.png $(FLOW_DIR)/reports/final.png $(FLOW_DIR)/reports/units.png

# ------------------------------------------------------------------------------
# Pin table
# ------------------------------------------------------------------------------

# The table of the integration notes, from the placed layout of this checkout.
PIN_RUN ?= make place at commit $(shell git rev-parse --short HEAD)

.PHONY: pin-table
pin-table: $(FLOW_DIR)/6_place.def scripts/pin_table.tcl
	@mkdir -p $(FLOW_DIR)/logs
	@PLATFORM_DIR=$(PLATFORM_DIR) PIN_DEF=$< PIN_TABLE=doc/pins.rst PIN_RUN="$(PIN_RUN)" \
	  openroad -no_init -no_splash -exit scripts/pin_table.tcl > $(FLOW_DIR)/logs/pin_table.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/logs/pin_table.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/pin_table.log

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: flow-ci
flow-ci: synth place flow-check flow-check-bad equivalence flow-early

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

CELLS = $(FLOW_ENV) openroad -no_init -no_splash -threads $(THREADS) -exit flow/report_cells.tcl

$(FLOW_DIR)/reports/synth_cells.txt: $(SYNTH_NETLIST) flow/report_cells.tcl
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	@CELLS_INPUT=$< CELLS_REPORT=$@ $(CELLS) > $(FLOW_DIR)/logs/synth_cells.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/logs/synth_cells.log; exit 1; }

$(FLOW_DIR)/reports/place_cells.txt: $(FLOW_DIR)/6_place.def flow/report_cells.tcl
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	@CELLS_INPUT=$< CELLS_REPORT=$@ $(CELLS) > $(FLOW_DIR)/logs/place_cells.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/logs/place_cells.log; exit 1; }

.PHONY: flow-reports
flow-reports: $(FLOW_DIR)/reports/synth_cells.txt $(FLOW_DIR)/reports/place_cells.txt $(FLOW_DIR)/reports/place.png
