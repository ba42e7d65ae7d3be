export PLATFORM        = asap7
export DESIGN_NAME     = frl_lane
export DESIGN_NICKNAME = frl_lane

lane_flow = flow/frl_lane

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard rtl/lane/*.sv)) \
                            $(sort $(wildcard rtl/lib/*.sv)) \
                            rtl/models/fakeregfile_128x64.sv
export SDC_FILE           = sdc/frl_lane.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# SKEW RAM MACRO
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# The macro Liberty is in ns and pF, so it follows the cell libraries and each run keeps their ps and fF.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
# 2:1 at 50% utilization: 11 triples of M6 bands of 30 tracks make the height (63.36 um), and the width is twice
# that to within a row, on the site and M5 track grids (127.008 um = 2352 sites).
export DIE_AREA            = 0 0 127.008 63.36
export CORE_AREA           = 1.08 0.54 125.928 62.82
export M6_BAND_TRACKS      = 30
export POST_FLOORPLAN_TCL  = $(lane_flow)/floorplan.tcl
export IO_CONSTRAINTS      = $(lane_flow)/pins.tcl
export MACRO_PLACEMENT_TCL = $(lane_flow)/macro.tcl
export MACRO_PLACE_HALO    = 2 2
export PDN_TCL             = $(lane_flow)/pdn.tcl
export MAX_ROUTING_LAYER   = M6

# SCAN
# Flops become scan flops after the floorplan (floorplan.tcl) and are stitched once placed.
export SCAN_CHAINS           = 12
# Chains 0 to 2 in the core tree and 3 to 11 in the lane tree; the shift SDC times each against its tree.
export SCAN_TREE_CHAINS      = core_clk 3 lane_clk 9
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export SCAN_ENABLE_FREE      = 1

# PLACEMENT
# Port buffers are plain buffers; the flow would otherwise take a delay cell, which the hold repair may use.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export PLACE_DENSITY                = 0.60
export HOLD_SLACK_MARGIN            = 20
export POST_DETAIL_PLACE_TCL        = flow/common/supply_connect.tcl

# CLOCK TREE
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC              = sdc/frl_lane.func.sdc
export PRE_CTS_TCL            = flow/common/pre_cts.tcl
export POST_CTS_TCL           = flow/common/post_cts.tcl

# ROUTING
export SKIP_REPORT_METRICS = 1

# RESTART POINTS
# The flow's own rules know neither this file nor the stage hooks, so each is made a prerequisite of its stage.
# A change to the synthesis settings above still needs the flow's clean_synth.
lane_results = $(or $(WORK_HOME),.)/results/asap7/frl_lane/$(or $(FLOW_VARIANT),base)
$(lane_results)/2_1_floorplan.odb: $(lane_flow)/config.mk $(lane_flow)/floorplan.tcl $(lane_flow)/bands.tcl
$(lane_results)/2_4_floorplan_pdn.odb: $(lane_flow)/bands.tcl
$(lane_results)/2_1_floorplan.odb: flow/common/scan_replace.tcl
$(lane_results)/3_3_place_gp.odb: flow/common/scan_stitch.tcl
$(lane_results)/4_1_cts.odb: flow/common/pre_cts.tcl flow/common/post_cts.tcl
# Synthesis copies the SDC that every later stage starts from, and takes its settings from this file.
$(lane_results)/1_2_yosys.v: sdc/frl_lane.func.sdc $(lane_flow)/config.mk
