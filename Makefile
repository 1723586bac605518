# Maltese-C2C

SHELL := /bin/bash
.DELETE_ON_ERROR:

# Floorplan: base (the releases' outline) or tall (the derivative for a slot between the mesh and
# the die-to-die adapter). Each has its settings in flow/settings/floorplan_NAME.tcl and its own
# build folder, so that building one never touches the other's results. MACRO_ARRANGEMENT picks
# another of a floorplan's designed macro arrangements, for a trial in a folder of its own.
FLOORPLAN ?= base
MACRO_ARRANGEMENT ?=
export FLOORPLAN MACRO_ARRANGEMENT
ifeq ($(FLOORPLAN),base)
FLOW := build/flow
else
FLOW := build/$(FLOORPLAN)$(if $(MACRO_ARRANGEMENT),_$(MACRO_ARRANGEMENT))/flow
endif
RESULTS := $(FLOW)/results
REPORTS := $(FLOW)/reports
LOGS := $(FLOW)/logs
STAMPS := $(FLOW)/stamps

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR := $(abspath $(RESULTS))
export REPORTS_DIR := $(abspath $(REPORTS))

RTL := $(sort $(wildcard rtl/*.v))
SETTINGS := $(addprefix flow/settings/,platform.tcl floorplan.tcl floorplan_$(FLOORPLAN).tcl pdn.tcl place.tcl)

# Speed bins. The base bin (1.02 GHz, 980 ps) reads constraints/. The 1.06 GHz bin (943 ps), which
# the flow targets, and the 1.10 GHz speed grade (909 ps) read copies with their core period, with
# design descriptions that name them.
BINS := build/bins
BIN_PERIOD_1g06 := 943
BIN_PERIOD_1g10 := 909
FLOW_BIN := 1g06
export FLOW_CONSTRAINTS := $(abspath $(BINS)/$(FLOW_BIN)/constraints)
FLOW_SDC := $(BINS)/$(FLOW_BIN)/constraints/func.sdc $(BINS)/$(FLOW_BIN)/constraints/shift.sdc

$(BINS)/%/constraints/func.sdc $(BINS)/%/constraints/shift.sdc: constraints/func.sdc constraints/shift.sdc scripts/bin_constraints.py
	@test -n "$(BIN_PERIOD_$*)" || { echo "No period for bin $*"; exit 1; }
	python3 scripts/bin_constraints.py $(BIN_PERIOD_$*) $(BINS)/$*/constraints constraints/func.sdc constraints/shift.sdc

$(BINS)/%/design.json: design.json scripts/bin_design.py
	@test -n "$(BIN_PERIOD_$*)" || { echo "No period for bin $*"; exit 1; }
	@mkdir -p $(@D)
	python3 scripts/bin_design.py design.json $(BIN_PERIOD_$*) $(BINS)/$*/constraints > $@

# make with no target builds every database to GDS and hand-off views (the base and the 1.10 GHz
# speed grade); make signoff adds the own checks and the sign-off command.
.DEFAULT_GOAL := all

# Run-time copy of the register file's abstract, which every stage of both floorplans reads (set ahead of
# the included rules, which name it as a prerequisite)
MACRO_LEF := build/flow/platform/fakeregfile_128x64.lef
include tools/tools.mk
include scripts/checks.mk

.PHONY: synth floorplan pdn place cts grt route finish gds ci-flow check-floorplan check-floorplan-fails early image image-routed FORCE

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_1_floorplan.odb
pdn: $(RESULTS)/2_2_pdn.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_2_route.odb
finish: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# Flow through global placement, held to the floorplan and scan targets and proved against the RTL
ci-flow: place check-floorplan check-floorplan-fails equivalence check-retimed
	@echo "Placed layout for the early sign-off run: $(RESULTS)/3_place.def"

# Content stamps. A stamp is rewritten only when the hash of its inputs and tool version changes,
# so a stage is redone when the content of what it reads changes, whatever the file dates say.
define content_stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D) $(RESULTS) $(REPORTS) $(LOGS)
	@{ $(3); sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $(1) changed"; fi
endef

$(MACRO_LEF): scripts/macro_lef.tcl
	tclsh scripts/macro_lef.tcl $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $@

$(eval $(call content_stamp,synth,$(RTL) tools/synth.tcl $(FLOW_SDC) flow/settings/platform.tcl $(MACRO_LEF),$(SYNTHESIS_VERSION)))
$(eval $(call content_stamp,floorplan,$(RESULTS)/1_synth.v flow/floorplan.tcl flow/checks.tcl $(FLOW_SDC) $(SETTINGS) $(MACRO_LEF),$(LAYOUT_VERSION)))
$(eval $(call content_stamp,pdn,$(RESULTS)/2_1_floorplan.odb flow/pdn.tcl flow/checks.tcl $(SETTINGS),$(LAYOUT_VERSION)))
$(eval $(call content_stamp,place,$(RESULTS)/2_2_pdn.odb flow/place.tcl flow/spares.tcl flow/checks.tcl $(FLOW_SDC) $(SETTINGS),$(LAYOUT_VERSION)))
LAYOUT_SCRIPTS := flow/checks.tcl flow/scenes.tcl $(FLOW_SDC) $(SETTINGS) flow/settings/cts.tcl
$(eval $(call content_stamp,cts,$(RESULTS)/3_place.odb flow/cts.tcl flow/scan_order.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION)))
$(eval $(call content_stamp,grt,$(RESULTS)/4_cts.odb flow/route.tcl flow/settings/route.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION)))
$(eval $(call content_stamp,route,$(RESULTS)/5_1_grt.odb flow/route.tcl flow/settings/route.tcl tools/route_hook.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION)))
$(eval $(call content_stamp,finish,$(RESULTS)/5_2_route.odb flow/finish.tcl flow/settings/finish.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION)))

# Stages. Synthesis reads a copy of the RTL, which the equivalence check reads too, so that both
# see the same text even where rtl/ changes during a run.
SYNTH_RTL = $(addprefix $(FLOW)/rtl/,$(notdir $(RTL)))

$(RESULTS)/1_synth.v: $(STAMPS)/synth.sha256
	rm -rf $(FLOW)/rtl && mkdir -p $(FLOW)/rtl && cp $(RTL) $(FLOW)/rtl/
	$(call synthesize,$@,$(REPORTS),$(FLOW)/synth_stages,$(LOGS)/1_synth.log,$(SYNTH_RTL))
	@grep -h "FLOW-040" $(LOGS)/1_synth.log

$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call layout,flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log)
	@grep -h "^Floorplan:" $(LOGS)/2_1_floorplan.log | grep -v " at "

$(RESULTS)/2_2_pdn.odb: $(STAMPS)/pdn.sha256
	$(call layout,flow/pdn.tcl,$(LOGS)/2_2_pdn.log)

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha256
	$(call layout,flow/place.tcl,$(LOGS)/3_place.log)
	@grep -h "^Scan:" $(LOGS)/3_place.log
	@cat $(REPORTS)/3_place_summary.txt

$(RESULTS)/3_place.def $(RESULTS)/3_place.v: $(RESULTS)/3_place.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha256
	$(call layout,flow/cts.tcl,$(LOGS)/4_cts.log)
	@grep -h "^Clock tree:\|^Scan:" $(LOGS)/4_cts.log | grep -v " on "
	@cat $(REPORTS)/4_cts_summary.txt

# Global and detailed routing are one script, which runs the step that FLOW_STEP names
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha256
	FLOW_STEP=global $(call layout,flow/route.tcl,$(LOGS)/5_1_grt.log)
	@cat $(REPORTS)/5_1_grt_summary.txt

$(RESULTS)/5_2_route.odb: $(STAMPS)/route.sha256
	FLOW_STEP=detailed $(call layout,flow/route.tcl,$(LOGS)/5_2_route.log)
	@cat $(REPORTS)/5_2_route_summary.txt

$(RESULTS)/6_final.odb: $(STAMPS)/finish.sha256
	$(call layout,flow/finish.tcl,$(LOGS)/6_final.log)
	@cat $(REPORTS)/6_final_summary.txt

$(RESULTS)/6_final.def $(RESULTS)/6_final.v: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb tools/write_gds.tcl flow/settings/finish.tcl
	$(call stream_out,$(LOGS)/6_final_gds.log)

# Hand-off views of a routed database: abstract, netlist and the SDC of both modes in one session,
# then the SPEF and timing model of each corner in a session of its own. The GDS is the database's
# own target, named here as a prerequisite only.
# $(call views_rules,TARGET,DATABASE,CONSTRAINTS,FOLDER,NAME,GDS,LOGS)
VIEW_CORNERS := SS TT FF
VIEW_SCRIPTS := flow/views.tcl flow/checks.tcl $(SETTINGS) flow/settings/finish.tcl

define views_rules
.PHONY: $(1)
$(1): $(addprefix $(4)/$(5),.lef .v _func.sdc _shift.sdc) $(foreach corner,$(VIEW_CORNERS),$(4)/$(5)_$(corner).lib $(4)/$(5)_$(corner).spef) $(6)
	@echo "Views of $(2) in $(4)"

$(4)/$(5).lef $(4)/$(5).v $(4)/$(5)_func.sdc $(4)/$(5)_shift.sdc &: $(2) $(3)/func.sdc $(3)/shift.sdc $(VIEW_SCRIPTS)
	@mkdir -p $(7)
	VIEW=common VIEWS_DB=$(abspath $(2)) VIEWS_CONSTRAINTS=$(abspath $(3)) VIEWS_DIR=$(abspath $(4)) VIEWS_NAME=$(5) \
	  $$(call layout,flow/views.tcl,$(7)/views_$(5)_common.log)

$(4)/$(5)_%.lib $(4)/$(5)_%.spef: $(2) $(3)/func.sdc $(VIEW_SCRIPTS)
	@mkdir -p $(7)
	VIEW=$$* VIEWS_DB=$(abspath $(2)) VIEWS_CONSTRAINTS=$(abspath $(3)) VIEWS_DIR=$(abspath $(4)) VIEWS_NAME=$(5) \
	  $$(call layout,flow/views.tcl,$(7)/views_$(5)_$$*.log)
endef

# Each floorplan's views carry its own file names (maltese_c2c, maltese_c2c_tall); the abstract's
# and timing model's cell stays maltese_c2c, the top module.
ifeq ($(FLOORPLAN),base)
VIEW_NAME := maltese_c2c
else
VIEW_NAME := maltese_c2c_$(FLOORPLAN)
endif
$(eval $(call views_rules,views,$(RESULTS)/6_final.odb,constraints,$(FLOW)/views,$(VIEW_NAME),$(RESULTS)/6_final.gds,$(LOGS)))

# Pin order of each edge of the routed layout, a table that the integration notes include: the
# base's in doc/pin_order.rst, another floorplan's in doc/pin_order_NAME.rst
PIN_ORDER := doc/pin_order$(if $(filter-out base,$(FLOORPLAN)),_$(FLOORPLAN)).rst
.PHONY: pin-order
pin-order: $(PIN_ORDER)

$(PIN_ORDER): $(RESULTS)/6_final.def scripts/pin_order.tcl
	tclsh scripts/pin_order.tcl $(RESULTS)/6_final.def $@

# Floorplan and scan targets on the placed layout, and the same check seen to fail on faults
check-floorplan: $(RESULTS)/3_place.def
	CHECK_DEF=$(RESULTS)/3_place.def $(call layout_check,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan.log)

check-floorplan-fails: $(RESULTS)/3_place.def
	@if ( CHECK_DEF=$(RESULTS)/3_place.def CHECK_FAULTS=tests/cases/floorplan_faults.tcl \
	    $(call layout_check,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan_faults.log) ); then \
	  echo "check_floorplan passed a layout with faults"; exit 1; fi
	@for check in utilization aspect halo pins macros chains layers taps; do \
	  grep -q "^Check $$check: FAIL" $(LOGS)/check_floorplan_faults.log || \
	    { echo "check_floorplan missed the fault in $$check"; exit 1; }; done
	@echo "check_floorplan failed on every fault, as it should"

# Nets over each macro and along each channel of the floorplan, counted before placement
.PHONY: macro-crossings
macro-crossings: $(CHECK_FLOORPLAN_DEF)
	MACRO_CROSSINGS=$(REPORTS)/macro_crossings.txt CHECK_DEF=$(CHECK_FLOORPLAN_DEF) \
	  $(call layout_check,scripts/macro_crossings.tcl,$(LOGS)/macro_crossings.log)
	@cat $(REPORTS)/macro_crossings.txt

# Early sign-off on the placed layout
early: $(RESULTS)/3_place.def
	signoff run signoff/maltese_c2c.toml --early $(RESULTS)/3_place.def

# Pictures of the layout: the base's in doc/images/NAME.png, another floorplan's in NAME_FLOORPLAN.png
IMAGE_SUFFIX := $(if $(filter-out base,$(FLOORPLAN)),_$(FLOORPLAN))

# Picture of the placed layout
image: doc/images/placed$(IMAGE_SUFFIX).png

doc/images/placed$(IMAGE_SUFFIX).png: $(RESULTS)/3_place.def scripts/layout_image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(RESULTS)/3_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_image.tcl > $(LOGS)/layout_image.log 2>&1

# Picture of the routed layout, about 1600 pixels wide
image-routed: doc/images/routed$(IMAGE_SUFFIX).png

doc/images/routed$(IMAGE_SUFFIX).png: $(RESULTS)/6_final.def scripts/layout_image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_FILE=$@ IMAGE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_image.tcl > $(LOGS)/layout_image_routed.log 2>&1
	convert $@ -colors 64 PNG8:$@

# Checks of every landing
.PHONY: ci
ci:
	scripts/ci.sh

# Bump sites of the IR check, for the [power] section of the sign-off configurations
# of the floorplan; for the derivative it also writes them as the [power] section that its two
# configurations include (the base's file holds the same sites as printed here)
.PHONY: power-sources
power-sources: $(RESULTS)/6_final.def
	$(if $(filter-out base,$(FLOORPLAN)),POWER_TOML=signoff/$(VIEW_NAME).power.toml) CHECK_DEF=$(RESULTS)/6_final.def \
	  $(call layout_check,scripts/bump_sources.tcl,$(LOGS)/bump_sources.log)

# The 1.10 GHz speed grade, by timing ECO on the routed base
ifeq ($(FLOORPLAN),base)
include eco/eco.mk
endif

# The views at 943 ps, for the 1.06 GHz bin: the same database with that bin's constraints. The
# base's stand in the bin's folder, the derivative's beside its flow.
BIN_1G06 := $(BINS)/1g06
BIN_VIEWS_1G06 := $(if $(filter base,$(FLOORPLAN)),$(BIN_1G06)/views,$(FLOW)/views_1g06)
.PHONY: bin-1g06
bin-1g06: $(BIN_1G06)/constraints/func.sdc $(BIN_1G06)/constraints/shift.sdc $(BIN_1G06)/design.json
$(eval $(call views_rules,views-1g06,$(RESULTS)/6_final.odb,$(BIN_1G06)/constraints,$(BIN_VIEWS_1G06),$(VIEW_NAME)_1g06,$(RESULTS)/6_final.gds,$(LOGS)))

# One floorplan's databases and their own checks: the base to GDS with views for the 1.02 and
# 1.06 GHz bins and the 1.10 GHz speed grade to GDS and views; the derivative to GDS with views
# for both bins
ifeq ($(FLOORPLAN),base)
FLOORPLAN_BUILD := gds views views-1g06 bin-1g06 eco-gds eco-views eco-constraints
FLOORPLAN_CHECKS := own-checks eco-own-checks
else
FLOORPLAN_BUILD := gds views views-1g06 bin-1g06
FLOORPLAN_CHECKS := own-checks check-floorplan check-floorplan-fails equivalence
endif
.PHONY: floorplan-build floorplan-checks
floorplan-build: $(FLOORPLAN_BUILD)
floorplan-checks:
	$(MAKE) $(FLOORPLAN_CHECKS)

# Every database of both floorplans from a clean checkout to GDS and views, the own checks of
# each, then the sign-off command on each configuration. Runs go side by side, at most
# SIGNOFF_PARALLEL at once on SIGNOFF_CORES cores each, as two peak at about 43 GB; each starts at
# least SIGNOFF_STAGGER_S after the one before, so that their records of figures are not written
# at once. Each run's exit status goes to build/signoff/NAME.status; make fails when any run fails
# or leaves no status. The verdict is the command's; OPEN (misses on the pending list) still exits 0.
SIGNOFF_ARGS ?=
SIGNOFF_CORES := 7
SIGNOFF_PARALLEL := 2
SIGNOFF_STAGGER_S := 600
SIGNOFF_CONFIGS := maltese_c2c maltese_c2c_1g06 maltese_c2c_tall maltese_c2c_tall_1g06 maltese_c2c_1g10
FLOORPLANS := base tall
.PHONY: all signoff signoff-only
all:
	$(foreach floorplan,$(FLOORPLANS),$(MAKE) FLOORPLAN=$(floorplan) floorplan-build &&) true
	@echo "Built: the base to GDS with views for 1.02 and 1.06 GHz, the 1.10 GHz speed grade to GDS and views, and the tall derivative to GDS with views for 1.02 and 1.06 GHz"

signoff: all
	$(foreach floorplan,$(FLOORPLANS),$(MAKE) FLOORPLAN=$(floorplan) floorplan-checks &&) true
	$(MAKE) signoff-only

signoff-only:
	@mkdir -p build/signoff
	@rm -f $(foreach config,$(SIGNOFF_CONFIGS),build/signoff/$(config).status)
	@echo "Sign-off: $(words $(SIGNOFF_CONFIGS)) configurations, $(SIGNOFF_PARALLEL) at a time, logs in build/signoff/NAME.log"
	run() { signoff run signoff/$$1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff/$$1.log 2>&1; \
	  echo $$? > build/signoff/$$1.status; }; \
	running=0; started=; \
	for config in $(SIGNOFF_CONFIGS); do \
	  if [ $$running -ge $(SIGNOFF_PARALLEL) ]; then wait -n; running=$$((running - 1)); fi; \
	  if [ -n "$$started" ]; then wait_s=$$((started + $(SIGNOFF_STAGGER_S) - SECONDS)); \
	    if [ $$wait_s -gt 0 ]; then sleep $$wait_s; fi; fi; \
	  echo "Sign-off: $$config started"; run $$config & \
	  started=$$SECONDS; running=$$((running + 1)); \
	done; \
	wait; \
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  cat build/signoff/$$config.log; \
	  test "$$(cat build/signoff/$$config.status 2>/dev/null)" = 0 || \
	    { echo "Sign-off: $$config ended with status $$(cat build/signoff/$$config.status 2>/dev/null || echo none)"; status=1; }; \
	done; \
	exit $$status

# The two Murphi protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model -j 2
