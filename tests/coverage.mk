# CODE COVERAGE
# Line and branch coverage of rtl/lib, rtl/lane and rtl/top over every run of the top-level bench, those of
# design.json and BENCH_MORE_RUNS; fails below 90%, or when a run fails that the open items do not list.
.PHONY: coverage

coverage:
	python3 scripts/coverage.py --out build/coverage --jobs $(or $(NUM_CORES),4) \
	  --more-runs $(foreach run,$(BENCH_MORE_RUNS),+test=$(run))
