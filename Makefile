THREADS ?= 8
DESIGN := dongying_pcp
BUILD := build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
SIGNOFF_DIR := $(BUILD)/signoff
ECO_DIR := $(BUILD)/eco
ECO_LAYOUT_DIR := $(ECO_DIR)/layout

# The release that the hand-off, sign-off and own checks judge: 3.0 (release 2.1 on a compact
# outline) unless RELEASE=2.1, 2.0.1, 2.0, 1.2, 1.1 or 1.0 is given. Release 2.1 is the 115 MHz grade
# with the coefficient bank and the power recovery of the flow; release 2.0.1 is release 2.0's
# layout with its hand-off views revised for chip integration.
# Release 2.0 (the 115 MHz grade) is a new layout of the 1.2 function by the layout stages below,
# release 1.0 is built by the same stages from the 1.0 sources, release 1.1 by the change order
# on the final 1.0 database and release 1.2 by the metal-only change on the final 1.1 database;
# each is signed off with its own configuration.
RELEASE ?= 3.0
GRADE_RELEASES := 2.0 2.0.1 2.1 3.0
# the releases with the coefficient bank: 2.1, and 3.0, 2.1's netlist on a compact outline
BANK_RELEASES := 2.1 3.0
# Each release's folders and settings are in a make file of its own (mk/releases/), which starts
# from an earlier release's file or from the defaults that every release starts from.
ifeq ($(filter 1.0 1.1 1.2 2.0 2.0.1 2.1 3.0,$(RELEASE)),)
$(error RELEASE is 3.0, 2.1, 2.0.1, 2.0, 1.2, 1.1 or 1.0)
endif
include mk/releases/defaults.mk
include mk/releases/$(subst .,_,$(RELEASE)).mk
FINAL := $(FINAL_DIR)/$(FINAL_STAGE)

# A target of one release's chain, or one that writes one release's committed file, serves only
# the releases that it names. Under any other release it has no prerequisites, and the first line
# of its recipe refuses, naming the releases it serves, before anything is built.
#   $(call serving,RELEASES,PREREQUISITES)   the prerequisites under RELEASES, none otherwise
#   $(call refuse,RELEASES)                  the refusal under any other release
#   $(call serving_file,RELEASES,PREREQUISITES)  the same for a file target, whose refusal must
#                                             run when the file is there: FORCE otherwise
serving = $(if $(filter $(1),$(RELEASE)),$(2))
serving_file = $(if $(filter $(1),$(RELEASE)),$(2),FORCE)
refuse = $(if $(filter $(1),$(RELEASE)),,@echo "make $@: refused under release $(RELEASE): it serves only release $(1)"; exit 1)
RELEASE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_DESIGN)"))["files"]))')

# floorplan and placement settings
WINDOW_DENSITY ?= 0.6
PLACE_DENSITY ?= 0.6
PLACE_TIMING_DRIVEN ?= 1

include tools/tools.mk
include tools/mutant_proof.mk
include tools/unit_proof.mk
PYTHON_EXE ?= python3

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
# the functional constraints with the file that a grade's constraints read
FUNC_SDC_INPUTS := $(sort $(FUNC_SDC) constraints/func.sdc)
# the kit's own SRAM Liberty files, which the layout reads
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_VIEWS := $(foreach size,1024x64 64x64,$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,\
	$(SRAM_LIB_DIR)/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(corner).lib))
FLOW_SCRIPTS := flow/setup.tcl flow/scan.tcl $(SRAM_VIEWS)
# the release's settings in the stages' stamps (RELEASE_STAMP of its make file), none for 1.x
GRADE_SETTINGS := $(if $(RELEASE_STAMP), $(RELEASE_STAMP))

export LAYOUT_DIR WINDOW_DENSITY PLACE_DENSITY PLACE_TIMING_DRIVEN
export FLOW_THREADS := $(THREADS)
export FLOW_NETLIST := $(NETLIST)
export FLOW_SDC := $(FUNC_SDC)

.PHONY: all synth floorplan pdn place cts route eco gds handoff power-sources signoff signoff-timing early check equiv ci pictures clean FORCE

all: place equiv early check pictures

# A stage runs again only when the content of an input or a setting changes: it depends on a
# stamp with the sha256 of each, which is rewritten only when one differs. The earlier stage is
# an order-only prerequisite of the stamp, so that it is brought up to date first.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(DESIGN_FILE) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC_INPUTS),)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(DESIGN),$(RTL_FILES),$(FUNC_SDC),$(SYNTH_DIR),$(SYNTH_DIR)/synth.log)
	@grep -m1 -E 'cells' $(SYNTH_DIR)/cell_counts.txt

# layout stages
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/6_final.odb

$(LAYOUT_DIR)/1_floorplan.sha256: FORCE | $(NETLIST) $(SRAM_VIEWS)
	$(call stamp,$(NETLIST) $(FLOW_SCRIPTS) flow/floorplan.tcl $(FLOW_PIN_PLACES) $(FUNC_SDC_INPUTS),$(WINDOW_DENSITY)$(GRADE_SETTINGS))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call layout,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)

$(LAYOUT_DIR)/2_pdn.sha256: FORCE | $(LAYOUT_DIR)/1_floorplan.odb
	$(call stamp,$(LAYOUT_DIR)/1_floorplan.odb $(FLOW_SCRIPTS) flow/pdn.tcl $(FUNC_SDC_INPUTS),$(GRADE_SETTINGS))

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.sha256
	$(call layout,flow/pdn.tcl,$(LAYOUT_DIR)/2_pdn.log)

$(LAYOUT_DIR)/3_place.sha256: FORCE | $(LAYOUT_DIR)/2_pdn.odb
	$(call stamp,$(LAYOUT_DIR)/2_pdn.odb $(FLOW_SCRIPTS) flow/place.tcl $(GRADE_PLACE_SCRIPTS) $(FUNC_SDC_INPUTS),$(PLACE_DENSITY) $(PLACE_TIMING_DRIVEN)$(GRADE_SETTINGS))

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.sha256
	$(call layout,flow/place.tcl,$(LAYOUT_DIR)/3_place.log)
	@cat $(LAYOUT_DIR)/3_place.rpt

$(LAYOUT_DIR)/4_cts.sha256: FORCE | $(LAYOUT_DIR)/3_place.odb
	$(call stamp,$(LAYOUT_DIR)/3_place.odb $(FLOW_SCRIPTS) flow/cts.tcl flow/sram_capture.tcl $(FUNC_SDC_INPUTS),$(GRADE_SETTINGS)$(if \
		$(CTS_GATED_SLEW), $(CTS_GATED_SLEW)))

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.sha256
	$(call layout,flow/cts.tcl,$(LAYOUT_DIR)/4_cts.log)
	@cat $(LAYOUT_DIR)/4_cts.rpt

$(LAYOUT_DIR)/5_route.sha256: FORCE | $(LAYOUT_DIR)/4_cts.odb
	$(call stamp,$(LAYOUT_DIR)/4_cts.odb $(FLOW_SCRIPTS) flow/route.tcl $(if $(FLOW_ROUTE_SETUP_MARGIN),tools/route_setup_repair.tcl) \
		$(FUNC_SDC_INPUTS),$(GRADE_SETTINGS))

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.sha256
	$(call layout,flow/route.tcl,$(LAYOUT_DIR)/5_route.log)
	@cat $(LAYOUT_DIR)/5_route.rpt

$(LAYOUT_DIR)/6_final.sha256: FORCE | $(LAYOUT_DIR)/5_route.odb
	$(call stamp,$(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.spef $(LAYOUT_DIR)/5_route_drc.rpt \
		$(FLOW_SCRIPTS) flow/eco.tcl flow/clock_balance.tcl flow/sram_capture.tcl \
		$(if $(FLOW_ROUTE_SETUP_MARGIN),tools/route_setup_repair.tcl) $(FUNC_SDC_INPUTS),$(GRADE_SETTINGS))

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.sha256
	$(call layout,flow/eco.tcl,$(LAYOUT_DIR)/6_final.log)
	@cat $(LAYOUT_DIR)/6_final.rpt

# Worst setup slack at slow of each path class of the release 2.0 plan at a layout stage: on
# placement estimates before routing, on the stage's slow parasitics after it
PATH_CLASS_STAGES := 3_place 4_cts 5_global_route 5_route 6_final

.PHONY: path-classes

path-classes: $(foreach stage,$(PATH_CLASS_STAGES),$(LAYOUT_DIR)/classes_$(stage).txt)

$(LAYOUT_DIR)/classes_%.txt: $(LAYOUT_DIR)/%.odb scripts/path_classes.tcl
	PATH_CLASS_DATABASE=$< PATH_CLASS_SDC=$(FUNC_SDC) PATH_CLASS_OUT=$@ \
		PATH_CLASS_SPEF=$(firstword $(wildcard $(LAYOUT_DIR)/$*_slow.spef) $(wildcard $(LAYOUT_DIR)/$*.spef)) \
		$(call layout,scripts/path_classes.tcl,$(LAYOUT_DIR)/classes_$*.log)
	@cat $@

# GDS of the final database with the kit's cell and SRAM layouts
gds: $(FINAL).gds

$(FINAL)_gds.sha256: FORCE | $(FINAL).odb
	$(call stamp,$(FINAL).def flow/gds.py,)

$(FINAL).gds: $(FINAL)_gds.sha256
	$(PYTHON_EXE) flow/gds.py $(FINAL).def $@ > $(FINAL)_gds.log 2>&1
	@tail -1 $(FINAL)_gds.log

# Hand-off views for the chip, from the final layout: GDS, abstract, netlist without and with
# supply pins, parasitics and a timing model at the slow and the fast corner, and the
# constraints of each mode. Each timing model is written on its corner's parasitics in a session
# with that corner alone, from the functional constraints without the board's driving cells:
# the model would count the clock port's driver into every arc. The abstract and the timing
# models are committed in the release's view folder as well (make views), and their first line
# says so.
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _pg.v _slow.spef _fast.spef \
	_slow.lib _fast.lib _func.sdc _shift.sdc _scan_chains.txt)
COMMITTED_VIEWS := $(addprefix $(COMMITTED_VIEW_DIR)/$(DESIGN),_slow.lib _fast.lib)
# the abstract (COMMITTED_LEF of the release's make file): release 1.0's stands for releases 1.0
# to 1.2, which rebuild it unchanged; each release of the grade commits its own
COMMITTED_VIEWS += $(COMMITTED_ABSTRACT)
VIEW_NOTE := generated from the final layout by make handoff and committed by make views; do not edit
VIEW_SETTINGS := VIEW_DIR=$(HANDOFF_DIR) VIEW_STAGE=$(FINAL_STAGE) LAYOUT_DIR=$(FINAL_DIR)
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: views

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/check_views.log

ifeq ($(RELEASE),2.0.1)
# Release 2.0.1 hands off release 2.0's views unchanged, copied from its hand-off, but for the
# abstract, which flow/abstract.tcl writes from the final database and 2.0's abstract: the
# obstructions open around each signal pin and each supply strap.

.PHONY: grade-handoff

grade-handoff:
	$(MAKE) RELEASE=2.0 handoff

$(HANDOFF_DIR)/views.sha256: FORCE | grade-handoff
	$(call stamp,$(FINAL).odb $(filter-out %.lef,$(subst $(HANDOFF_DIR),$(GRADE_HANDOFF_DIR),$(HANDOFF_VIEWS))) \
		$(GRADE_HANDOFF_DIR)/$(DESIGN).lef $(FLOW_SCRIPTS) flow/abstract.tcl,)

$(HANDOFF_VIEWS) &: $(HANDOFF_DIR)/views.sha256
	for view in $(filter-out %.lef,$(notdir $(HANDOFF_VIEWS))); do cp $(GRADE_HANDOFF_DIR)/$$view $(HANDOFF_DIR)/$$view; done
	ABSTRACT_DATABASE=$(FINAL).odb ABSTRACT_BASE=$(GRADE_HANDOFF_DIR)/$(DESIGN).lef ABSTRACT_OUT=$(HANDOFF_DIR)/$(DESIGN).lef \
		$(call layout,flow/abstract.tcl,$(HANDOFF_DIR)/abstract.log)
else
$(HANDOFF_DIR)/views.sha256: FORCE | $(FINAL).gds
	$(call stamp,$(FINAL).odb $(FINAL).def $(FINAL).gds $(FLOW_SCRIPTS) \
		flow/views.tcl $(if $(filter $(BANK_RELEASES),$(RELEASE)),flow/abstract.tcl) $(sort $(FUNC_SDC_INPUTS) constraints/shift.sdc $(SHIFT_SDC)),)

# Release 2.1 opens its abstract as release 2.0.1 does: the whole-layer abstract that the abstract
# writer makes stays in $(HANDOFF_DIR)/whole, and flow/abstract.tcl writes the hand-off's from it.
define open_abstract
mkdir -p $(HANDOFF_DIR)/whole
	mv $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/whole/$(DESIGN).lef
	ABSTRACT_DATABASE=$(FINAL).odb ABSTRACT_BASE=$(HANDOFF_DIR)/whole/$(DESIGN).lef ABSTRACT_OUT=$(HANDOFF_DIR)/$(DESIGN).lef \
		$(call layout,flow/abstract.tcl,$(HANDOFF_DIR)/abstract_open.log)
endef

$(HANDOFF_VIEWS) &: $(HANDOFF_DIR)/views.sha256
	cp $(FINAL).gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(FINAL_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt
	VIEW=netlist $(VIEW_SETTINGS) $(call layout,flow/views.tcl,$(HANDOFF_DIR)/netlist.log)
	VIEW=abstract $(VIEW_SETTINGS) $(call layout,flow/views.tcl,$(HANDOFF_DIR)/abstract.log)
	sed -i -e '1i # $(VIEW_NOTE)' -e '/^# generated-by: /d' $(HANDOFF_DIR)/$(DESIGN).lef
	$(if $(filter $(BANK_RELEASES),$(RELEASE)),$(open_abstract))
	{ $(if $(filter-out constraints/func.sdc,$(FUNC_SDC)),grep -v '^source ' $(FUNC_SDC);) grep -v set_driving_cell constraints/func.sdc; } \
		> $(HANDOFF_DIR)/timing_model.sdc
	for corner in slow fast; do \
		VIEW=parasitics VIEW_CORNER=$$corner $(VIEW_SETTINGS) \
			$(OPENROAD) flow/views.tcl > $(HANDOFF_DIR)/parasitics_$$corner.log 2>&1 || exit 1; \
		FLOW_CORNERS=$$corner VIEW=timing VIEW_SDC=$(HANDOFF_DIR)/timing_model.sdc $(VIEW_SETTINGS) \
			$(call layout,flow/views.tcl,$(HANDOFF_DIR)/timing_$$corner.log) || exit 1; \
		sed -i -e '1i /* $(VIEW_NOTE) */' -e '/^\/\* generated-by: .*\*\/$$/d' $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib; \
	done
	for mode in func shift; do \
		sdc=$$([ $$mode = shift ] && echo '$(SHIFT_SDC)' || echo $(FUNC_SDC)); \
		VIEW=constraints VIEW_SDC="$$sdc" VIEW_MODE=$$mode $(VIEW_SETTINGS) \
			$(call layout,flow/views.tcl,$(HANDOFF_DIR)/constraints_$$mode.log) || exit 1; \
	done
endif

# Each view once as the chip reads it (scripts/check_views.tcl): the abstract against the frozen
# outline and the pin table of the integration notes, the constraints of each mode on the final
# netlist, the block timed flat at each corner as sign-off times it, and each timing model in a
# fresh session, alone and as one instance at the port budgets, against the block.
VIEW_CHECKS := abstract:lef constraints:func constraints:shift flat:slow flat:fast model:slow model:fast
VIEW_CHECK_DIR := $(HANDOFF_DIR)/check
VIEW_NOTES ?= doc/integration.rst
# The notes' section with the release's pin table, the release's outline where the check has one
# (um), and the abstract's rule and base: VIEW_NOTES_SECTION, VIEW_DIE, ABSTRACT_RULE and
# ABSTRACT_BASE of the release's make file.

$(HANDOFF_DIR)/check_views.log: $(HANDOFF_VIEWS) scripts/check_views.tcl $(VIEW_NOTES) $(FUNC_SDC) $(ABSTRACT_BASE)
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $@ $@.new $(VIEW_CHECK_DIR)/*.tcl
	@status=0; for check in $(VIEW_CHECKS); do \
		step=$${check%%:*}; arg=$${check#*:}; log=$(VIEW_CHECK_DIR)/$${step}_$$arg.log; \
		CHECK_STEP=$$step CHECK_ARG=$$arg VIEW_DIR=$(HANDOFF_DIR) CHECK_DIR=$(VIEW_CHECK_DIR) \
			CHECK_SDC=$(FUNC_SDC) CHECK_NOTES=$(VIEW_NOTES) CHECK_NOTES_SECTION='$(VIEW_NOTES_SECTION)' \
			CHECK_DIE='$(VIEW_DIE)' CHECK_ABSTRACT_RULE=$(ABSTRACT_RULE) \
			CHECK_ABSTRACT_BASE=$(ABSTRACT_BASE) $(OPENROAD) scripts/check_views.tcl > $$log 2>&1 || status=1; \
		grep -E '^(MISS|check_views|Error)' $$log >> $@.new; \
		grep -q "^check_views $$step $$arg: pass" $$log || status=1; \
		grep -q "^check_views $$step $$arg:" $$log || echo "check_views $$step $$arg: no verdict ($$log)" >> $@.new; \
	done; \
	cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

# the committed timing models of the release, from checked hand-off views; the abstract of
# release 1.0 stands for both releases, and sign-off checks that 1.1 rebuilds it unchanged
views: $(COMMITTED_VIEWS)

$(filter %.lib,$(COMMITTED_VIEWS)): $(COMMITTED_VIEW_DIR)/%: $(HANDOFF_DIR)/% $(HANDOFF_DIR)/check_views.log
	@mkdir -p $(COMMITTED_VIEW_DIR)
	cp $< $@

$(filter %.lef,$(COMMITTED_VIEWS)): $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/check_views.log
	@mkdir -p $(@D)
	cp $< $@

# Feed points of the drop analysis for the [power] table of the sign-off configuration, from the
# power grid (the chip's TopMetal2 straps every SOURCE_PITCH um for each supply)
SOURCE_PITCH ?= 200

power-sources: $(LAYOUT_DIR)/2_pdn.odb
	SOURCE_DATABASE=$(LAYOUT_DIR)/2_pdn.odb SOURCE_PITCH=$(SOURCE_PITCH) \
		$(call layout,scripts/power_sources.tcl,$(LAYOUT_DIR)/power_sources.log)
	@sed -n '/^\[power\]/,$$p' $(LAYOUT_DIR)/power_sources.log

# The whole sign-off on the final layout, and the timing checks alone between layouts
# the whole sign-off, then the project's own checks of the targets that it does not measure;
# for release 1.2 also the hand-off views of releases 1.1 and 1.0 with the 1.1 change order's
# record checks, each view equal to its committed copy
# for releases 2.0 and 2.0.1 the final DEF of release 1.2 first, which their [frozen] table starts
# from, and after the sign-off the hand-off views of releases 1.2, 1.1 and 1.0 and the grade's
# path classes; for release 2.0.1 also release 2.0's final DEF first, which must be the signed-off
# one, and the 1.2 bench that the grade's design file names (eco12-src), and after the
# sign-off the comparison of its views with release 2.0's, the abstract's probe, the chip-level
# trial with its probes, and the views of release 2.0 too; for release 2.1 release 2.0's final
# DEF first (its [frozen] table's start) and the 1.2 bench, and after the sign-off the
# comparison of its views with 2.0.1's and its probe, the chip-level trial on 2.1's abstract
# with its probes, the bank's tests and unit proof, and the views of 2.0.1 and 2.0 too; for
# release 3.0 (make's default) release 2.1's final DEF first (its [frozen] table's start), release
# 1.2's and 2.0's, its own against the hash of signoff-25's, and the 1.2 bench, and after the sign-off its netlist against 2.1's, its
# floorplan table, the comparison of its views with 2.1's and its probe, the chip-level trial on
# its abstract with its probes, the bank's tests and unit proof, the views of 2.1, 2.0.1, 2.0,
# 1.2, 1.1 and 1.0, and its port classes against the committed excerpts
signoff: handoff $(if $(filter 1.1,$(RELEASE)),eco-final) $(if $(filter 1.2,$(RELEASE)),eco12-final) \
		$(if $(filter 2.0 2.0.1,$(RELEASE)),grade-start) $(if $(filter 2.0.1 2.1,$(RELEASE)),grade-final $(RELEASE_SRC)) \
		$(if $(filter 3.0,$(RELEASE)),grade-final-2-1 grade-start grade-final grade-final-3-0 $(RELEASE_SRC))
	signoff run $(CONFIG) --out $(SIGNOFF_RUN)
	$(MAKE) own_checks path_reports
	$(if $(filter $(GRADE_RELEASES),$(RELEASE)),$(MAKE) path-classes)
	$(if $(filter 3.0,$(RELEASE)),$(MAKE) netlist-equal-2-1 floorplan-table-equal)
	$(if $(filter 3.0,$(RELEASE)),$(MAKE) compare-views-3-0 compare-views-3-0-probe)
	$(if $(filter 3.0,$(RELEASE)),$(MAKE) trial-3-0 trial-probe-3-0)
	$(if $(filter 3.0,$(RELEASE)),$(MAKE) trial-gds-3-0 trial-connectivity-3-0 trial-drc-3-0 trial-gds-probe-3-0)
	$(if $(filter 3.0,$(RELEASE)),$(MAKE) check-coef-bank coef-bank-proof)
	$(if $(filter 3.0,$(RELEASE)),$(MAKE) RELEASE=2.1 handoff views-equal)
	$(if $(filter 2.1,$(RELEASE)),$(MAKE) compare-views-2-1 compare-views-2-1-probe)
	$(if $(filter 2.1,$(RELEASE)),$(MAKE) trial-2-1 trial-probe-2-1)
	$(if $(filter 2.1,$(RELEASE)),$(MAKE) trial-gds-2-1 trial-connectivity-2-1 trial-drc-2-1 trial-gds-probe-2-1)
	$(if $(filter 2.1,$(RELEASE)),$(MAKE) check-coef-bank coef-bank-proof)
	$(if $(filter 2.1 3.0,$(RELEASE)),$(MAKE) RELEASE=2.0.1 handoff views-equal)
	$(if $(filter 2.0.1,$(RELEASE)),$(MAKE) compare-views abstract-probe)
	$(if $(filter 2.0.1,$(RELEASE)),$(MAKE) trial trial-probe)
	$(if $(filter 2.0.1,$(RELEASE)),$(MAKE) trial-gds trial-connectivity trial-drc trial-gds-probe)
	$(if $(filter 2.0.1 2.1 3.0,$(RELEASE)),$(MAKE) RELEASE=2.0 handoff views-equal)
	$(if $(filter $(GRADE_RELEASES),$(RELEASE)),$(MAKE) RELEASE=1.2 eco12-final handoff views-equal)
	$(if $(filter 1.2 $(GRADE_RELEASES),$(RELEASE)),$(MAKE) RELEASE=1.1 eco-final handoff views-equal)
	$(if $(filter 1.2 $(GRADE_RELEASES),$(RELEASE)),$(MAKE) RELEASE=1.0 handoff views-equal)
	$(if $(filter 3.0,$(RELEASE)),$(MAKE) port-classes-equal)

# Release 3.0's floorplan table (doc/floorplan_3_0.rst, committed): each region and free part of
# the compact floorplan at the start, placed and final, against release 2.1's final layout. The
# script must fail on a copy of the floorplan without its regions. floorplan-table-equal writes it
# into the build folder and compares it with the committed one.
.PHONY: floorplan-table floorplan-table-equal

FLOORPLAN_TABLE_INPUTS := $(BUILD)/g21/layout/6_final.def $(BUILD)/g30/layout/1_floorplan.def \
	$(BUILD)/g30/layout/3_place.def $(BUILD)/g30/layout/6_final.def
FLOORPLAN_TABLE_PROBE := $(BUILD)/g30/floorplan_probe

# $(call floorplan_table,OUT)
define floorplan_table
	@for input in $(FLOORPLAN_TABLE_INPUTS); do test -s $$input || { echo "MISS: no $$input"; exit 1; }; done
	@mkdir -p $(FLOORPLAN_TABLE_PROBE)
	@sed '/^REGIONS/,/^END REGIONS/d' $(BUILD)/g30/layout/1_floorplan.def > $(FLOORPLAN_TABLE_PROBE)/no_regions.def
	@if python3 scripts/floorplan_table.py $(FLOW_HOME)/platforms/ihp-sg13g2/lef $(word 1,$(FLOORPLAN_TABLE_INPUTS)) \
		$(FLOORPLAN_TABLE_PROBE)/no_regions.def $(wordlist 3,4,$(FLOORPLAN_TABLE_INPUTS)) \
		$(FLOORPLAN_TABLE_PROBE)/table.rst; then echo "floorplan-table: FAIL, a floorplan without regions was taken"; exit 1; \
	else echo "floorplan-table: a floorplan without regions fails, as it must"; fi
	python3 scripts/floorplan_table.py $(FLOW_HOME)/platforms/ihp-sg13g2/lef $(FLOORPLAN_TABLE_INPUTS) $(1)
endef

floorplan-table: scripts/floorplan_table.py
	$(call floorplan_table,doc/floorplan_3_0.rst)

floorplan-table-equal: scripts/floorplan_table.py
	$(call floorplan_table,$(FLOORPLAN_TABLE_PROBE)/built.rst)
	@cmp -s $(FLOORPLAN_TABLE_PROBE)/built.rst doc/floorplan_3_0.rst && echo "floorplan-table-equal: doc/floorplan_3_0.rst equals the table of the built layout" \
		|| { echo "MISS: doc/floorplan_3_0.rst differs from the table of the built layout"; exit 1; }

# Port slacks by class for the integration notes' port budgets, of release 3.0
# (runs/excerpts/port_classes.txt) and of release 1.2 at the specification's 103 MHz
# (runs/release_1_2/excerpts/port_classes.txt), both committed: the worst setup and hold slack of
# each port class at slow and fast, from the view check's timing of the block (make handoff). The
# script must fail on a cut result and on one with a port of no class. port-classes-equal writes
# both into the build folder and compares them with the committed ones.
.PHONY: port-classes port-classes-equal

PORT_CLASSES_PROBE := $(BUILD)/g30/port_classes_probe
# release, hand-off folder, run and commit of the figures, committed excerpt
PORT_CLASSES := 3.0,$(BUILD)/g30/handoff,signoff-25,4b09680,runs/excerpts/port_classes.txt \
	1.2,$(BUILD)/eco12/handoff,signoff-16,ab3a267,runs/release_1_2/excerpts/port_classes.txt

# $(call port_classes,SUFFIX): writes each release's table to its excerpt, or beside the probe with SUFFIX
define port_classes
	@for entry in $(PORT_CLASSES); do \
		set -- $$(echo $$entry | tr , " "); release=$$1; handoff=$$2; run=$$3; commit=$$4; excerpt=$$5; \
		$(MAKE) --no-print-directory RELEASE=$$release $$handoff/check_views.log > /dev/null || { echo "MISS: no view check of $$release"; exit 1; }; \
		for corner in slow fast; do test -s $$handoff/check/flat_$$corner.tcl || { echo "MISS: no $$handoff/check/flat_$$corner.tcl"; exit 1; }; done; \
	done
	@mkdir -p $(PORT_CLASSES_PROBE)
	@flat=$(BUILD)/g30/handoff/check; head -c 3000 $$flat/flat_slow.tcl > $(PORT_CLASSES_PROBE)/cut.tcl; \
	sed 's/{scan_out\[2\]}/{scan_outx[2]}/' $$flat/flat_slow.tcl > $(PORT_CLASSES_PROBE)/renamed.tcl; \
	for probe in cut renamed; do \
		if python3 scripts/port_classes.py --run signoff-25 --commit 4b09680 $(PORT_CLASSES_PROBE)/$$probe.tcl $$flat/flat_fast.tcl \
			> $(PORT_CLASSES_PROBE)/$$probe.txt 2>&1; then echo "port-classes: FAIL, the $$probe result was taken"; exit 1; \
		else echo "port-classes: the $$probe result fails, as it must: $$(tail -1 $(PORT_CLASSES_PROBE)/$$probe.txt)"; fi; \
	done
	@for entry in $(PORT_CLASSES); do \
		set -- $$(echo $$entry | tr , " "); release=$$1; handoff=$$2; run=$$3; commit=$$4; excerpt=$$5; \
		out=$$excerpt; [ -z "$(1)" ] || out=$(PORT_CLASSES_PROBE)/port_classes_$$release$(1); \
		python3 scripts/port_classes.py --run $$run --commit $$commit $$handoff/check/flat_slow.tcl $$handoff/check/flat_fast.tcl > $$out \
			|| { echo "MISS: port classes of $$release"; exit 1; }; \
		echo "port-classes: release $$release: $$out"; \
		[ -z "$(1)" ] || { cmp -s $$out $$excerpt && echo "port-classes-equal: $$excerpt equals the classes of the built views" \
			|| { echo "MISS: $$excerpt differs from the classes of the built views"; exit 1; }; }; \
	done
endef

port-classes: scripts/port_classes.py
	$(call port_classes,)

port-classes-equal: scripts/port_classes.py
	$(call port_classes,.txt)

# The kit's density rules, once, on release 3.0's final GDS (no fill): the release's sign-off
# configuration with [decks] density, DRC alone, in a folder of its own. Recorded in the
# integration notes (Fill and density of release 3.0); not part of make signoff.
.PHONY: density-3-0

# The run fails on the rules that a block without fill breaks; its excerpt
# (runs/excerpts/density.txt, committed) quotes the run's items, markers and density table. The
# excerpt's script must fail on a run folder without its markers.
DENSITY_RUN := --run density-3-0 --commit 1aec7b1

density-3-0:
	$(MAKE) RELEASE=3.0 $(BUILD)/g30/layout/6_final.gds
	signoff run signoff/dongying_pcp_3_0_density.toml --only drc --out $(SIGNOFF_DIR)/density-3-0 \
		|| echo "density-3-0: the run did not pass (runs/excerpts/density.txt gives what failed)"
	@rm -rf $(BUILD)/g30/density_probe && mkdir -p $(BUILD)/g30/density_probe && cp $(SIGNOFF_DIR)/density-3-0/report.json $(BUILD)/g30/density_probe/
	@if python3 scripts/density_excerpt.py $(DENSITY_RUN) $(BUILD)/g30/density_probe > /dev/null 2>&1; then \
		echo "density-3-0: FAIL, a run folder without markers was taken"; exit 1; \
	else echo "density-3-0: a run folder without markers fails, as it must"; fi
	python3 scripts/density_excerpt.py $(DENSITY_RUN) $(SIGNOFF_DIR)/density-3-0 > runs/excerpts/density.txt

# Release 3.0's area record against release 2.1 (runs/area_3_0.rst, committed), from both
# releases' final layouts, whole sign-off runs, clock reports and path classes; the script must
# fail on a sign-off report without the power figure.
.PHONY: area-record

AREA_RECORD_RELEASES := 2.1=$(BUILD)/g21/layout,$(SIGNOFF_DIR)/full_2_1,$(BUILD)/checks_2_1 \
	3.0=$(BUILD)/g30/layout,$(SIGNOFF_DIR)/full_3_0,$(BUILD)/checks_3_0

area-record: scripts/area_record.py
	@mkdir -p $(BUILD)/area_probe
	@python3 -c 'import json; r = json.load(open("$(SIGNOFF_DIR)/full_3_0/report.json")); r["figures"].pop("power_mw"); \
		json.dump(r, open("$(BUILD)/area_probe/report.json", "w"))'
	@if python3 scripts/area_record.py $(FLOW_HOME)/platforms/ihp-sg13g2/lef $(BUILD)/area_probe/area.rst \
		$(word 1,$(AREA_RECORD_RELEASES)) 3.0=$(BUILD)/g30/layout,$(BUILD)/area_probe,$(BUILD)/checks_3_0; then \
		echo "area-record: FAIL, a report without the power figure was taken"; exit 1; \
	else echo "area-record: a report without the power figure fails, as it must"; fi
	python3 scripts/area_record.py $(FLOW_HOME)/platforms/ihp-sg13g2/lef runs/area_3_0.rst $(AREA_RECORD_RELEASES)

# The grade's pins take the places and shapes of release 1.2's (grade/pins.tcl, committed)
.PHONY: grade-pins

grade-pins: grade-start scripts/pin_places.py
	python3 scripts/pin_places.py $(BUILD)/eco12/layout/11_final.def grade/pins.tcl

# The grade's [frozen] table starts from release 1.2's final DEF, which must be the one that run
# signoff-16 signed off: its hash is in grade/start.sha256.
.PHONY: grade-start

grade-start:
	$(MAKE) RELEASE=1.2 eco12-final
	sha256sum -c grade/start.sha256 || { echo "MISS: the final 1.2 DEF differs from release 1.2's"; exit 1; }

# Release 3.0's [frozen] table starts from release 2.1's final DEF, which must be the one that
# runs signoff-23 and signoff-24 signed off (its hash is in grade/final_2_1.sha256); release 3.0's
# synthesized netlist is release 2.1's, the same file by its hash.
.PHONY: grade-final-2-1 netlist-equal-2-1

grade-final-2-1:
	$(MAKE) RELEASE=2.1 eco
	sha256sum -c grade/final_2_1.sha256 || { echo "MISS: the final 2.1 DEF differs from release 2.1's"; exit 1; }

# Release 3.0's final DEF must be the one that run signoff-25 signed off (its hash is in
# grade/final_3_0.sha256). The check is first seen to fail on a copy of the DEF with one byte
# changed, in a folder of its own; the build's own DEF is never changed, since the final stage
# would not write it again and the GDS stage would take it.
.PHONY: grade-final-3-0

FINAL_3_0_PROBE := $(BUILD)/g30/hash_probe

grade-final-3-0:
	$(MAKE) RELEASE=3.0 eco
	@rm -rf $(FINAL_3_0_PROBE) && mkdir -p $(FINAL_3_0_PROBE)/build/g30/layout
	@cp $(BUILD)/g30/layout/6_final.def $(FINAL_3_0_PROBE)/build/g30/layout/6_final.def
	@python3 -c 'import sys; path = sys.argv[1]; data = bytearray(open(path, "rb").read()); \
		data[len(data) // 2] ^= 1; open(path, "wb").write(data)' $(FINAL_3_0_PROBE)/build/g30/layout/6_final.def
	@if (cd $(FINAL_3_0_PROBE) && sha256sum -c $(CURDIR)/grade/final_3_0.sha256) > $(FINAL_3_0_PROBE)/check.log 2>&1; then \
		echo "grade-final-3-0: FAIL, a copy of the DEF with one byte changed was taken"; exit 1; \
	else echo "grade-final-3-0: a copy of the DEF with one byte changed fails, as it must: $$(head -1 $(FINAL_3_0_PROBE)/check.log)"; fi
	@rm -f $(FINAL_3_0_PROBE)/build/g30/layout/6_final.def
	sha256sum -c grade/final_3_0.sha256 || { echo "MISS: the final 3.0 DEF differs from release 3.0's"; exit 1; }

netlist-equal-2-1:
	$(MAKE) RELEASE=2.1 synth
	$(MAKE) RELEASE=3.0 synth
	@sha256sum $(BUILD)/g21/synth/$(DESIGN).v $(BUILD)/g30/synth/$(DESIGN).v
	@if cmp -s $(BUILD)/g21/synth/$(DESIGN).v $(BUILD)/g30/synth/$(DESIGN).v; then \
		echo "netlist-equal-2-1: release 3.0's synthesized netlist is release 2.1's"; \
	else echo "MISS: release 3.0's synthesized netlist differs from release 2.1's"; exit 1; fi

# Release 2.0.1 hands off release 2.0's layout: its final DEF must be the one that run signoff-19
# signed off (its hash is in grade/final_2_0.sha256).
.PHONY: grade-final

grade-final:
	$(MAKE) RELEASE=2.0 eco
	sha256sum -c grade/final_2_0.sha256 || { echo "MISS: the final 2.0 DEF differs from release 2.0's"; exit 1; }

# the built abstract and timing models of the release equal the committed ones
.PHONY: views-equal

views-equal: $(HANDOFF_VIEWS)
	@status=0; for view in $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib; do \
		committed=$$([ $$view = $(DESIGN).lef ] && echo $(COMMITTED_LEF) || echo $(COMMITTED_VIEW_DIR)/$$view); \
		if cmp -s $(HANDOFF_DIR)/$$view $$committed; then echo "views-equal: $(HANDOFF_DIR)/$$view equals $$committed"; \
		else echo "MISS: $(HANDOFF_DIR)/$$view differs from $$committed"; status=1; fi; \
	done; exit $$status

signoff-timing: $(FINAL).odb
	signoff run $(CONFIG) --only slack,electrical,clocks --out $(SIGNOFF_RUN)_timing

# sign-off of the constraints on the placed design of the layout stages' release (release 1.0's
# for releases 1.x), in every mode: EARLY_CONFIG and EARLY_RUN of the release's make file
early: $(LAYOUT_DIR)/3_place.odb
	signoff run $(EARLY_CONFIG) --early $(LAYOUT_DIR)/3_place.def --out $(SIGNOFF_DIR)/$(EARLY_RUN)

# the layout against the floorplan and scan targets: the floorplan, then the placed design in
# each mode
CHECKS := floorplan:1_floorplan:func func:3_place:func shift:3_place:shift

check: $(LAYOUT_DIR)/3_place.odb
	@for check in $(CHECKS); do \
		mode=$${check%%:*}; rest=$${check#*:}; stage=$${rest%%:*}; sdc=$${rest#*:}; \
		log=$(LAYOUT_DIR)/check_$$mode.log; \
		CHECK_MODE=$$mode CHECK_DATABASE=$(LAYOUT_DIR)/$$stage.odb CHECK_SDC=$$([ $$sdc = shift ] && echo constraints/shift.sdc || echo $(FUNC_SDC)) \
			$(call layout,scripts/check_layout.tcl,$$log) || { grep -E '^MISS|rror' $$log; exit 1; }; \
		tail -1 $$log; \
	done

# the same checks of the placed design on the final database of the release, in each mode
check_final: $(FINAL).odb
	@mkdir -p $(CHECK_DIR)
	@for mode in func shift; do \
		log=$(CHECK_DIR)/check_final_$$mode.log; \
		sdc=$$([ $$mode = shift ] && echo '$(SHIFT_SDC)' || echo $(FUNC_SDC)); \
		CHECK_MODE=$$mode CHECK_DATABASE=$< CHECK_SDC="$$sdc" \
			$(call layout,scripts/check_layout.tcl,$$log) || { grep -E '^MISS|rror' $$log; exit 1; }; \
		tail -1 $$log; \
	done

# the netlist of the first placement, scan chains stitched, against the RTL, in EQUIV_DIR of the
# release's make file
equiv: $(LAYOUT_DIR)/3_place.odb
	$(call equivalence,$(DESIGN),$(RTL_FILES),$(LAYOUT_DIR)/3_global_place.v,$(SYNTH_DIR)/stages,$(EQUIV_DIR))

# continuous integration: the lock, design, bench (with the bank's extra bench), coverage and
# mutants of release 3.0 (release 2.1's RTL) and its reset check; 3.0's synthesis and flow through
# placement with its checks, the equivalence of the placed netlist and the early sign-off; of the 1.1 change
# order what needs no routed database (the 1.1 synthesis, its equivalence with the 1.1 RTL and
# the cones that it copies); the 1.2 synthesis and its equivalence with the 1.2 RTL; the proof
# of the surviving mutant of release 1.1; the three shortest checks of release 2.0's RTL changes
# (mk/checks.mk), the unit proof of 2.1's coefficient bank, the paths in the report excerpts and
# the refusals of the targets that serve only some releases
ci: eco12-src
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/bench
	$(MAKE) reset_x
	$(MAKE) place
	$(MAKE) check
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) RELEASE=1.2 eco-equiv eco12-equiv
	$(MAKE) mutant-proof
	$(MAKE) -j3 check-butterfly check-prefix-adder check-coef-latency coef-bank-proof
	$(MAKE) excerpt-paths
	$(MAKE) refusal-probe

# each target that serves only some releases refused under one that it does not serve, with
# nothing built (scripts/refusal_probe.sh)
.PHONY: refusal-probe

refusal-probe:
	scripts/refusal_probe.sh $(BUILD)/refusal_probe

# the committed report excerpts quote no absolute path (scripts/excerpts.py --check-paths)
.PHONY: excerpt-paths

excerpt-paths:
	python3 scripts/excerpts.py --check-paths runs/excerpts/*.txt runs/release_*/excerpts/*.txt

# The survivor of the second mutant draw of release 1.1, read_pending[1] of the corner-turn
# memory held at 1, proved to act as the original from reset (proofs/README.rst); with
# MUTANT_PATCH=proofs/capture_half_stuck.patch, a mutant that the bench kills, it fails.
MUTANT_PATCH ?= proofs/read_pending_stuck.patch
MUTANT_PROOF_DIR := $(BUILD)/mutant_proof

.PHONY: mutant-proof

mutant-proof:
	$(call prove_mutant,$(MUTANT_PATCH),$(MUTANT_PROOF_DIR))

# the project's own checks of the targets that sign-off does not measure
FINAL_DATABASE ?= $(FINAL).odb
CLOCK_DATABASE ?= $(FINAL_DATABASE)
FINAL_GDS ?= $(FINAL).gds
SCAN_DATABASE ?= $(FINAL_DATABASE)
FINAL_CLOCKS ?= propagated
CLOCK_CORNERS := slow typ fast
LIBERTY_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
PYTHON_EXE ?= python3

.PHONY: own_checks clock_report utilization no_top_metal2 scan_flush reset_x bench-four-state path_reports check_final

own_checks: clock_report utilization no_top_metal2 scan_flush reset_x check_final

# insertion delay and skew of clk, one corner a session, on the parasitics that the whole
# sign-off run extracted (make signoff runs it first)
clock_report: $(CLOCK_DATABASE)
	@mkdir -p $(CHECK_DIR)
	@status=0; for corner in $(CLOCK_CORNERS); do \
		log=$(CHECK_DIR)/clock_$$corner.log; \
		spef=$$(ls $(SIGNOFF_RUN)/parasitics/$${corner}_*.spef 2> /dev/null); \
		[ -n "$$spef" ] || { echo "MISS: no extracted parasitics at $$corner"; status=1; continue; }; \
		CLOCK_DATABASE=$< CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef CLOCK_SDC=$(FUNC_SDC) \
			$(call layout,scripts/clock_report.tcl,$$log) || status=1; \
		grep -E '^(MISS|insertion|skew|SRAM|clock slew|clock_report|Error)' $$log; \
	done; exit $$status

# The own checks' spare rule seen to fail: each case of scripts/spare_probe.tcl wires one spare of
# group spare_g00 on the final database as a used one, unfinished, into $(SPARE_PROBE_DIR). The
# checks named with a case must fail with a line that names the group, the others must pass.
SPARE_PROBE_DIR := $(CHECK_DIR)/spare_probe
SPARE_PROBE_CASES := unclocked:layout,clock,chains open:layout,clock,chains clocked:layout,chains loaded:layout

.PHONY: spare_probe

spare_probe: $(FINAL).odb
	@status=0; for item in $(SPARE_PROBE_CASES); do \
		probe=$${item%%:*}; expected=,$${item#*:},; dir=$(SPARE_PROBE_DIR)/$$probe; mkdir -p $$dir; \
		SPARE_PROBE_CASE=$$probe SPARE_PROBE_DATABASE=$< SPARE_PROBE_OUT=$$dir/bad.odb \
			$(call layout,scripts/spare_probe.tcl,$$dir/probe.log) || { tail -3 $$dir/probe.log; exit 1; }; \
		grep '^spare_probe' $$dir/probe.log; \
		CHECK_MODE=func CHECK_DATABASE=$$dir/bad.odb CHECK_SDC=$(FUNC_SDC) \
			$(call layout,scripts/check_layout.tcl,$$dir/layout.log); layout=$$?; \
		grep -E '^(MISS|check_layout)' $$dir/layout.log; \
		CLOCK_DATABASE=$$dir/bad.odb CLOCK_CORNER=slow CLOCK_SPEF=$(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
			$(call layout,scripts/clock_report.tcl,$$dir/clock.log); clock=$$?; \
		grep -E '^(MISS|clock_report|Error)' $$dir/clock.log; \
		SCAN_DATABASE=$$dir/bad.odb SCAN_NETLIST=$$dir/netlist.v SCAN_LENGTHS=$$dir/lengths.txt \
			$(call layout,scripts/scan_chains.tcl,$$dir/chains.log); chains=$$?; \
		grep -E '^(scan_chains: [0-9]+ of|Error)' $$dir/chains.log; \
		for result in layout:$$layout clock:$$clock chains:$$chains; do \
			check=$${result%%:*}; code=$${result#*:}; log=$$dir/$$check.log; \
			case $$expected in *,$$check,*) want=fail;; *) want=pass;; esac; \
			got=pass; [ $$code -eq 0 ] || got=other; \
			[ $$code -ne 0 ] && grep -qE '^(MISS|Error).*spare_g00_' $$log && got=fail; \
			if [ $$got = $$want ]; then echo "spare_probe: $$probe: $$check $$got as expected"; \
			else echo "MISS: spare_probe: $$probe: $$check $$got, expected $$want"; status=1; fi; \
		done; \
	done; exit $$status

# Reports for the run records, on the parasitics that the whole sign-off run extracted: the
# worst hold endpoints at fast in each mode, by class, the lockup latches' paths in shift mode
# at slow and fast, the worst port paths in the functional mode (setup at slow, hold at fast),
# and for release 1.2 the paths through the change's nets (RELEASE_PATH_REPORTS of its make
# file). scripts/path_report.tcl times as the sign-off does: in openroad, whose timer the
# sign-off uses, on the run's own database and with the same reads in the same order (review
# finding FM-1). The port reports' stream output s_axis_tready must agree with the sign-off's
# own slack within PORT_AGREEMENT_PS (scripts/port_agreement.py), which first must fail on a
# copy of the report with that slack 10 ps off.
PATH_REPORTS := hold:func:fast hold:shift:fast lockup:shift:slow lockup:shift:fast port:func:slow port:func:fast
PATH_REPORTS += $(RELEASE_PATH_REPORTS)
PATH_REPORT_DATABASE := $(SIGNOFF_RUN)/layout/final.odb
PORT_AGREEMENT_PORT := s_axis_tready
PORT_AGREEMENT_PS := 5

path_reports:
	@mkdir -p $(CHECK_DIR)/paths
	@test -s $(PATH_REPORT_DATABASE) || { echo "MISS: no $(PATH_REPORT_DATABASE) (the whole sign-off run first)"; exit 1; }
	@for item in $(PATH_REPORTS); do \
		report=$${item%%:*}; rest=$${item#*:}; mode=$${rest%%:*}; corner=$${rest#*:}; \
		spef=$$(ls $(SIGNOFF_RUN)/parasitics/$${corner}_*.spef 2> /dev/null); \
		[ -n "$$spef" ] || { echo "MISS: no extracted parasitics at $$corner"; exit 1; }; \
		out=$(CHECK_DIR)/paths/$${report}_$${mode}_$${corner}; \
		PATH_REPORT=$$report PATH_MODE=$$mode PATH_CORNER=$$corner PATH_DATABASE=$(PATH_REPORT_DATABASE) PATH_SPEF=$$spef \
			PATH_CHANGE=$(FINAL_DIR)/change.txt PATH_SDC="$$([ $$mode = shift ] && echo '$(SHIFT_SDC)' || echo $(FUNC_SDC))" \
			PATH_OUT=$$out.txt $(OPENROAD) scripts/path_report.tcl > $$out.log 2>&1 || { tail -3 $$out.log; exit 1; }; \
		tail -1 $$out.log; \
		[ $$report = port ] || continue; \
		timing=$$(ls -d $(SIGNOFF_RUN)/timing/$$mode/$${corner}_* 2> /dev/null); \
		[ -n "$$timing" ] || { echo "MISS: no sign-off timing of $$mode at $$corner"; exit 1; }; \
		awk '$$3 == "$(PORT_AGREEMENT_PORT)" { $$2 = sprintf("%.3f", $$2 + 0.010) } { print }' $$out.txt > $$out.probe.txt; \
		if python3 scripts/port_agreement.py $$out.probe.txt $$timing $(PORT_AGREEMENT_PORT) $(PORT_AGREEMENT_PS) > $$out.probe.log 2>&1; then \
			echo "MISS: the port agreement passed a report with $(PORT_AGREEMENT_PORT) 10 ps off"; exit 1; \
		fi; \
		python3 scripts/port_agreement.py $$out.txt $$timing $(PORT_AGREEMENT_PORT) $(PORT_AGREEMENT_PS) > $$out.agreement \
			|| { cat $$out.agreement; exit 1; }; \
		echo "port_agreement: a report with $(PORT_AGREEMENT_PORT) 10 ps off fails, as it must" >> $$out.agreement; \
		cat $$out.agreement; \
	done

# starting utilization from the floorplan, final utilization, the window's area ratio and read path
utilization: $(LAYOUT_DIR)/1_floorplan.odb $(FINAL_DATABASE)
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	UTIL_STAGE=start UTIL_DATABASE=$(LAYOUT_DIR)/1_floorplan.odb UTIL_NOTES=$(CHECK_DIR)/window_netlist.txt \
		$(call layout,scripts/utilization.tcl,$(CHECK_DIR)/utilization_start.log) || status=1; \
	grep -E '^(MISS|utilization|window|Error)' $(CHECK_DIR)/utilization_start.log; \
	UTIL_STAGE=final UTIL_DATABASE=$(FINAL_DATABASE) UTIL_NOTES=$(CHECK_DIR)/window_netlist.txt UTIL_CLOCKS=$(FINAL_CLOCKS) UTIL_SDC=$(FUNC_SDC) \
		UTIL_SPEF=$(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
		$(call layout,scripts/utilization.tcl,$(CHECK_DIR)/utilization_final.log) || status=1; \
	grep -E '^(MISS|utilization|window|Error)' $(CHECK_DIR)/utilization_final.log; \
	exit $$status

# no shape on TopMetal2 in the final GDS
no_top_metal2: $(FINAL_GDS)
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/no_top_metal2.py $< $(DESIGN) > $(CHECK_DIR)/no_top_metal2.log 2>&1; \
		status=$$?; cat $(CHECK_DIR)/no_top_metal2.log; exit $$status

# a pattern through all eight chains in scan shift, on the netlist of the layout, with cell
# models from the slow Liberty and tests/scan_cells.v
scan_flush: $(SCAN_DATABASE)
	@mkdir -p $(CHECK_DIR)/scan
	SCAN_DATABASE=$< SCAN_NETLIST=$(CHECK_DIR)/scan/netlist.v SCAN_LENGTHS=$(CHECK_DIR)/scan/lengths.txt \
		$(call layout,scripts/scan_chains.tcl,$(CHECK_DIR)/scan/chains.log) || { tail -3 $(CHECK_DIR)/scan/chains.log; exit 1; }
	@grep '^scan_chains' $(CHECK_DIR)/scan/chains.log
	yosys -q -p 'read_liberty -ignore_miss_func $(LIBERTY_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib' \
		-p 'delete sg13g2_slgcp_1 sg13g2_dllrq_1' -p 'write_verilog -noattr $(CHECK_DIR)/scan/cells.v' -p 'design -reset' \
		-p 'read_liberty -lib $(SRAM_LIB_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib' \
		-p 'read_liberty -lib $(SRAM_LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib' \
		-p 'write_verilog -noattr -blackboxes $(CHECK_DIR)/scan/macros.v' > $(CHECK_DIR)/scan/models.log 2>&1
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH \
		--top-module scan_flush_tb -Mdir $(CHECK_DIR)/scan/obj tests/scan_flush_tb.sv tests/scan_cells.v \
		$(CHECK_DIR)/scan/cells.v $(CHECK_DIR)/scan/macros.v $(CHECK_DIR)/scan/netlist.v \
		> $(CHECK_DIR)/scan/build.log 2>&1 || { tail -5 $(CHECK_DIR)/scan/build.log; exit 1; }
	@$(CHECK_DIR)/scan/obj/Vscan_flush_tb +verilator+rand+reset+2 +verilator+seed+1 \
		$$(cat $(CHECK_DIR)/scan/lengths.txt) > $(CHECK_DIR)/scan/sim.log 2>&1; \
		status=$$?; grep '^\(scan_flush\|\[\)' $(CHECK_DIR)/scan/sim.log; exit $$status

# no control output unknown after both resets, in four states on the RTL
reset_x: $(RELEASE_SRC)
	@mkdir -p $(CHECK_DIR)
	@$(call simulate,$(RELEASE_RTL_FILES) $(RELEASE_TESTS)/reset_x_tb.sv,reset_x_tb,$(CHECK_DIR)/reset_x.log); \
		status=$$?; grep -E 'reset_x|ERROR|FATAL' $(CHECK_DIR)/reset_x.log; exit $$status

# every bench run in the four-state simulator
bench-four-state: $(RELEASE_SRC)
	tools/bench_four_state.sh $(BUILD)/bench_four_state_$(RELEASE) $(RELEASE_DESIGN)

pictures: $(LAYOUT_DIR)/1_floorplan.png $(LAYOUT_DIR)/3_place.png $(LAYOUT_DIR)/6_final.png

# the small pictures of the final and the placed layout that the run records show: release 3.0's
# final layout, and release 1.0's placement
runs/layout.png: $(call serving_file,3.0,$(FINAL).odb)
	$(call refuse,3.0)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ PICTURE_WIDTH=720 \
		openroad -no_init -exit flow/picture.tcl > $(FINAL_DIR)/layout_picture.log 2>&1

runs/placement.png: $(call serving_file,1.0,$(LAYOUT_DIR)/3_place.odb)
	$(call refuse,1.0)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/3_place.def PICTURE_PNG=$@ PICTURE_WIDTH=720 \
		openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/placement_picture.log 2>&1

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/$*.def PICTURE_PNG=$@ \
		openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/$*_picture.log 2>&1

# Short excerpts of a whole sign-off run and of the own checks and path reports made after it,
# for the run records: make excerpts RUN=signoff-8 COMMIT=abc1234, into the release's own excerpt
# folder (RELEASE_EXCERPT_DIR of its make file) unless EXCERPT_DIR is given
EXCERPT_RUN_DIR ?= $(SIGNOFF_RUN)
EXCERPT_CHECK_DIR ?= $(CHECK_DIR)
EXCERPT_DIR ?= $(RELEASE_EXCERPT_DIR)

.PHONY: excerpts

excerpts:
	python3 scripts/excerpts.py --run '$(RUN)' --commit '$(COMMIT)' --signoff $(EXCERPT_RUN_DIR) \
		--checks $(EXCERPT_CHECK_DIR) --path-reports '$(PATH_REPORTS)' --clock-corners '$(CLOCK_CORNERS)' \
		--handoff $(HANDOFF_DIR) --layout $(FINAL_DIR) --start-layout $(LAYOUT_DIR) --final-stage $(FINAL_STAGE) \
		--out $(EXCERPT_DIR)

# Release 1.1, an engineering change order on the final 1.0 database. The RTL and test changes
# are patches in eco/, applied to a copy of rtl/, tb/ and tests/ in build/eco/src; eco/design.json
# names the patched files.
ECO_SRC := $(ECO_DIR)/src
# the releases whose layout stages are release 1.0's, under which the change orders of releases 1.1
# and 1.2 start from the right database, netlist and constraints
ECO_RELEASES := 1.0 1.1 1.2
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# the benches of release 1.0's own checks; tests/cases holds the test inputs of later releases
RELEASE_1_0_TESTS = $(wildcard tests/*.sv tests/*.v)

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

$(ECO_DIR)/src.sha256: FORCE
	$(call stamp,$(sort $(wildcard rtl/* tb/* $(RELEASE_1_0_TESTS))) $(ECO_PATCHES) eco/design.json,)

$(ECO_SRC)/applied: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests
	cp $(RELEASE_1_0_TESTS) $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The 1.1 RTL synthesised with the 1.0 settings: the reference of equivalence for the change.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-synth eco-equiv eco-netlist eco-clock-report eco-rounds eco-final

eco-synth: $(call serving,$(ECO_RELEASES),$(ECO_NETLIST))
	$(call refuse,$(ECO_RELEASES))

$(ECO_SYNTH_DIR)/inputs.sha256: FORCE | $(ECO_SRC)/applied
	$(call stamp,eco/design.json $(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC_INPUTS),)

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(DESIGN),$(ECO_RTL_FILES),$(FUNC_SDC),$(ECO_SYNTH_DIR),$(ECO_SYNTH_DIR)/synth.log)
	@grep -m1 -E 'cells' $(ECO_SYNTH_DIR)/cell_counts.txt

# The cones to copy: the endpoints of eco/cones.txt in the 1.1 netlist, back to registers, SRAMs
# and ports, which keep their names between the 1.0 and the 1.1 netlist.
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
ECO_LEFS := $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
	$(PLATFORM_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

$(ECO_LAYOUT_DIR)/cones.tcl: $(NETLIST) $(ECO_NETLIST) eco/cones.txt flow/eco_cones.py
	@mkdir -p $(ECO_LAYOUT_DIR)
	python3 flow/eco_cones.py $(NETLIST) $(ECO_NETLIST) $(ECO_LEFS) --expect eco/cones.txt \
		--tcl $@ --report $(ECO_LAYOUT_DIR)/cones.txt

# the 1.1 netlist against the 1.1 RTL
eco-equiv: $(call serving,$(ECO_RELEASES),$(ECO_NETLIST) $(ECO_LAYOUT_DIR)/cones.tcl)
	$(call refuse,$(ECO_RELEASES))
	$(call equivalence,$(DESIGN),$(ECO_RTL_FILES),$(ECO_NETLIST),$(ECO_SYNTH_DIR)/stages,$(ECO_DIR)/equiv)

# Stage 7: the netlist change, the new cells' places and the spare cells, on the final 1.0
# database; stage 8: rounds of routing and repair, each on the sign-off parasitics of the round
# before; stage 9: the final database of release 1.1.
ECO_SCRIPTS := flow/setup.tcl flow/scan.tcl flow/eco_lib.tcl $(SRAM_VIEWS)
ECO_SETTINGS := LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_DIR=$(ECO_LAYOUT_DIR) ECO_START_DIR=$(LAYOUT_DIR)
ECO_LAST_ROUND := 2

eco-netlist: $(call serving,$(ECO_RELEASES),$(ECO_LAYOUT_DIR)/7_netlist.odb)
	$(call refuse,$(ECO_RELEASES))

# The start must be the final 1.0 database of the release runs: its DEF has the hash in
# eco/start.sha256, that of the DEF which run signoff-10 rebuilt on a clean clone.
$(ECO_LAYOUT_DIR)/start_check.log: $(LAYOUT_DIR)/6_final.odb eco/start.sha256
	@mkdir -p $(ECO_LAYOUT_DIR)
	sha256sum -c eco/start.sha256 > $@.new || { echo "MISS: the final 1.0 DEF differs from release 1.0's"; exit 1; }
	@mv $@.new $@

$(ECO_LAYOUT_DIR)/7_netlist.sha256: FORCE | $(ECO_LAYOUT_DIR)/cones.tcl $(ECO_LAYOUT_DIR)/start_check.log
	$(call stamp,$(ECO_LAYOUT_DIR)/cones.tcl $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/scan_chains.txt \
		$(ECO_SCRIPTS) flow/eco_netlist.tcl flow/eco_spares.tcl $(FUNC_SDC_INPUTS),)

$(ECO_LAYOUT_DIR)/7_netlist.odb: $(ECO_LAYOUT_DIR)/7_netlist.sha256
	$(ECO_SETTINGS) $(call layout,flow/eco_netlist.tcl,$(ECO_LAYOUT_DIR)/7_netlist.log)
	@grep '^eco: \|^spares: ' $(ECO_LAYOUT_DIR)/7_netlist.log

# the clock report at every corner before routing (review finding ECO-1), on placement estimates
eco-clock-report: $(call serving,$(ECO_RELEASES),$(ECO_LAYOUT_DIR)/clock_report.log)
	$(call refuse,$(ECO_RELEASES))

$(ECO_LAYOUT_DIR)/clock_report.log: $(ECO_LAYOUT_DIR)/7_netlist.odb scripts/clock_report.tcl scripts/spare_cells.tcl
	@status=0; for corner in $(CLOCK_CORNERS); do \
		log=$(ECO_LAYOUT_DIR)/clock_$$corner.log; \
		CLOCK_DATABASE=$< CLOCK_CORNER=$$corner $(call layout,scripts/clock_report.tcl,$$log) || status=1; \
		grep -E '^(MISS|insertion|skew|SRAM|clock_report|Error)' $$log; \
	done > $@.new; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

eco-rounds: $(call serving,$(ECO_RELEASES),$(SIGNOFF_DIR)/eco_round_$(ECO_LAST_ROUND)/report.json)
	$(call refuse,$(ECO_RELEASES))

$(ECO_LAYOUT_DIR)/8_round_0.sha256: FORCE | $(ECO_LAYOUT_DIR)/7_netlist.odb $(ECO_LAYOUT_DIR)/clock_report.log
	$(call stamp,$(ECO_LAYOUT_DIR)/7_netlist.odb $(ECO_SCRIPTS) flow/eco_route.tcl $(FUNC_SDC_INPUTS),)

$(ECO_LAYOUT_DIR)/8_round_0.odb: $(ECO_LAYOUT_DIR)/8_round_0.sha256
	ECO_ROUND=0 ECO_PREVIOUS=7_netlist $(ECO_SETTINGS) $(call layout,flow/eco_route.tcl,$(ECO_LAYOUT_DIR)/8_round_0.log)
	@grep '^eco: ' $(ECO_LAYOUT_DIR)/8_round_0.log

# A round's sign-off timing checks with the 1.1 configuration, in a folder of their own. They
# may fail: the next round reads their parasitics and repairs. A run that leaves no parasitics
# stops the build.
$(SIGNOFF_DIR)/eco_round_%/report.json: $(ECO_LAYOUT_DIR)/8_round_%.odb
	-signoff run signoff/$(DESIGN).toml -D stage=8_round_$* --only slack,electrical,clocks --out $(SIGNOFF_DIR)/eco_round_$*
	@ls $(SIGNOFF_DIR)/eco_round_$*/parasitics/slow_*.spef $(SIGNOFF_DIR)/eco_round_$*/parasitics/fast_*.spef

define eco_round
$(ECO_LAYOUT_DIR)/8_round_$(1).sha256: FORCE | $(SIGNOFF_DIR)/eco_round_$(2)/report.json
	$$(call stamp,$(ECO_LAYOUT_DIR)/8_round_$(2).odb $$(wildcard $(SIGNOFF_DIR)/eco_round_$(2)/parasitics/*.spef) \
		$(ECO_SCRIPTS) flow/eco_route.tcl $(FUNC_SDC_INPUTS),)

$(ECO_LAYOUT_DIR)/8_round_$(1).odb: $(ECO_LAYOUT_DIR)/8_round_$(1).sha256
	ECO_ROUND=$(1) ECO_PREVIOUS=8_round_$(2) ECO_PARASITICS=$(SIGNOFF_DIR)/eco_round_$(2)/parasitics \
		$(ECO_SETTINGS) $$(call layout,flow/eco_route.tcl,$(ECO_LAYOUT_DIR)/8_round_$(1).log)
	@grep '^eco: ' $(ECO_LAYOUT_DIR)/8_round_$(1).log
endef
$(foreach round,$(shell seq 1 $(ECO_LAST_ROUND)),$(eval $(call eco_round,$(round),$(shell expr $(round) - 1))))

eco-final: $(call serving,$(ECO_RELEASES),$(ECO_LAYOUT_DIR)/9_final.odb $(ECO_LAYOUT_DIR)/frozen_check.log \
		$(ECO_LAYOUT_DIR)/nets_rerouted.txt)
	$(call refuse,$(ECO_RELEASES))

# the nets that the change order rewired, by cause; a port net among them is a miss
$(ECO_LAYOUT_DIR)/nets_rerouted.txt: $(ECO_LAYOUT_DIR)/9_final.odb scripts/eco_nets.py
	python3 scripts/eco_nets.py $(LAYOUT_DIR)/6_final.def $(ECO_LAYOUT_DIR)/9_final.def $(PLATFORM_LEF)/sg13g2_stdcell.lef \
		$(ECO_LAYOUT_DIR)/touched_nets.txt $(ECO_LAYOUT_DIR)/8_round_*_nets.txt > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# The [frozen] table of the 1.1 sign-off comes from the change order's records: make eco-frozen
# writes it, and the final stage checks that the committed one equals them.
ECO_FROZEN := signoff/$(DESIGN)_frozen.toml
ECO_RECORDS := $(addprefix $(ECO_LAYOUT_DIR)/,removed_cells.txt new_cells.txt spares.txt)

.PHONY: eco-frozen spares-table

# the spare groups that release 2.0 places with its logic, for its integration notes
.PHONY: grade-spares-table

grade-spares-table: $(call serving,2.0 2.0.1,$(LAYOUT_DIR)/3_place.odb)
	$(call refuse,2.0 2.0.1)
	SPARES_SOURCE="release 2.0's listing of spare cells\n   (make grade-spares-table)" \
		python3 scripts/spares_table.py $(LAYOUT_DIR)/spares.txt doc/spares_2_0.rst

eco-frozen: $(call serving,$(ECO_RELEASES),$(ECO_LAYOUT_DIR)/9_final.odb)
	$(call refuse,$(ECO_RELEASES))
	python3 scripts/eco_frozen.py $(ECO_RECORDS) $(ECO_FROZEN)

$(ECO_LAYOUT_DIR)/frozen_check.log: $(ECO_LAYOUT_DIR)/9_final.odb scripts/eco_frozen.py $(ECO_FROZEN)
	python3 scripts/eco_frozen.py $(ECO_RECORDS) $(ECO_LAYOUT_DIR)/frozen.toml > $@.new
	@cmp -s $(ECO_LAYOUT_DIR)/frozen.toml $(ECO_FROZEN) || \
		{ echo "MISS: $(ECO_FROZEN) differs from the change order's records (make eco-frozen)"; exit 1; }
	@mv $@.new $@

$(ECO_LAYOUT_DIR)/9_final.sha256: FORCE | $(SIGNOFF_DIR)/eco_round_$(ECO_LAST_ROUND)/report.json
	$(call stamp,$(ECO_LAYOUT_DIR)/8_round_$(ECO_LAST_ROUND).odb $(ECO_SCRIPTS) flow/eco_final.tcl $(FUNC_SDC_INPUTS),)

$(ECO_LAYOUT_DIR)/9_final.odb: $(ECO_LAYOUT_DIR)/9_final.sha256
	ECO_PREVIOUS=8_round_$(ECO_LAST_ROUND) $(ECO_SETTINGS) $(call layout,flow/eco_final.tcl,$(ECO_LAYOUT_DIR)/9_final.log)
	@cat $(ECO_LAYOUT_DIR)/9_final.rpt

# Release 1.2, a metal-only change on the final 1.1 database. The RTL and test changes are
# patches in eco/1_2/, applied on top of the 1.1 copy in build/eco12/src; eco/1_2/design.json
# names the patched files.
ECO12_DIR := $(BUILD)/eco12
ECO12_SRC := $(ECO12_DIR)/src
ECO12_PATCHES := eco/1_2/rtl.patch eco/1_2/bench.patch

.PHONY: eco12-src eco12-synth eco12-equiv

eco12-src: $(ECO12_SRC)/applied

$(ECO12_DIR)/src.sha256: FORCE | $(ECO_SRC)/applied
	$(call stamp,$(sort $(wildcard rtl/* tb/* $(RELEASE_1_0_TESTS))) $(ECO_PATCHES) eco/design.json $(ECO12_PATCHES) eco/1_2/design.json,)

$(ECO12_SRC)/applied: $(ECO12_DIR)/src.sha256
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO12_SRC)/
	for patch in $(ECO12_PATCHES); do patch -d $(ECO12_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The 1.2 RTL synthesised with the 1.0 settings: the reference of equivalence for the change.
ECO12_SYNTH_DIR := $(ECO12_DIR)/synth
ECO12_NETLIST := $(ECO12_SYNTH_DIR)/$(DESIGN).v
ECO12_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/1_2/design.json"))["files"]))')

eco12-synth: $(call serving,$(ECO_RELEASES),$(ECO12_NETLIST))
	$(call refuse,$(ECO_RELEASES))

$(ECO12_SYNTH_DIR)/inputs.sha256: FORCE | $(ECO12_SRC)/applied
	$(call stamp,eco/1_2/design.json $(ECO12_RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC_INPUTS),)

$(ECO12_NETLIST): $(ECO12_SYNTH_DIR)/inputs.sha256
	@mkdir -p $(ECO12_SYNTH_DIR)
	$(call synthesize,$(DESIGN),$(ECO12_RTL_FILES),$(FUNC_SDC),$(ECO12_SYNTH_DIR),$(ECO12_SYNTH_DIR)/synth.log)
	@grep -m1 -E 'cells' $(ECO12_SYNTH_DIR)/cell_counts.txt

# the 1.2 netlist against the 1.2 RTL
eco12-equiv: $(call serving,$(ECO_RELEASES),$(ECO12_NETLIST))
	$(call refuse,$(ECO_RELEASES))
	$(call equivalence,$(DESIGN),$(ECO12_RTL_FILES),$(ECO12_NETLIST),$(ECO12_SYNTH_DIR)/stages,$(ECO12_DIR)/equiv)

# Stage 10: the metal-only change on the final 1.1 database. Its wires may take only the layers
# of MO_LAYERS, chosen before routing; every other layer stays as release 1.1 has it.
ECO12_LAYOUT_DIR := $(ECO12_DIR)/layout
MO_LAYERS := Metal1 Via1 Metal2 Via2 Metal3
MO_SCRIPTS := flow/setup.tcl flow/scan.tcl flow/mo_lib.tcl scripts/spare_cells.tcl eco/1_2/change.tcl $(SRAM_VIEWS)
MO_SETTINGS := LAYOUT_DIR=$(ECO12_LAYOUT_DIR) MO_DIR=$(ECO12_LAYOUT_DIR) MO_START=$(ECO_LAYOUT_DIR)/9_final.odb \
	MO_START_DIR=$(ECO_LAYOUT_DIR) MO_LAYERS='$(MO_LAYERS)'

.PHONY: eco12-change

eco12-change: $(call serving,$(ECO_RELEASES),$(ECO12_LAYOUT_DIR)/10_change.odb)
	$(call refuse,$(ECO_RELEASES))

# The start must be the final 1.1 database of the release runs: its DEF has the hash in
# eco/1_2/start.sha256, that of the DEF which run signoff-12 signed off.
$(ECO12_LAYOUT_DIR)/start_check.log: $(ECO_LAYOUT_DIR)/9_final.odb eco/1_2/start.sha256
	@mkdir -p $(ECO12_LAYOUT_DIR)
	sha256sum -c eco/1_2/start.sha256 > $@.new || { echo "MISS: the final 1.1 DEF differs from release 1.1's"; exit 1; }
	@mv $@.new $@

$(ECO12_LAYOUT_DIR)/10_change.sha256: FORCE | $(ECO12_LAYOUT_DIR)/start_check.log
	$(call stamp,$(ECO_LAYOUT_DIR)/9_final.odb $(ECO_LAYOUT_DIR)/scan_chains.txt $(MO_SCRIPTS) flow/mo_change.tcl \
		$(FUNC_SDC_INPUTS),$(MO_LAYERS))

# The stage exits with 3 when the router cannot draw the branch to the scan chain at the chosen
# place; the next place in the chain's order is then tried.
$(ECO12_LAYOUT_DIR)/10_change.odb: $(ECO12_LAYOUT_DIR)/10_change.sha256
	@for rank in 0 1 2 3 4; do \
		MO_CHAIN_RANK=$$rank $(MO_SETTINGS) $(call layout,flow/mo_change.tcl,$(ECO12_LAYOUT_DIR)/10_change.log); \
		status=$$?; cp $(ECO12_LAYOUT_DIR)/10_change.log $(ECO12_LAYOUT_DIR)/10_change_rank_$$rank.log; \
		[ $$status -eq 3 ] || break; \
	done; grep '^mo: ' $(ECO12_LAYOUT_DIR)/10_change.log; grep -q '^mo: .* pin changes' $(ECO12_LAYOUT_DIR)/10_change.log

# The round's sign-off timing checks on the changed database, in a folder of their own; stage 11
# reads their parasitics, reports the change's paths at each corner and writes the final
# database. A run that leaves no parasitics stops the build.
.PHONY: eco12-final eco12-frozen

$(SIGNOFF_DIR)/mo_round_0/report.json: $(ECO12_LAYOUT_DIR)/10_change.odb
	-signoff run signoff/$(DESIGN)_1_2.toml -D stage=10_change --only slack,electrical,clocks --out $(SIGNOFF_DIR)/mo_round_0
	@ls $(SIGNOFF_DIR)/mo_round_0/parasitics/slow_*.spef $(SIGNOFF_DIR)/mo_round_0/parasitics/fast_*.spef

$(ECO12_LAYOUT_DIR)/11_final.sha256: FORCE | $(SIGNOFF_DIR)/mo_round_0/report.json
	$(call stamp,$(ECO12_LAYOUT_DIR)/10_change.odb $(wildcard $(SIGNOFF_DIR)/mo_round_0/parasitics/*.spef) \
		$(LAYOUT_DIR)/3_place.rpt $(MO_SCRIPTS) flow/mo_final.tcl $(FUNC_SDC_INPUTS),)

$(ECO12_LAYOUT_DIR)/11_final.odb: $(ECO12_LAYOUT_DIR)/11_final.sha256
	MO_PARASITICS=$(SIGNOFF_DIR)/mo_round_0/parasitics MO_PLACE_DIR=$(LAYOUT_DIR) $(MO_SETTINGS) \
		$(call layout,flow/mo_final.tcl,$(ECO12_LAYOUT_DIR)/11_final.log)
	@grep '^mo: ' $(ECO12_LAYOUT_DIR)/11_final.log
	@cat $(ECO12_LAYOUT_DIR)/11_final.rpt

# The record of the change (cells, nets rewired by cause, masks) from the 1.1 and 1.2 DEFs and
# the change's listing, and the [frozen] table of the 1.2 sign-off that it gives: make
# eco12-frozen writes the table, and the final stage checks that the committed one equals it.
ECO12_FROZEN := signoff/$(DESIGN)_1_2_frozen.toml
ECO12_RECORD := $(ECO12_LAYOUT_DIR)/record.txt

# the sign-off of release 1.2 reads its patched sources and the synthesised 1.2 netlist too
eco12-final: $(call serving,$(ECO_RELEASES),$(ECO12_LAYOUT_DIR)/11_final.odb $(ECO12_LAYOUT_DIR)/frozen_check.log \
		$(ECO12_NETLIST))
	$(call refuse,$(ECO_RELEASES))

# the spare groups' table of the integration notes, from the change order's listing, with the
# cells that release 1.2 uses
spares-table: $(call serving,$(ECO_RELEASES),$(ECO_LAYOUT_DIR)/9_final.odb $(ECO12_LAYOUT_DIR)/10_change.odb)
	$(call refuse,$(ECO_RELEASES))
	python3 scripts/spares_table.py $(ECO_LAYOUT_DIR)/spares.txt doc/spares.rst 1.2=$(ECO12_LAYOUT_DIR)/used_spares.txt

$(ECO12_RECORD): $(ECO12_LAYOUT_DIR)/11_final.odb scripts/mo_record.py
	python3 scripts/mo_record.py $(ECO_LAYOUT_DIR)/9_final.def $(ECO12_LAYOUT_DIR)/11_final.def \
		$(ECO12_LAYOUT_DIR)/change.txt $(ECO12_LAYOUT_DIR)/frozen.toml > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

eco12-frozen: $(call serving,$(ECO_RELEASES),$(ECO12_RECORD))
	$(call refuse,$(ECO_RELEASES))
	cp $(ECO12_LAYOUT_DIR)/frozen.toml $(ECO12_FROZEN)

$(ECO12_LAYOUT_DIR)/frozen_check.log: $(ECO12_RECORD) $(ECO12_FROZEN)
	@cmp -s $(ECO12_LAYOUT_DIR)/frozen.toml $(ECO12_FROZEN) || \
		{ echo "MISS: $(ECO12_FROZEN) differs from the change order's records (make eco12-frozen)"; exit 1; }
	@echo "frozen table equals the change order's records" > $@

# the chosen release's own folders and runs (RELEASE_FOLDERS of its make file); clean-all removes
# everything in the build folder, every release's
.PHONY: clean-all

clean:
	rm -rf $(RELEASE_FOLDERS)

clean-all:
	$(if $(BUILD),rm -rf $(BUILD)/*,@echo "make clean-all: BUILD is empty"; exit 1)

FORCE:

# test cases and records of release 2.0.1 (the chip-level trial, power by state, the checks of
# the grade's RTL changes), each in a file of its own
include $(sort $(wildcard mk/*.mk))
