NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

# FRL_LANE
# The platform sets DONT_USE_CELLS outright, so only a command-line value can add DFFHQx4, which has no scan twin.
# Synthesis maps no scan flop; once the flops are replaced, repair may size them. The platform's fractional-drive
# cells stay barred, bar the HB delay cells, which give hold repair four to eight times a BUFx2's delay for its area.
fractional_dont_use = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
  X*xp*_ASAP7*
lane_dont_use = $(fractional_dont_use) ICG* DFFHQx4*
# The mapper would take SLVT for every gate of equal area, so synthesis maps to LVT and RVT; repair may still swap to SLVT.
# Delay cells are for hold repair only, so the mapper may not buffer with them.
lane_synth_dont_use = $(lane_dont_use) HB*_ASAP7* SDF* *_ASAP7_75t_SL
# The partition's flow runs on seven threads whatever NUM_CORES says, since its results repeat only at one count.
FRL_LANE_NUM_CORES ?= 7
lane_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/frl_lane/config.mk WORK_HOME=build/frl_lane NUM_CORES=$(FRL_LANE_NUM_CORES)

.PHONY: frl_lane-synth frl_lane-floorplan frl_lane-gpl frl_lane-place frl_lane-cts frl_lane-route frl_lane-final
.PHONY: frl_lane-check-floorplan frl_lane-timing

frl_lane-synth:
	$(lane_flow) DONT_USE_CELLS='$(lane_synth_dont_use)' synth

frl_lane-floorplan: frl_lane-synth
	$(lane_flow) DONT_USE_CELLS='$(lane_dont_use)' floorplan

frl_lane-gpl: frl_lane-floorplan
	$(lane_flow) DONT_USE_CELLS='$(lane_dont_use)' 3_3_place_gp

frl_lane-place: frl_lane-floorplan
	$(lane_flow) DONT_USE_CELLS='$(lane_dont_use)' place

frl_lane-cts: frl_lane-place
	$(lane_flow) DONT_USE_CELLS='$(lane_dont_use)' cts

# Detailed routing stops after a bounded number of passes, and the final report lists the violations that remain.
DRT_END_ITERATION ?= 12

frl_lane-route: frl_lane-cts
	$(lane_flow) DONT_USE_CELLS='$(lane_dont_use)' DETAILED_ROUTE_END_ITERATION=$(DRT_END_ITERATION) route

frl_lane-final: frl_lane-route
	$(lane_flow) DONT_USE_CELLS='$(lane_dont_use)' finish

lane_placed = build/frl_lane/results/asap7/frl_lane/base/3_place.odb

frl_lane-check-floorplan: frl_lane-place
	openroad -no_init -no_splash -exit -db $(lane_placed) scripts/check_floorplan.tcl

# Placed timing in both modes; the logs land in build/frl_lane/logs.
frl_lane-timing: frl_lane-place
	$(lane_flow) run RUN_SCRIPT=flow/common/placed_timing.tcl TIMING_ODB=$(lane_placed) \
	  TIMING_SDC=sdc/frl_lane.func.sdc RUN_LOG_NAME_STEM=3_place_timing_func
	$(lane_flow) run RUN_SCRIPT=flow/common/placed_timing.tcl TIMING_ODB=$(lane_placed) \
	  TIMING_SDC=sdc/frl_lane.shift.sdc RUN_LOG_NAME_STEM=3_place_timing_shift

# Abstract and timing views for the top, from the partition's routed database.
lane_views_stage ?= 6_final
lane_views_dir = build/frl_lane/results/asap7/frl_lane/base
lane_views_odb = $(lane_views_dir)/$(lane_views_stage).odb
lane_views_run = $(lane_flow) run RUN_SCRIPT=flow/frl_lane/views.tcl VIEW_ODB=$(lane_views_odb)

.PHONY: frl_lane-views
frl_lane-views: $(lane_views_dir)/frl_lane.lef $(lane_views_dir)/frl_lane_slow.lib $(lane_views_dir)/frl_lane_fast.lib \
  $(lane_views_dir)/frl_lane_typical.lib

# The database is a file prerequisite, not frl_lane-place, so the views never start the partition flow.
$(lane_views_dir)/frl_lane.lef: $(lane_views_odb) flow/frl_lane/views.tcl
	$(lane_views_run) VIEW_FILE=$@ RUN_LOG_NAME_STEM=views_abstract

# Each Liberty view in a run of its own, with its one corner loaded. The flow knows no typical corner, so its
# libraries are named here.
$(lane_views_dir)/frl_lane_%.lib: $(lane_views_odb) flow/frl_lane/views.tcl sdc/frl_lane.func.sdc
	$(lane_views_run) VIEW_FILE=$@ VIEW_SDC=sdc/frl_lane.func.sdc CORNERS=$* RUN_LOG_NAME_STEM=views_$* \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# The top takes the views from the partition's database where there is one, and otherwise synthesizes it as a black box.
bowral_fsc-synth: $(if $(wildcard $(lane_views_odb)),frl_lane-views)

-include flow/bowral_fsc/bowral_fsc.mk
-include flow/bowral_fsc/eco.mk

# CONTINUOUS INTEGRATION
# The README's test command. Each signoff run has a folder of its own, since a run empties its folder.
ci_out = build/ci
lane_placed = build/frl_lane/results/asap7/frl_lane/base/3_place.odb
top_netlist = build/bowral_fsc/results/asap7/bowral_fsc/base/1_2_yosys.v

.PHONY: ci ci-model ci-bench ci-lane ci-top ci-sim

ci: ci-model ci-bench ci-sim ci-lane ci-top

# Code coverage of the bench and the four-state reset runs, each with the run that shows it failing.
ci-sim:
	$(MAKE) --no-print-directory coverage reset-x reset-x-selftest

ci-model:
	python3 -m pytest -q model

ci-bench:
	signoff run signoff/bowral_fsc.toml --only lock,design,bench,mutants --out $(ci_out)/bowral_fsc -j $(NUM_CORES)
	signoff run signoff/frl_lane.toml --only lock,design,bench --out $(ci_out)/frl_lane -j $(NUM_CORES)

ci-lane: frl_lane-place
	openroad -no_init -no_splash -exit -db $(lane_placed) scripts/check_placed.tcl
	openroad -no_init -no_splash -exit -db $(lane_placed) scripts/check_floorplan.tcl
	signoff run signoff/frl_lane.toml --early $(lane_placed) --out $(ci_out)/frl_lane_early -j $(NUM_CORES)

ci-top: bowral_fsc-synth
	signoff run signoff/bowral_fsc.toml --early $(top_netlist) --out $(ci_out)/bowral_fsc_early -j $(NUM_CORES)

# LAYOUT PICTURES
# One colour per unit, drawn from the placed databases into runs/, and the routing layers of each final GDS.
.PHONY: pictures
pictures: runs/frl_lane_place.png runs/bowral_fsc_place.png runs/frl_lane_final.png runs/bowral_fsc_final.png

runs/frl_lane_final.png: build/frl_lane/results/asap7/frl_lane/base/6_final.gds scripts/gds_picture.py
runs/bowral_fsc_final.png: build/bowral_fsc/results/asap7/bowral_fsc/eco3/6_final.gds scripts/gds_picture.py

runs/%_final.png:
	klayout -zz -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$@ -rd width=1200 \
	  -r scripts/gds_picture.py

runs/frl_lane_place.png: build/frl_lane/results/asap7/frl_lane/base/3_place.odb scripts/placement_boxes.tcl scripts/layout_picture.py
runs/bowral_fsc_place.png: build/bowral_fsc/results/asap7/bowral_fsc/base/3_place.odb scripts/placement_boxes.tcl scripts/layout_picture.py

runs/%_place.png:
	mkdir -p build/pictures
	BOXES=build/pictures/$*.boxes openroad -no_init -no_splash -exit -db $< scripts/placement_boxes.tcl
	klayout -zz -rd boxes=build/pictures/$*.boxes -rd png=$@ -rd width=900 -r scripts/layout_picture.py

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command at each level, and the project's own measurements.
-include scripts/checks.mk
-include tests/sim.mk
-include tests/coverage.mk
-include scripts/handoff.mk

signoff_out = build/signoff
.PHONY: signoff signoff-lane signoff-top

# The partition's sign-off compares its abstract with the committed one ([[rebuilt]]), so it waits for the views.
signoff-lane: frl_lane-final frl_lane-views
	signoff run signoff/frl_lane.toml --out $(signoff_out)/frl_lane -j $(NUM_CORES)

# The top is signed off after three ECO rounds on the routed base database (flow/bowral_fsc/eco.mk): the first
# repairs timing, slew and hold on sign-off's extraction, the second the slews and hold that the first left once
# routed, and the third buffers the partition outputs that drive long nets.
signoff-top: frl_lane-views bowral_fsc-final
	$(MAKE) --no-print-directory bowral_fsc-eco3
	signoff run signoff/bowral_fsc.toml --out $(signoff_out)/bowral_fsc -j $(NUM_CORES)

# Every part runs whatever an earlier one gave, and the target fails at the end with the list of those that missed,
# so that one open item hides none of the others.
signoff_parts = signoff-lane signoff-top own-checks scan-shift-lane scan-shift-top reset-x

signoff:
	@missed=""; for part in $(signoff_parts); do \
	  $(MAKE) --no-print-directory $$part || missed="$$missed $$part"; \
	done; \
	if [ -n "$$missed" ]; then echo "make signoff: missed:$$missed"; exit 1; fi; \
	echo "make signoff: every part passed ($(signoff_parts))"
