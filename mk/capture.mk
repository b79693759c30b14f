CAPTURE_BUILD := $(BUILD)/capture
CAPTURE_TB := tb/unit/capture

CAPTURE_COMMON := rtl/common/reset_sync.v rtl/common/sync_bits.v rtl/common/unit_hold.v rtl/common/async_fifo.v \
                  rtl/common/crossing_buffer.v
CAPTURE_RTL := $(CAPTURE_COMMON) $(sort $(wildcard rtl/capture/*.v))
TIME_RTL := rtl/common/reset_sync.v rtl/common/sync_bits.v rtl/time/time_base.v
REGBUS_RTL := rtl/common/reset_sync.v rtl/common/sync_bits.v $(sort $(wildcard rtl/regbus/*.v))

VERILATOR_TB := verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style

# Unit testbenches: sources, top module and parameters of each run
CAPTURE_TESTS := sync fifo_small fifo_full fifo_fast fifo_wide fifo_staged time pps_fast pps_slow pps_second pps_second_scaled \
	regbus capture_fast capture_slow capture_pps capture_tail
capture_sync_SRC := $(CAPTURE_TB)/tb_sync.sv rtl/common/reset_sync.v rtl/common/sync_bits.v
capture_sync_TOP := tb_sync
capture_fifo_small_SRC := $(CAPTURE_TB)/tb_async_fifo.sv $(CAPTURE_COMMON)
capture_fifo_small_TOP := tb_async_fifo
capture_fifo_full_SRC := $(capture_fifo_small_SRC)
capture_fifo_full_TOP := tb_async_fifo
capture_fifo_full_OPT := -GDEPTH_LOG2=9
capture_fifo_fast_SRC := $(capture_fifo_small_SRC)
capture_fifo_fast_TOP := tb_async_fifo
capture_fifo_fast_OPT := -GRD_HALF=3302
capture_fifo_wide_SRC := $(capture_fifo_small_SRC)
capture_fifo_wide_TOP := tb_async_fifo
capture_fifo_wide_OPT := -GDEPTH_LOG2=9 -GWIDTH=144 -GRD_HALF=6250
# The link's shape and clocks, with the write pointer decoded over two read cycles
capture_fifo_staged_SRC := $(capture_fifo_small_SRC) sim/ecp5/DP16KD.v
capture_fifo_staged_TOP := tb_async_fifo
capture_fifo_staged_OPT := -GDEPTH_LOG2=9 -GWIDTH=144 -GWR_HALF=5468 -GRD_HALF=3280 -GOUTPUT_REGISTER=1 \
	-GCOUNT_STAGE=1
capture_time_SRC := $(CAPTURE_TB)/tb_time_base.sv $(TIME_RTL)
capture_time_TOP := tb_time_base
# The PPS runs use a period of 1/512 s, and ref_clk 50 ppm off nominal either way.
capture_pps_fast_SRC := $(CAPTURE_TB)/tb_pps.sv $(TIME_RTL)
capture_pps_fast_TOP := tb_pps
capture_pps_fast_OPT := -GPPM=50 -GPERIOD_SHIFT=9 -CFLAGS -O2
capture_pps_slow_SRC := $(capture_pps_fast_SRC)
capture_pps_slow_TOP := tb_pps
capture_pps_slow_OPT := -GPPM=-50 -GPERIOD_SHIFT=9 -CFLAGS -O2
# Edges about a whole second at the device's period, and about and inside a second at the
# top-level testbench's 1/1,024 s, whose period is not a whole number of ns.
capture_pps_second_SRC := $(CAPTURE_TB)/tb_pps_second.sv $(TIME_RTL)
capture_pps_second_TOP := tb_pps_second
capture_pps_second_scaled_SRC := $(capture_pps_second_SRC)
capture_pps_second_scaled_TOP := tb_pps_second
capture_pps_second_scaled_OPT := -GPERIOD_SHIFT=10 -CFLAGS -O2
capture_regbus_SRC := $(CAPTURE_TB)/tb_regbus.sv $(REGBUS_RTL) rtl/time/time_base.v
capture_regbus_TOP := tb_regbus
capture_regbus_OPT := --output-split-cfuncs 1000000
capture_capture_fast_SRC := $(CAPTURE_TB)/tb_capture_port.sv $(CAPTURE_TB)/rgmii_driver.sv $(CAPTURE_RTL) \
	rtl/time/time_base.v
capture_capture_fast_TOP := tb_capture_port
# Verilator 5.046 splits the long initial block of this testbench, and of the regbus testbench,
# across functions and loses the join of a fork on the way, so function splitting is turned off
# for both.
capture_capture_fast_OPT := -GPPM=100 -GLATE_SYNC=1 --output-split-cfuncs 1000000
capture_capture_slow_SRC := $(capture_capture_fast_SRC)
capture_capture_slow_TOP := tb_capture_port
capture_capture_slow_OPT := -GPPM=-100 --output-split-cfuncs 1000000
capture_capture_pps_SRC := $(capture_capture_fast_SRC)
capture_capture_pps_TOP := tb_capture_port
capture_capture_pps_OPT := -GPPM=100 -GLATE_SYNC=1 -GPPS=1 --output-split-cfuncs 1000000
# Driven at the pins through the IDDRX1F and DELAYF models, which come last for their timescale.
capture_capture_tail_SRC := $(CAPTURE_TB)/tb_capture_tail.sv rtl/top/rgmii_rx_io.v $(CAPTURE_RTL) rtl/time/time_base.v \
	sim/ecp5/DELAYF.v sim/ecp5/IDDRX1F.v
capture_capture_tail_TOP := tb_capture_tail

.PHONY: capture-lint capture-test capture-plant capture-syn capture-ooc lint test
lint: capture-lint
test: capture-test

capture-lint:
	verilator --lint-only -Wall $(CAPTURE_COMMON) --top-module async_fifo
	verilator --lint-only -Wall $(CAPTURE_RTL) --top-module capture_port
	verilator --lint-only -Wall $(TIME_RTL) --top-module time_base
	verilator --lint-only -Wall $(REGBUS_RTL) rtl/time/time_base.v --top-module regbus

# Each testbench is built in its own folder and must end with "N passed, 0 failed".
define CAPTURE_TEST_RULE
$(CAPTURE_BUILD)/$(1)/tb: $$(capture_$(1)_SRC)
	@mkdir -p $(CAPTURE_BUILD)/$(1)
	$(VERILATOR_TB) $$(capture_$(1)_OPT) -Mdir $(CAPTURE_BUILD)/$(1)/obj -o ../tb \
		--top-module $$(capture_$(1)_TOP) $$(capture_$(1)_SRC) > $(CAPTURE_BUILD)/$(1)/build.log 2>&1 \
		|| (tail -20 $(CAPTURE_BUILD)/$(1)/build.log; exit 1)

.PHONY: capture-test-$(1)
capture-test-$(1): $(CAPTURE_BUILD)/$(1)/tb
	cd $(CAPTURE_BUILD)/$(1) && ./tb > run.log 2>&1; status=$$$$?; \
		grep -v '^-' run.log | tail -40; \
		grep -Eq '^[0-9]+ passed, 0 failed$$$$' run.log && test $$$$status -eq 0
endef
$(foreach t,$(CAPTURE_TESTS),$(eval $(call CAPTURE_TEST_RULE,$(t))))

capture-test: $(addprefix capture-test-,$(CAPTURE_TESTS))

# Planted faults: every one must make its testbench fail.
capture-plant:
	python3 $(CAPTURE_TB)/plant.py --build $(CAPTURE_BUILD)/plant $(CAPTURE_TB)/plants.txt

# EBR mapping of the crossing and output FIFOs.
capture-syn:
	@mkdir -p $(CAPTURE_BUILD)/syn
	for width in 72 144; do \
		yosys -q -l $(CAPTURE_BUILD)/syn/fifo$$width.log -p "read_verilog $(CAPTURE_COMMON); \
			chparam -set WIDTH $$width async_fifo; synth_ecp5 -nowidelut -top async_fifo; \
			tee -o $(CAPTURE_BUILD)/syn/fifo$$width.stat stat" > /dev/null || exit 1; \
	done
	python3 $(CAPTURE_TB)/check_ebr.py $(CAPTURE_BUILD)/syn/fifo72.stat 2 $(CAPTURE_BUILD)/syn/fifo144.stat 4

# Out-of-context timing of one capture port: 125 MHz x 1.33 on rx_clk, 120 MHz on cell_clk.
CAPTURE_OOC_SEED ?= 1
CAPTURE_OOC := $(CAPTURE_BUILD)/ooc

capture-ooc:
	@mkdir -p $(CAPTURE_OOC)/seed$(CAPTURE_OOC_SEED)
	printf 'ctx.addClock("rx_clk", 166)\nctx.addClock("cell_clk", 120)\n' > $(CAPTURE_OOC)/clocks.py
	yosys -q -l $(CAPTURE_OOC)/synth.log -p "read_verilog $(CAPTURE_RTL); \
		synth_ecp5 -nowidelut -top capture_port -json $(CAPTURE_OOC)/capture_port.json; \
		tee -o $(CAPTURE_OOC)/synth.stat stat" > /dev/null
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --threads 1 \
		--seed $(CAPTURE_OOC_SEED) --json $(CAPTURE_OOC)/capture_port.json \
		--pre-pack $(CAPTURE_OOC)/clocks.py --report $(CAPTURE_OOC)/seed$(CAPTURE_OOC_SEED)/report.json \
		--log $(CAPTURE_OOC)/seed$(CAPTURE_OOC_SEED)/pnr.log > /dev/null 2>&1 \
		|| (grep -E "ERROR|Max frequency" $(CAPTURE_OOC)/seed$(CAPTURE_OOC_SEED)/pnr.log; exit 1)
	python3 $(CAPTURE_TB)/check_ooc.py $(CAPTURE_OOC)/seed$(CAPTURE_OOC_SEED)/report.json \
		rx_clk 166 cell_clk 120
