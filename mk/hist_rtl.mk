# Histogram unit: lint and out-of-context place and route.
HIST_RTL_BUILD := $(BUILD)/hist_rtl
HIST_RTL := $(sort $(wildcard rtl/hist/*.v))
HIST_MODELS := sim/ecp5/DP16KD.v sim/ecp5/CCU2C.v
HIST_OOC_FREQ ?= 120
HIST_OOC_SEEDS ?= 1 2 3

.PHONY: hist-lint hist-ooc hist-synth lint
lint: hist-lint

hist-lint:
	verilator --lint-only -Wall --top-module hist_unit $(HIST_MODELS) $(HIST_RTL)

# SYNTHESIS
# The unit alone, flattened, as the ooc target of the top level synthesizes it
$(HIST_RTL_BUILD)/hist_unit.json: $(HIST_RTL)
	@mkdir -p $(HIST_RTL_BUILD)
	yosys -q -l $(HIST_RTL_BUILD)/synth.log -p "read_verilog -D SYNTHESIS $(HIST_RTL); \
	  scratchpad -set abc9.nomfs 1; synth_ecp5 -nowidelut -top hist_unit; \
	  tee -q -o $(HIST_RTL_BUILD)/synth.stat stat; write_json $@.tmp"
	@! grep -E 'ABC: execution of command|Assertion .* failed' $(HIST_RTL_BUILD)/synth.log || \
	  { echo "hist-synth: ABC stopped, netlist not taken"; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

hist-synth: $(HIST_RTL_BUILD)/hist_unit.json
	@grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$$' $(HIST_RTL_BUILD)/synth.stat
	@awk '$$2 == "LUT4" { lut = $$1 } $$2 == "CCU2C" { carry = $$1 } $$2 == "TRELLIS_DPR16X4" { ram = $$1 } \
	  END { if (lut == "") { print "hist-synth: no LUT4 count in the statistics"; exit 1 } \
	  print "LUT-equivalents:", lut + 2 * carry + 6 * ram }' $(HIST_RTL_BUILD)/synth.stat

# PLACE AND ROUTE
# make hist-ooc -j3 routes one seed a job. A seed passes when nextpnr ends without error and the
# report meets HIST_OOC_FREQ.
$(HIST_RTL_BUILD)/seed%/result: $(HIST_RTL_BUILD)/hist_unit.json
	@mkdir -p $(dir $@)
	$(NEXTPNR) --out-of-context --json $< --freq $(HIST_OOC_FREQ) --placer static --seed $* --threads 1 \
	  --report $(dir $@)report.json --log $(dir $@)pnr.log > /dev/null 2>&1; echo "nextpnr exit $$?" > $@
	python3 flow/report.py $(dir $@)report.json --log $(dir $@)pnr.log > $(dir $@)summary.txt 2>&1; \
	  echo "report exit $$?" >> $@

hist-ooc: hist-synth $(foreach s,$(HIST_OOC_SEEDS),$(HIST_RTL_BUILD)/seed$(s)/result)
	@for s in $(HIST_OOC_SEEDS); do echo "== seed $$s: $$(tr '\n' ' ' < $(HIST_RTL_BUILD)/seed$$s/result)"; \
	  cat $(HIST_RTL_BUILD)/seed$$s/summary.txt; done
	@for s in $(HIST_OOC_SEEDS); do \
	  test "$$(grep -cE '^(nextpnr|report) exit 0$$' $(HIST_RTL_BUILD)/seed$$s/result)" -eq 2 || \
	  { echo "hist-ooc: seed $$s misses"; exit 1; }; done
