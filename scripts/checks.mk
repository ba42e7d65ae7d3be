# OWN CHECKS
# Figures that sign-off does not measure, from the final databases of both levels. Any stage may stand in, for
# example CHECK_LANE_ODB=build/frl_lane/results/asap7/frl_lane/base/5_route.odb, with its netlist beside it.
FLOW_HOME ?= /opt/orfs/flow
checks_dir = build/checks
checks_openroad = openroad -no_init -no_splash -exit
checks_sta = sta -no_init -no_splash -exit

CHECK_LANE_ODB     ?= build/frl_lane/results/asap7/frl_lane/base/6_final.odb
CHECK_LANE_NETLIST ?= $(CHECK_LANE_ODB:.odb=.v)
CHECK_TOP_ODB      ?= build/bowral_fsc/results/asap7/bowral_fsc/eco3/6_final.odb
CHECK_TOP_NETLIST  ?= $(CHECK_TOP_ODB:.odb=.v)
CHECK_LANE_GDS     ?= $(CHECK_LANE_ODB:.odb=.gds)
CHECK_TOP_GDS      ?= $(CHECK_TOP_ODB:.odb=.gds)
CHECK_LANE_LOGS    ?= build/frl_lane/logs/asap7/frl_lane/base/[456]_*.log
CHECK_TOP_LOGS     ?= build/bowral_fsc/logs/asap7/bowral_fsc/base/[456]_*.log build/bowral_fsc/logs/asap7/bowral_fsc/eco/6_0_eco.log \
  build/bowral_fsc/logs/asap7/bowral_fsc/eco2/6_0_eco.log build/bowral_fsc/logs/asap7/bowral_fsc/eco3/6_0_eco.log

checks_lane_stage = $(notdir $(basename $(CHECK_LANE_ODB)))
checks_top_stage = $(notdir $(basename $(CHECK_TOP_ODB)))

.PHONY: own-checks own-checks-selftest own-flat-timing own-clock-tree own-hold-buffers own-hold-report own-vt-share
.PHONY: own-utilization own-channels own-scan-chains own-m6-bands own-spef
.PHONY: own-view-agreement own-view-agreement-selftest own-reset-bound own-short-edge-gaps

# Every check runs, and the target fails if any of them failed.
own_check_targets = own-flat-timing own-clock-tree own-hold-buffers own-hold-report own-vt-share own-utilization \
  own-channels own-scan-chains own-m6-bands own-view-agreement own-reset-bound own-short-edge-gaps

own-checks:
	@$(MAKE) --no-print-directory -k $(own_check_targets) && echo "own-checks: all passed"

# LIBERTY
# One corner a run: SS, TT or FF for the cells of every threshold, and the macros' one typical view.
checks_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
checks_cell_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(checks_lib_dir)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
checks_macro_libs = $(addprefix $(checks_lib_dir)/,fakeram7_256x256.lib fakeregfile_32x46.lib fakeregfile_128x64.lib)

# PARASITICS
# One extraction run a level; the partition's SPEF is read once for each copy.
checks_lane_spef = $(checks_dir)/spef/frl_lane.$(checks_lane_stage).spef
checks_top_spef = $(checks_dir)/spef/bowral_fsc.$(checks_top_stage).spef

own-spef: $(checks_lane_spef) $(checks_top_spef)

$(checks_lane_spef): $(CHECK_LANE_ODB) scripts/extract_spef.tcl
$(checks_top_spef): $(CHECK_TOP_ODB) scripts/extract_spef.tcl
$(checks_lane_spef) $(checks_top_spef):
	@mkdir -p $(@D)
	RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules SPEF_FILE=$@.partial \
	  $(checks_openroad) -db $< scripts/extract_spef.tcl > $(@:.spef=.log) 2>&1 || { tail -5 $(@:.spef=.log); exit 1; }
	mv $@.partial $@

# FLAT RUNS
# One sta run for each mode and corner, up to four at a time. A run that finished keeps its log and its exit
# status, 0 when every figure met its limit and 1 when one missed; one that could not run keeps no log, and runs
# again next time.
checks_modes = func shift
checks_corners = SS TT FF
checks_flat = $(checks_dir)/flat/$(checks_lane_stage)-$(checks_top_stage)
checks_runs = $(foreach mode,$(checks_modes),$(foreach corner,$(checks_corners),$(mode).$(corner)))
checks_timing_logs = $(checks_runs:%=$(checks_flat)/timing.%.log)
checks_clock_logs = $(checks_runs:%=$(checks_flat)/clocks.%.log)
checks_flat_inputs = $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(checks_lane_spef) $(checks_top_spef) \
  sdc/bowral_fsc.func.sdc sdc/bowral_fsc.shift.sdc sdc/frl_lane.func.sdc scripts/flat_design.tcl scripts/checks_common.tcl

checks_mode = $(word 1,$(subst ., ,$*))
checks_corner = $(word 2,$(subst ., ,$*))
checks_run_env = MODE=$(checks_mode) CORNER=$(checks_corner) SDC=sdc/bowral_fsc.$(checks_mode).sdc OUT_DIR=$(@D) \
  LANE_SDC=sdc/frl_lane.func.sdc \
  LIB_FILES="$(call checks_cell_libs,$(checks_corner)) $(checks_macro_libs)" \
  LANE_NETLIST=$(CHECK_LANE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  LANE_SPEF=$(checks_lane_spef) TOP_SPEF=$(checks_top_spef)

# The flow's switch that frees scan_en must not reach a sign-off reading of the constraints. A run finished only
# if it printed its count of misses, since a Tcl error in sta also exits with 1.
checks_flat_run = \
  unset SCAN_ENABLE_FREE; $(checks_run_env) $(checks_sta) $(1) > $@.partial 2>&1; status=$$?; \
  if [ $$status -le 1 ] && grep -Eq ': [0-9]+ misses$$' $@.partial; then \
    echo $$status > $(@:.log=.status); mv $@.partial $@; \
  else mv $@.partial $(@:.log=.error); tail -3 $(@:.log=.error); exit 1; fi

$(checks_flat)/timing.%.log: $(checks_flat_inputs) scripts/flat_timing.tcl
	@mkdir -p $(@D)
	@$(call checks_flat_run,scripts/flat_timing.tcl)

$(checks_flat)/clocks.%.log: $(checks_flat_inputs) scripts/clock_tree.tcl
	@mkdir -p $(@D)
	@$(call checks_flat_run,scripts/clock_tree.tcl)

# Prints the checks of each run and fails unless every one of them ran and passed.
checks_judge = \
  status=0; for log in $(1); do \
    if [ ! -f $$log ]; then echo "ERROR  $$log: the run did not finish"; status=1; continue; fi; \
    grep -E '^(CHECK|ERROR)' $$log; [ "`cat $${log%.log}.status`" = 0 ] || status=1; \
  done; exit $$status

own-flat-timing: $(checks_lane_spef) $(checks_top_spef)
	@-$(MAKE) --no-print-directory -k -j4 $(checks_timing_logs)
	@$(call checks_judge,$(checks_timing_logs))

own-clock-tree: $(checks_lane_spef) $(checks_top_spef)
	@-$(MAKE) --no-print-directory -k -j4 $(checks_clock_logs)
	@$(call checks_judge,$(checks_clock_logs))

# VIEW AGREEMENT
# Slack on the paths across the partition's pins, at each corner in the functional mode, once with the top timed on
# the partition's views and its own SPEF as sign-off times it, and once flat as above. The two must agree. The views
# are those in CHECK_VIEW_DIR, by default the ones the top is built with.
CHECK_VIEW_DIR ?= build/frl_lane/results/asap7/frl_lane/base
checks_agreement = $(checks_dir)/views/$(checks_lane_stage)-$(checks_top_stage)
checks_agreement_files = $(foreach corner,$(checks_corners),$(checks_agreement)/flat.$(corner).tsv \
  $(checks_agreement)/views.$(corner).tsv)
checks_view_lib = $(CHECK_VIEW_DIR)/frl_lane_$(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast)).lib
checks_boundary_env = MODE=func CORNER=$* SDC=sdc/bowral_fsc.func.sdc LANE_SDC=sdc/frl_lane.func.sdc \
  LIB_FILES="$(call checks_cell_libs,$*) $(checks_macro_libs)" VIEW_LIB=$(call checks_view_lib,$*) \
  LANE_NETLIST=$(CHECK_LANE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  LANE_SPEF=$(checks_lane_spef) TOP_SPEF=$(checks_top_spef) SLACK_FILE=$@
checks_boundary_run = \
  unset SCAN_ENABLE_FREE; MODEL=$(1) $(checks_boundary_env) $(checks_sta) scripts/boundary_timing.tcl \
    > $(@:.tsv=.log) 2>&1 || { tail -3 $(@:.tsv=.log); exit 1; }

$(checks_agreement)/flat.%.tsv: $(checks_flat_inputs) scripts/boundary_timing.tcl
	@mkdir -p $(@D)
	@$(call checks_boundary_run,flat)

$(checks_agreement)/views.%.tsv: $(CHECK_TOP_NETLIST) $(checks_top_spef) sdc/bowral_fsc.func.sdc \
  scripts/view_design.tcl scripts/boundary_timing.tcl $(foreach corner,$(checks_corners),$(call checks_view_lib,$(corner)))
	@mkdir -p $(@D)
	@$(call checks_boundary_run,views)

own-view-agreement: $(checks_lane_spef) $(checks_top_spef)
	@-$(MAKE) --no-print-directory -k -j3 $(checks_agreement_files)
	@status=0; for corner in $(checks_corners); do \
	  CORNER=$$corner FLAT_SLACKS=$(checks_agreement)/flat.$$corner.tsv \
	    VIEW_SLACKS=$(checks_agreement)/views.$$corner.tsv \
	    tclsh scripts/boundary_compare.tcl > $(checks_agreement)/compare.$$corner.log 2>&1 || status=1; \
	  grep -E '^(CHECK|ERROR|PATH|BOUND)' $(checks_agreement)/compare.$$corner.log; \
	done; exit $$status

# The comparison on a copy of the fast views' slacks with one path 20 ps better, and on a missing file.
own-view-agreement-selftest:
	@mkdir -p $(checks_bad)
	@awk -F '\t' -v OFS='\t' 'NR == 2 {$$4 += 20} 1' $(checks_agreement)/views.FF.tsv > $(checks_bad)/views.shifted.tsv
	@failed=0; \
	$(call checks_bad_run,agreement_shifted,CORNER=FF FLAT_SLACKS=$(checks_agreement)/flat.FF.tsv \
	  VIEW_SLACKS=$(checks_bad)/views.shifted.tsv tclsh scripts/boundary_compare.tcl); \
	$(call checks_bad_judge,agreement_shifted,1,widest_difference_ps); \
	$(call checks_bad_run,agreement_missing,CORNER=FF FLAT_SLACKS=$(checks_agreement)/flat.FF.tsv \
	  VIEW_SLACKS=$(checks_bad)/missing.tsv tclsh scripts/boundary_compare.tcl); \
	$(call checks_bad_judge,agreement_missing,2,); \
	exit $$failed

# CORE RESET BOUND
# The top's core_rst_n bound must take only the lane-clock captures at the four partition pins, and leave their
# core-clock setup and hold timed and met. One run a corner, on the partition's views as sign-off times the top.
checks_reset_bound = $(checks_dir)/reset_bound/$(checks_top_stage)
checks_reset_logs = $(checks_corners:%=$(checks_reset_bound)/func.%.log)
checks_reset_env = MODE=func CORNER=$(1) SDC=$(2) LIB_FILES="$(call checks_cell_libs,$(1)) $(checks_macro_libs)" \
  VIEW_LIB=$(call checks_view_lib,$(1)) TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(checks_top_spef)

$(checks_reset_bound)/func.%.log: $(CHECK_TOP_NETLIST) $(checks_top_spef) sdc/bowral_fsc.func.sdc \
  scripts/view_design.tcl scripts/reset_bound.tcl $(foreach corner,$(checks_corners),$(call checks_view_lib,$(corner)))
	@mkdir -p $(@D)
	@unset SCAN_ENABLE_FREE; $(call checks_reset_env,$*,sdc/bowral_fsc.func.sdc) $(checks_sta) scripts/reset_bound.tcl \
	  > $@.partial 2>&1; status=$$?; \
	if [ $$status -le 1 ] && grep -Eq ': [0-9]+ misses$$' $@.partial; then \
	  echo $$status > $(@:.log=.status); mv $@.partial $@; \
	else tail -3 $@.partial; exit 1; fi

own-reset-bound: $(checks_top_spef)
	@-$(MAKE) --no-print-directory -k -j3 $(checks_reset_logs)
	@$(call checks_judge,$(checks_reset_logs))

# HOLD
# Hold buffers as a share of standard-cell area per level, then one hold report a corner from the flat runs.
checks_hold_buffers = \
  HOLD_LOGS='$(2)' $(checks_openroad) -db $(1) scripts/hold_buffers.tcl > $(3) 2>&1; status=$$?; cat $(3)

own-hold-buffers:
	@mkdir -p $(checks_dir)/hold
	@failed=0; \
	$(call checks_hold_buffers,$(CHECK_LANE_ODB),$(CHECK_LANE_LOGS),$(checks_dir)/hold/buffers.frl_lane.log); \
	[ $$status -eq 0 ] || failed=1; \
	$(call checks_hold_buffers,$(CHECK_TOP_ODB),$(CHECK_TOP_LOGS),$(checks_dir)/hold/buffers.bowral_fsc.log); \
	[ $$status -eq 0 ] || failed=1; \
	exit $$failed

own-hold-report: $(checks_lane_spef) $(checks_top_spef)
	@-$(MAKE) --no-print-directory -k own-hold-buffers > /dev/null
	@-$(MAKE) --no-print-directory -k -j4 $(checks_timing_logs)
	@FLAT_DIR=$(checks_flat) HOLD_DIR=$(checks_dir)/hold CORNERS="$(checks_corners)" tclsh scripts/hold_report.tcl

# DATABASE CHECKS
# Each level in turn; both run before the target fails.
checks_both_levels = status=0; \
  for odb in $(CHECK_LANE_ODB) $(CHECK_TOP_ODB); do \
    $(1) $(checks_openroad) -db $$odb $(2) || status=1; \
  done; exit $$status

own-vt-share:
	@$(call checks_both_levels,,scripts/vt_share.tcl)

own-utilization:
	@$(call checks_both_levels,,scripts/utilization.tcl)

own-m6-bands:
	@$(call checks_both_levels,,scripts/m6_bands.tcl)

own-channels:
	@$(checks_openroad) -db $(CHECK_TOP_ODB) scripts/channels.tcl

own-scan-chains:
	@$(call checks_both_levels,LANE_DB=$(CHECK_LANE_ODB),scripts/scan_chains.tcl)

# The design rule manual's spacing rules at short edges, which the flow's deck cannot report, over each level's
# whole final GDS (scripts/short_edge_gaps.py); the markers land in build/checks.
own-short-edge-gaps:
	@mkdir -p $(checks_dir)
	@status=0; \
	python3 scripts/short_edge_gaps.py $(CHECK_LANE_GDS) --markers $(checks_dir)/short_edge_gaps.frl_lane.txt || status=1; \
	python3 scripts/short_edge_gaps.py $(CHECK_TOP_GDS) --markers $(checks_dir)/short_edge_gaps.bowral_fsc.txt || status=1; \
	exit $$status

# SELF-TEST
# Each check is run on a bad input, a tightened limit or a copy broken here, and must fail on it: with exit
# code 1 where a figure misses and the named item reads FAIL, with 2 where an input is missing or unusable.
checks_bad = $(checks_dir)/selftest
checks_bad_run = $(2) > $(checks_bad)/$(1).log 2>&1; echo $$? > $(checks_bad)/$(1).status
checks_bad_judge = \
  status=`cat $(checks_bad)/$(1).status 2>/dev/null`; \
  if [ "$$status" = "$(2)" ] && { [ -z "$(3)" ] || grep -qE '^CHECK .*$(3).* FAIL$$' $(checks_bad)/$(1).log; }; then \
    echo "selftest $(1): failed as it should (exit $$status)"; \
  else \
    echo "selftest $(1): NOT CAUGHT (exit $$status)"; failed=1; \
  fi
checks_damages = lane_chain_cut lane_meta_seen lane_slvt lane_m6_wire lane_hold_renamed lane_unrouted top_lane_moved top_m5_wire

own-checks-selftest: $(checks_lane_spef) $(checks_top_spef)
	@mkdir -p $(checks_bad)
	@-$(MAKE) --no-print-directory -j4 checks-selftest-runs
	@failed=0; \
	for damage in $(checks_damages); do \
	  case $$damage in lane_*) odb=$(CHECK_LANE_ODB);; *) odb=$(CHECK_TOP_ODB);; esac; \
	  DAMAGE=$$damage DAMAGED_ODB=$(checks_bad)/$$damage.odb $(checks_openroad) -db $$odb scripts/checks_damage.tcl \
	    > $(checks_bad)/$$damage.damage.log 2>&1 || { echo "selftest: could not make $$damage"; failed=1; }; \
	done; \
	$(call checks_bad_run,scan_chain_cut,LANE_DB=$(checks_bad)/lane_chain_cut.odb $(checks_openroad) -db $(checks_bad)/lane_chain_cut.odb scripts/scan_chains.tcl); \
	$(call checks_bad_judge,scan_chain_cut,1,chain_[0-9]+.whole); \
	$(call checks_bad_run,scan_first_stage_seen,LANE_DB=$(checks_bad)/lane_meta_seen.odb $(checks_openroad) -db $(checks_bad)/lane_meta_seen.odb scripts/scan_chains.tcl); \
	$(call checks_bad_judge,scan_first_stage_seen,1,first_stages_seen_past_scan_mux); \
	$(call checks_bad_run,scan_chain_limit,SCAN_CHAIN_LIMIT=100 $(checks_openroad) -db $(CHECK_LANE_ODB) scripts/scan_chains.tcl); \
	$(call checks_bad_judge,scan_chain_limit,1,chain_[0-9]+.length); \
	$(call checks_bad_run,vt_share_slvt,$(checks_openroad) -db $(checks_bad)/lane_slvt.odb scripts/vt_share.tcl); \
	$(call checks_bad_judge,vt_share_slvt,1,slvt_cells_pct); \
	$(call checks_bad_run,m6_bands_lane,$(checks_openroad) -db $(checks_bad)/lane_m6_wire.odb scripts/m6_bands.tcl); \
	$(call checks_bad_judge,m6_bands_lane,1,m6_signal_shapes_in_reserved_bands); \
	$(call checks_bad_run,m6_bands_top,$(checks_openroad) -db $(checks_bad)/top_m5_wire.odb scripts/m6_bands.tcl); \
	$(call checks_bad_judge,m6_bands_top,1,signal_shapes_over_partitions_off_m7); \
	$(call checks_bad_run,channels_moved,$(checks_openroad) -db $(checks_bad)/top_lane_moved.odb scripts/channels.tcl); \
	$(call checks_bad_judge,channels_moved,1,widest_channel_um); \
	$(call checks_bad_run,hold_buffers_limit,HOLD_BUFFER_LIMIT_PCT=0.01 $(checks_openroad) -db $(CHECK_LANE_ODB) scripts/hold_buffers.tcl); \
	$(call checks_bad_judge,hold_buffers_limit,1,hold_buffer_area_pct); \
	$(call checks_bad_run,hold_buffers_renamed,HOLD_LOGS='$(CHECK_LANE_LOGS)' $(checks_openroad) -db $(checks_bad)/lane_hold_renamed.odb scripts/hold_buffers.tcl); \
	$(call checks_bad_judge,hold_buffers_renamed,2,); \
	$(call checks_bad_run,utilization_target,UTILIZATION_TARGET_PCT=30 $(checks_openroad) -db $(CHECK_LANE_ODB) scripts/utilization.tcl); \
	$(call checks_bad_judge,utilization_target,1,utilization_pct); \
	$(call checks_bad_run,spef_unrouted,RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules SPEF_FILE=$(checks_bad)/unrouted.spef $(checks_openroad) -db $(checks_bad)/lane_unrouted.odb scripts/extract_spef.tcl); \
	$(call checks_bad_judge,spef_unrouted,2,); \
	sed 's|-from \[get_clocks core_clk\] -to \[get_clocks lane_clk_\*\]|-from [get_clocks core_clk] -to [get_pins u_lane*/core_rst_n]|' \
	  sdc/bowral_fsc.func.sdc > $(checks_bad)/reset_bound_pins.sdc; \
	$(call checks_bad_run,reset_bound_pins,unset SCAN_ENABLE_FREE; $(call checks_reset_env,TT,$(checks_bad)/reset_bound_pins.sdc) $(checks_sta) scripts/reset_bound.tcl); \
	$(call checks_bad_judge,reset_bound_pins,1,core_hold_ps); \
	$(call checks_bad_run,hold_report_missing,FLAT_DIR=$(checks_bad)/no_runs HOLD_DIR=$(checks_bad)/hold CORNERS=SS tclsh scripts/hold_report.tcl); \
	$(call checks_bad_judge,hold_report_missing,2,); \
	$(call checks_bad_judge,flat_timing_limit,1,setup_wns_ps); \
	$(call checks_bad_judge,flat_timing_no_spef,2,); \
	$(call checks_bad_judge,clock_tree_limit,1,core_clk.insertion_max_ps); \
	$(call checks_bad_judge,flat_timing_no_crossings,2,); \
	python3 scripts/short_edge_gaps.py --selftest $(checks_bad)/short_edge_gaps || failed=1; \
	exit $$failed

# The four flat cases at TT in parallel: a setup limit no design meets, a missing partition SPEF, an insertion
# limit of 1 ps, and partition constraints without their crossings.
.PHONY: checks-selftest-runs FORCE_SELFTEST
checks-selftest-runs: $(checks_bad)/flat_timing_limit.log $(checks_bad)/flat_timing_no_spef.log \
  $(checks_bad)/clock_tree_limit.log $(checks_bad)/flat_timing_no_crossings.log

checks_bad_run_env = MODE=func CORNER=TT SDC=sdc/bowral_fsc.func.sdc OUT_DIR=$(@D) LANE_SDC=sdc/frl_lane.func.sdc \
  LIB_FILES="$(call checks_cell_libs,TT) $(checks_macro_libs)" \
  LANE_NETLIST=$(CHECK_LANE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  LANE_SPEF=$(checks_lane_spef) TOP_SPEF=$(checks_top_spef)

$(checks_bad)/flat_timing_limit.log: checks_bad_env = SETUP_SLACK_LIMIT_PS=1000000
$(checks_bad)/flat_timing_no_spef.log: checks_bad_env = LANE_SPEF=$(checks_bad)/missing.spef
$(checks_bad)/clock_tree_limit.log: checks_bad_env = CORE_INSERTION_LIMIT_PS=1
# The partition's constraints without their crossings part: a copy cut at the marker.
$(checks_bad)/flat_timing_no_crossings.log: checks_bad_env = LANE_SDC=$(checks_bad)/frl_lane.no_crossings.sdc
$(checks_bad)/flat_timing_no_crossings.log: $(checks_bad)/frl_lane.no_crossings.sdc
$(checks_bad)/frl_lane.no_crossings.sdc: sdc/frl_lane.func.sdc
	@mkdir -p $(@D)
	sed '/^# PARTITION CROSSINGS$$/,$$d' $< > $@
$(checks_bad)/flat_timing_limit.log $(checks_bad)/flat_timing_no_spef.log: checks_bad_script = flat_timing
$(checks_bad)/flat_timing_no_crossings.log: checks_bad_script = flat_timing
$(checks_bad)/clock_tree_limit.log: checks_bad_script = clock_tree
$(checks_bad)/%.log: FORCE_SELFTEST
	@mkdir -p $(@D)
	@unset SCAN_ENABLE_FREE; $(checks_bad_run_env) $(checks_bad_env) \
	  $(checks_sta) scripts/$(checks_bad_script).tcl > $@ 2>&1; echo $$? > $(@:.log=.status)

FORCE_SELFTEST:

# CLOCK PATHS
# The clock path to each functional clock's latest and earliest register, flat at SS, with each stage's routed wire
# by layer from both levels' DEF files (scripts/clock_path_table.py). CLOCK_PATHS_RST names the table's file.
.PHONY: clock-paths
CLOCK_PATHS_RST ?= build/checks/clock_paths.rst
CLOCK_PATHS_RUN ?= $(CHECK_TOP_ODB) and $(CHECK_LANE_ODB)
CLOCK_PATHS_TITLE ?= Clock paths
checks_clock_paths = $(checks_flat)/clock_paths.func.SS.log

clock-paths: $(checks_clock_paths) scripts/clock_path_table.py
	python3 scripts/clock_path_table.py --log $(checks_clock_paths) --top-def $(CHECK_TOP_ODB:.odb=.def) \
	  --lane-def $(CHECK_LANE_ODB:.odb=.def) --out $(CLOCK_PATHS_RST) --run '$(CLOCK_PATHS_RUN)' \
	  --title '$(CLOCK_PATHS_TITLE)'

$(checks_flat)/clock_paths.%.log: $(checks_flat_inputs) scripts/clock_paths.tcl
	@mkdir -p $(@D)
	@$(call checks_flat_run,scripts/clock_paths.tcl)
