# Histogram unit: lint and out-of-context place and route.
HIST_RTL_BUILD := $(BUILD)/hist_rtl
HIST_RTL := $(sort $(wildcard rtl/hist/*.v))
HIST_MODELS := sim/ecp5/CCU2C.v sim/ecp5/DP16KD.v
HIST_OOC_FREQ ?= 120
HIST_OOC_SEEDS ?= 1 2 3

.PHONY: hist-lint hist-smoke hist-smoke-plant hist-ooc hist-synth lint
lint: hist-lint

hist-lint:
	verilator --lint-only -Wall --top-module hist_unit $(HIST_MODELS) $(HIST_RTL)

# SMOKE TEST
# A short run against a bin model, ending with "N passed, 0 failed"
$(HIST_RTL_BUILD)/smoke/tb: tb/unit/hist_smoke/tb_hist_smoke.sv $(HIST_MODELS) $(HIST_RTL)
	@mkdir -p $(HIST_RTL_BUILD)/smoke
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_hist_smoke \
	  -Mdir $(HIST_RTL_BUILD)/smoke/obj -o ../tb $^ > $(HIST_RTL_BUILD)/smoke/build.log 2>&1 \
	  || { tail -n 20 $(HIST_RTL_BUILD)/smoke/build.log; exit 1; }

hist-smoke: $(HIST_RTL_BUILD)/smoke/tb
	$< > $(HIST_RTL_BUILD)/smoke/run.log 2>&1; status=$$?; grep -v '^-' $(HIST_RTL_BUILD)/smoke/run.log | tail -n 12; \
	  test $$status -eq 0 && grep -Eq '^[0-9]+ passed, 0 failed$$' $(HIST_RTL_BUILD)/smoke/run.log

# Each plant edits one line of a copy of the RTL or the testbench and must make the smoke test fail.
HIST_PLANTS := \
  late_marker:hist_sequencer.v:'s/            marker_tail <= tail;/            marker_tail <= tail + 3'"'"'d1;/' \
  no_saturation:hist_sequencer.v:'s/counts \&\& !saturated;/counts;/' \
  phase_inverted:hist_sequencer.v:'s/ram_word\[35\] != phase;/ram_word[35] == phase;/' \
  early_data:hist_unit.v:'s/            bins_out <= bins_latch;/            bins_out <= slot;/' \
  select_ignored:hist_unit.v:'s/.slot_select(select_line\[2\*n +: 2\] \& {2{slot}})/.slot_select({2{slot}})/' \
  interval_beyond_layout:hist_sequencer.v:'s/counts = k == 0 || op_bin < INTERVAL_BINS;/counts = 1'"'"'b1;/' \
  queue_flood:tb_hist_smoke.sv:'s/cycle + 10 + /cycle + 1 + /'

hist-smoke-plant:
	@for plant in $(HIST_PLANTS); do name=$${plant%%:*}; rest=$${plant#*:}; file=$${rest%%:*}; expr=$${rest#*:}; \
	  dir=$(HIST_RTL_BUILD)/plant-$$name; rm -rf $$dir; mkdir -p $$dir; \
	  cp $(HIST_RTL) tb/unit/hist_smoke/tb_hist_smoke.sv $$dir/; \
	  sed -i "$$expr" $$dir/$$file; \
	  if cmp -s $$dir/$$file $$(ls rtl/hist/$$file tb/unit/hist_smoke/$$file 2>/dev/null); then \
	    echo "$$name: line gone"; exit 1; fi; \
	  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_hist_smoke \
	    -Mdir $$dir/obj -o ../tb $$dir/tb_hist_smoke.sv $(HIST_MODELS) $(addprefix $$dir/,$(notdir $(HIST_RTL))) \
	    > $$dir/build.log 2>&1 || { echo "$$name: does not build"; exit 1; }; \
	  $$dir/tb > $$dir/run.log 2>&1; status=$$?; \
	  if test $$status -eq 0 && grep -Eq '^[0-9]+ passed, 0 failed$$' $$dir/run.log; then \
	    echo "$$name: NOT caught"; exit 1; fi; \
	  echo "$$name: caught, $$(grep -m1 -E 'FAIL|fatal|hist_unit:' $$dir/run.log)"; done
	@echo "hist-smoke-plant: every planted fault was caught"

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
