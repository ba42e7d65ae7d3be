# HAND-OFF
# The text views in $(HANDOFF_OUT)/handoff are committed as handoff/; layouts, netlists, parasitics and databases
# stay in $(HANDOFF_OUT)/layout, and the manifest names them with their checksums.
HANDOFF_RUN          ?=
# The partition's own run, where it is older than the top's
HANDOFF_LANE_RUN     ?= $(HANDOFF_RUN)
HANDOFF_OUT          ?= build/handoff
HANDOFF_LANE         ?= build/frl_lane/results/asap7/frl_lane/base
HANDOFF_TOP          ?= build/bowral_fsc/results/asap7/bowral_fsc/eco3
HANDOFF_TOP_GDS      ?= $(HANDOFF_TOP)/6_final.gds
HANDOFF_LANE_SIGNOFF ?= build/signoff/frl_lane
HANDOFF_TOP_SIGNOFF  ?= build/signoff/bowral_fsc
HANDOFF_CHECKS       ?= build/checks
HANDOFF_JOBS         ?= 3

# The platform ships one set of extraction rules, so every corner names it until there are more.
HANDOFF_RCX_SS ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RCX_TT ?= $(HANDOFF_RCX_SS)
HANDOFF_RCX_FF ?= $(HANDOFF_RCX_SS)

handoff_views = $(HANDOFF_OUT)/handoff
handoff_layout = $(HANDOFF_OUT)/layout
handoff_work = $(HANDOFF_OUT)/work
handoff_corners = SS TT FF
handoff_modes = func shift
handoff_lane_odb = $(HANDOFF_LANE)/6_final.odb
handoff_top_odb = $(HANDOFF_TOP)/6_final.odb
handoff_openroad = openroad -no_init -no_splash -exit
handoff_sta = sta -no_init -no_splash -exit

# The flat runs are the own checks' rules, run in a make of their own on the hand-off's databases.
handoff_checks_make = $(MAKE) --no-print-directory CHECK_LANE_ODB=$(handoff_lane_odb) CHECK_TOP_ODB=$(handoff_top_odb) \
  checks_dir=$(HANDOFF_CHECKS)

.PHONY: handoff handoff-package handoff-flat handoff-signed handoff-copy FORCE_HANDOFF

handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run, for example HANDOFF_RUN=third_pass"; exit 1; }
	$(handoff_checks_make) -k -j$(HANDOFF_JOBS) handoff-flat
	$(handoff_checks_make) -j$(HANDOFF_JOBS) handoff-package

handoff-flat: $(checks_timing_logs)

# A sign-off run of another netlist would put its constraints and reports beside this database.
handoff-signed:
	@cmp -s $(HANDOFF_LANE)/6_final.v $(HANDOFF_LANE_SIGNOFF)/layout/final.v || \
	  { echo "$(HANDOFF_LANE_SIGNOFF) did not sign off $(HANDOFF_LANE)/6_final.v"; exit 1; }
	@cmp -s $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP_SIGNOFF)/layout/final.v || \
	  { echo "$(HANDOFF_TOP_SIGNOFF) did not sign off $(HANDOFF_TOP)/6_final.v"; exit 1; }

# LAYOUT
handoff_layout_files = $(foreach level,frl_lane bowral_fsc,$(addprefix $(handoff_layout)/$(level),.gds .v .odb \
  $(handoff_corners:%=.%.spef)))

$(handoff_layout)/frl_lane.gds: $(HANDOFF_LANE)/6_final.gds
$(handoff_layout)/frl_lane.v: $(HANDOFF_LANE)/6_final.v
$(handoff_layout)/frl_lane.odb: $(handoff_lane_odb)
$(handoff_layout)/bowral_fsc.v: $(HANDOFF_TOP)/6_final.v
$(handoff_layout)/bowral_fsc.odb: $(handoff_top_odb)
$(handoff_layout)/frl_lane.gds $(handoff_layout)/frl_lane.v $(handoff_layout)/frl_lane.odb \
  $(handoff_layout)/bowral_fsc.v $(handoff_layout)/bowral_fsc.odb:
	@mkdir -p $(@D)
	cp $< $@.partial && mv $@.partial $@

# The top's GDS goes out only if the flow's merge put the partition's layout, not its abstract, in all four copies.
$(handoff_layout)/bowral_fsc.gds: $(HANDOFF_TOP_GDS) $(HANDOFF_LANE)/6_final.gds scripts/handoff_gds.py
	@mkdir -p $(@D) $(handoff_work)
	klayout -zz -rd top=$< -rd partition=$(HANDOFF_LANE)/6_final.gds -r scripts/handoff_gds.py \
	  > $(handoff_work)/gds_merge.log 2>&1 || { cat $(handoff_work)/gds_merge.log; exit 1; }
	cat $(handoff_work)/gds_merge.log
	cp $< $@.partial && mv $@.partial $@

# One extraction a corner, with that corner's rules.
define handoff_extract
@mkdir -p $(@D) $(handoff_work)
@test -n "$(HANDOFF_RCX_$*)" || { echo "no extraction rules for corner $*"; exit 1; }
RCX_RULES=$(HANDOFF_RCX_$*) SPEF_FILE=$@.partial $(handoff_openroad) -db $< scripts/extract_spef.tcl \
  > $(handoff_work)/$(notdir $@).log 2>&1 || { tail -5 $(handoff_work)/$(notdir $@).log; exit 1; }
mv $@.partial $@
endef

$(handoff_layout)/frl_lane.%.spef: $(handoff_lane_odb) scripts/extract_spef.tcl
	$(handoff_extract)

$(handoff_layout)/bowral_fsc.%.spef: $(handoff_top_odb) scripts/extract_spef.tcl
	$(handoff_extract)

# PARTITION VIEWS
# The views have rules of their own that run the flow, so they are copied here as found, each only if it is no
# older than the database it was written from.
handoff_lane_views = $(handoff_views)/frl_lane.lef $(handoff_corners:%=$(handoff_views)/frl_lane.%.lib)
handoff_view_source = $(HANDOFF_LANE)/$(if $(filter %.lef,$@),frl_lane.lef,frl_lane_$(handoff_view_corner).lib)
handoff_view_corner = $(patsubst SS,slow,$(patsubst TT,typical,$(patsubst FF,fast,$(word 2,$(subst ., ,$(notdir $@))))))

$(handoff_lane_views): FORCE_HANDOFF
	@mkdir -p $(@D)
	@test -f $(handoff_view_source) || { echo "no view $(handoff_view_source)"; exit 1; }
	@test ! $(handoff_view_source) -ot $(handoff_lane_odb) || \
	  { echo "$(handoff_view_source) is older than $(handoff_lane_odb); make frl_lane-views first"; exit 1; }
	cp $(handoff_view_source) $@

# SCAN CHAIN MAPS
# The chain check writes the map while it traces the chains; a level whose chains fail it has no map.
$(handoff_views)/frl_lane.scan_chains.csv: $(handoff_lane_odb) scripts/scan_chains.tcl scripts/checks_common.tcl
	@mkdir -p $(@D) $(handoff_work)
	SCAN_CHAIN_MAP=$@.partial LANE_DB=$(handoff_lane_odb) $(handoff_openroad) -db $< scripts/scan_chains.tcl \
	  > $(handoff_work)/scan_chains.frl_lane.log 2>&1 || { grep -E '^(ERROR|CHECK.*FAIL)' $(handoff_work)/scan_chains.frl_lane.log; exit 1; }
	mv $@.partial $@

$(handoff_views)/bowral_fsc.scan_chains.csv: $(handoff_top_odb) $(handoff_lane_odb) scripts/scan_chains.tcl \
  scripts/checks_common.tcl
	@mkdir -p $(@D) $(handoff_work)
	SCAN_CHAIN_MAP=$@.partial LANE_DB=$(handoff_lane_odb) $(handoff_openroad) -db $< scripts/scan_chains.tcl \
	  > $(handoff_work)/scan_chains.bowral_fsc.log 2>&1 || { grep -E '^(ERROR|CHECK.*FAIL)' $(handoff_work)/scan_chains.bowral_fsc.log; exit 1; }
	mv $@.partial $@

# CONSTRAINTS
# Each level's constraints as its sign-off reads them, with the registers that sign-off took for each clock's mean
# arrival at each corner, read back by sta at SS on the level's netlist before they go out.
handoff_sdc_files = $(foreach level,frl_lane bowral_fsc,$(handoff_modes:%=$(handoff_views)/$(level).%.sdc))
handoff_signoff = $(if $(filter frl_lane.%,$(notdir $@)),$(HANDOFF_LANE_SIGNOFF),$(HANDOFF_TOP_SIGNOFF))
handoff_sdc_level = $(word 1,$(subst ., ,$(notdir $@)))
handoff_sdc_mode = $(word 2,$(subst ., ,$(notdir $@)))
handoff_sdc_libs = $(call checks_cell_libs,SS) $(checks_macro_libs) \
  $(if $(filter bowral_fsc,$(handoff_sdc_level)),$(HANDOFF_LANE)/frl_lane_slow.lib)

$(handoff_sdc_files): $(handoff_views)/%.sdc: sdc/%.sdc scripts/handoff_sdc.tcl scripts/handoff_sdc_check.tcl FORCE_HANDOFF
	@mkdir -p $(@D) $(handoff_work)
	SOURCE_SDC=$< SIGNOFF_DIR=$(handoff_signoff) MODE=$(handoff_sdc_mode) CORNERS="$(handoff_corners)" \
	  HANDOFF_SDC=$@.partial tclsh scripts/handoff_sdc.tcl
	unset SCAN_ENABLE_FREE; SDC=$@.partial LEVEL=$(handoff_sdc_level) LIB_FILES="$(handoff_sdc_libs)" \
	  NETLIST=$(if $(filter frl_lane,$(handoff_sdc_level)),$(HANDOFF_LANE),$(HANDOFF_TOP))/6_final.v \
	  $(handoff_sta) scripts/handoff_sdc_check.tcl > $(handoff_work)/sdc.$*.log 2>&1 || \
	  { grep -E '^(ERROR|Error)' $(handoff_work)/sdc.$*.log | head; exit 1; }
	grep '^FIGURE' $(handoff_work)/sdc.$*.log
	mv $@.partial $@

# The arrival that the top must give the partition's clock pins, from both levels' sign-off runs and the flat run.
$(handoff_views)/frl_lane.clock_arrival.txt: sdc/frl_lane.func.sdc sdc/frl_lane.shift.sdc scripts/handoff_arrival.py \
  $(checks_timing_logs) FORCE_HANDOFF
	@mkdir -p $(@D)
	python3 scripts/handoff_arrival.py --run $(HANDOFF_RUN) --lane-signoff $(HANDOFF_LANE_SIGNOFF) \
	  --top-signoff $(HANDOFF_TOP_SIGNOFF) --flat $(checks_flat) --out $@

# HOLD
# Each level's sign-off run and the flat run, per mode and corner, with both levels' hold buffers.
handoff_hold_files = $(foreach source,frl_lane bowral_fsc flat,$(foreach mode,$(handoff_modes), \
  $(handoff_corners:%=$(handoff_views)/hold/$(source).$(mode).%.rpt)))

$(handoff_hold_files) &: $(checks_timing_logs) scripts/hold_report.tcl scripts/hold_buffers.tcl FORCE_HANDOFF
	@mkdir -p $(handoff_work)/hold $(handoff_views)/hold
	@for level in frl_lane bowral_fsc; do \
	  case $$level in frl_lane) odb=$(handoff_lane_odb);; *) odb=$(handoff_top_odb);; esac; \
	  $(handoff_openroad) -db $$odb scripts/hold_buffers.tcl > $(handoff_work)/hold/buffers.$$level.log 2>&1; \
	  [ $$? -le 1 ] || { tail -3 $(handoff_work)/hold/buffers.$$level.log; exit 1; }; \
	done
	FLAT_DIR=$(checks_flat) HOLD_DIR=$(handoff_work)/hold CORNERS="$(handoff_corners)" RUN=$(HANDOFF_RUN) \
	  REPORT_DIR=$(handoff_views)/hold SIGNOFF_DIRS="frl_lane=$(HANDOFF_LANE_SIGNOFF) bowral_fsc=$(HANDOFF_TOP_SIGNOFF)" \
	  tclsh scripts/hold_report.tcl > $(handoff_work)/hold/report.log

# PACKAGE
handoff_text_files = $(handoff_lane_views) $(handoff_views)/frl_lane.scan_chains.csv \
  $(handoff_views)/bowral_fsc.scan_chains.csv $(handoff_sdc_files) $(handoff_views)/frl_lane.clock_arrival.txt \
  $(handoff_hold_files)

handoff-package: handoff-signed $(handoff_text_files) $(handoff_layout_files) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --run $(HANDOFF_RUN) --lane-run $(HANDOFF_LANE_RUN) --package $(HANDOFF_OUT) \
	  --manifest $(handoff_views)/manifest.csv --rules $(foreach corner,$(handoff_corners),$(corner)=$(HANDOFF_RCX_$(corner)))
	@echo "handoff: $(HANDOFF_OUT), manifest $(handoff_views)/manifest.csv"

# The text views as committed, from a finished package.
HANDOFF_COMMITTED ?= handoff

handoff-copy:
	@test -f $(handoff_views)/manifest.csv || { echo "no package in $(HANDOFF_OUT); make handoff first"; exit 1; }
	mkdir -p $(HANDOFF_COMMITTED)
	cp -r $(handoff_views)/. $(HANDOFF_COMMITTED)/

FORCE_HANDOFF:
