# A record of the setup and hold repair at global routing of release 2.0 (scripts/repair_study.tcl),
# on a copy of its clock-tree database in its own folder: release 2.0's flow and layout folder
# are only read. The path classes come from scripts/path_classes.tcl, as make path-classes runs it.
REPAIR_STUDY_DIR := $(BUILD)/repair_study
REPAIR_STUDY_SOURCE := $(BUILD)/g20/layout
REPAIR_STUDY_THREADS ?= 4
REPAIR_STUDY_SDC := constraints/func_2_0.sdc

# the class table of one database with one set of parasitics: DATABASE,SPEF,NAME
repair_study_classes = PATH_CLASS_DATABASE=$(1) PATH_CLASS_SDC=$(REPAIR_STUDY_SDC) PATH_CLASS_SPEF=$(2) \
	PATH_CLASS_OUT=$(REPAIR_STUDY_DIR)/classes_$(3).txt \
	$(call layout,scripts/path_classes.tcl,$(REPAIR_STUDY_DIR)/classes_$(3).log)

# one step of the study: STEP,LOG, with the class script's settings after them where it needs them
repair_study_step = REPAIR_STUDY_STEP=$(1) REPAIR_STUDY_DIR=$(REPAIR_STUDY_DIR) $(2) \
	$(call layout,scripts/repair_study.tcl,$(REPAIR_STUDY_DIR)/$(1).log)

.PHONY: repair-study

# Under release 2.0 or 2.0.1 only, whose flow settings are release 2.0's: under another release
# the routing would take that release's settings (release 3.0's routing margin and reset bound),
# so the target refuses. The layout folder of release 2.0 must exist and is not rebuilt from here.
repair-study: THREADS = $(REPAIR_STUDY_THREADS)
repair-study: export FLOW_THREADS = $(REPAIR_STUDY_THREADS)
repair-study: export FLOW_SDC = $(REPAIR_STUDY_SDC)
repair-study: $(call serving,2.0 2.0.1,scripts/repair_study.tcl scripts/path_classes.tcl flow/route.tcl flow/setup.tcl)
	$(call refuse,2.0 2.0.1)
	@for file in 4_cts.odb 3_place.rpt 6_final.odb 6_final_slow.spef 5_global_route.def; do \
		test -f $(REPAIR_STUDY_SOURCE)/$$file || { echo "repair-study: no $(REPAIR_STUDY_SOURCE)/$$file"; exit 1; }; \
	done
	rm -rf $(REPAIR_STUDY_DIR)
	mkdir -p $(REPAIR_STUDY_DIR)
	cp $(REPAIR_STUDY_SOURCE)/4_cts.odb $(REPAIR_STUDY_SOURCE)/3_place.rpt $(REPAIR_STUDY_DIR)/
	$(call repair_study_step,route,)
	@# the copy's repair must give release 2.0's own global routes
	cmp $(REPAIR_STUDY_DIR)/5_global_route.def $(REPAIR_STUDY_SOURCE)/5_global_route.def
	$(call repair_study_step,routed,)
	$(call repair_study_classes,$(REPAIR_STUDY_DIR)/4_cts.odb,,4_cts)
	$(call repair_study_classes,$(REPAIR_STUDY_DIR)/5_global_route_unrepaired.odb,$(REPAIR_STUDY_DIR)/5_placement_unrepaired_slow.spef,placement_unrepaired)
	$(call repair_study_classes,$(REPAIR_STUDY_DIR)/5_global_route_unrepaired.odb,$(REPAIR_STUDY_DIR)/5_placement_unrepaired_slow_c1.spef,placement_unrepaired_c1)
	$(call repair_study_classes,$(REPAIR_STUDY_DIR)/5_global_route_unrepaired.odb,$(REPAIR_STUDY_DIR)/5_global_route_unrepaired_slow.spef,global_route_unrepaired)
	$(call repair_study_classes,$(REPAIR_STUDY_DIR)/5_global_route_unrepaired.odb,$(REPAIR_STUDY_DIR)/5_global_route_unrepaired_slow_c1.spef,global_route_unrepaired_c1)
	$(call repair_study_classes,$(REPAIR_STUDY_DIR)/5_global_route.odb,$(REPAIR_STUDY_DIR)/5_global_route_repaired_slow.spef,global_route_repaired)
	$(call repair_study_classes,$(REPAIR_STUDY_DIR)/5_global_route_unrepaired.odb,$(REPAIR_STUDY_DIR)/5_route_unrepaired_slow.spef,route_unrepaired)
	$(call repair_study_step,paths,PATH_CLASS_DATABASE=$(REPAIR_STUDY_DIR)/5_global_route_unrepaired.odb \
		PATH_CLASS_SDC=$(REPAIR_STUDY_SDC) PATH_CLASS_SPEF=$(REPAIR_STUDY_DIR)/5_global_route_unrepaired_slow.spef \
		PATH_CLASS_OUT=$(REPAIR_STUDY_DIR)/classes_paths.txt)
	$(call repair_study_step,buffers,PATH_CLASS_DATABASE=$(REPAIR_STUDY_SOURCE)/6_final.odb \
		PATH_CLASS_SDC=$(REPAIR_STUDY_SDC) PATH_CLASS_SPEF=$(REPAIR_STUDY_SOURCE)/6_final_slow.spef \
		PATH_CLASS_OUT=$(REPAIR_STUDY_DIR)/classes_6_final.txt)
	@for name in 4_cts placement_unrepaired placement_unrepaired_c1 global_route_unrepaired \
			global_route_unrepaired_c1 global_route_repaired route_unrepaired 6_final; do \
		echo "== $$name"; cat $(REPAIR_STUDY_DIR)/classes_$$name.txt; \
	done
	cat $(REPAIR_STUDY_DIR)/hold_global_route_unrepaired.txt $(REPAIR_STUDY_DIR)/hold_route_unrepaired.txt \
		$(REPAIR_STUDY_DIR)/buffers_global_route_counts.txt
