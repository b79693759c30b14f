# Unit testbenches of the histogram unit and of the writer's histogram events.
HIST_BUILD := $(BUILD)/hist
HIST_TB := tb/unit/hist
HIST_RTL := $(sort $(wildcard rtl/hist/*.v))
HIST_SEEDS ?= 1 2 3

HIST_VERILATOR := verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -I$(HIST_TB)

# Testbenches: name, sources, top module and the seeds each runs with
HIST_TESTS := unit writer
hist_unit_SRC := $(HIST_TB)/tb_hist_unit.sv $(HIST_RTL) sim/ecp5/DP16KD.v sim/ecp5/CCU2C.v
hist_writer_SRC := $(HIST_TB)/tb_writer_hist.sv rtl/cell/ingress_writer.v
hist_unit_TOP := tb_hist_unit
hist_writer_TOP := tb_writer_hist
hist_unit_SEEDS := $(HIST_SEEDS)
hist_writer_SEEDS := 1 2

.PHONY: hist-tb-lint hist-test hist-plant lint test
lint: hist-tb-lint
test: hist-test

# An empty rtl/hist is a failure, never a skip.
.PHONY: hist-rtl-present
hist-rtl-present:
	@test -f rtl/hist/hist_unit.v || { echo "hist: rtl/hist/hist_unit.v not found"; exit 1; }

hist-tb-lint: hist-rtl-present
	verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style -I$(HIST_TB) \
		--top-module tb_hist_unit $(hist_unit_SRC)
	verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style -I$(HIST_TB) \
		--top-module tb_writer_hist $(hist_writer_SRC)

# Each run must end with "N passed, 0 failed".
define HIST_TEST_RULE
$(HIST_BUILD)/$(1)/tb: $$(hist_$(1)_SRC) $(HIST_TB)/checks.svh | hist-rtl-present
	@mkdir -p $(HIST_BUILD)/$(1)
	$(HIST_VERILATOR) -Mdir $(HIST_BUILD)/$(1)/obj -o ../tb \
		--top-module $$(hist_$(1)_TOP) $$(hist_$(1)_SRC) > $(HIST_BUILD)/$(1)/build.log 2>&1 \
		|| (tail -20 $(HIST_BUILD)/$(1)/build.log; exit 1)

.PHONY: hist-test-$(1)
hist-test-$(1): $(HIST_BUILD)/$(1)/tb
	@for seed in $$(hist_$(1)_SEEDS); do \
		(cd $(HIST_BUILD)/$(1) && ./tb +seed=$$$$seed > run$$$$seed.log 2>&1); status=$$$$?; \
		grep -v '^-' $(HIST_BUILD)/$(1)/run$$$$seed.log | tail -30; \
		test "$$$$(tail -1 $(HIST_BUILD)/$(1)/run$$$$seed.log | grep -Ec '^[0-9]+ passed, 0 failed$$$$')" = 1 \
			&& test $$$$status -eq 0 || { echo "hist-test-$(1): seed $$$$seed failed"; exit 1; }; \
	done
endef
$(foreach t,$(HIST_TESTS),$(eval $(call HIST_TEST_RULE,$(t))))

hist-test: $(addprefix hist-test-,$(HIST_TESTS))

# Planted faults: every plant must fail its testbench and every named check must fail once.
hist-plant: hist-rtl-present
	python3 $(HIST_TB)/plant.py --build $(abspath $(HIST_BUILD))/plant --jobs 3 $(HIST_TB)/plants.txt
