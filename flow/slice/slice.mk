# ==============================================================================
# slice.mk : layout flow of the slice partition
# ==============================================================================

floorplan-slice:
	mkdir -p $(SLICE_RESULTS)
	$(PYTHON) $(FLOW_DIR)/floorplan.py --level slice --netlist $(SLICE_NETLIST) \
	  $(foreach lef,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS),--lef $(lef)) \
	  --json $(BUILD_DIR)/slice/floorplan.json --make $(BUILD_DIR)/slice/floorplan.mk
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call orfs,slice,SLICE) do-1_synth do-floorplan

# Placement ends with a timing repair on the legal placement, so the level is
# judged, and its views written, as the clock tree step will find it. The
# timing before that repair is reported too.
PLACED := 3_6_place_repair_timing

place-slice:
	$(call orfs,slice,SLICE) do-place do-$(PLACED)
	for stage in 3_place $(PLACED); do \
	  $(call orfs,slice,SLICE) run CORNERS=slow REPORT_STAGE=$$stage RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl \
	    RUN_LOG_NAME_STEM=report_$$stage || exit 1; \
	done
	$(MAKE) -f $(FLOW_DIR)/flow.mk picture-slice check-slice

picture-slice:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)" \
	  PICTURE_DEF=$(SLICE_RESULTS)/$(PLACED).def PICTURE_PNG=$(BUILD_DIR)/slice/slice-place.png PICTURE_RESOLUTION=0.25 \
	  $(PICTURE_EXE) -exit -no_splash $(FLOW_DIR)/picture.tcl

check-slice:
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --level slice --def $(SLICE_RESULTS)/$(PLACED).def \
	  --plan $(BUILD_DIR)/slice/floorplan.json --config $(FLOW_DIR)/slice/config.mk \
	  $(foreach lef,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS),--lef $(lef))

# ------------------------------------------------------------------------------
# Clock tree, routing and GDS
# ------------------------------------------------------------------------------

.PHONY: route-slice cts-slice grt-slice detail-route-slice picture-route-slice
.PHONY: check-route-slice equiv-route-slice ci-route-sve_slice

SLICE_REPORTS := $(call reports,slice)

# $(call report_slice,STAGE) reports a stage at both corners into
# reports/STAGE_timing.rpt
report_slice = $(call orfs,slice,SLICE) run REPORT_STAGE=$(1) RUN_SCRIPT=$(FLOW_DIR)/report_route.tcl \
  RUN_LOG_NAME_STEM=report_$(1)

route-slice:
	$(MAKE) -f $(FLOW_DIR)/flow.mk cts-slice grt-slice detail-route-slice

# The stock tree step reads the plain placement, so the repaired one takes
# its name
cts-slice:
	cp $(SLICE_RESULTS)/$(PLACED).odb $(SLICE_RESULTS)/3_place.odb
	$(call orfs,slice,SLICE) do-cts
	$(call report_slice,4_cts)

grt-slice:
	$(call orfs,slice,SLICE) do-5_1_grt
	$(call report_slice,5_1_grt)

detail-route-slice:
	$(call orfs,slice,SLICE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(call orfs,slice,SLICE) do-gds
	$(MAKE) -f $(FLOW_DIR)/flow.mk picture-route-slice

picture-route-slice:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)" \
	  PICTURE_DEF=$(SLICE_RESULTS)/6_final.def PICTURE_PNG=$(BUILD_DIR)/slice/slice-route.png PICTURE_RESOLUTION=0.5 \
	  $(PICTURE_EXE) -exit -no_splash $(FLOW_DIR)/picture.tcl

# Slack, SLVT share, hold buffers and router violations, against signoff/pending
check-route-slice:
	$(PYTHON) $(FLOW_DIR)/check_route.py --level sve_slice --timing $(SLICE_REPORTS)/6_final_timing.rpt \
	  --drc $(SLICE_REPORTS)/5_route_drc.rpt --pending $(PROJECT_DIR)/signoff/pending

# The routed netlist against the RTL, scan held off
equiv-route-slice:
	$(EQUIV_RUN) sve_slice $(PROJECT_DIR)/build/synth/sve_slice $(PROJECT_DIR)/build/equiv/sve_slice-route \
	  $(SLICE_RESULTS)/6_final.v

# Every step runs, so one landing shows each fault
ci-route-sve_slice:
	status=0; \
	for step in route-slice check-route-slice equiv-route-slice; do \
	  $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $$step || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Each corner's view is written from the routed level in a session of its
# own: with several corners loaded, the fast view takes the slow
# clock-to-output and hides hold at the top. The typical view serves the
# top's power and IR analysis. The views are written without the SDC's
# driving cells, which would otherwise count into every arc.
ABSTRACT_CORNERS := slow typical fast
ABSTRACT_FROM    := 6_final

abstract-slice:
	mkdir -p $(ABSTRACT_DIR)
	cp $(SLICE_SDC) $(SLICE_RESULTS)/$(ABSTRACT_FROM)_abstract.sdc
	for corner in $(ABSTRACT_CORNERS); do \
	  SDC_NO_DRIVERS=1 $(call orfs,slice,SLICE) run CORNERS=$$corner ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(ABSTRACT_DIR) \
	    ABSTRACT_SOURCE=$(ABSTRACT_FROM) \
	    RUN_SCRIPT=$(FLOW_DIR)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
