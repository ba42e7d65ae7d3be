export PLATFORM        = asap7
export DESIGN_NAME     = bowral_fsc
export DESIGN_NICKNAME = bowral_fsc

TOP_FLOW_DIR = flow/bowral_fsc

# PARTITION VIEWS
BOWRAL_FSC_LANE_VIEWS ?= build/frl_lane/results/asap7/frl_lane/base
LANE_LEF  = $(BOWRAL_FSC_LANE_VIEWS)/frl_lane.lef
LANE_SLOW = $(BOWRAL_FSC_LANE_VIEWS)/frl_lane_slow.lib
LANE_FAST = $(BOWRAL_FSC_LANE_VIEWS)/frl_lane_fast.lib

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/lib/*.sv))
export SDC_FILE      = sdc/bowral_fsc.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# MACROS
MACRO_LEF_DIR = $(PLATFORM_DIR)/lef
MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export ADDITIONAL_LEFS = $(MACRO_LEF_DIR)/fakeram7_256x256.lef \
                         $(MACRO_LEF_DIR)/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(MACRO_LIB_DIR)/fakeram7_256x256.lib \
                         $(MACRO_LIB_DIR)/fakeregfile_32x46.lib
ifneq ($(wildcard $(LANE_LEF)),)
export ADDITIONAL_LEFS += $(LANE_LEF)
export ADDITIONAL_LIBS += $(LANE_SLOW)
LANE_SLOW_VIEW = $(LANE_SLOW)
LANE_FAST_VIEW = $(LANE_FAST)
else
# Until the partition is hardened a copy of its port list stands in as a black box.
export VERILOG_FILES   += build/bowral_fsc/frl_lane_ports.sv
export SYNTH_BLACKBOXES = frl_lane
endif
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(MACRO_LIB_DIR)/fakeram7_256x256.lib \
                        $(MACRO_LIB_DIR)/fakeregfile_32x46.lib \
                        $(LANE_SLOW_VIEW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(MACRO_LIB_DIR)/fakeram7_256x256.lib \
                        $(MACRO_LIB_DIR)/fakeregfile_32x46.lib \
                        $(LANE_FAST_VIEW)

# SYNTHESIS
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/die_area.tcl
export POST_FLOORPLAN_TCL  = flow/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export IO_CONSTRAINTS      = $(TOP_FLOW_DIR)/pin_place.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW_DIR)/post_pdn.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# SCAN
# Flops become scan flops after the floorplan and are stitched once placed.
export SCAN_CHAINS           = 36
# Chains 0 to 24 in the core tree and 25 to 35 in the SDI tree; the functional SDC times each scan_out against its tree.
export SCAN_TREE_CHAINS      = clk 25 sdi_clk_muxed 11
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_gpl.tcl
export SCAN_ENABLE_FREE      = 1
# The status report's SDI side and the formatters' per-line copies of its configuration and status move beside the
# formatters after global placement, and global placement runs again with them held, before the chains are stitched
# (post_gpl.tcl). SDI_SIDE_COLUMN is east (the strip east of the link FIFOs, with the formatters) or gap (between
# the line store and the link FIFOs).
export SDI_SIDE_CELLS        = u_status.u_sdi.* u_sdi?.packet_cfg* u_sdi?.packet_status*
export SDI_SIDE_COLUMN       = east

# PLACEMENT
# Port buffers are plain buffers; the flow would otherwise take a delay cell, which the hold repair may use.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export PLACE_DENSITY     = 0.45
export HOLD_SLACK_MARGIN = 15
# Setup repair after the tree and at global routing aims 40 ps past zero: once routed, a line store read path came
# out 167 ps slower than its placement estimate (a weak AO22 on a long wire), and sign-off read -96.6 ps where
# the flow had left +0.07 ps.
export SETUP_SLACK_MARGIN = 40
# Repair aimed at the 320 ps limit itself left 130 pins over it once routed, on nets of 11 to 93 loads; aimed 10%
# under it, 51 pins at SS (up to 439 ps), so it aims 20% under it.
export SLEW_MARGIN       = 20
export POST_DETAIL_PLACE_TCL = flow/common/supply_connect.tcl
export TNS_END_PERCENT   = 100
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS          = 1
export LEVEL_SDC              = sdc/bowral_fsc.func.sdc
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = flow/common/post_cts.tcl
# The clock muxes' output nets; each mux with more than one load drives one buffer (pre_cts.tcl)
export CLOCK_MUX_NETS         = clk sdi_clk_muxed u_lane_clk_mux0.clk_out u_lane_clk_mux1.clk_out \
                                u_lane_clk_mux2.clk_out u_lane_clk_mux3.clk_out
# The muxes stand at their functional clock pins; the test clock and test mode reach all six muxes through chains of
# equal length (pre_cts.tcl).
export CLOCK_MUX_PORTS         = core_clk sdi_clk lane_clk_0 lane_clk_1 lane_clk_2 lane_clk_3
# The core and SDI trees start at a root at the middle of their sinks, fed from the mux buffer over a wide trunk;
# net, x and y in um (pre_cts.tcl): the core's in the centre spine between the line store's columns, the SDI's in
# the channel between the line store and the link FIFOs, at the middle of the formatters' height.
export CLOCK_ROOTS             = clk 266.0 142.6 sdi_clk_muxed 347.0 142.0
# Each lane mux drives a wide trunk up a column of its own above its partition's lane_clk pin (pre_cts.tcl).
export LANE_TRUNK_SPAN         = 160
export LANE_TRUNK_COLUMN       = 1.7
export TEST_DISTRIBUTION_PORTS = test_mode
# Leaves more than 45 ps ahead of their tree's latest get delay at their input (clock_trim.tcl). A partition's
# core_clk pin counts with the partition's own register insertion at SS, from its routed tree.
export CLOCK_TRIM_TCL                  = $(TOP_FLOW_DIR)/clock_trim.tcl
export CLOCK_TRIM_NETS                 = clk sdi_clk_muxed
export CLOCK_TRIM_PARTITION_NET        = clk
export CLOCK_TRIM_PARTITION_PIN        = core_clk
export CLOCK_TRIM_PARTITION_INSERTION ?= 130
# An SRAM clock pin's own buffer hangs on a tree net whose driver lies within this reach of the pin (post_cts.tcl).
export SRAM_CLOCK_REACH_UM             = 80
# Macros leave the registers in channels, and the tree's unbuffered branch nets ran 200 to 360 um once routed
# round them (120 to 185 ps a stage): a buffer at least every 60 um.
export CTS_BUF_DISTANCE       = 60

# The tree's long nets take the trunks' wide rule on M6 and M7, and are estimated so from the matching on: at three
# times the minimum width, a third of the platform's 11.9 and 12.5 ohm/um for M6 and M7, about 4.1 ohm/um, with
# the capacitance taken a little above the two layers' minimum-width figures (clock_trim.tcl).
export CLOCK_WIDE_MIN_LENGTH  = 20
export CLOCK_WIRE_RC          = 0.0041 0.17

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL   = flow/common/pre_grt.tcl
# Clock nets that drive no register route on M5 to M7: on M6 and M7 alone, the platform's least resistive layers,
# 57 overflows (10 on M6, 47 on M7) stayed in the centre spine after 30 extra iterations, and global routing
# stopped (GRT-0116); a twentieth instead of a tenth of M6 and M7 held back changed nothing. M5 gives the vertical
# runs a second layer, at the default width.
export CLOCK_ROUTING_LAYERS   = M5-M7

# DETAILED ROUTE
# The wide clock nets' long runs on M4 and M5 move to M6 and M7 in the guides, where their rule is (wide_guides.tcl).
export PRE_DETAIL_ROUTE_TCL   = $(TOP_FLOW_DIR)/wide_guides.tcl

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = flow/common/upper_layer_rc.tcl

# RESTART POINTS
# The stock rules do not know the stage hooks, so each hook is a prerequisite of its stage.
top_results = $(or $(WORK_HOME),.)/results/asap7/bowral_fsc/$(or $(FLOW_VARIANT),base)
$(top_results)/2_1_floorplan.odb: $(TOP_FLOW_DIR)/plan.tcl $(TOP_FLOW_DIR)/die_area.tcl $(TOP_FLOW_DIR)/pin_place.tcl \
  flow/common/scan_replace.tcl $(TOP_FLOW_DIR)/config.mk
$(top_results)/3_3_place_gp.odb: flow/common/scan_stitch.tcl $(TOP_FLOW_DIR)/post_gpl.tcl
$(top_results)/4_1_cts.odb: flow/common/pre_cts.tcl flow/common/post_cts.tcl $(TOP_FLOW_DIR)/pre_cts.tcl \
  $(TOP_FLOW_DIR)/clock_trim.tcl
$(top_results)/5_1_grt.odb: flow/common/pre_grt.tcl
$(top_results)/5_2_route.odb: $(TOP_FLOW_DIR)/wide_guides.tcl
$(top_results)/2_2_floorplan_macro.odb: $(TOP_FLOW_DIR)/macro_place.tcl
$(top_results)/2_4_floorplan_pdn.odb: $(TOP_FLOW_DIR)/pdn.tcl $(TOP_FLOW_DIR)/post_pdn.tcl $(TOP_FLOW_DIR)/bumps.tcl \
  flow/common/pdn_vias.tcl
# Synthesis copies the SDC that every later stage starts from, and takes its settings from this file.
$(top_results)/1_2_yosys.v: sdc/bowral_fsc.func.sdc $(TOP_FLOW_DIR)/config.mk
