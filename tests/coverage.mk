# CODE COVERAGE
# Line and branch coverage of rtl/lib, rtl/lane and rtl/top over every bench run; fails below 90%.
.PHONY: coverage

coverage:
	python3 scripts/coverage.py --out build/coverage --jobs $(or $(NUM_CORES),4)
