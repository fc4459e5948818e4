# The settings that a make of the chosen release takes (review finding FM-4), for the proof that
# a change of the make files leaves every release's settings as they were:
#   make release-listing       the release variables, every variable exported to the recipes and
#                              the text of each stage's stamp (its files and settings, not their
#                              hashes), for RELEASE
#   make release-listing-sub   the same for LISTING_RELEASE, made from a make of release 3.0 as
#                              make signoff makes the older releases
# scripts/release_listing.sh writes both for each release and compares them with a listing made
# before the change.
.PHONY: release-listing release-listing-sub

# the folders, configurations, sign-off, check and view folders and settings of a release
RELEASE_LISTING_VARIABLES := BUILD SYNTH_DIR LAYOUT_DIR SIGNOFF_DIR ECO_DIR ECO_LAYOUT_DIR GRADE_DIR FINAL_DIR \
	FINAL_STAGE FINAL HANDOFF_DIR SIGNOFF_RUN CHECK_DIR COMMITTED_VIEW_DIR COMMITTED_LEF COMMITTED_VIEWS \
	HANDOFF_VIEWS GRADE_HANDOFF_DIR GRADE_ABSTRACT DESIGN_FILE FUNC_SDC FUNC_SDC_INPUTS SHIFT_SDC CONFIG \
	EARLY_CONFIG EARLY_RUN RELEASE_DESIGN RELEASE_TESTS RELEASE_SRC RTL_FILES RELEASE_RTL_FILES NETLIST \
	GRADE_SETTINGS GRADE_PLACE_SCRIPTS EQUIV_DIR VIEW_NOTES_SECTION VIEW_DIE ABSTRACT_RULE ABSTRACT_BASE \
	VIEW_SETTINGS PATH_REPORTS WINDOW_DENSITY PLACE_DENSITY PLACE_TIMING_DRIVEN THREADS FLOW_SCRIPTS \
	GRADE_RELEASES BANK_RELEASES POWER_RELEASE POWER_GRADE_DIR POWER_DIR POWER_RUNS POWER_RECORD \
	POWER_NETLIST POWER_CONFIG POWER_LAYOUT POWER_BENCH_DESIGN POWER_GRADE_DESIGN

# the stamp of each stage, and the files that the stamps wait for, which the listing does not make
LISTING_STAMPS := $(SYNTH_DIR)/inputs.sha256 \
	$(foreach stage,1_floorplan 2_pdn 3_place 4_cts 5_route 6_final,$(LAYOUT_DIR)/$(stage).sha256) \
	$(FINAL)_gds.sha256 $(HANDOFF_DIR)/views.sha256 \
	$(ECO_DIR)/src.sha256 $(ECO_SYNTH_DIR)/inputs.sha256 $(ECO_LAYOUT_DIR)/7_netlist.sha256 \
	$(foreach round,0 1 2,$(ECO_LAYOUT_DIR)/8_round_$(round).sha256) $(ECO_LAYOUT_DIR)/9_final.sha256 \
	$(ECO12_DIR)/src.sha256 $(ECO12_SYNTH_DIR)/inputs.sha256 $(ECO12_LAYOUT_DIR)/10_change.sha256 \
	$(ECO12_LAYOUT_DIR)/11_final.sha256
LISTING_WAITS := $(NETLIST) $(SRAM_VIEWS) $(foreach stage,1_floorplan 2_pdn 3_place 4_cts 5_route,$(LAYOUT_DIR)/$(stage).odb) \
	$(FINAL).odb $(FINAL).gds grade-handoff $(ECO_SRC)/applied $(ECO_LAYOUT_DIR)/cones.tcl \
	$(ECO_LAYOUT_DIR)/start_check.log $(ECO_LAYOUT_DIR)/7_netlist.odb $(ECO_LAYOUT_DIR)/clock_report.log \
	$(foreach round,0 1 2,$(SIGNOFF_DIR)/eco_round_$(round)/report.json) $(ECO12_SRC)/applied \
	$(ECO12_LAYOUT_DIR)/start_check.log $(SIGNOFF_DIR)/mo_round_0/report.json

# Each stamp's text from a dry run of its rule; a dry run that gives no stamp line fails.
release-listing:
	@echo "release $(RELEASE)"
	@$(foreach name,$(RELEASE_LISTING_VARIABLES),printf '%s = %s\n' '$(name)' '$($(name))';)
	@echo "environment of the recipes"
	@env | LC_ALL=C sort
	@for stamp in $(LISTING_STAMPS); do \
		echo "stamp $$stamp"; \
		$(MAKE) -n -s --no-print-directory RELEASE=$(RELEASE) $$stamp $(addprefix -o ,$(LISTING_WAITS)) > $(BUILD)/listing_dry_run.txt \
			|| { echo "MISS: no dry run of $$stamp"; exit 1; }; \
		grep 'sha256sum' $(BUILD)/listing_dry_run.txt || { echo "MISS: no stamp text for $$stamp"; exit 1; }; \
	done
	@rm -f $(BUILD)/listing_dry_run.txt

release-listing-sub:
	@test -n "$(LISTING_RELEASE)" || { echo "MISS: LISTING_RELEASE is not set"; exit 1; }
	$(MAKE) RELEASE=$(LISTING_RELEASE) release-listing
