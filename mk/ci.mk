# LINT AND CI
RTL_FILES := $(sort $(shell find rtl -name '*.v'))
PRIM_FILES := $(sort $(wildcard sim/ecp5/*.v))

.PHONY: lint ci mutation-draw mutation-run
lint:
	@test -n "$(RTL_FILES)" || { echo "lint: no RTL files"; exit 1; }
	verilator --lint-only -Wall -Wno-DECLFILENAME --timing --top-module massicot_top \
	  $(PRIM_FILES) $(RTL_FILES)

ci:
	python3 tests/ci.py

mutation-draw:
	python3 tests/mutation/draw.py --add $(or $(N),3) --seed $(or $(SEED),1) --under $(or $(UNDER),rtl)

mutation-run:
	MUTATION_JOBS=$(or $(MUTATION_JOBS),1) python3 tests/mutation/run.py

.PHONY: lpf-check
lpf-check:
	python3 flow/check_lpf.py
