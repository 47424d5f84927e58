# ==============================================================================
# top.mk : layout flow of the top level
# ==============================================================================

floorplan-top:
	mkdir -p $(TOP_RESULTS)
	$(PYTHON) $(FLOW_DIR)/floorplan.py --level top --netlist $(TOP_NETLIST) \
	  $(foreach lef,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(ABSTRACT_DIR)/sve_slice.lef,--lef $(lef)) \
	  --slice-plan $(ABSTRACT_DIR)/../floorplan.json \
	  --json $(BUILD_DIR)/top/floorplan.json --make $(BUILD_DIR)/top/floorplan.mk
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,top,TOP) ABSTRACT_DIR=$(ABSTRACT_DIR) do-1_synth do-floorplan

place-top:
	$(call orfs,top,TOP) ABSTRACT_DIR=$(ABSTRACT_DIR) do-place do-$(PLACED)
	for stage in 3_place $(PLACED); do \
	  $(call orfs,top,TOP) ABSTRACT_DIR=$(ABSTRACT_DIR) run CORNERS=slow REPORT_STAGE=$$stage \
	    RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=report_$$stage || exit 1; \
	done
	$(MAKE) -f $(FLOW_DIR)/flow.mk picture-top check-top

picture-top:
	QT_QPA_PLATFORM=offscreen \
	  PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(ABSTRACT_DIR)/sve_slice.lef" \
	  PICTURE_DEF=$(TOP_RESULTS)/$(PLACED).def PICTURE_PNG=$(BUILD_DIR)/top/top-place.png PICTURE_RESOLUTION=0.25 \
	  $(PICTURE_EXE) -exit -no_splash $(FLOW_DIR)/picture.tcl

check-top:
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --level top --def $(TOP_RESULTS)/$(PLACED).def \
	  --plan $(BUILD_DIR)/top/floorplan.json --config $(FLOW_DIR)/top/config.mk \
	  $(foreach lef,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(ABSTRACT_DIR)/sve_slice.lef,--lef $(lef))

# Power sources of the top's IR check, one set for each bump, which the top's
# sign-off configuration includes
bumps-top:
	$(PYTHON) $(FLOW_DIR)/bumps.py --plan $(BUILD_DIR)/top/floorplan.json --def $(TOP_RESULTS)/3_place.def \
	  --out $(PROJECT_DIR)/signoff/sve_top.bumps.toml


# ------------------------------------------------------------------------------
# Clock tree, routing and GDS
# ------------------------------------------------------------------------------

# Each stage starts from the database that the stage before it saved. The
# routed stages are timed on extracted parasitics, one scene a corner.
TOP_ROUTE_REPORT = $(call orfs,top,TOP) ABSTRACT_DIR=$(ABSTRACT_DIR) run REPORT_STAGE=$(1) \
  RUN_SCRIPT=$(FLOW_DIR)/top/report_route.tcl RUN_LOG_NAME_STEM=report_$(1)

.PHONY: cts-top groute-top droute-top final-top gds-top route-top check-route-top picture-top-route
.PHONY: equiv-route-top ci-route-sve_top

cts-top:
	$(call orfs,top,TOP) ABSTRACT_DIR=$(ABSTRACT_DIR) PNR_CTS_SKEW='$(PNR_CTS_SKEW)' do-cts

groute-top:
	$(call orfs,top,TOP) ABSTRACT_DIR=$(ABSTRACT_DIR) do-5_1_grt

droute-top:
	$(call orfs,top,TOP) ABSTRACT_DIR=$(ABSTRACT_DIR) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call TOP_ROUTE_REPORT,5_route)

final-top:
	$(call orfs,top,TOP) ABSTRACT_DIR=$(ABSTRACT_DIR) do-finish
	$(call TOP_ROUTE_REPORT,6_final)

gds-top:
	$(call orfs,top,TOP) ABSTRACT_DIR=$(ABSTRACT_DIR) do-gds
	$(MAKE) -f $(FLOW_DIR)/flow.mk picture-top-route

picture-top-route:
	QT_QPA_PLATFORM=offscreen \
	  PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(ABSTRACT_DIR)/sve_slice.lef" \
	  PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_PNG=$(BUILD_DIR)/top/top-route.png PICTURE_RESOLUTION=0.25 \
	  $(PICTURE_EXE) -exit -no_splash $(FLOW_DIR)/picture.tcl

# Router violations and slack of the routed top, against the pending list
check-route-top:
	$(PYTHON) $(FLOW_DIR)/top/check_route.py --level sve_top --drc $(call reports,top)/5_route_drc.rpt \
	  --timing $(call reports,top)/5_route_summary.txt --pending $(PROJECT_DIR)/signoff/pending

# The routed netlist against the RTL, scan held off
equiv-route-top:
	$(EQUIV_RUN) sve_top $(PROJECT_DIR)/build/synth/sve_top $(PROJECT_DIR)/build/equiv/sve_top-route \
	  $(TOP_RESULTS)/6_final.v

# The placed top through routing and its final report, then the check and the
# proof, each of which runs even after the other fails
ci-route-sve_top:
	status=0; \
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk cts-top groute-top droute-top final-top || status=1; \
	for step in check-route-top equiv-route-top; do \
	  $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $$step || status=1; \
	done; \
	exit $$status

# From the RTL to the GDS in one call: synthesis again, then every stage
route-top:
	$(MAKE) -C $(PROJECT_DIR) --no-print-directory synth-top
	$(MAKE) -f $(FLOW_DIR)/flow.mk floorplan-top place-top cts-top groute-top droute-top final-top gds-top
