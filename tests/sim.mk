# SCAN SHIFT
# A netlist of an earlier stage is written from its database on demand, for example
# SCAN_LANE_NETLIST=build/scan_sim/frl_lane_3_place.v before the partition is routed.
scan_lane_results = build/frl_lane/results/asap7/frl_lane/base
scan_top_results = build/bowral_fsc/results/asap7/bowral_fsc/base
SCAN_LANE_NETLIST ?= $(scan_lane_results)/6_final.v
SCAN_LANE_CHAINS ?= $(scan_lane_results)/scan_chains.txt
# The top's final netlist is the ECO stage's (eco); it keeps every chain's order, so the chain map is the flow's.
SCAN_TOP_NETLIST ?= build/bowral_fsc/results/asap7/bowral_fsc/eco3/6_final.v
SCAN_TOP_CHAINS ?= $(scan_top_results)/scan_chains.txt
scan_shift = python3 scripts/scan_shift.py
scan_library = --library-root build/scan_sim/library

.PHONY: scan-shift-lane scan-shift-top scan-shift-selftest

scan-shift-lane: $(SCAN_LANE_NETLIST)
	$(scan_shift) run --level lane --netlist $(SCAN_LANE_NETLIST) --chains $(SCAN_LANE_CHAINS) \
	  --build build/scan_sim/frl_lane $(scan_library)

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
	$(scan_shift) run --level top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --lane-netlist $(SCAN_LANE_NETLIST) --lane-chains $(SCAN_LANE_CHAINS) \
	  --build build/scan_sim/bowral_fsc $(scan_library)

# Passes only when a wrong flop model, a bypassed flop, a cut chain and an SRAM enable tied high are all caught.
scan-shift-selftest: $(SCAN_LANE_NETLIST)
	$(scan_shift) selftest --netlist $(SCAN_LANE_NETLIST) --chains $(SCAN_LANE_CHAINS) \
	  --build build/scan_sim/selftest $(scan_library)

build/scan_sim/frl_lane_%.v: $(scan_lane_results)/%.odb tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl

build/scan_sim/bowral_fsc_%.v: $(scan_top_results)/%.odb tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl

# RESET X
# rd_ctrl, rd_mark and rd_marker belong to the read word, which rd_valid qualifies, so like rd_data they are checked
# only while rd_valid is 1; RESET_X_QUALIFIERS=always checks them on every edge.
RESET_X_QUALIFIERS ?= valid
reset_x = python3 tests/reset_x/run_reset_x.py --build build/reset_x

.PHONY: reset-x reset-x-selftest

reset-x:
	$(reset_x) run --qualifiers $(RESET_X_QUALIFIERS)

# Passes only when a reset that is never asserted, and an output forced unknown, fail at both levels.
reset-x-selftest:
	$(reset_x) selftest

# LINE STORE ORDER
# The sign-off bench may not reach inside the design, and the mutants run on a flattened netlist, so the grant order
# of the line store banks is checked by a bench around the top-level bench, on the RTL alone.
BANK_ORDER_RUNS ?= workload reset_core
bank_order = build/bank_order
# The C++ is compiled without optimization, which halves the build and leaves runs of about 5 s.
bank_order_make = OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

.PHONY: bank-order
ci-sim: bank-order

bank-order:
	mkdir -p $(bank_order)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  -j $(or $(NUM_CORES),4) -MAKEFLAGS '$(bank_order_make)' --Mdir $(bank_order)/obj --top-module bank_order_tb \
	  -o bench -Itb \
	  rtl/models/*.sv rtl/lib/*.sv rtl/lane/*.sv rtl/top/*.sv tb/bowral_fsc_tb.sv tb/bank_order_tb.sv \
	  > $(bank_order)/build.log 2>&1 || (tail -20 $(bank_order)/build.log; exit 1)
	for run in $(BANK_ORDER_RUNS); do \
	  $(bank_order)/obj/bench +test=$$run +period_ns=0.8888 > $(bank_order)/$$run.log 2>&1; \
	  grep "^ORDER" $(bank_order)/$$run.log; \
	  if grep -q "BENCH FAIL" $(bank_order)/$$run.log || ! grep -q "^BENCH PASS" $(bank_order)/$$run.log; then \
	    grep "BENCH FAIL" $(bank_order)/$$run.log | head -10; echo "bank order: run $$run FAILED"; exit 1; \
	  fi; \
	  echo "bank order: run $$run passed"; \
	done

# SRAM ENABLES IN SHIFT
# A bench around the top-level bench watches the enable pins of all eighteen SRAM macros. The workload runs until
# video flows, and then test_mode and scan_en go to 1 for 540 scan_clk cycles with frl_data held low; every enable
# must stay 0 at every clock edge of its macro while each pin still sees scan_clk. On the RTL alone, like the bank
# order bench.
.PHONY: scan-enables
ci-sim: scan-enables

scan-enables:
	python3 scripts/bench_runs.py --top scan_enable_tb --files tb/scan_enable_tb.sv --key scan-enables \
	  --out build/scan_enables --jobs $(or $(NUM_CORES),4) --quick-build workload

# MORE RUNS OF THE TOP-LEVEL BENCH
# Sign-off takes at most twelve runs of the bench, all in design.json. These runs of the same bench are made by
# coverage in CI, and here on their own with the full list of their failures. A run that fails passes the target
# only while the open items list it as bench-more:RUN, and such a row must go once the run passes.
BENCH_MORE_RUNS ?= marker_miss source_groups late_events reset_core_skew hanc_change

.PHONY: bench-more

bench-more:
	python3 scripts/bench_runs.py --key bench-more --out build/bench_more --jobs $(or $(NUM_CORES),4) \
	  $(BENCH_MORE_RUNS)

# MUTANT PROOFS
# Decides whether a surviving mutant changes the outputs of its module, and fails if the verdict differs from the
# record of the mutants.
.PHONY: mutant-proofs

mutant-proofs:
	python3 tests/mutants/gap_filter_slot.py --build build/mutant_proofs --expect different
