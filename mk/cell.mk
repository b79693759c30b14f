# Ingress writers, descriptor FIFOs, merge, reassembly, cell registers and the cell core.
CELL_BUILD := $(BUILD)/cell
CELL_TB := tb/unit/cell

CELL_UNITS := rtl/cell/desc_fifo.v rtl/cell/ingress_writer.v rtl/cell/merge.v \
              rtl/cell/reassembly.v rtl/cell/cell_regs.v rtl/cell/counter_store.v
CELL_BUFFER_RTL := $(sort $(wildcard rtl/cellbuf/*.v)) sim/ecp5/DP16KD.v
# The cell core takes the histogram unit from rtl/hist/, or the testbench's stand-in while there
# is none. Synthesis and out-of-context runs take rtl/ only.
CELL_HIST_RTL := $(sort $(wildcard rtl/hist/*.v))
CELL_HIST := $(if $(CELL_HIST_RTL),$(CELL_HIST_RTL),$(CELL_TB)/hist_unit_stub.v)
CELL_CORE_RTL := $(CELL_UNITS) rtl/cell/cell_core.v rtl/common/reset_copy.v rtl/common/pulse_copy.v \
                 $(CELL_BUFFER_RTL) $(CELL_HIST)

CELL_VERILATOR := verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -I$(CELL_TB)

# Unit testbenches: name, sources and top module
CELL_TESTS := desc_fifo merge writer writer_rate reassembly regs store counters strobes hist_bridge core
cell_desc_fifo_SRC := $(CELL_TB)/tb_desc_fifo.sv rtl/cell/desc_fifo.v
cell_merge_SRC := $(CELL_TB)/tb_merge.sv rtl/cell/desc_fifo.v rtl/cell/merge.v
cell_writer_SRC := $(CELL_TB)/tb_ingress_writer.sv rtl/cell/ingress_writer.v
cell_writer_rate_SRC := $(CELL_TB)/tb_writer_rate.sv rtl/cell/ingress_writer.v
cell_reassembly_SRC := $(CELL_TB)/tb_reassembly.sv rtl/cell/reassembly.v
cell_regs_SRC := $(CELL_TB)/tb_cell_regs.sv rtl/cell/cell_regs.v rtl/cell/counter_store.v sim/ecp5/DP16KD.v
cell_store_SRC := $(CELL_TB)/tb_counter_store.sv rtl/cell/counter_store.v sim/ecp5/DP16KD.v
cell_core_SRC := $(CELL_TB)/tb_cell_core.sv $(CELL_CORE_RTL)
cell_counters_SRC := $(CELL_TB)/tb_counters.sv $(filter-out $(CELL_TB)/%,$(cell_regs_SRC))
cell_strobes_SRC := $(CELL_TB)/tb_hist_strobes.sv $(filter-out $(CELL_TB)/%,$(cell_regs_SRC))
cell_desc_fifo_TOP := tb_desc_fifo
cell_merge_TOP := tb_merge
cell_writer_TOP := tb_ingress_writer
cell_writer_rate_TOP := tb_writer_rate
cell_reassembly_TOP := tb_reassembly
cell_regs_TOP := tb_cell_regs
cell_store_TOP := tb_counter_store
cell_core_TOP := tb_cell_core
cell_counters_TOP := tb_counters
cell_strobes_TOP := tb_hist_strobes
cell_hist_bridge_SRC := $(CELL_TB)/tb_hist_bridge.sv rtl/regbus/regbus.v rtl/regbus/reg_bridge.v \
                        rtl/common/sync_bits.v rtl/common/reset_sync.v
cell_hist_bridge_TOP := tb_hist_bridge

.PHONY: cell-lint cell-test cell-plant lint test
lint: cell-lint
test: cell-test

cell-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME $(CELL_CORE_RTL) --top-module cell_core

# Each testbench is built in its own folder and must end with "N passed, 0 failed".
define CELL_TEST_RULE
$(CELL_BUILD)/$(1)/tb: $$(cell_$(1)_SRC) $(CELL_TB)/checks.svh
	@mkdir -p $(CELL_BUILD)/$(1)
	$(CELL_VERILATOR) -Mdir $(CELL_BUILD)/$(1)/obj -o ../tb \
		--top-module $$(cell_$(1)_TOP) $$(cell_$(1)_SRC) > $(CELL_BUILD)/$(1)/build.log 2>&1 \
		|| (tail -20 $(CELL_BUILD)/$(1)/build.log; exit 1)

.PHONY: cell-test-$(1)
cell-test-$(1): $(CELL_BUILD)/$(1)/tb
	cd $(CELL_BUILD)/$(1) && ./tb > run.log 2>&1; status=$$$$?; \
		grep -v '^-' run.log | tail -40; \
		test "$$$$(tail -1 run.log | grep -Ec '^[0-9]+ passed, 0 failed$$$$')" = 1 && test $$$$status -eq 0
endef
$(foreach t,$(CELL_TESTS),$(eval $(call CELL_TEST_RULE,$(t))))

cell-test: $(addprefix cell-test-,$(CELL_TESTS))

# Planted faults: every plant must fail its testbench and every named check must fail once.
cell-plant:
	python3 $(CELL_TB)/plant.py --build $(abspath $(CELL_BUILD))/plant --jobs 3 $(CELL_TB)/plants.txt

# OUT-OF-CONTEXT TIMING
# make cell-ooc places the cell core alone with no pins, one nextpnr a seed side by side, and fails
# unless every seed meets the frequency. The routed netlist and the detailed report give the slack
# of every endpoint through flow/slack.py (CLOCK=clk).
CELL_OOC_UNIT ?= cell_core
CELL_OOC_FREQ ?= 120
CELL_OOC_SEEDS ?= 1 2 3
CELL_OOC_TAG ?= main
CELL_OOC := $(CELL_BUILD)/ooc/$(CELL_OOC_TAG)
CELL_OOC_SRC ?= $(filter rtl/%,$(CELL_CORE_RTL))

.PHONY: cell-ooc cell-ooc-base
cell-ooc:
	@mkdir -p $(CELL_OOC)
	yosys -q -l $(CELL_OOC)/synth.log -p "read_verilog -D SYNTHESIS $(CELL_OOC_SRC); scratchpad -set abc9.nomfs 1; \
	  synth_ecp5 -nowidelut -top $(CELL_OOC_UNIT) -json $(CELL_OOC)/$(CELL_OOC_UNIT).json; \
	  tee -q -o $(CELL_OOC)/synth.stat stat" > /dev/null
	for seed in $(CELL_OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --threads 1 \
	    --json $(CELL_OOC)/$(CELL_OOC_UNIT).json --freq $(CELL_OOC_FREQ) --seed $$seed \
	    --detailed-timing-report --report $(CELL_OOC)/report$$seed.json --write $(CELL_OOC)/routed$$seed.json \
	    --log $(CELL_OOC)/pnr$$seed.log > /dev/null 2>&1 & \
	done; wait
	python3 tb/unit/cellbuf/ooc_summary.py --freq $(CELL_OOC_FREQ) \
	  $(foreach seed,$(CELL_OOC_SEEDS),$(CELL_OOC)/pnr$(seed).log)

# The same run on the cell core of release 1.0, without histograms, from its own tree
CELL_OOC_BASE_COMMIT ?= 5b3dff3
CELL_OOC_BASE := $(CELL_BUILD)/ooc/base/tree
cell-ooc-base:
	@rm -rf $(CELL_OOC_BASE) && mkdir -p $(CELL_OOC_BASE)
	git archive $(CELL_OOC_BASE_COMMIT) rtl/cell rtl/cellbuf rtl/common | tar -x -C $(CELL_OOC_BASE)
	$(MAKE) cell-ooc CELL_OOC_TAG=base CELL_OOC_SRC="$$(cd $(CELL_OOC_BASE) && ls rtl/cell/*.v rtl/cellbuf/*.v \
	  rtl/common/reset_copy.v rtl/common/pulse_copy.v | sed 's|^|$(CELL_OOC_BASE)/|' | tr '\n' ' ')"
