# ECO
# A round of fixes on the routed top, in a flow variant of its own. It reads the base variant's final database and
# never writes it. A second round starts from the first one's results in a variant of its own (bowral_fsc-eco2),
# and a third one from the second one's (bowral_fsc-eco3), whose 6_final.odb and 6_final.gds are what sign-off reads.
BOWRAL_FSC_ECO_BASE     ?= $(BOWRAL_FSC_RESULTS)
BOWRAL_FSC_ECO_VARIANT  ?= eco
BOWRAL_FSC_ECO_RESULTS   = $(BOWRAL_FSC_WORK)/results/asap7/bowral_fsc/$(BOWRAL_FSC_ECO_VARIANT)
BOWRAL_FSC_ECO_LOGS      = $(BOWRAL_FSC_WORK)/logs/asap7/bowral_fsc/$(BOWRAL_FSC_ECO_VARIANT)
BOWRAL_FSC_ECO_NUM_CORES ?= 8
# Detailed routing of a round, from the guides (eco_route.tcl): its own thread count, pinned like the others
BOWRAL_FSC_ECO_ROUTE_ALL ?= 1
BOWRAL_FSC_ECO_ROUTE_CORES ?= 12
# Setup repair aims this far past zero (ps): a net that an edit changes is timed bare until it is routed again.
BOWRAL_FSC_ECO_SETUP_MARGIN ?= 30
# Slew repair settings of a round (eco.tcl); the first round leaves them unset.
BOWRAL_FSC_ECO_SLEW ?=
# Port register clock settings of a round (eco.tcl); the first round leaves them unset.
BOWRAL_FSC_ECO_PORT_CLOCKS ?=
# The edits of a round: the repairs of eco.tcl, or the third round's partition output buffers (eco_lane_outputs.tcl)
BOWRAL_FSC_ECO_SCRIPT ?= flow/bowral_fsc/eco.tcl
# The buffer that the third round puts beside a partition output
BOWRAL_FSC_ECO_LANE_OUTPUT_BUFFER ?= BUFx4_ASAP7_75t_L
# Nets that the routing repair puts on a rule of wider M6 and M7 spacing and routes again (eco_route_fix.tcl)
BOWRAL_FSC_ECO_SPACED_NETS ?=
# Sign-off's three corners, each with the partition's view of its own
BOWRAL_FSC_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BOWRAL_FSC_CONFIG) \
  WORK_HOME=$(BOWRAL_FSC_WORK) \
  FLOW_VARIANT=$(BOWRAL_FSC_ECO_VARIANT) \
  ECO_SETUP_MARGIN=$(BOWRAL_FSC_ECO_SETUP_MARGIN) $(BOWRAL_FSC_ECO_SLEW) $(BOWRAL_FSC_ECO_PORT_CLOCKS) \
  ECO_LANE_OUTPUT_BUFFER=$(BOWRAL_FSC_ECO_LANE_OUTPUT_BUFFER) ECO_SPACED_NETS='$(BOWRAL_FSC_ECO_SPACED_NETS)' \
  NUM_CORES=$(BOWRAL_FSC_ECO_NUM_CORES) \
  BOWRAL_FSC_LANE_VIEWS=$(BOWRAL_FSC_LANE_VIEWS) \
  DONT_USE_CELLS="$(BOWRAL_FSC_DONT_USE)" \
  CORNERS="slow typical fast" \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIB_DIR)/fakeram7_256x256.lib $$(MACRO_LIB_DIR)/fakeregfile_32x46.lib \
    $(BOWRAL_FSC_LANE_VIEWS)/frl_lane_typical.lib' \
  ECO_BASE_ODB=$(BOWRAL_FSC_ECO_BASE)/6_final.odb

# The base database is a file prerequisite, so the ECO never starts the flow behind it.
bowral_fsc_eco_inputs = $(BOWRAL_FSC_ECO_BASE)/6_final.odb $(BOWRAL_FSC_ECO_BASE)/6_final.sdc $(BOWRAL_FSC_ECO_SCRIPT) \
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
	$(BOWRAL_FSC_ECO_FLOW) run RUN_SCRIPT=$(BOWRAL_FSC_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco

bowral_fsc_eco_route_args = DETAILED_ROUTE_END_ITERATION=$(BOWRAL_FSC_DRT_END_ITERATION) \
  ECO_ROUTE_ALL=$(BOWRAL_FSC_ECO_ROUTE_ALL) NUM_CORES=$(BOWRAL_FSC_ECO_ROUTE_CORES)

# Detailed routing of the round; eco_route.tcl writes 6_1_fill.odb, which is kept as 6_1_routed.odb.
$(BOWRAL_FSC_ECO_RESULTS)/6_1_routed.odb: $(BOWRAL_FSC_ECO_RESULTS)/6_0_eco.odb flow/bowral_fsc/eco_route.tcl \
  flow/bowral_fsc/wide_guides.tcl
	cp $(BOWRAL_FSC_ECO_BASE)/6_final.sdc $(@D)/6_1_fill.sdc
	rm -f $(@D)/6_0_eco_retry.odb $(@D)/6_1_fill.odb
	$(BOWRAL_FSC_ECO_FLOW) $(bowral_fsc_eco_route_args) run \
	  RUN_SCRIPT=flow/bowral_fsc/eco_route.tcl RUN_LOG_NAME_STEM=6_1_eco_route || { \
	for attempt in 2 3 4; do \
	  test -f $(@D)/6_0_eco_retry.odb || exit 1; \
	  mv $(@D)/6_0_eco_retry.odb $(@D)/6_0_eco_retry_$$attempt.odb; \
	  $(BOWRAL_FSC_ECO_FLOW) $(bowral_fsc_eco_route_args) ECO_ROUTE_ATTEMPT=$$attempt \
	    ECO_ROUTE_DB=$(@D)/6_0_eco_retry_$$attempt.odb run RUN_SCRIPT=flow/bowral_fsc/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_1_eco_route_$$attempt && exit 0; \
	done; exit 1; }
	mv $(@D)/6_1_fill.odb $@

# The nets that routing left with violations are routed again (eco_route_fix.tcl), into 6_1_fill.odb.
$(BOWRAL_FSC_ECO_RESULTS)/6_1_fill.odb: $(BOWRAL_FSC_ECO_RESULTS)/6_1_routed.odb flow/bowral_fsc/eco_route_fix.tcl
	$(BOWRAL_FSC_ECO_FLOW) $(bowral_fsc_eco_route_args) run RUN_SCRIPT=flow/bowral_fsc/eco_route_fix.tcl \
	  RUN_LOG_NAME_STEM=6_1_eco_route_fix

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

# A second round on the first one's routed database, timed with a new extraction of it, in the variant eco2. Its slew repair sizes drivers first on their routed wires and splits only nets with setup slack
# to spare, and aims 9% under the limit: in the fifth pass the first round's split nets of the status report's SDI
# side came out at up to 365 ps once routed. Its hold repair gives the paths that the first round left within its
# margin their delay cells. Port registers more than 10 ps inside sign-off's limit from their clock's mean arrival
# move to a leaf net nearer it (eco.tcl, port register clocks). It keeps the wires of the nets that it does not change, so that the first round's
# timing holds elsewhere, and routes the nets round a pin that stops it on DRT-1231 again (eco_route.tcl).
.PHONY: bowral_fsc-eco2
bowral_fsc-eco2: bowral_fsc-eco
	$(MAKE) --no-print-directory bowral_fsc-eco BOWRAL_FSC_ECO_VARIANT=eco2 \
	  BOWRAL_FSC_ECO_BASE=$(BOWRAL_FSC_WORK)/results/asap7/bowral_fsc/eco BOWRAL_FSC_ECO_ROUTE_ALL=0 \
	  BOWRAL_FSC_ECO_SLEW="ECO_SLEW_SIZE_FIRST=1 ECO_SLEW_TARGET_PS=290 ECO_SLEW_SPLIT_SLACK_PS=60" \
	  BOWRAL_FSC_ECO_PORT_CLOCKS="ECO_PORT_SKEW_MARGIN_PS=10 ECO_PORT_SKEW_REACH_UM=60"

# A third round on the second one's routed database, in the variant eco3, whose database sign-off reads. It buffers
# each partition output whose top net loads it past the load that the partition's views are characterized for
# (eco_lane_outputs.tcl), and changes nothing else; the routing keeps the wires of the nets that it does not change.
# Its routing repair routes the buffers' long nets again on a rule that keeps them a track from the wide clock wires.
.PHONY: bowral_fsc-eco3
bowral_fsc-eco3: bowral_fsc-eco2
	$(MAKE) --no-print-directory bowral_fsc-eco BOWRAL_FSC_ECO_VARIANT=eco3 \
	  BOWRAL_FSC_ECO_BASE=$(BOWRAL_FSC_WORK)/results/asap7/bowral_fsc/eco2 BOWRAL_FSC_ECO_ROUTE_ALL=0 \
	  BOWRAL_FSC_ECO_SCRIPT=flow/bowral_fsc/eco_lane_outputs.tcl BOWRAL_FSC_ECO_SPACED_NETS='eco_lane_out_net_*'
