NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

# FRL_LANE
# The platform sets DONT_USE_CELLS outright, so only a command-line value can add DFFHQx4, which has no scan twin.
lane_dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The mapper would take SLVT for every gate of equal area, so synthesis maps to LVT and RVT; repair may still swap to SLVT.
lane_synth_dont_use = $(lane_dont_use) *_ASAP7_75t_SL
lane_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/frl_lane/config.mk WORK_HOME=build/frl_lane NUM_CORES=$(NUM_CORES)

.PHONY: frl_lane-synth frl_lane-floorplan frl_lane-gpl frl_lane-place frl_lane-check-floorplan frl_lane-timing

frl_lane-synth:
	$(lane_flow) DONT_USE_CELLS='$(lane_synth_dont_use)' synth

frl_lane-floorplan: frl_lane-synth
	$(lane_flow) DONT_USE_CELLS='$(lane_dont_use)' floorplan

frl_lane-gpl: frl_lane-floorplan
	$(lane_flow) DONT_USE_CELLS='$(lane_dont_use)' 3_3_place_gp

frl_lane-place: frl_lane-floorplan
	$(lane_flow) DONT_USE_CELLS='$(lane_dont_use)' place

lane_placed = build/frl_lane/results/asap7/frl_lane/base/3_place.odb

frl_lane-check-floorplan: frl_lane-place
	openroad -no_init -no_splash -exit -db $(lane_placed) scripts/check_floorplan.tcl

# Placed timing in both modes; the logs land in build/frl_lane/logs.
frl_lane-timing: frl_lane-place
	$(lane_flow) run RUN_SCRIPT=flow/common/placed_timing.tcl TIMING_ODB=$(lane_placed) \
	  TIMING_SDC=sdc/frl_lane.func.sdc RUN_LOG_NAME_STEM=3_place_timing_func
	$(lane_flow) run RUN_SCRIPT=flow/common/placed_timing.tcl TIMING_ODB=$(lane_placed) \
	  TIMING_SDC=sdc/frl_lane.shift.sdc RUN_LOG_NAME_STEM=3_place_timing_shift

-include flow/bowral_fsc/bowral_fsc.mk
