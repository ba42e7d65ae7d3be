# ECO
# A round of fixes on the routed top, in a flow variant of its own. It reads the base variant's final database and
# never writes it; the variant's 6_final.odb and 6_final.gds are what sign-off then reads.
BOWRAL_FSC_ECO_BASE     ?= $(BOWRAL_FSC_RESULTS)
BOWRAL_FSC_ECO_RESULTS   = $(BOWRAL_FSC_WORK)/results/asap7/bowral_fsc/eco
BOWRAL_FSC_ECO_NUM_CORES ?= 4

# Sign-off's three corners, each with the partition's view of its own
BOWRAL_FSC_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BOWRAL_FSC_CONFIG) \
  WORK_HOME=$(BOWRAL_FSC_WORK) \
  FLOW_VARIANT=eco \
  NUM_CORES=$(BOWRAL_FSC_ECO_NUM_CORES) \
  BOWRAL_FSC_LANE_VIEWS=$(BOWRAL_FSC_LANE_VIEWS) \
  DONT_USE_CELLS="$(BOWRAL_FSC_DONT_USE)" \
  CORNERS="slow typical fast" \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIB_DIR)/fakeram7_256x256.lib $$(MACRO_LIB_DIR)/fakeregfile_32x46.lib \
    $(BOWRAL_FSC_LANE_VIEWS)/frl_lane_typical.lib' \
  ECO_BASE_ODB=$(BOWRAL_FSC_ECO_BASE)/6_final.odb

# The base database is a file prerequisite, so the ECO never starts the flow behind it.
bowral_fsc_eco_inputs = $(BOWRAL_FSC_ECO_BASE)/6_final.odb $(BOWRAL_FSC_ECO_BASE)/6_final.sdc flow/bowral_fsc/eco.tcl \
  sdc/bowral_fsc.func.sdc sdc/bowral_fsc.shift.sdc $(BOWRAL_FSC_LANE_VIEWS)/frl_lane.lef \
  $(foreach corner,slow typical fast,$(BOWRAL_FSC_LANE_VIEWS)/frl_lane_$(corner).lib)

.PHONY: bowral_fsc-eco
bowral_fsc-eco: $(BOWRAL_FSC_ECO_RESULTS)/6_final.gds

$(BOWRAL_FSC_ECO_RESULTS)/6_1_fill.odb: $(bowral_fsc_eco_inputs)
	mkdir -p $(@D)
	cp $(BOWRAL_FSC_ECO_BASE)/6_final.sdc $(@D)/6_1_fill.sdc
	$(BOWRAL_FSC_ECO_FLOW) DETAILED_ROUTE_END_ITERATION=$(BOWRAL_FSC_DRT_END_ITERATION) run \
	  RUN_SCRIPT=flow/bowral_fsc/eco.tcl RUN_LOG_NAME_STEM=6_eco

# The stock final report writes 6_final.odb, .v, .def and .spef from 6_1_fill.odb.
$(BOWRAL_FSC_ECO_RESULTS)/6_final.odb: $(BOWRAL_FSC_ECO_RESULTS)/6_1_fill.odb
	cp $(BOWRAL_FSC_ECO_RESULTS)/6_1_fill.sdc $(BOWRAL_FSC_ECO_RESULTS)/6_final.sdc
	$(BOWRAL_FSC_ECO_FLOW) do-6_report

# The GDS merge takes the partition's layout from its own final GDS, as the base flow does.
$(BOWRAL_FSC_ECO_RESULTS)/6_final.gds: $(BOWRAL_FSC_ECO_RESULTS)/6_final.odb $(BOWRAL_FSC_LANE_VIEWS)/6_final.gds
	$(BOWRAL_FSC_ECO_FLOW) ADDITIONAL_GDS=$(BOWRAL_FSC_LANE_VIEWS)/6_final.gds do-gds
