# Management network layer: receive, frame checks, ARP, ICMP, UDP hand-off and transmit.
MGMT_BUILD := $(BUILD)/mgmt
MGMT_TB := tb/unit/mgmt

MGMT_COMMON := rtl/common/reset_sync.v rtl/common/sync_bits.v rtl/common/unit_hold.v rtl/common/async_fifo.v
MGMT_NET_RTL := $(MGMT_COMMON) rtl/mgmt/mgmt_rx.v rtl/mgmt/mgmt_tx.v rtl/mgmt/mgmt_net.v \
                $(sort $(wildcard rtl/mgmt/mgmt_net_*.v))
MGMT_NET_SIM := $(MGMT_NET_RTL) sim/ecp5/DP16KD.v

MGMT_JOBS ?= 3
MGMT_VERILATOR := verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
                  --build-jobs $(MGMT_JOBS) -I$(MGMT_TB)

# Unit testbenches: the receive clock 100 ppm fast and 100 ppm slow
MGMT_TESTS := net_fast net_slow
mgmt_net_fast_OPT := -GPPM=100 -GSEED=1
mgmt_net_slow_OPT := -GPPM=-100 -GSEED=2

.PHONY: mgmt-lint mgmt-test mgmt-plant mgmt-syn lint test
lint: mgmt-lint
test: mgmt-test

mgmt-lint:
	verilator --lint-only -Wall $(MGMT_NET_SIM) --top-module mgmt_net
	verilator --lint-only -Wall rtl/mgmt/mgmt_tx.v --top-module mgmt_tx
	verilator --lint-only -Wall $(MGMT_COMMON) rtl/mgmt/mgmt_rx.v --top-module mgmt_rx

# Each testbench is built in its own folder and must end with "N passed, 0 failed".
define MGMT_TEST_RULE
$(MGMT_BUILD)/$(1)/tb: $(MGMT_TB)/tb_mgmt_net.sv $(MGMT_TB)/frames.svh $(MGMT_NET_SIM)
	@mkdir -p $(MGMT_BUILD)/$(1)
	$(MGMT_VERILATOR) $$(mgmt_$(1)_OPT) -Mdir $(MGMT_BUILD)/$(1)/obj -o ../tb \
		--top-module tb_mgmt_net $(MGMT_TB)/tb_mgmt_net.sv $(MGMT_NET_SIM) \
		> $(MGMT_BUILD)/$(1)/build.log 2>&1 || (tail -20 $(MGMT_BUILD)/$(1)/build.log; exit 1)

.PHONY: mgmt-test-$(1)
mgmt-test-$(1): $(MGMT_BUILD)/$(1)/tb
	cd $(MGMT_BUILD)/$(1) && ./tb > run.log 2>&1; status=$$$$?; \
		grep -v '^-' run.log | tail -40; \
		test "$$$$(tail -1 run.log | grep -Ec '^[0-9]+ passed, 0 failed$$$$')" = 1 && test $$$$status -eq 0
endef
$(foreach t,$(MGMT_TESTS),$(eval $(call MGMT_TEST_RULE,$(t))))

mgmt-test: $(addprefix mgmt-test-,$(MGMT_TESTS))

# Planted faults: every one must make its testbench fail. Two plants build side by side with two
# compile jobs each.
mgmt-plant:
	python3 $(MGMT_TB)/plant.py --build $(abspath $(MGMT_BUILD))/plant $(MGMT_TB)/plants.txt

# Block RAM count and size of the network layer alone.
mgmt-syn:
	@mkdir -p $(MGMT_BUILD)/syn
	yosys -q -l $(MGMT_BUILD)/syn/synth.log -p "read_verilog -D SYNTHESIS $(MGMT_NET_RTL); \
		synth_ecp5 -nowidelut -top mgmt_net; tee -q -o $(MGMT_BUILD)/syn/synth.stat stat" > /dev/null
	@grep -E 'DP16KD|LUT4|TRELLIS_FF|CCU2C|DPR16X4' $(MGMT_BUILD)/syn/synth.stat
