# ECO
# A round of fixes on the routed top, in a flow variant of its own. It reads the base variant's final database and
# never writes it; the variant's 6_final.odb and 6_final.gds are what sign-off then reads.
# A second round starts from the first one's results in a variant of its own (bowral_fsc-eco2).
BOWRAL_FSC_ECO_BASE     ?= $(BOWRAL_FSC_RESULTS)
BOWRAL_FSC_ECO_VARIANT  ?= eco
BOWRAL_FSC_ECO_RESULTS   = $(BOWRAL_FSC_WORK)/results/asap7/bowral_fsc/$(BOWRAL_FSC_ECO_VARIANT)
BOWRAL_FSC_ECO_LOGS      = $(BOWRAL_FSC_WORK)/logs/asap7/bowral_fsc/$(BOWRAL_FSC_ECO_VARIANT)
BOWRAL_FSC_ECO_NUM_CORES ?= 8
# Setup repair aims this far past zero (ps): a net that an edit changes is timed bare until it is routed again.
BOWRAL_FSC_ECO_SETUP_MARGIN ?= 30
# Slew repair settings of a round (eco.tcl); the first round leaves them unset.
BOWRAL_FSC_ECO_SLEW ?=
# Partitions whose lane clock trunk a round rebuilds as a straight column on M6 and M7 (eco.tcl), with a repeater
# kept for each further 160 um; the first round leaves them as the flow built them.
BOWRAL_FSC_ECO_TRUNKS ?=
bowral_fsc_eco_trunk_settings = $(if $(BOWRAL_FSC_ECO_TRUNKS),ECO_LANE_TRUNKS='$(BOWRAL_FSC_ECO_TRUNKS)' \
  ECO_LANE_TRUNK_SPAN=160 ECO_LANE_TRUNK_LAYERS=M6-M7)

# Sign-off's three corners, each with the partition's view of its own
BOWRAL_FSC_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BOWRAL_FSC_CONFIG) \
  WORK_HOME=$(BOWRAL_FSC_WORK) \
  FLOW_VARIANT=$(BOWRAL_FSC_ECO_VARIANT) \
  ECO_SETUP_MARGIN=$(BOWRAL_FSC_ECO_SETUP_MARGIN) $(BOWRAL_FSC_ECO_SLEW) $(bowral_fsc_eco_trunk_settings) \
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
bowral_fsc-eco: $(BOWRAL_FSC_ECO_RESULTS)/6_final.gds $(BOWRAL_FSC_ECO_LOGS)/6_2_eco_after.log

# The figures before the ECO and the SPEF that the edits are timed with. Extraction leaves its parasitics in the
# database, and the router, given a database extracted so, had over 263,000 violations a fifth of the way through
# its first pass, against 277 without, so the extraction runs in an openroad run of its own that writes no database.
$(BOWRAL_FSC_ECO_LOGS)/6_0_eco_before.log: $(bowral_fsc_eco_inputs) flow/bowral_fsc/eco_before.tcl \
  flow/bowral_fsc/eco_timing.tcl
	$(BOWRAL_FSC_ECO_FLOW) run RUN_SCRIPT=flow/bowral_fsc/eco_before.tcl RUN_LOG_NAME_STEM=6_0_eco_before.partial
	mv $(@D)/6_0_eco_before.partial.log $@

$(BOWRAL_FSC_ECO_RESULTS)/6_0_eco.odb: $(BOWRAL_FSC_ECO_LOGS)/6_0_eco_before.log $(bowral_fsc_eco_inputs)
	$(BOWRAL_FSC_ECO_FLOW) run RUN_SCRIPT=flow/bowral_fsc/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

$(BOWRAL_FSC_ECO_RESULTS)/6_1_fill.odb: $(BOWRAL_FSC_ECO_RESULTS)/6_0_eco.odb flow/bowral_fsc/eco_route.tcl
	cp $(BOWRAL_FSC_ECO_BASE)/6_final.sdc $(@D)/6_1_fill.sdc
	rm -f $(@D)/6_0_eco_retry.odb
	$(BOWRAL_FSC_ECO_FLOW) DETAILED_ROUTE_END_ITERATION=$(BOWRAL_FSC_DRT_END_ITERATION) run \
	  RUN_SCRIPT=flow/bowral_fsc/eco_route.tcl RUN_LOG_NAME_STEM=6_1_eco_route || { \
	for attempt in 2 3; do \
	  test -f $(@D)/6_0_eco_retry.odb || exit 1; \
	  mv $(@D)/6_0_eco_retry.odb $(@D)/6_0_eco_retry_$$attempt.odb; \
	  $(BOWRAL_FSC_ECO_FLOW) DETAILED_ROUTE_END_ITERATION=$(BOWRAL_FSC_DRT_END_ITERATION) \
	    ECO_ROUTE_DB=$(@D)/6_0_eco_retry_$$attempt.odb run RUN_SCRIPT=flow/bowral_fsc/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_1_eco_route_$$attempt && exit 0; \
	done; exit 1; }

# The figures after the ECO, from a new extraction
$(BOWRAL_FSC_ECO_LOGS)/6_2_eco_after.log: $(BOWRAL_FSC_ECO_RESULTS)/6_1_fill.odb flow/bowral_fsc/eco_after.tcl \
  flow/bowral_fsc/eco_timing.tcl
	$(BOWRAL_FSC_ECO_FLOW) run RUN_SCRIPT=flow/bowral_fsc/eco_after.tcl RUN_LOG_NAME_STEM=6_2_eco_after.partial
	mv $(@D)/6_2_eco_after.partial.log $@

# The stock final report writes 6_final.odb, .v, .def and .spef from 6_1_fill.odb.
$(BOWRAL_FSC_ECO_RESULTS)/6_final.odb: $(BOWRAL_FSC_ECO_RESULTS)/6_1_fill.odb
	cp $(BOWRAL_FSC_ECO_RESULTS)/6_1_fill.sdc $(BOWRAL_FSC_ECO_RESULTS)/6_final.sdc
	$(BOWRAL_FSC_ECO_FLOW) do-6_report

# The GDS merge takes the partition's layout from its own final GDS, as the base flow does.
$(BOWRAL_FSC_ECO_RESULTS)/6_final.gds: $(BOWRAL_FSC_ECO_RESULTS)/6_final.odb $(BOWRAL_FSC_LANE_VIEWS)/6_final.gds
	$(BOWRAL_FSC_ECO_FLOW) ADDITIONAL_GDS=$(BOWRAL_FSC_LANE_VIEWS)/6_final.gds do-gds

# A second round on the threshold swaps' routed database (eco_flat, below), timed with a new extraction of it, in
# the variant eco2. It rebuilds the lane clock trunks of u_lane2 and u_lane3, whose registers the flow's trunks
# reached at 357.6 and 402.1 ps against 350. Its slew repair sizes drivers first and splits only nets with setup
# slack to spare, and aims 3% under the limit; its hold repair gives the paths that the first round left within its
# margin their delay cells.
.PHONY: bowral_fsc-eco2
bowral_fsc-eco2: bowral_fsc-eco-flat
	$(MAKE) --no-print-directory bowral_fsc-eco BOWRAL_FSC_ECO_VARIANT=eco2 \
	  BOWRAL_FSC_ECO_BASE=$(BOWRAL_FSC_WORK)/results/asap7/bowral_fsc/eco_flat BOWRAL_FSC_ECO_TRUNKS="u_lane2 u_lane3" \
	  BOWRAL_FSC_ECO_SLEW="ECO_SLEW_SIZE_FIRST=1 ECO_SLEW_TARGET_PS=310 ECO_SLEW_SPLIT_SLACK_PS=60"

# FLAT THRESHOLD SWAPS
# The top's paths into the partitions' registers, timed flat (eco_flat_paths.tcl), get their top-level cells at the
# fastest threshold where their setup slack is under the margin, on the first round's routed database (eco_flat.tcl),
# in the variant eco_flat.
BOWRAL_FSC_ECO_FLAT_MARGIN ?= 10
bowral_fsc_eco_flat_results = $(BOWRAL_FSC_WORK)/results/asap7/bowral_fsc/eco_flat
bowral_fsc_eco_flat_base = $(BOWRAL_FSC_WORK)/results/asap7/bowral_fsc/eco
bowral_fsc_eco_flat_spef = $(BOWRAL_FSC_WORK)/objects/asap7/bowral_fsc/eco/eco_after.spef

.PHONY: bowral_fsc-eco-flat
bowral_fsc-eco-flat: $(bowral_fsc_eco_flat_results)/6_final.gds

$(bowral_fsc_eco_flat_results)/eco_flat.list: $(bowral_fsc_eco_flat_base)/6_final.odb flow/bowral_fsc/eco_flat_paths.tcl \
  scripts/flat_design.tcl sdc/bowral_fsc.func.sdc sdc/frl_lane.func.sdc
	$(MAKE) --no-print-directory bowral_fsc-eco build/checks/spef/frl_lane.6_final.spef
	mkdir -p $(@D)
	MODE=func CORNER=SS SDC=sdc/bowral_fsc.func.sdc LANE_SDC=sdc/frl_lane.func.sdc \
	  LIB_FILES="$(call checks_cell_libs,SS) $(checks_macro_libs)" \
	  LANE_NETLIST=build/frl_lane/results/asap7/frl_lane/base/6_final.v TOP_NETLIST=$(bowral_fsc_eco_flat_base)/6_final.v \
	  LANE_SPEF=build/checks/spef/frl_lane.6_final.spef TOP_SPEF=$(bowral_fsc_eco_flat_spef) \
	  ECO_FLAT_MARGIN_PS=$(BOWRAL_FSC_ECO_FLAT_MARGIN) ECO_FLAT_LIST=$@.partial \
	  sta -no_init -no_splash -exit flow/bowral_fsc/eco_flat_paths.tcl > $(@D)/eco_flat_paths.log 2>&1 || \
	  { tail -5 $(@D)/eco_flat_paths.log; exit 1; }
	grep '^ECO flat' $(@D)/eco_flat_paths.log
	mv $@.partial $@

$(bowral_fsc_eco_flat_results)/6_1_fill.odb: $(bowral_fsc_eco_flat_results)/eco_flat.list flow/bowral_fsc/eco_flat.tcl
	cp $(bowral_fsc_eco_flat_base)/6_final.sdc $(@D)/6_1_fill.sdc
	$(BOWRAL_FSC_ECO_FLOW) FLOW_VARIANT=eco_flat ECO_BASE_ODB=$(bowral_fsc_eco_flat_base)/6_final.odb \
	  ECO_FLAT_LIST=$< run RUN_SCRIPT=flow/bowral_fsc/eco_flat.tcl RUN_LOG_NAME_STEM=6_3_eco_flat

$(bowral_fsc_eco_flat_results)/6_final.odb: $(bowral_fsc_eco_flat_results)/6_1_fill.odb
	cp $(bowral_fsc_eco_flat_results)/6_1_fill.sdc $(bowral_fsc_eco_flat_results)/6_final.sdc
	$(BOWRAL_FSC_ECO_FLOW) FLOW_VARIANT=eco_flat do-6_report

$(bowral_fsc_eco_flat_results)/6_final.gds: $(bowral_fsc_eco_flat_results)/6_final.odb $(BOWRAL_FSC_LANE_VIEWS)/6_final.gds
	$(BOWRAL_FSC_ECO_FLOW) FLOW_VARIANT=eco_flat ADDITIONAL_GDS=$(BOWRAL_FSC_LANE_VIEWS)/6_final.gds do-gds
