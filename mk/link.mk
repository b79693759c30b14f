# LVDS output link.
LINK_BUILD := $(BUILD)/link
LINK_TB := tb/unit/link
LINK_PRIM ?= sim/ecp5/ODDRX2F.v
LINK_RTL := sim/ecp5/DP16KD.v rtl/common/reset_sync.v rtl/common/sync_bits.v rtl/common/unit_hold.v rtl/common/async_fifo.v \
            rtl/link/lvds_link.v
LINK_SEED ?= 1
LINK_ECLK7_DELAYS ?= 0 100 400 900     # ps, bank 7 edge clock behind bank 6

.PHONY: link-lint link-test link-test-4state link-plant link-ooc
lint: link-lint

link-lint:
	verilator --lint-only -Wall --top-module lvds_link $(LINK_PRIM) $(LINK_RTL)

# TESTBENCH
$(LINK_BUILD)/sim/tb_lvds_link: $(LINK_TB)/tb_lvds_link.sv $(LINK_RTL) $(LINK_PRIM)
	@mkdir -p $(LINK_BUILD)/sim
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_lvds_link \
	  --build-jobs 4 -Mdir $(LINK_BUILD)/sim/obj -o ../tb_lvds_link $^

# Every bank 7 edge-clock delay must pass, because the far end realigns bank 7 on frame pair 1.
link-test: $(LINK_BUILD)/sim/tb_lvds_link
	@for delay in $(LINK_ECLK7_DELAYS); do \
	  echo "== bank 7 edge clock $$delay ps behind"; \
	  $< +verilator+seed+$(LINK_SEED) +seed=$(LINK_SEED) +eclk7_delay=$$delay || exit 1; done

link-test-4state: $(LINK_TB)/tb_lvds_link.sv $(LINK_RTL) $(LINK_PRIM)
	@mkdir -p $(LINK_BUILD)/icarus
	iverilog -g2012 -s tb_lvds_link -o $(LINK_BUILD)/icarus/tb_lvds_link.vvp $^
	vvp -n $(LINK_BUILD)/icarus/tb_lvds_link.vvp +seed=$(LINK_SEED)

# Each planted fault must make its own check miss.
LINK_PLANT_FIFO ?= rtl/common/async_fifo.v

link-plant:
	python3 $(LINK_TB)/plant.py --build $(LINK_BUILD)/plant --primitive $(LINK_PRIM) \
	  --fifo $(LINK_PLANT_FIFO)

# OUT-OF-CONTEXT TIMING
# ODDRX2F can only drive a pin, so out of context each one is replaced by a LUT that keeps its
# D inputs alive. The gearing and the edge clocks are left untimed here.
LINK_OOC_TAG ?= main
LINK_OOC := $(LINK_BUILD)/ooc/$(LINK_OOC_TAG)
LINK_OOC_SEED ?= 1
LINK_OOC_FIFO ?= rtl/common/async_fifo.v
LINK_OOC_RTL := rtl/common/reset_sync.v rtl/common/sync_bits.v rtl/common/unit_hold.v $(LINK_OOC_FIFO) rtl/link/lvds_link.v

link-ooc:
	@mkdir -p $(LINK_OOC)
	printf '%s\n' 'module ODDRX2F_OOC (input D0, D1, D2, D3, ECLK, SCLK, RST, output Q);' \
	  '    assign Q = D0 ^ D1 ^ D2 ^ D3;' 'endmodule' > $(LINK_OOC)/gearing.v
	printf '%s\n' 'create_clock -period 5.000 -name sclk [get_ports sclk]' \
	  'create_clock -period 8.333 -name cell_clk [get_ports cell_clk]' > $(LINK_OOC)/clocks.sdc
	TMPDIR=/tmp yosys -q -l $(LINK_OOC)/yosys.log -p "read_verilog $(LINK_OOC)/gearing.v $(LINK_OOC_RTL); \
	  chtype -map ODDRX2F ODDRX2F_OOC; synth_ecp5 -top lvds_link -json $(LINK_OOC)/lvds_link.json"
	nextpnr-ecp5 --85k --speed 8 --package CABGA554 --out-of-context --seed $(LINK_OOC_SEED) \
	  --json $(LINK_OOC)/lvds_link.json --sdc $(LINK_OOC)/clocks.sdc \
	  --report $(LINK_OOC)/report-$(LINK_OOC_SEED).json --log $(LINK_OOC)/nextpnr-$(LINK_OOC_SEED).log
