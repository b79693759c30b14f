# Top level, pin plan, primitive models and the place-and-route flow.
TOP_BUILD := $(BUILD)/top
TOP_LPF := constraints/massicot.lpf
TOP_RTL = $(sort $(wildcard rtl/*/*.v))
TOP_JSON := $(TOP_BUILD)/massicot.json
TOP_MODELS := $(addprefix sim/ecp5/,EHXPLLL.v ECLKSYNCB.v ECLKBRIDGECS.v CLKDIVF.v ODDRX2F.v \
              IDDRX1F.v ODDRX1F.v DELAYG.v DELAYF.v DCCA.v USRMCLK.v)
TOP_OWN_RTL := rtl/common/reset_sync.v $(wildcard rtl/top/*.v)
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8
SEEDS ?= 1 2 3 4
SEED ?= 1
# Clock names as the report gives them, after the clock buffers of the top level
TOP_CLOCKS := ref_clk=127 cell_clk=91.44 link_sclk=152.4 mgmt_rx_clk=125 $(foreach n,0 1 2 3 4 5 6 7,capture[$(n)].rx_clk=125)

.PHONY: budgets budgets-plant utilization top-pins top-pins-check pin-list top-lint top-models-test top-delay-test top-delay-plant top-start-test top-plant top-identity-plant top-identity-test top-probe top-xbuf-test top-xbuf-plant \
        synth top-synth pack-only top-pack-only pnr top-pnr ooc top-ooc bitstream top-bitstream \
        top-picture top-area-probe floorplan-plant utilization-plant crossings-plant
lint: top-lint
test: top-models-test top-xbuf-test top-start-test

# PIN PLAN
top-pins:
	python3 flow/pinplan.py
	python3 flow/pin_list.py --out doc/pin_list.rst

top-pins-check:
	python3 flow/pinplan.py --check
	python3 flow/pin_list.py --check doc/pin_list.rst

# The board designer's pin list, checked to cover every port of the pin file
pin-list:
	@mkdir -p $(TOP_BUILD)
	python3 flow/pin_list.py --out $(TOP_BUILD)/pin_list.rst --check $(TOP_BUILD)/pin_list.rst

# LINT
top-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --timing --top-module clock_gen $(TOP_MODELS) $(TOP_OWN_RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME --timing --top-module mgmt_io $(TOP_MODELS) rtl/top/mgmt_io.v
	verilator --lint-only -Wall -Wno-DECLFILENAME --timing --top-module rgmii_rx_io $(TOP_MODELS) rtl/top/rgmii_rx_io.v
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module regbus_stub rtl/top/regbus_stub.v
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module rx_delay_ctrl rtl/top/rx_delay_ctrl.v rtl/common/sync_bits.v

# PRIMITIVE MODELS
# The same test runs in Icarus and in Verilator, and each must end with "N passed, 0 failed".
TOP_MODEL_TB := tb/unit/top/tb_primitives.v

$(TOP_BUILD)/models/icarus.vvp: $(TOP_MODEL_TB) $(TOP_MODELS)
	@mkdir -p $(dir $@)
	iverilog -g2012 -s tb_primitives -o $@ $^

$(TOP_BUILD)/models/obj/tb_primitives: $(TOP_MODEL_TB) $(TOP_MODELS)
	@mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_primitives \
	  -Mdir $(TOP_BUILD)/models/obj -o tb_primitives $^ > $(TOP_BUILD)/models/verilator.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/models/verilator.log; exit 1; }

top-models-test: $(TOP_BUILD)/models/icarus.vvp $(TOP_BUILD)/models/obj/tb_primitives top-delay-test
	vvp -n $(TOP_BUILD)/models/icarus.vvp > $(TOP_BUILD)/models/icarus.log; \
	  status=$$?; cat $(TOP_BUILD)/models/icarus.log; \
	  test $$status -eq 0 && grep -Eq '^[0-9]+ passed, 0 failed$$' $(TOP_BUILD)/models/icarus.log
	$(TOP_BUILD)/models/obj/tb_primitives > $(TOP_BUILD)/models/verilator.run.log; \
	  status=$$?; grep -v '^-' $(TOP_BUILD)/models/verilator.run.log; \
	  test $$status -eq 0 && grep -Eq '^[0-9]+ passed, 0 failed$$' $(TOP_BUILD)/models/verilator.run.log

# RECEIVE DELAYS
# rx_delay_ctrl behind the register bus decoder, with the pins and DELAYF models of all nine ports
DELAY_BUILD := $(TOP_BUILD)/delay
DELAY_TB := tb/unit/top/tb_rx_delay.v
DELAY_SOURCES := $(addprefix sim/ecp5/,DELAYF.v IDDRX1F.v ODDRX1F.v) rtl/top/rgmii_rx_io.v rtl/top/mgmt_io.v \
  rtl/regbus/regbus.v rtl/regbus/reg_bridge.v rtl/common/sync_bits.v rtl/common/reset_sync.v

$(DELAY_BUILD)/tb.vvp: $(DELAY_TB) $(DELAY_SOURCES) rtl/top/rx_delay_ctrl.v
	@mkdir -p $(dir $@)
	iverilog -g2012 -s tb_rx_delay -o $@ $^

$(DELAY_BUILD)/obj/tb_rx_delay: $(DELAY_TB) $(DELAY_SOURCES) rtl/top/rx_delay_ctrl.v
	@mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_rx_delay --build-jobs 2 \
	  -Mdir $(DELAY_BUILD)/obj -o tb_rx_delay $^ > $(DELAY_BUILD)/verilator.log 2>&1 \
	  || { tail -n 20 $(DELAY_BUILD)/verilator.log; exit 1; }

# The same test in Icarus and in Verilator, each ending with "N passed, 0 failed"
top-delay-test: $(DELAY_BUILD)/tb.vvp $(DELAY_BUILD)/obj/tb_rx_delay
	vvp -n $(DELAY_BUILD)/tb.vvp > $(DELAY_BUILD)/run.log; status=$$?; grep -v 'finish called' $(DELAY_BUILD)/run.log | tail -n 32; \
	  test $$status -eq 0 && grep -Eq '^[0-9]+ passed, 0 failed$$' $(DELAY_BUILD)/run.log
	$(DELAY_BUILD)/obj/tb_rx_delay > $(DELAY_BUILD)/verilator.run.log 2>&1; status=$$?; \
	  grep -v '^-' $(DELAY_BUILD)/verilator.run.log | tail -n 32; \
	  test $$status -eq 0 && grep -Eq '^[0-9]+ passed, 0 failed$$' $(DELAY_BUILD)/verilator.run.log

# Each plant edits one line of a copy of rx_delay_ctrl and must make tb_rx_delay fail.
DELAY_PLANTS := \
  move_short:'s/CYCLE_MOVE_END = 4.d4;/CYCLE_MOVE_END = 4'"'"'d3;/' \
  move_with_direction:'s/delay_move\[port\] <= stepping\[port\] \&\& frame_cycle < CYCLE_MOVE_END;/delay_move[port] <= stepping[port] \&\& (frame_cycle < CYCLE_MOVE_END || frame_cycle == CYCLE_END);/' \
  reversed:'s/delay_direction\[port\] <= target\[port\] < tap\[port\];/delay_direction[port] <= target[port] > tap[port];/' \
  no_limit:'s/limit\[port\] <= cflag_sync\[port\];/limit[port] <= 1'"'"'b0;/' \
  no_load:'s/delay_loadn <= 9.d0;/delay_loadn <= 9'"'"'h1FF;/' \
  early_step:'s/loaded <= 1.b0;/loaded <= 1'"'"'b1;/' \
  shared_target:'s/stepping\[port\] <= loaded \&\& tap\[port\] != target\[port\];/stepping[port] <= loaded \&\& tap[port] != target[port \& 7];/' \
  idle_early:'s/stepping\[port\] || tap\[port\] != target\[port\]/tap[port] != target[port]/'

top-delay-plant:
	@for plant in $(DELAY_PLANTS); do name=$${plant%%:*}; expr=$${plant#*:}; dir=$(DELAY_BUILD)/plant-$$name; \
	  mkdir -p $$dir; sed "$$expr" rtl/top/rx_delay_ctrl.v > $$dir/rx_delay_ctrl.v; \
	  if cmp -s $$dir/rx_delay_ctrl.v rtl/top/rx_delay_ctrl.v; then echo "$$name: line gone"; exit 1; fi; \
	  iverilog -g2012 -s tb_rx_delay -o $$dir/tb.vvp $(DELAY_TB) $(DELAY_SOURCES) $$dir/rx_delay_ctrl.v \
	    > $$dir/build.log 2>&1 || { echo "$$name: does not build"; exit 1; }; \
	  if vvp -n $$dir/tb.vvp > $$dir/run.log 2>&1; then echo "$$name: NOT caught"; exit 1; fi; \
	  echo "$$name: caught, $$(grep -m1 'FAIL' $$dir/run.log), $$(grep -E 'passed,' $$dir/run.log | tail -n 1)"; done
	@echo "slip: a DELAYF model that stops one tap short of 127 while the count goes on"
	@mkdir -p $(DELAY_BUILD)/plant-slip
	@sed "s/DIRECTION === 1'b0 \&\& tap < 127/DIRECTION === 1'b0 \&\& tap < 126/" sim/ecp5/DELAYF.v > $(DELAY_BUILD)/plant-slip/DELAYF.v
	@! cmp -s $(DELAY_BUILD)/plant-slip/DELAYF.v sim/ecp5/DELAYF.v
	@iverilog -g2012 -s tb_rx_delay -o $(DELAY_BUILD)/plant-slip/tb.vvp $(DELAY_TB) $(DELAY_BUILD)/plant-slip/DELAYF.v \
	  $(filter-out sim/ecp5/DELAYF.v,$(DELAY_SOURCES)) rtl/top/rx_delay_ctrl.v
	@! vvp -n $(DELAY_BUILD)/plant-slip/tb.vvp > $(DELAY_BUILD)/plant-slip/run.log 2>&1
	@grep -m1 'limit flag' $(DELAY_BUILD)/plant-slip/run.log; grep -E 'passed,' $(DELAY_BUILD)/plant-slip/run.log | tail -n 1
	@echo "top-delay-plant: every planted fault was caught"

# LINK START-UP
# Lock and every link reset must stop the edge clock around the release of the CLKDIVF and
# gearing resets.
TOP_START_SOURCES := tb/unit/top/tb_link_start.v $(TOP_MODELS) rtl/common/reset_sync.v

$(TOP_BUILD)/start/tb.vvp: $(TOP_START_SOURCES) rtl/top/clock_gen.v
	@mkdir -p $(dir $@)
	iverilog -g2012 -s tb_link_start -o $@ $^

top-start-test: $(TOP_BUILD)/start/tb.vvp
	vvp -n $< > $(TOP_BUILD)/start/run.log; status=$$?; tail -n 3 $(TOP_BUILD)/start/run.log; \
	  test $$status -eq 0 && grep -Eq '^[0-9]+ passed, 0 failed$$' $(TOP_BUILD)/start/run.log

# CROSSING BUFFER
# The receive crossing keeps its block RAM on the cell clock, behind a 16-word distributed stage.
XBUF_BUILD := $(TOP_BUILD)/xbuf
XBUF_RTL := rtl/common/crossing_buffer.v rtl/common/unit_hold.v rtl/common/reset_sync.v rtl/common/sync_bits.v
XBUF_VERILATOR := verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_crossing_buffer --build-jobs 2

$(XBUF_BUILD)/tb: tb/unit/top/tb_crossing_buffer.sv $(XBUF_RTL)
	@mkdir -p $(XBUF_BUILD)
	$(XBUF_VERILATOR) -Mdir $(XBUF_BUILD)/obj -o ../tb $(abspath $^) > $(XBUF_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(XBUF_BUILD)/build.log; exit 1; }

top-xbuf-test: $(XBUF_BUILD)/tb
	$(XBUF_BUILD)/tb > $(XBUF_BUILD)/run.log 2>&1; status=$$?; grep -v '^-' $(XBUF_BUILD)/run.log; \
	  test $$status -eq 0 && grep -Eq '^[0-9]+ passed, 0 failed$$' $(XBUF_BUILD)/run.log

# Each plant edits one line of a copy and must make the testbench fail.
XBUF_PLANTS := \
  room:'s/room_base = STAGE_DEPTH + stage_rd_seen/room_base = STAGE_DEPTH + 1 + stage_rd_seen/' \
  stale:'s/stage_has_word <= (stage_rd_next ^ (stage_rd_next >> 1)) != wr_gray_sync;/stage_has_word <= stage_rd_gray != wr_gray_sync;/' \
  deepfull:'s/deep_used_next < (1 << A) - 1;/deep_used_next < (1 << A) + 1;/' \
  noreset:'s/            deep_rd_ptr <= 0;/            deep_rd_ptr <= deep_rd_ptr;/'

top-xbuf-plant:
	@for plant in $(XBUF_PLANTS); do name=$${plant%%:*}; expr=$${plant#*:}; dir=$(XBUF_BUILD)/plant-$$name; \
	  mkdir -p $$dir; sed "$$expr" rtl/common/crossing_buffer.v > $$dir/crossing_buffer.v; \
	  if cmp -s $$dir/crossing_buffer.v rtl/common/crossing_buffer.v; then echo "$$name: line gone"; exit 1; fi; \
	  $(XBUF_VERILATOR) -Mdir $$dir/obj -o ../tb $(abspath tb/unit/top/tb_crossing_buffer.sv) \
	    $$dir/crossing_buffer.v $(abspath rtl/common/unit_hold.v rtl/common/reset_sync.v rtl/common/sync_bits.v) > $$dir/build.log 2>&1 \
	    || { echo "$$name: does not build"; exit 1; }; \
	  if $$dir/tb > $$dir/run.log 2>&1; then echo "$$name: NOT caught"; exit 1; fi; \
	  echo "$$name: caught, $$(grep -m1 '^FAIL' $$dir/run.log)"; done

# IDENTITY PLANTS
# Synthesis must stop when the tree is not a git checkout or the RELEASE file is malformed, and the
# identity test must fail on an identity or a rebuild rule that misses a build input.
top-identity-plant:
	@rm -rf $(TOP_BUILD)/identity-plant && mkdir -p $(TOP_BUILD)/identity-plant/nogit $(TOP_BUILD)/identity-plant/badrelease
	@echo "identity plant 1: a copy of the tree without .git"
	@cp RELEASE $(TOP_BUILD)/identity-plant/nogit/ && cp -r rtl flow $(TOP_BUILD)/identity-plant/nogit/
	@! python3 flow/identity.py --root $(TOP_BUILD)/identity-plant/nogit > $(TOP_BUILD)/identity-plant/nogit.ys
	@test ! -s $(TOP_BUILD)/identity-plant/nogit.ys
	@echo "identity plant 2: RELEASE reads 1.0.1 in a git checkout"
	@git init -q $(TOP_BUILD)/identity-plant/badrelease && echo "1.0.1" > $(TOP_BUILD)/identity-plant/badrelease/RELEASE
	@git -C $(TOP_BUILD)/identity-plant/badrelease -c user.name=plant -c user.email=plant@localhost \
	  commit -q --allow-empty -m plant
	@! python3 flow/identity.py --root $(TOP_BUILD)/identity-plant/badrelease > $(TOP_BUILD)/identity-plant/bad.ys
	@test ! -s $(TOP_BUILD)/identity-plant/bad.ys
	@echo "identity plant 3: a build input left out of the identity (mk/)"
	@sed 's/"constraints", "mk", /"constraints", /' flow/identity.py > $(TOP_BUILD)/identity-plant/no_mk.py
	@! cmp -s $(TOP_BUILD)/identity-plant/no_mk.py flow/identity.py
	@! python3 flow/identity_test.py --folder $(TOP_BUILD)/identity-plant/no_mk \
	  --identity $(TOP_BUILD)/identity-plant/no_mk.py > $(TOP_BUILD)/identity-plant/no_mk.txt
	@grep FAIL $(TOP_BUILD)/identity-plant/no_mk.txt
	@echo "identity plant 4: COMMIT from HEAD, as in release 1.0"
	@sed 's/commit = last_input_commit(root)/commit = git(root, "rev-parse", "HEAD").strip()/' \
	  flow/identity.py > $(TOP_BUILD)/identity-plant/head.py
	@! cmp -s $(TOP_BUILD)/identity-plant/head.py flow/identity.py
	@! python3 flow/identity_test.py --folder $(TOP_BUILD)/identity-plant/head \
	  --identity $(TOP_BUILD)/identity-plant/head.py > $(TOP_BUILD)/identity-plant/head.txt
	@grep FAIL $(TOP_BUILD)/identity-plant/head.txt
	@echo "identity plant 5: the netlist also follows the dates of the RTL"
	@sed 's/^$$(TOP_JSON): $$(TOP_SYNTH_YS)$$/$$(TOP_JSON): $$(TOP_RTL) $$(TOP_SYNTH_YS)/' mk/top.mk \
	  > $(TOP_BUILD)/identity-plant/top.mk
	@! cmp -s $(TOP_BUILD)/identity-plant/top.mk mk/top.mk
	@! python3 flow/identity_test.py --folder $(TOP_BUILD)/identity-plant/dates \
	  --top-mk $(TOP_BUILD)/identity-plant/top.mk > $(TOP_BUILD)/identity-plant/dates.txt
	@grep FAIL $(TOP_BUILD)/identity-plant/dates.txt
	@rm -rf $(TOP_BUILD)/identity-plant/no_mk $(TOP_BUILD)/identity-plant/head $(TOP_BUILD)/identity-plant/dates
	@echo "top-identity-plant: every plant was caught"

# IDENTITY
# COMMIT and the synthesis script follow the build inputs in a scratch clone, with yosys stubbed.
top-identity-test:
	python3 flow/identity_test.py --folder $(TOP_BUILD)/identity-test
	@rm -rf $(TOP_BUILD)/identity-test

# PLANTED FAULTS
# Every check of this area is run once on a bad copy and must fail. Each line prints the
# check's own complaint, so the run record can quote it.
TOP_PLANT := $(TOP_BUILD)/plant

top-plant: $(TOP_BUILD)/probe/report.json top-identity-plant top-delay-plant
	@rm -rf $(TOP_PLANT) && mkdir -p $(TOP_PLANT)/root/constraints $(TOP_PLANT)/root/rtl/top $(TOP_PLANT)/root/flow
	@echo "plant 1: ODDRX2F sends D2 before D1"
	@cp $(TOP_MODELS) $(TOP_PLANT)/
	@sed -i 's/shift\[1\];/shift[X];/; s/shift\[2\];/shift[1];/; s/shift\[X\];/shift[2];/' $(TOP_PLANT)/ODDRX2F.v
	@iverilog -g2012 -s tb_primitives -o $(TOP_PLANT)/gear.vvp $(TOP_MODEL_TB) $(TOP_PLANT)/*.v
	@! vvp -n $(TOP_PLANT)/gear.vvp > $(TOP_PLANT)/gear.log 2>&1
	@grep -E '^FAIL|passed,' $(TOP_PLANT)/gear.log
	@echo "plant 2: IDDRX1F swaps Q0 and Q1"
	@cp $(TOP_MODELS) $(TOP_PLANT)/
	@sed -i 's/Q0 <= rise_sample;/Q0 <= fall_sample;/; s/Q1 <= fall_sample;/Q1 <= rise_sample;/' $(TOP_PLANT)/IDDRX1F.v
	@iverilog -g2012 -s tb_primitives -o $(TOP_PLANT)/ddr.vvp $(TOP_MODEL_TB) $(TOP_PLANT)/*.v
	@! vvp -n $(TOP_PLANT)/ddr.vvp > $(TOP_PLANT)/ddr.log 2>&1
	@grep -E '^FAIL|passed,' $(TOP_PLANT)/ddr.log
	@echo "plant 3: a pin moved by hand in the pin file"
	@sed 's/SITE "L2";/SITE "M1";/' $(TOP_LPF) > $(TOP_PLANT)/root/constraints/massicot.lpf
	@! python3 flow/pinplan.py --check --lpf $(TOP_PLANT)/root/constraints/massicot.lpf --doc doc/pins.rst
	@echo "plant 4: an LVDS lane on the complement pin"
	@cp rtl/top/massicot_top.v $(TOP_PLANT)/root/rtl/top/ && cp flow/check_lpf.py $(TOP_PLANT)/root/flow/
	@! python3 $(TOP_PLANT)/root/flow/check_lpf.py > $(TOP_PLANT)/lpf.log
	@grep -v passed $(TOP_PLANT)/lpf.log
	@echo "plant 5: the board reset on the complement pin of an LVDS lane"
	@sed 's/SITE "C4";/SITE "M1";/' $(TOP_LPF) > $(TOP_PLANT)/root/constraints/massicot.lpf
	@! python3 $(TOP_PLANT)/root/flow/check_lpf.py > $(TOP_PLANT)/complement.log
	@grep -v passed $(TOP_PLANT)/complement.log
	@echo "plant 6: report with a missed clock, then one without utilization"
	@python3 -c "import json; r = json.load(open('$(TOP_BUILD)/probe/report.json')); \
	  k = sorted(r['fmax'])[0]; r['fmax'][k]['achieved'] = r['fmax'][k]['constraint'] * 0.9; \
	  json.dump(r, open('$(TOP_PLANT)/slow.json', 'w')); del r['utilization']; \
	  json.dump(r, open('$(TOP_PLANT)/partial.json', 'w'))"
	@! python3 flow/report.py $(TOP_PLANT)/slow.json > $(TOP_PLANT)/slow.log
	@grep FAIL $(TOP_PLANT)/slow.log
	@! python3 flow/report.py $(TOP_PLANT)/partial.json
	@echo "plant 7: the frequency of one receive clock dropped from the pin file"
	@grep -v 'FREQUENCY PORT "cap_rxc\[2\]"' $(TOP_LPF) > $(TOP_PLANT)/nofreq.lpf
	@$(NEXTPNR) --lpf $(TOP_PLANT)/nofreq.lpf --json $(TOP_BUILD)/probe/probe.json --placer static \
	  --seed $(SEED) --threads 1 --report $(TOP_PLANT)/nofreq.json --log $(TOP_PLANT)/nofreq.log > /dev/null 2>&1
	@! python3 flow/report.py $(TOP_PLANT)/nofreq.json $(TOP_PROBE_CLOCKS) > $(TOP_PLANT)/nofreq.txt
	@grep FAIL $(TOP_PLANT)/nofreq.txt
	@echo "plant 8: a clock left off the global network, which makes hold violations"
	@yosys -q -p "read_verilog flow/probe/hold_plant.v; synth_ecp5 -nowidelut -top hold_plant; \
	  write_json $(TOP_PLANT)/hold.json"
	@printf '%s\n' 'LOCATE COMP "clk" SITE "A12";' 'IOBUF PORT "clk" IO_TYPE=LVCMOS25;' \
	  'FREQUENCY PORT "clk" 125 MHZ;' 'LOCATE COMP "din" SITE "A3";' 'IOBUF PORT "din" IO_TYPE=LVCMOS25;' \
	  'LOCATE COMP "dout" SITE "A23";' 'IOBUF PORT "dout" IO_TYPE=LVCMOS25;' > $(TOP_PLANT)/hold.lpf
	@$(NEXTPNR) --lpf $(TOP_PLANT)/hold.lpf --json $(TOP_PLANT)/hold.json --placer static --seed 1 --threads 1 \
	  --no-promote-globals --report $(TOP_PLANT)/hold.report.json --log $(TOP_PLANT)/hold.log > /dev/null 2>&1; \
	  echo "nextpnr exit $$?"
	@! python3 flow/report.py $(TOP_PLANT)/hold.report.json --log $(TOP_PLANT)/hold.log > $(TOP_PLANT)/hold.txt
	@grep -m1 'hold violations:' $(TOP_PLANT)/hold.txt
	@echo "plant 9: the probe log without the bank 7 edge clock"
	@grep -v "to bank 7 ECLK" $(TOP_BUILD)/probe/pnr.log > $(TOP_PLANT)/no-bank7.log
	@! python3 flow/report.py $(TOP_BUILD)/probe/report.json --log $(TOP_PLANT)/no-bank7.log --edge-banks 6,7 \
	  $(TOP_PROBE_CLOCKS) > $(TOP_PLANT)/no-bank7.txt
	@grep FAIL $(TOP_PLANT)/no-bank7.txt
	@echo "plant 10: bank 7 on its own ECLKSYNCB, as in a split edge clock"
	@sed -e 's/^arc: W2_JECLK0 W2_JNEIGHBORECLK0$$/arc: W2_JECLK0 W2_SYNCECLK0/' \
	  -e 's/^enum: ECLKSYNC0_BK6.MODE ECLKSYNCB$$/enum: ECLKSYNC0_BK7.MODE ECLKSYNCB\n&/' \
	  $(TOP_BUILD)/probe/probe.config > $(TOP_PLANT)/split.config
	@! cmp -s $(TOP_PLANT)/split.config $(TOP_BUILD)/probe/probe.config
	@! python3 flow/report.py $(TOP_BUILD)/probe/report.json --edge-config $(TOP_PLANT)/split.config \
	  $(TOP_PROBE_CLOCKS) > $(TOP_PLANT)/split.txt
	@grep FAIL $(TOP_PLANT)/split.txt
	@echo "plant 11: a bridge arc into the left edge-clock tile"
	@sed 's/^\.tile \(.*\):ECLK_L$$/&\narc: S1W2_JECLK1 S1W2_JBRGECLK1/' \
	  $(TOP_BUILD)/probe/probe.config > $(TOP_PLANT)/bridge.config
	@! cmp -s $(TOP_PLANT)/bridge.config $(TOP_BUILD)/probe/probe.config
	@! python3 flow/report.py $(TOP_BUILD)/probe/report.json --edge-config $(TOP_PLANT)/bridge.config \
	  $(TOP_PROBE_CLOCKS) > $(TOP_PLANT)/bridge.txt
	@grep FAIL $(TOP_PLANT)/bridge.txt
	@echo "plant 12: the edge clock never stopped"
	@sed 's/\.STOP(edge_stop)/.STOP(1'"'"'b0)/' rtl/top/clock_gen.v > $(TOP_PLANT)/clock_gen_nostop.v
	@! cmp -s $(TOP_PLANT)/clock_gen_nostop.v rtl/top/clock_gen.v
	@iverilog -g2012 -s tb_link_start -o $(TOP_PLANT)/nostop.vvp $(TOP_START_SOURCES) $(TOP_PLANT)/clock_gen_nostop.v
	@! vvp -n $(TOP_PLANT)/nostop.vvp > $(TOP_PLANT)/nostop.log 2>&1
	@grep -m2 -E 'FAIL' $(TOP_PLANT)/nostop.log; grep -E 'passed,' $(TOP_PLANT)/nostop.log
	@echo "plant 13: the stop released before the CLKDIVF reset"
	@sed 's/STEP_RELEASE_STOP  = 4.d7;/STEP_RELEASE_STOP  = 4'"'"'d4;/' rtl/top/clock_gen.v > $(TOP_PLANT)/clock_gen_early.v
	@! cmp -s $(TOP_PLANT)/clock_gen_early.v rtl/top/clock_gen.v
	@iverilog -g2012 -s tb_link_start -o $(TOP_PLANT)/early.vvp $(TOP_START_SOURCES) $(TOP_PLANT)/clock_gen_early.v
	@! vvp -n $(TOP_PLANT)/early.vvp > $(TOP_PLANT)/early.log 2>&1
	@grep -m2 -E 'FAIL' $(TOP_PLANT)/early.log; grep -E 'passed,' $(TOP_PLANT)/early.log
	@echo "plant 14: one port left out of the pin list"
	@grep -v '^   AE26,' doc/pin_list.rst > $(TOP_PLANT)/pin_list.rst
	@! cmp -s $(TOP_PLANT)/pin_list.rst doc/pin_list.rst
	@! python3 flow/pin_list.py --check $(TOP_PLANT)/pin_list.rst > $(TOP_PLANT)/pin_list.txt
	@grep -m1 missing $(TOP_PLANT)/pin_list.txt
	@echo "plant 15: a PLL input fed from the pad through general routing (the probe)"
	@! python3 flow/io_delays.py $(TOP_BUILD)/probe/routed.json --link-only --reference > $(TOP_PLANT)/reference.txt 2>&1
	@grep -m1 'io_delays:' $(TOP_PLANT)/reference.txt
	@echo "plant 16: a cell placed inside the histogram keep-out"
	@printf '%s' '{"modules": {"top": {"cells": {"a": {"attributes": {"NEXTPNR_BEL": "X20/Y20/SLICEA.K0"}}}}}}' \
	  > $(TOP_PLANT)/outside.json
	@python3 flow/floorplan_check.py $(TOP_PLANT)/outside.json > $(TOP_PLANT)/outside.txt
	@sed 's#X20/Y20/#X10/Y60/#' $(TOP_PLANT)/outside.json > $(TOP_PLANT)/inside.json
	@! python3 flow/floorplan_check.py $(TOP_PLANT)/inside.json > $(TOP_PLANT)/inside.txt
	@grep FAIL $(TOP_PLANT)/inside.txt
	@echo "plant 17: DIRECTION changed in the cycle MOVE rises"
	@rm -rf $(TOP_PLANT)/delay && mkdir -p $(TOP_PLANT)/delay/models && cp $(TOP_MODELS) $(TOP_PLANT)/delay/models/
	@sed 's/#8000 step_move = 1.b1;/step_move = 1'"'"'b1;/' $(TOP_MODEL_TB) > $(TOP_PLANT)/delay/tb_direction.v
	@! cmp -s $(TOP_PLANT)/delay/tb_direction.v $(TOP_MODEL_TB)
	@iverilog -g2012 -s tb_primitives -o $(TOP_PLANT)/delay/direction.vvp $(TOP_PLANT)/delay/tb_direction.v \
	  $(TOP_PLANT)/delay/models/*.v
	@! vvp -n $(TOP_PLANT)/delay/direction.vvp > $(TOP_PLANT)/delay/direction.log 2>&1
	@grep -m1 'DIRECTION changed' $(TOP_PLANT)/delay/direction.log; grep -E '^FAIL|passed,' $(TOP_PLANT)/delay/direction.log
	@echo "plant 18: DELAYF steps the wrong way"
	@sed -i "s/DIRECTION === 1'b0 \&\& tap < 127/DIRECTION === 1'b1 \&\& tap < 127/" $(TOP_PLANT)/delay/models/DELAYF.v
	@! cmp -s $(TOP_PLANT)/delay/models/DELAYF.v sim/ecp5/DELAYF.v
	@iverilog -g2012 -s tb_primitives -o $(TOP_PLANT)/delay/reversed.vvp $(TOP_MODEL_TB) $(TOP_PLANT)/delay/models/*.v
	@! vvp -n $(TOP_PLANT)/delay/reversed.vvp > $(TOP_PLANT)/delay/reversed.log 2>&1
	@grep -E '^FAIL|passed,' $(TOP_PLANT)/delay/reversed.log
	@echo "top-plant: every planted fault was caught"

# SYNTHESIS
# The synthesis script is rewritten only when its content changes. It holds the identity
# parameters and the SHA-256 of every RTL file it reads, so the netlist follows the content of its
# inputs and not their dates, and a commit that changes no build input leaves it alone.
TOP_SYNTH_YS := $(TOP_BUILD)/synth.ys
YOSYS ?= yosys

.PHONY: top-synth-inputs-always
$(TOP_SYNTH_YS): top-synth-inputs-always
	@mkdir -p $(TOP_BUILD)
	@test "$$(grep -c '^read_verilog' flow/synth.ys)" -eq 1 || \
	  { echo "synth: flow/synth.ys must read the RTL in exactly one read_verilog line"; exit 1; }
	@python3 flow/identity.py > $(TOP_BUILD)/identity.ys
	@{ sha256sum $(TOP_RTL) | sed 's/^/# /'; \
	  sed '/^read_verilog/r $(TOP_BUILD)/identity.ys' flow/synth.ys; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs changed, $$(grep -m1 '^# release' $@)"; fi

$(TOP_JSON): $(TOP_SYNTH_YS)
	@mkdir -p $(TOP_BUILD)
	$(YOSYS) -q -l $(TOP_BUILD)/synth.log -p "script $(TOP_SYNTH_YS); tee -q -o $(TOP_BUILD)/synth.stat stat; write_json $@.tmp"
	@! grep -E 'ABC: execution of command|Assertion .* failed' $(TOP_BUILD)/synth.log || \
	  { echo "synth: ABC stopped, netlist not taken"; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep -A40 'Number of cells' $(TOP_BUILD)/synth.stat | head -40

synth top-synth: $(TOP_JSON)

# Utilization by unit from a synthesis that keeps the hierarchy, beside the requirements' estimates
$(TOP_BUILD)/utilization.stat: $(TOP_RTL)
	@mkdir -p $(TOP_BUILD)
	yosys -q -l $(TOP_BUILD)/utilization.log -p "read_verilog -D SYNTHESIS $(TOP_RTL); \
	  scratchpad -set abc9.nomfs 1; synth_ecp5 -nowidelut -noflatten -top massicot_top; tee -q -o $@.tmp stat"
	@! grep -E 'ABC: execution of command|Assertion .* failed' $(TOP_BUILD)/utilization.log || \
	  { echo "utilization: ABC stopped"; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# The growth over release 1.0 is judged on this synthesis. The routed TRELLIS_COMB growth is shown
# beside it when the committed seed has been routed.
UTILIZATION_ROUTED = $(wildcard $(TOP_BUILD)/pnr/seed$(SEED)/report.json)

utilization: $(TOP_BUILD)/utilization.stat
	python3 flow/utilization.py $< $(if $(UTILIZATION_ROUTED),--routed $(UTILIZATION_ROUTED))

# Each plant adds cells to one module of a copy of the statistics and must make the growth fail.
UTILIZATION_PLANT := $(TOP_BUILD)/utilization-plant

utilization-plant: $(TOP_BUILD)/utilization.stat
	@rm -rf $(UTILIZATION_PLANT) && mkdir -p $(UTILIZATION_PLANT)
	@echo "utilization plant 1: LUT4 added in the top level up to a growth of 4,361"
	@python3 flow/utilization_plant.py $< LUT4 growth=4361 > $(UTILIZATION_PLANT)/luts.stat
	@! python3 flow/utilization.py $(UTILIZATION_PLANT)/luts.stat > $(UTILIZATION_PLANT)/luts.txt 2>&1
	@grep -E 'FAIL' $(UTILIZATION_PLANT)/luts.txt
	@echo "utilization plant 2: DP16KD added in the top level up to a growth of 17"
	@python3 flow/utilization_plant.py $< DP16KD growth=17 > $(UTILIZATION_PLANT)/ebr.stat
	@! python3 flow/utilization.py $(UTILIZATION_PLANT)/ebr.stat > $(UTILIZATION_PLANT)/ebr.txt 2>&1
	@grep -E 'FAIL' $(UTILIZATION_PLANT)/ebr.txt
	@echo "utilization plant 3: growth of exactly 4,360 LUT-equivalents and 16 EBR, which must pass"
	@python3 flow/utilization_plant.py $< LUT4 growth=4360 > $(UTILIZATION_PLANT)/edge-luts.stat
	@python3 flow/utilization_plant.py $(UTILIZATION_PLANT)/edge-luts.stat DP16KD growth=16 > $(UTILIZATION_PLANT)/edge.stat
	@python3 flow/utilization.py $(UTILIZATION_PLANT)/edge.stat > $(UTILIZATION_PLANT)/edge.txt 2>&1 || \
	  { cat $(UTILIZATION_PLANT)/edge.txt; echo "utilization-plant: a growth at the limit fails"; exit 1; }
	@grep -E '^(LUT-equivalents|EBR) ' $(UTILIZATION_PLANT)/edge.txt
	@echo "utilization plant 4: a routed report without the TRELLIS_COMB figure"
	@echo '{"utilization": {}}' > $(UTILIZATION_PLANT)/report.json
	@! python3 flow/utilization.py $< --routed $(UTILIZATION_PLANT)/report.json > $(UTILIZATION_PLANT)/routed.txt 2>&1
	@grep FAIL $(UTILIZATION_PLANT)/routed.txt
	@echo "utilization-plant: every planted fault was caught"

# EQUIVALENCE
# One module against its own source at another commit, with every other module and the device's
# primitives black boxes, at the parameters EQUIV_PARAMS gives (chparam options) or its defaults.
# yosys pairs registers and outputs by name and must prove each pair equal in every cycle.
EQUIV_FILE ?= rtl/capture/capture_port.v
EQUIV_REF ?= HEAD
EQUIV_PARAMS ?=
EQUIV_DIR := $(TOP_BUILD)/equiv

# $(1) folder, $(2) file, $(3) module, $(4) commit of the reference
equiv_run = ( mkdir -p $(1) && git show $(4):$(2) > $(1)/gold.v && \
  yosys -q -l $(1)/equiv.log -p "read_verilog -D SYNTHESIS -lib $(filter-out $(2),$(TOP_RTL)); \
  read_verilog -lib -specify +/ecp5/cells_bb.v; \
  read_verilog -D SYNTHESIS $(1)/gold.v; $(if $(EQUIV_PARAMS),chparam $(EQUIV_PARAMS) $(3);) rename $(3) gold; \
  read_verilog -D SYNTHESIS $(1)/gate.v; $(if $(EQUIV_PARAMS),chparam $(EQUIV_PARAMS) $(3);) rename $(3) gate; \
  proc; memory -nomap; opt_clean; async2sync; equiv_make gold gate equiv; hierarchy -top equiv; \
  equiv_simple -seq 5; equiv_status -assert" > /dev/null 2>&1 )

.PHONY: equiv equiv-plant
equiv:
	@rm -rf $(EQUIV_DIR)/check && mkdir -p $(EQUIV_DIR)/check && cp $(EQUIV_FILE) $(EQUIV_DIR)/check/gate.v
	@$(call equiv_run,$(EQUIV_DIR)/check,$(EQUIV_FILE),$(basename $(notdir $(EQUIV_FILE))),$(EQUIV_REF)) \
	  || { grep -E 'Unproven|ERROR' $(EQUIV_DIR)/check/equiv.log | head; echo "equiv: FAIL"; exit 1; }
	@grep -A2 'Found [0-9]* .equiv cells' $(EQUIV_DIR)/check/equiv.log | tail -3

# The capture port with the skip-count threshold 126 tested on bit 0 instead of bit 1, against
# the committed one, must leave full_next unproven.
equiv-plant:
	@rm -rf $(EQUIV_DIR)/plant && mkdir -p $(EQUIV_DIR)/plant
	@sed 's/total_low_124 \&\& skip_total\[1\])/total_low_124 \&\& skip_total[0])/' \
	  rtl/capture/capture_port.v > $(EQUIV_DIR)/plant/gate.v
	@! cmp -s $(EQUIV_DIR)/plant/gate.v rtl/capture/capture_port.v
	@! $(call equiv_run,$(EQUIV_DIR)/plant,rtl/capture/capture_port.v,capture_port,HEAD)
	@grep -m1 -o 'Unproven .*full_next_gold' $(EQUIV_DIR)/plant/equiv.log
	@echo "equiv-plant: the planted threshold was caught"

# HELD FLAG COPY
# The copy of a held flag must equal the flag in every cycle, proved by induction with the
# asynchronous resets taken as synchronous. The plant gives the copy the wrong reset value.
HOLD_PROOF_RTL := rtl/common/reset_sync.v rtl/common/sync_bits.v flow/probe/hold_copy_proof.v
hold_proof_run = yosys -q -l $(1)/proof.log -p "read_verilog -formal $(2) $(HOLD_PROOF_RTL); \
  prep -flatten -top hold_copy_proof; async2sync; sat -tempinduct -prove-asserts -verify -seq 1" > /dev/null 2>&1

.PHONY: hold-copy-proof hold-copy-plant
hold-copy-proof:
	@mkdir -p $(TOP_BUILD)/hold-proof
	@$(call hold_proof_run,$(TOP_BUILD)/hold-proof,rtl/common/unit_hold.v) \
	  || { grep -E 'failed|ERROR' $(TOP_BUILD)/hold-proof/proof.log | head; echo "hold-copy-proof: FAIL"; exit 1; }
	@grep -m1 -o 'Induction step proven: SUCCESS!' $(TOP_BUILD)/hold-proof/proof.log
	@echo "hold-copy-proof: the copy equals the held flag in every cycle"

hold-copy-plant:
	@mkdir -p $(TOP_BUILD)/hold-plant
	@sed "s/hold_n <= 1'b0;/hold_n <= 1'b1;/" rtl/common/unit_hold.v > $(TOP_BUILD)/hold-plant/unit_hold.v
	@! cmp -s $(TOP_BUILD)/hold-plant/unit_hold.v rtl/common/unit_hold.v
	@! $(call hold_proof_run,$(TOP_BUILD)/hold-plant,$(TOP_BUILD)/hold-plant/unit_hold.v)
	@grep -m1 -o 'model found for base case: FAIL!' $(TOP_BUILD)/hold-plant/proof.log
	@echo "hold-copy-plant: the copy with the wrong reset value was caught"

# Packing with the pin file checks every port, I/O type and I/O cell placement without routing.
pack-only top-pack-only: $(TOP_JSON)
	$(NEXTPNR) --lpf $(TOP_LPF) --json $(TOP_JSON) --pack-only --log $(TOP_BUILD)/pack.log > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Warning' $(TOP_BUILD)/pack.log | head -20; exit 1; }
	@grep -E 'Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|DCCA|EHXPLLL|TRELLIS_IO|ECLK|CLKDIVF):' $(TOP_BUILD)/pack.log

# FLOORPLAN
# EBR sites and the order of the clock buffers are fixed in a copy of the netlist.
TOP_PLACED_JSON := $(TOP_BUILD)/massicot_floorplan.json

$(TOP_PLACED_JSON): $(TOP_JSON) flow/floorplan.py flow/pinplan.py $(TOP_LPF)
	python3 flow/floorplan.py $< $@ --lpf $(TOP_LPF)

# FROZEN PINS AND CLOCKS
# The pin file must be byte-identical to release 1.0's and the clock plan unchanged: PLL parameters,
# connections and sites, the edge clock, the clock buffers and the clock targets. The reference is
# generated from the release commit and its routed seed (frozen-reference), and each routed seed is
# checked against it for the clock sites, the twelve globals and the constraints.
FROZEN_REFERENCE := flow/release_1.0.json
FROZEN_RELEASE_RUN ?= $(BUILD)/release-1.0/top/pnr/seed1

.PHONY: frozen-check frozen-plant frozen-routed-plant frozen-reference
frozen-check:
	python3 flow/frozen.py check

$(TOP_BUILD)/frozen.txt: $(TOP_LPF) $(TOP_RTL) flow/floorplan.py mk/top.mk flow/frozen.py $(FROZEN_REFERENCE)
	@mkdir -p $(TOP_BUILD)
	python3 flow/frozen.py check > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@ && cat $@

# The release run's routed seed is needed, with the SHA-256 given in the release record.
frozen-reference:
	python3 flow/frozen.py generate --commit 5b3dff3 --routed $(FROZEN_RELEASE_RUN)/routed.json \
	  --log $(FROZEN_RELEASE_RUN)/pnr.log --report $(FROZEN_RELEASE_RUN)/report.json --out $(FROZEN_REFERENCE)

# Each plant changes one frozen value in a copy of the tree and must make the check fail.
FROZEN_PLANT := $(TOP_BUILD)/frozen-plant
FROZEN_PLANTS := \
  pin:constraints/massicot.lpf:'s/LOCATE COMP "cap_rxd\[0\]" SITE "[A-Z0-9]*";/LOCATE COMP "cap_rxd[0]" SITE "M1";/' \
  reference:constraints/massicot.lpf:'s/FREQUENCY PORT "ref_clk" 127 MHZ;/FREQUENCY PORT "ref_clk" 125 MHZ;/' \
  feedback:rtl/top/clock_gen.v:'s/\.CLKFB_DIV(12),/.CLKFB_DIV(13),/' \
  phase:rtl/top/clock_gen.v:'s/\.CLKOP_CPHASE(3),/.CLKOP_CPHASE(2),/' \
  divider:rtl/top/clock_gen.v:'s/\.DIV("2\.0")/.DIV("3.5")/' \
  site:flow/floorplan.py:'s|"u_clock_gen.link_pll": "X1/Y4/EHXPLL_UL"|"u_clock_gen.link_pll": "X1/Y95/EHXPLL_LL"|' \
  target:mk/top.mk:'s/cell_clk=91.44 /cell_clk=90 /'

frozen-plant:
	@for plant in $(FROZEN_PLANTS); do name=$${plant%%:*}; rest=$${plant#*:}; file=$${rest%%:*}; expr=$${rest#*:}; \
	  root=$(FROZEN_PLANT)/$$name; rm -rf $$root && mkdir -p $$root/flow; \
	  cp -r rtl constraints mk $$root/ && cp flow/floorplan.py $$root/flow/; \
	  sed "$$expr" $$file > $$root/$$file; \
	  if cmp -s $$root/$$file $$file; then echo "$$name: line gone"; exit 1; fi; \
	  if python3 flow/frozen.py check --root $$root > $$root.txt 2>&1; then echo "$$name: NOT caught"; exit 1; fi; \
	  echo "$$name: caught, $$(grep -m1 -A1 CHANGED $$root.txt | tr -s ' ' | tr '\n' ' ')"; rm -rf $$root; done
	@rm -rf $(FROZEN_PLANT)/bridge && mkdir -p $(FROZEN_PLANT)/bridge/flow
	@cp -r rtl constraints mk $(FROZEN_PLANT)/bridge/ && cp flow/floorplan.py $(FROZEN_PLANT)/bridge/flow/
	@python3 -c "import sys; path = sys.argv[1]; text = open(path).read(); \
	  old = 'ECLKSYNCB edge_sync (.ECLKI(link_clkop)'; assert old in text; \
	  open(path, 'w').write(text.replace(old, 'wire link_bridged;\n    ECLKBRIDGECS bridge (.CLK0(link_clkop), .CLK1(1\'b0), ' \
	  '.SEL(1\'b0), .ECSOUT(link_bridged));\n    ECLKSYNCB edge_sync (.ECLKI(link_bridged)'))" \
	  $(FROZEN_PLANT)/bridge/rtl/top/clock_gen.v
	@if python3 flow/frozen.py check --root $(FROZEN_PLANT)/bridge > $(FROZEN_PLANT)/bridge.txt 2>&1; then \
	  echo "bridge: NOT caught"; exit 1; fi
	@echo "bridge: caught, $$(grep -m1 -A1 CHANGED $(FROZEN_PLANT)/bridge.txt | tr -s ' ' | tr '\n' ' ')"
	@rm -rf $(FROZEN_PLANT)/bridge
	@echo "frozen-plant: every planted change was caught"

# The same for the checks of a routed seed, on copies of its log, report and netlist.
FROZEN_SEED ?= $(TOP_BUILD)/pnr/seed$(SEED)

frozen-routed-plant:
	@test -f $(FROZEN_SEED)/routed.json || { echo "frozen-routed-plant: no routed seed in $(FROZEN_SEED)"; exit 1; }
	@rm -rf $(FROZEN_PLANT)/routed && mkdir -p $(FROZEN_PLANT)/routed
	@python3 flow/frozen.py routed $(FROZEN_SEED)/routed.json --log $(FROZEN_SEED)/pnr.log \
	  --report $(FROZEN_SEED)/report.json > $(FROZEN_PLANT)/routed/good.txt || \
	  { cat $(FROZEN_PLANT)/routed/good.txt; echo "frozen-routed-plant: the unchanged seed fails"; exit 1; }
	@echo "routed plant 1: capture[0].rx_clk left off the globals"
	@grep -v 'routing clock net capture\[0\].rx_clk using global' $(FROZEN_SEED)/pnr.log > $(FROZEN_PLANT)/routed/pnr.log
	@! python3 flow/frozen.py routed $(FROZEN_SEED)/routed.json --log $(FROZEN_PLANT)/routed/pnr.log \
	  --report $(FROZEN_SEED)/report.json > $(FROZEN_PLANT)/routed/globals.txt
	@grep -A1 CHANGED $(FROZEN_PLANT)/routed/globals.txt
	@echo "routed plant 2: cell_clk constrained at 90 MHz in the report"
	@python3 -c "import json; r = json.load(open('$(FROZEN_SEED)/report.json')); \
	  r['fmax']['\$$glbnet\$$cell_clk']['constraint'] = 90.0; json.dump(r, open('$(FROZEN_PLANT)/routed/report.json', 'w'))"
	@! python3 flow/frozen.py routed $(FROZEN_SEED)/routed.json --log $(FROZEN_SEED)/pnr.log \
	  --report $(FROZEN_PLANT)/routed/report.json > $(FROZEN_PLANT)/routed/constraint.txt
	@grep -A1 CHANGED $(FROZEN_PLANT)/routed/constraint.txt
	@echo "routed plant 3: the link PLL placed in the lower left"
	@python3 -c "import json; d = json.load(open('$(FROZEN_SEED)/routed.json')); m = next(iter(d['modules'].values())); \
	  m['cells']['u_clock_gen.link_pll']['attributes']['NEXTPNR_BEL'] = 'X1/Y95/EHXPLL_LL'; \
	  json.dump(d, open('$(FROZEN_PLANT)/routed/routed.json', 'w'))"
	@! python3 flow/frozen.py routed $(FROZEN_PLANT)/routed/routed.json --log $(FROZEN_SEED)/pnr.log \
	  --report $(FROZEN_SEED)/report.json > $(FROZEN_PLANT)/routed/site.txt
	@grep -A1 CHANGED $(FROZEN_PLANT)/routed/site.txt
	@rm -rf $(FROZEN_PLANT)/routed
	@echo "frozen-routed-plant: every planted change was caught"

# HISTOGRAM AREA
# A small design with a stand-in histogram unit placed with flow/keepout.py, to show the region
# constraints work both ways before the real unit is there.
AREA_PROBE := $(TOP_BUILD)/area-probe

$(AREA_PROBE)/result: flow/probe/area_probe.v flow/keepout.py flow/floorplan_check.py
	@mkdir -p $(AREA_PROBE)
	yosys -q -p "read_verilog flow/probe/area_probe.v; synth_ecp5 -nowidelut -top area_probe; \
	  write_json $(AREA_PROBE)/probe.json"
	@{ printf '%s\n' 'LOCATE COMP "clk" SITE "A12";' 'IOBUF PORT "clk" IO_TYPE=LVCMOS25;' 'FREQUENCY PORT "clk" 90 MHZ;'; \
	  sed -n 's/^LOCATE COMP "cap_rxd\[\([0-9]*\)\]" SITE "\([A-Z0-9]*\)";$$/\1 \2/p' $(TOP_LPF) | head -16 | \
	  while read bit site; do if [ $$bit -lt 8 ]; then port="din[$$bit]"; else port="dout[$$((bit - 8))]"; fi; \
	    printf 'LOCATE COMP "%s" SITE "%s";\nIOBUF PORT "%s" IO_TYPE=LVCMOS25;\n' $$port $$site $$port; done; \
	  } > $(AREA_PROBE)/probe.lpf
	$(NEXTPNR) --lpf $(AREA_PROBE)/probe.lpf --json $(AREA_PROBE)/probe.json \
	  --placer static --seed $(SEED) --threads 1 --pre-place flow/keepout.py --write $(AREA_PROBE)/routed.json \
	  --log $(AREA_PROBE)/pnr.log > $(AREA_PROBE)/pnr.out 2>&1; echo "nextpnr exit $$?" > $@
	python3 flow/floorplan_check.py --histogram $(AREA_PROBE)/routed.json > $(AREA_PROBE)/floorplan.txt 2>&1; \
	  echo "floorplan exit $$?" >> $@

top-area-probe: $(AREA_PROBE)/result
	@grep keepout: $(AREA_PROBE)/pnr.out; cat $(AREA_PROBE)/floorplan.txt $<
	@test "$$(grep -cE '^(nextpnr|floorplan) exit 0$$' $<)" -eq 2

# Each plant moves one cell across the area edge in a copy of a routed design and must make the
# check fail. The probe's routed design is used, so the cells are real packed cells.
FLOORPLAN_PLANT := $(TOP_BUILD)/floorplan-plant
floorplan_move = python3 -c "import json, sys; d = json.load(open('$(AREA_PROBE)/routed.json')); \
  cells = d['modules']['top']['cells']; name = next(n for n in sorted(cells) if $(1)); \
  cells[name]['attributes']['NEXTPNR_BEL'] = '$(2)'; print(name); json.dump(d, open('$(3)', 'w'))"

floorplan-plant: $(AREA_PROBE)/result
	@rm -rf $(FLOORPLAN_PLANT) && mkdir -p $(FLOORPLAN_PLANT)
	@echo "floorplan plant 1: one histogram cell moved out of the area"
	@$(call floorplan_move,n.startswith('u_cell_core.u_hist.') and cells[n]['type'] == 'TRELLIS_COMB',X40/Y60/SLICEA.K0,$(FLOORPLAN_PLANT)/out.json)
	@! python3 flow/floorplan_check.py --histogram $(FLOORPLAN_PLANT)/out.json > $(FLOORPLAN_PLANT)/out.txt
	@grep -E 'outside|FAIL' $(FLOORPLAN_PLANT)/out.txt
	@echo "floorplan plant 2: one base cell moved into the area"
	@$(call floorplan_move,n.startswith('u_cell_core.base_sum') and cells[n]['type'] == 'TRELLIS_FF',X10/Y60/SLICEA.Q0,$(FLOORPLAN_PLANT)/in.json)
	@! python3 flow/floorplan_check.py --histogram $(FLOORPLAN_PLANT)/in.json > $(FLOORPLAN_PLANT)/in.txt
	@grep -E 'inside|FAIL' $(FLOORPLAN_PLANT)/in.txt
	@echo "floorplan plant 3: a histogram EBR moved to a base site"
	@$(call floorplan_move,n.startswith('u_cell_core.u_hist.') and cells[n]['type'] == 'DP16KD',X40/Y70/EBR1,$(FLOORPLAN_PLANT)/ebr.json)
	@! python3 flow/floorplan_check.py --histogram $(FLOORPLAN_PLANT)/ebr.json > $(FLOORPLAN_PLANT)/ebr.txt
	@grep -E 'outside|FAIL' $(FLOORPLAN_PLANT)/ebr.txt
	@echo "floorplan plant 4: the histogram names match nothing"
	@sed 's/u_cell_core\.u_hist\./u_cell_core.u_histogram./g; s/u_cell_core\.hist_stage_/u_cell_core.stage_/g' \
	  $(AREA_PROBE)/routed.json > $(FLOORPLAN_PLANT)/renamed.json
	@! python3 flow/floorplan_check.py --histogram $(FLOORPLAN_PLANT)/renamed.json > $(FLOORPLAN_PLANT)/renamed.txt
	@grep FAIL $(FLOORPLAN_PLANT)/renamed.txt
	@echo "floorplan plant 5: a cell whose bel cannot be read"
	@$(call floorplan_move,cells[n]['type'] == 'TRELLIS_FF',SLICEA.Q0,$(FLOORPLAN_PLANT)/bel.json)
	@! python3 flow/floorplan_check.py --histogram $(FLOORPLAN_PLANT)/bel.json > $(FLOORPLAN_PLANT)/bel.txt
	@grep FAIL $(FLOORPLAN_PLANT)/bel.txt
	@rm -rf $(FLOORPLAN_PLANT)
	@echo "floorplan-plant: every planted fault was caught"

# CROSSINGS
# Each plant changes one routed delay of the time reload toggle in a copy of a seed's SDF, or takes
# the SDF away, and must make the crossing check fail.
CROSSINGS_SEED ?= $(TOP_BUILD)/pnr/seed$(SEED)
CROSSINGS_PLANT := $(TOP_BUILD)/crossings-plant

crossings-plant:
	@test -f $(CROSSINGS_SEED)/routed.sdf || { echo "crossings-plant: no routed SDF in $(CROSSINGS_SEED)"; exit 1; }
	@rm -rf $(CROSSINGS_PLANT) && mkdir -p $(CROSSINGS_PLANT)
	@python3 flow/crossings.py $(CROSSINGS_SEED)/report.json --sdf $(CROSSINGS_SEED)/routed.sdf \
	  > $(CROSSINGS_PLANT)/good.txt || { tail -5 $(CROSSINGS_PLANT)/good.txt; echo "crossings-plant: the seed fails"; exit 1; }
	@echo "crossings plant 1: the toggle route to port 1 made 6 ns longer"
	@python3 flow/sdf_plant.py $(CROSSINGS_SEED)/routed.sdf $(CROSSINGS_PLANT)/long.sdf \
	  --source u_time_base.time_toggle_TRELLIS_FF_Q/Q --sink '^capture\[1\]\.' --add-ps 6000
	@! python3 flow/crossings.py $(CROSSINGS_SEED)/report.json --sdf $(CROSSINGS_PLANT)/long.sdf > $(CROSSINGS_PLANT)/long.txt
	@grep -E 'capture\[1\].*FAIL|time toggle ref -> rx' $(CROSSINGS_PLANT)/long.txt
	@echo "crossings plant 2: ref_clk 6 ns later into its global buffer, which the toggle's own route does not show"
	@python3 flow/sdf_plant.py $(CROSSINGS_SEED)/routed.sdf $(CROSSINGS_PLANT)/skew.sdf \
	  --source 'ref_clk$$tr_io/O' --sink '^\$$gbuf\$$ref_clk' --add-ps 6000
	@! python3 flow/crossings.py $(CROSSINGS_SEED)/report.json --sdf $(CROSSINGS_PLANT)/skew.sdf > $(CROSSINGS_PLANT)/skew.txt
	@grep -m2 -E 'FAIL|time toggle ref -> rx' $(CROSSINGS_PLANT)/skew.txt
	@echo "crossings plant 3: the SDF without the toggle's routes"
	@grep -v 'INTERCONNECT u_time_base.time_toggle_TRELLIS_FF_Q/Q ' $(CROSSINGS_SEED)/routed.sdf > $(CROSSINGS_PLANT)/cut.sdf
	@! python3 flow/crossings.py $(CROSSINGS_SEED)/report.json --sdf $(CROSSINGS_PLANT)/cut.sdf > $(CROSSINGS_PLANT)/cut.txt
	@grep -m1 'crossings: time reload toggle' $(CROSSINGS_PLANT)/cut.txt
	@echo "crossings plant 4: no SDF"
	@! python3 flow/crossings.py $(CROSSINGS_SEED)/report.json > $(CROSSINGS_PLANT)/none.txt
	@grep -m1 'crossings: no SDF' $(CROSSINGS_PLANT)/none.txt
	@rm -rf $(CROSSINGS_PLANT)
	@echo "crossings-plant: every planted fault was caught"

# RESET LEVELS ACROSS CLOCKS
# On the synthesized netlist, every load of a reset level or held flag in logic of another clock
# must be an asynchronous set or reset pin or the first flop of a two-flop synchronizer.
RESET_PROBE := $(TOP_BUILD)/reset-probe
RESET_PROBE_RTL := flow/probe/reset_probe.v rtl/common/reset_sync.v rtl/common/sync_bits.v
RESET_PROBE_PAIRS := --top reset_probe --require write_clk:read_clk --require read_clk:write_clk

.PHONY: reset-crossings reset-crossings-plant
reset-crossings: $(TOP_JSON)
	python3 flow/reset_crossings.py $(TOP_JSON)

# Synthesizes the probe with a copy of the FIFO and unit_hold, the plant's sed applied to one of them
define reset_probe_synth
@mkdir -p $(RESET_PROBE)/$(1) && cp rtl/common/async_fifo.v rtl/common/unit_hold.v $(RESET_PROBE)/$(1)/
@$(if $(3),sed -i '$(3)' $(RESET_PROBE)/$(1)/$(2) && ! cmp -s $(RESET_PROBE)/$(1)/$(2) rtl/common/$(2))
@yosys -q -l $(RESET_PROBE)/$(1)/synth.log -p "read_verilog -D SYNTHESIS $(RESET_PROBE_RTL) \
  $(RESET_PROBE)/$(1)/async_fifo.v $(RESET_PROBE)/$(1)/unit_hold.v; synth_ecp5 -nowidelut -top reset_probe; \
  write_json $(RESET_PROBE)/$(1)/probe.json"
endef

# Each plant must make the check fail, and the probe as it is must pass.
reset-crossings-plant: $(TOP_JSON)
	@rm -rf $(RESET_PROBE) && mkdir -p $(RESET_PROBE)
	$(call reset_probe_synth,good)
	@python3 flow/reset_crossings.py $(RESET_PROBE_PAIRS) $(RESET_PROBE)/good/probe.json | tail -n 1
	@echo "reset crossings plant 1: the output FIFO's held flag read by reassembly before its synchronizer"
	@python3 flow/netlist_plant.py $(TOP_JSON) $(RESET_PROBE)/caught.json --source of_reset \
	  --target u_link.output_fifo.write_hold.other_reset_caught --cells u_cell_core.reassembly
	@! python3 flow/reset_crossings.py $(RESET_PROBE)/caught.json > $(RESET_PROBE)/caught.txt
	@grep -m2 -A1 'FAIL' $(RESET_PROBE)/caught.txt; tail -n 1 $(RESET_PROBE)/caught.txt
	@echo "reset crossings plant 2: a second load on the first synchronizer flop"
	@python3 flow/netlist_plant.py $(TOP_JSON) $(RESET_PROBE)/stage.json --source of_reset \
	  --target 'u_link.output_fifo.write_hold.other_reset_seen[0]' --cells u_cell_core.reassembly --limit 1
	@! python3 flow/reset_crossings.py $(RESET_PROBE)/stage.json > $(RESET_PROBE)/stage.txt
	@grep -m2 -A1 'FAIL' $(RESET_PROBE)/stage.txt; tail -n 1 $(RESET_PROBE)/stage.txt
	@echo "reset crossings plant 3: the hold taken from the caught reset through one flop only"
	$(call reset_probe_synth,one_flop,unit_hold.v,s/hold <= other_reset_seen\[1\] | waiting;/hold <= other_reset_caught | waiting;/)
	@! python3 flow/reset_crossings.py $(RESET_PROBE_PAIRS) $(RESET_PROBE)/one_flop/probe.json > $(RESET_PROBE)/one_flop.txt
	@grep -m1 -A1 'FAIL' $(RESET_PROBE)/one_flop.txt; tail -n 1 $(RESET_PROBE)/one_flop.txt
	@echo "reset crossings plant 4: the write side's held flag raised by the read side's reset directly"
	$(call reset_probe_synth,direct,async_fifo.v,s/assign wr_in_reset = wr_hold;/assign wr_in_reset = wr_hold | rd_rst;/)
	@! python3 flow/reset_crossings.py $(RESET_PROBE_PAIRS) $(RESET_PROBE)/direct/probe.json > $(RESET_PROBE)/direct.txt
	@grep -m1 -A1 'FAIL' $(RESET_PROBE)/direct.txt; tail -n 1 $(RESET_PROBE)/direct.txt
	@echo "reset crossings plant 5: a netlist without the top module, and one without a clock pair"
	@echo '{"modules": {}}' > $(RESET_PROBE)/empty.json
	@! python3 flow/reset_crossings.py $(RESET_PROBE)/empty.json > $(RESET_PROBE)/empty.txt
	@head -n 1 $(RESET_PROBE)/empty.txt
	@! python3 flow/reset_crossings.py $(RESET_PROBE_PAIRS) --require write_clk:cell_clk \
	  $(RESET_PROBE)/good/probe.json > $(RESET_PROBE)/pair.txt
	@grep -m1 'FAIL' $(RESET_PROBE)/pair.txt
	@echo "reset-crossings-plant: every planted fault was caught"

# PLACE AND ROUTE
# make pnr SEEDS="1 2 3 4" -j3 runs one nextpnr a seed. A seed passes when nextpnr and each check
# of its routed design pass. The committed seed must pass and at least one other too. The pin file
# and clock plan are checked against release 1.0 once before any seed starts.
TOP_SEED_CHECKS := report crossings floorplan frozen
TOP_HISTOGRAM = $(if $(shell grep -ls '^module hist_unit\b' $(TOP_RTL)),--histogram)

define top_seed_checks
python3 flow/report.py $(1)report.json --log $(1)pnr.log --edge-banks 6,7 --globals \
  --edge-config $(1)massicot.config \
  $(foreach c,$(TOP_CLOCKS),--expect '$(c)') > $(1)summary.txt 2>&1; echo "report exit $$?" >> $(1)result
python3 flow/crossings.py $(1)report.json --sdf $(1)routed.sdf > $(1)crossings.txt 2>&1; \
  echo "crossings exit $$?" >> $(1)result
python3 flow/floorplan_check.py $(TOP_HISTOGRAM) $(1)routed.json > $(1)floorplan.txt 2>&1; \
  echo "floorplan exit $$?" >> $(1)result
python3 flow/frozen.py routed $(1)routed.json --log $(1)pnr.log --report $(1)report.json \
  > $(1)frozen.txt 2>&1; echo "frozen exit $$?" >> $(1)result
endef

# A seed still running after NEXTPNR_TIMEOUT is stopped and fails as nextpnr exit 124. The slowest
# seed so far took about an hour, and a hung packer or router would otherwise wait for ever.
NEXTPNR_TIMEOUT ?= 4h

$(TOP_BUILD)/pnr/seed%/result: $(TOP_PLACED_JSON) $(TOP_LPF) flow/keepout.py | $(TOP_BUILD)/frozen.txt
	@mkdir -p $(dir $@)
	timeout $(NEXTPNR_TIMEOUT) $(NEXTPNR) --lpf $(TOP_LPF) --json $(TOP_PLACED_JSON) --placer static --seed $* --threads 1 \
	  --pre-place flow/keepout.py \
	  --report $(dir $@)report.json --detailed-timing-report --textcfg $(dir $@)massicot.config \
	  --write $(dir $@)routed.json --sdf $(dir $@)routed.sdf --log $(dir $@)pnr.log > $(dir $@)pnr.out 2>&1; \
	  echo "nextpnr exit $$?" > $@
	$(call top_seed_checks,$(dir $@))

# A seed given 30 s must be stopped and fail. Seed 99 is kept for this plant.
PNR_PLANT_TIMEOUT ?= 30s

.PHONY: pnr-timeout-plant
pnr-timeout-plant: $(TOP_PLACED_JSON) | $(TOP_BUILD)/frozen.txt
	@rm -rf $(TOP_BUILD)/pnr/seed99
	@$(MAKE) --no-print-directory $(TOP_BUILD)/pnr/seed99/result NEXTPNR_TIMEOUT=$(PNR_PLANT_TIMEOUT) \
	  > $(TOP_BUILD)/pnr-timeout-plant.log 2>&1
	@grep -x 'nextpnr exit 124' $(TOP_BUILD)/pnr/seed99/result
	@! $(call top_seed_passes,$(TOP_BUILD)/pnr/seed99/result)
	@echo "pnr-timeout-plant: the seed stopped after $(PNR_PLANT_TIMEOUT) fails"

# make pnr-checks runs the checks again on routed seeds that are already there.
.PHONY: pnr-checks
pnr-checks: $(foreach s,$(SEEDS),top-seed-checks-$(s))
	@for s in $(SEEDS); do echo "== seed $$s: $$(tr '\n' ' ' < $(TOP_BUILD)/pnr/seed$$s/result)"; done

top-seed-checks-%:
	@test -f $(TOP_BUILD)/pnr/seed$*/routed.json || { echo "pnr-checks: seed $* has no routed design"; exit 1; }
	@grep '^nextpnr exit' $(TOP_BUILD)/pnr/seed$*/result > $(TOP_BUILD)/pnr/seed$*/result.new || \
	  { echo "pnr-checks: seed $* has no nextpnr line"; exit 1; }
	@mv $(TOP_BUILD)/pnr/seed$*/result.new $(TOP_BUILD)/pnr/seed$*/result
	$(call top_seed_checks,$(TOP_BUILD)/pnr/seed$*/)

# A result passes only with the nextpnr line and one line a check, each ending in exit 0.
top_empty :=
top_seed_lines := $(subst $(top_empty) $(top_empty),|,nextpnr $(TOP_SEED_CHECKS))
top_seed_passes = test "$$(grep -cE '^($(top_seed_lines)) exit 0$$' $(1))" -eq $(words nextpnr $(TOP_SEED_CHECKS))

pnr top-pnr: $(foreach s,$(SEEDS),$(TOP_BUILD)/pnr/seed$(s)/result)
	@for s in $(SEEDS); do echo "== seed $$s: $$(tr '\n' ' ' < $(TOP_BUILD)/pnr/seed$$s/result)"; \
	  cat $(foreach c,summary crossings floorplan frozen,$(TOP_BUILD)/pnr/seed$$s/$(c).txt); done
	@$(call top_seed_passes,$(TOP_BUILD)/pnr/seed$(SEED)/result) || \
	  { echo "pnr: committed seed $(SEED) misses"; exit 1; }
	@for s in $(filter-out $(SEED),$(SEEDS)); do \
	  $(call top_seed_passes,$(TOP_BUILD)/pnr/seed$$s/result) && exit 0; done; \
	  echo "pnr: no other seed passes"; exit 1

# make ooc UNIT=<module> FREQ=<MHz> synthesizes one unit alone and places it without pins.
ooc top-ooc:
	@test -n "$(UNIT)" -a -n "$(FREQ)" || { echo "ooc: give UNIT=<module> FREQ=<MHz>"; exit 1; }
	@mkdir -p $(TOP_BUILD)/ooc/$(UNIT)
	yosys -q -l $(TOP_BUILD)/ooc/$(UNIT)/synth.log -p "read_verilog -D SYNTHESIS $(TOP_RTL); \
	  scratchpad -set abc9.nomfs 1; synth_ecp5 -nowidelut -top $(UNIT); tee -q -o $(TOP_BUILD)/ooc/$(UNIT)/synth.stat stat; \
	  write_json $(TOP_BUILD)/ooc/$(UNIT)/$(UNIT).json"
	$(NEXTPNR) --out-of-context --json $(TOP_BUILD)/ooc/$(UNIT)/$(UNIT).json --freq $(FREQ) \
	  --placer static --seed $(SEED) --threads 1 --report $(TOP_BUILD)/ooc/$(UNIT)/report.json \
	  --log $(TOP_BUILD)/ooc/$(UNIT)/pnr.log > /dev/null 2>&1 || grep -E 'ERROR' $(TOP_BUILD)/ooc/$(UNIT)/pnr.log
	python3 flow/report.py $(TOP_BUILD)/ooc/$(UNIT)/report.json --log $(TOP_BUILD)/ooc/$(UNIT)/pnr.log

# BITSTREAM
# The release bitstream, packed for the flash boot as mk/flash.mk sets it
$(TOP_BUILD)/massicot.bit: $(TOP_BUILD)/pnr/seed$(SEED)/result
	@$(call top_seed_passes,$<) || { echo "bitstream: seed $(SEED) misses"; exit 1; }
	$(call FLASH_PACK,$(TOP_BUILD)/pnr/seed$(SEED)/massicot.config,$@)
	@ls -l $@

bitstream top-bitstream: $(TOP_BUILD)/massicot.bit

# RGMII receive budgets and link clock delays from the routed seed; fails unless the DELAYF taps in
# the top level equal the budget's choice and the routed DEL_VALUE
budgets: $(TOP_BUILD)/pnr/seed$(SEED)/result
	python3 flow/io_delays.py $(TOP_BUILD)/pnr/seed$(SEED)/routed.json \
	  --report $(TOP_BUILD)/pnr/seed$(SEED)/report.json --rtl rtl/top/massicot_top.v --transmit --reference

# Each plant must make the budget check fail on the routed seed.
BUDGET_PLANT := $(TOP_BUILD)/budget-plant
BUDGET_ROUTED := $(TOP_BUILD)/pnr/seed$(SEED)/routed.json

budgets-plant: $(TOP_BUILD)/pnr/seed$(SEED)/result
	@rm -rf $(BUDGET_PLANT) && mkdir -p $(BUDGET_PLANT)
	@echo "budget plant 1: port 2 at 40 taps in a copy of the top level"
	@sed 's/8'"'"'d36, 8'"'"'d34, 8'"'"'d59, 8'"'"'d59}/8'"'"'d36, 8'"'"'d40, 8'"'"'d59, 8'"'"'d59}/' rtl/top/massicot_top.v \
	  > $(BUDGET_PLANT)/massicot_top.v
	@! cmp -s $(BUDGET_PLANT)/massicot_top.v rtl/top/massicot_top.v
	@! python3 flow/io_delays.py $(BUDGET_ROUTED) --rtl $(BUDGET_PLANT)/massicot_top.v > /dev/null 2> $(BUDGET_PLANT)/taps.txt
	@grep -o 'capture 2: RX_DELAY_TAPS holds 40 taps, the budget gives [0-9]*' $(BUDGET_PLANT)/taps.txt
	@echo "budget plant 2: one RXD delay of port 2 routed at 40 taps"
	@python3 -c "import json; d = json.load(open('$(BUDGET_ROUTED)')); m = next(iter(d['modules'].values())); \
	  m['cells']['cap_rxd[8]\$$tr_io\$$IOL']['parameters']['DELAY.DEL_VALUE'] = format(40, '032b'); \
	  json.dump(d, open('$(BUDGET_PLANT)/one_pin.json', 'w'))"
	@! python3 flow/io_delays.py $(BUDGET_PLANT)/one_pin.json --rtl rtl/top/massicot_top.v > /dev/null 2> $(BUDGET_PLANT)/one_pin.txt
	@grep -o 'capture 2: the five delays are routed with DEL_VALUE \[[0-9, ]*\]' $(BUDGET_PLANT)/one_pin.txt
	@echo "budget plant 3: the MOVE input of one delay left open"
	@python3 -c "import json; d = json.load(open('$(BUDGET_ROUTED)')); m = next(iter(d['modules'].values())); \
	  m['cells']['mgmt_rxd[0]\$$tr_io\$$IOL']['connections']['MOVE'] = []; \
	  json.dump(d, open('$(BUDGET_PLANT)/no_move.json', 'w'))"
	@! python3 flow/io_delays.py $(BUDGET_PLANT)/no_move.json > /dev/null 2> $(BUDGET_PLANT)/no_move.txt
	@grep -o 'management: mgmt_rxd\[0\] delay has no MOVE, so it is not a DELAYF' $(BUDGET_PLANT)/no_move.txt
	@echo "budgets-plant: every planted fault was caught"

# The picture names the seed and the commit that the image names.
top-picture: $(TOP_BUILD)/pnr/seed$(SEED)/result
	python3 flow/placement_png.py $(TOP_BUILD)/pnr/seed$(SEED)/routed.json runs/top/placement.png \
	  --title "seed $(SEED), $$(sed -n 's/^# release \([0-9.]*\), commit \([0-9a-f]\{8\}\).*/\1 of \2/p' $(TOP_SYNTH_YS))"

# PROBE
# The throwaway top of the clock plan, kept to show the edge clocks of banks 6 and 7 on their own.
TOP_PROBE_CLOCKS := --expect cell_clk=90 --expect sclk=150 --expect 'cap_rxc[0]=125' --expect 'cap_rxc[2]=125'

$(TOP_BUILD)/probe/probe.json: flow/probe/probe_top.v
	@mkdir -p $(dir $@)
	yosys -q -l $(TOP_BUILD)/probe/synth.log -p "read_verilog flow/probe/probe_top.v; \
	  synth_ecp5 -nowidelut -top probe_top; write_json $@"

$(TOP_BUILD)/probe/report.json: $(TOP_BUILD)/probe/probe.json $(TOP_LPF)
	$(NEXTPNR) --lpf $(TOP_LPF) --json $< --placer static --seed $(SEED) --threads 1 \
	  --report $@ --detailed-timing-report --textcfg $(TOP_BUILD)/probe/probe.config \
	  --write $(TOP_BUILD)/probe/routed.json --log $(TOP_BUILD)/probe/pnr.log > /dev/null 2>&1 || { grep ERROR $(TOP_BUILD)/probe/pnr.log; exit 1; }

top-probe: $(TOP_BUILD)/probe/report.json
	python3 flow/report.py $< --log $(TOP_BUILD)/probe/pnr.log --edge-banks 6,7 \
	  --edge-config $(TOP_BUILD)/probe/probe.config $(TOP_PROBE_CLOCKS)
	@grep -E 'BRGECLK|ECLKSYNC.*MODE|CLKDIV' $(TOP_BUILD)/probe/probe.config
