# REFERENCE-CLOCK LOGIC OUT OF CONTEXT
# The register bus with its units, registers standing in for the command engine's bus outputs, or
# the whole management port with REF_OOC_MGMT=1. Seeds run side by side, and every seed must meet
# every clock.
REF_OOC_FREQ ?= 169
REF_OOC_SEEDS ?= 1 2 3
REF_OOC_MGMT ?= 0
REF_OOC_TAG ?= mgmt$(REF_OOC_MGMT)
REF_OOC := $(BUILD)/ref-ooc/$(REF_OOC_TAG)
REF_OOC_RTL = $(sort $(wildcard rtl/regbus/*.v rtl/common/*.v rtl/flash/*.v rtl/mgmt/*.v)) \
  rtl/time/time_base.v rtl/top/rx_delay_ctrl.v flow/ooc/ref_logic.v
REF_OOC_CLOCKS = ref_clk=$(REF_OOC_FREQ) cell_clk=91.44 link_clk=152.44 $(if $(filter 1,$(REF_OOC_MGMT)),mgmt_rx_clk=125)

.PHONY: ref-ooc
ref-ooc:
	@mkdir -p $(REF_OOC)
	printf 'ctx.addClock("%s", %s)\n' $(subst =, ,$(REF_OOC_CLOCKS)) > $(REF_OOC)/clocks.py
	yosys -q -l $(REF_OOC)/synth.log -p "read_verilog -D SYNTHESIS $(REF_OOC_RTL); \
	  chparam -set MGMT_PORT $(REF_OOC_MGMT) ref_logic; scratchpad -set abc9.nomfs 1; \
	  synth_ecp5 -nowidelut -top ref_logic -json $(REF_OOC)/ref_logic.json; \
	  tee -q -o $(REF_OOC)/synth.stat stat" > /dev/null
	for seed in $(REF_OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --threads 1 \
	    --json $(REF_OOC)/ref_logic.json --pre-pack $(REF_OOC)/clocks.py --seed $$seed \
	    --report $(REF_OOC)/report$$seed.json --log $(REF_OOC)/pnr$$seed.log > /dev/null 2>&1 & \
	done; wait
	@status=0; for seed in $(REF_OOC_SEEDS); do echo "== seed $$seed"; \
	  python3 flow/report.py $(REF_OOC)/report$$seed.json --log $(REF_OOC)/pnr$$seed.log --paths 6 \
	    $(foreach clock,$(REF_OOC_CLOCKS),--expect $(clock)) || status=1; \
	done; exit $$status
