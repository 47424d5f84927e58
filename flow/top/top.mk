# ==============================================================================
# top.mk : layout flow of the top level
# ==============================================================================

floorplan-top:
	mkdir -p $(TOP_RESULTS)
	$(PYTHON) $(FLOW_DIR)/floorplan.py --level top --netlist $(TOP_NETLIST) \
	  $(foreach lef,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(ABSTRACT_DIR)/sve_slice.lef,--lef $(lef)) \
	  --slice-plan $(BUILD_DIR)/slice/floorplan.json \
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

