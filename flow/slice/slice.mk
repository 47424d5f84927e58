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

# Each corner's view is written in a session of its own: with several
# corners loaded, the fast view takes the slow clock-to-output and hides hold
# at the top. The typical view serves the top's power and IR analysis. The
# views are written without the SDC's driving cells, which would otherwise
# count into every arc.
ABSTRACT_CORNERS := slow typical fast

abstract-slice:
	mkdir -p $(ABSTRACT_DIR)
	cp $(SLICE_SDC) $(SLICE_RESULTS)/$(PLACED)_abstract.sdc
	for corner in $(ABSTRACT_CORNERS); do \
	  SDC_NO_DRIVERS=1 $(call orfs,slice,SLICE) run CORNERS=$$corner ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(ABSTRACT_DIR) \
	    ABSTRACT_SOURCE=$(PLACED) \
	    RUN_SCRIPT=$(FLOW_DIR)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

