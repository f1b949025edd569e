# ==============================================================================
# grade.mk : design file, kit and build folder of each speed grade
# ==============================================================================

# GRADE=mfs is the 1.1 GHz base on the installed kit; GRADE=mfs_4800 is the
# 1.2 GHz grade on the updated kit, in a build folder of its own. The grade's
# other differences are settings by stage in flow/settings/mfs_4800/.
GRADE   ?= mfs
KIT_DIR ?= build/kit

ifeq ($(GRADE),mfs)
DESIGN_FILE    ?= design.json
FLOW_DIR       ?= build/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_CONFIG ?= signoff/mfs.toml
GRADE_KIT       =
GRADE_RTL       =
RESET_RESOLUTION = 300
export RESET_RESOLUTION
else ifeq ($(GRADE),mfs_4800)
DESIGN_FILE    ?= designs/mfs_4800.json
GRADE_RTL       = build/mfs_4800/rtl/patched.ok
DESIGN_MAX_TRANSITION = 320
RESET_RESOLUTION      = 300
export DESIGN_MAX_TRANSITION RESET_RESOLUTION
FLOW_DIR       ?= build/mfs_4800
PLATFORM_DIR   ?= $(KIT_DIR)/asap7
SIGNOFF_CONFIG ?= signoff/mfs_4800.toml
GRADE_KIT       = $(KIT_DIR)/kit.ok
CHECKS_DIR     ?= $(FLOW_DIR)/checks
SCAN_DIR       ?= $(FLOW_DIR)/scan
NETLIST        ?= $(FLOW_DIR)/6_place.v
SIGNOFF_DIR    ?= build/signoff/mfs_4800
IR_SOURCES     ?= signoff/mfs_4800_power.toml
POWER_CONFIG   ?= signoff/mfs_4800_power_table.toml
POWER_TABLE    ?= doc/power_table_4800.rst
POWER_TABLE_SPLIT = --limits signoff/mfs_4800.limits.toml --keep
POWER_DIR      ?= build/signoff/mfs_4800_power
SHIFT_SCAN_DIR ?= $(FLOW_DIR)/scan/power
else
$(error GRADE is mfs or mfs_4800, not $(GRADE))
endif

# The clk_mc period comes from the grade's design file, in ns for the bench
# and in ps for the constraints, which read it from the environment.
CLK_MC_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
CLK_MC_PERIOD    := $(shell python3 -c 'print("%g" % round($(CLK_MC_PERIOD_NS) * 1000, 3))')
export GRADE CLK_MC_PERIOD

# ------------------------------------------------------------------------------
# RTL of the grade
# ------------------------------------------------------------------------------

# The grade's RTL is the base's with designs/mfs_4800_rtl.patch applied, in a
# copy that its design file names, so that the base's RTL stays as released.
build/mfs_4800/rtl/patched.ok: designs/mfs_4800_rtl.patch $(wildcard rtl/*.sv)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp rtl/*.sv $(@D)/
	@patch -s -d build/mfs_4800 -p1 < designs/mfs_4800_rtl.patch || { echo "grade: RTL patch does not apply"; exit 1; }
	@touch $@

.PHONY: grade-rtl
grade-rtl: $(GRADE_RTL)

# Settings files of a stage, with the grade's own where it has one
settings = $(foreach name,$(1),flow/settings/$(name).tcl $(wildcard flow/settings/$(GRADE)/$(name).tcl))

# ------------------------------------------------------------------------------
# Checks of the grade against the base and the kit update
# ------------------------------------------------------------------------------

# The grade's final layout holds no banned cell, and keeps the base's outline,
# pins and macros (scripts/eco_check.py, as for the ECO).
GRADE_FINAL = build/mfs_4800/final
GRADE_CHECK = --cells $(KIT_DIR)/cells.txt --base build/flow/final/mfs_final.def \
              --lef $(foreach vt,L R SL,$(KIT_DIR)/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
                      $(KIT_DIR)/banned/lef/asap7sc7p5t_28_$(vt)_1x_220121a_banned.lef) \
                    $(KIT_DIR)/asap7/lef/fakeram_256x128.lef $(KIT_DIR)/asap7/lef/fakeregfile_64x64.lef

.PHONY: grade-banned grade-frozen
grade-banned: $(KIT_DIR)/kit.ok
	@python3 scripts/eco_check.py banned --eco $(GRADE_FINAL)/mfs_final.def --netlist $(GRADE_FINAL)/mfs_final.v \
	  $(GRADE_CHECK)

grade-frozen:
	@python3 scripts/eco_check.py frozen --eco $(GRADE_FINAL)/mfs_final.def $(GRADE_CHECK)

# ------------------------------------------------------------------------------
# Hand-off views of the grade
# ------------------------------------------------------------------------------

# The third view set, built as the base's (flow/flow.mk) from the grade's
# database and the updated kit.
.PHONY: handoff-grade
handoff: handoff-grade
handoff-grade:
	@$(MAKE) --no-print-directory handoff-base GRADE=mfs_4800
