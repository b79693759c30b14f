# TOP-LEVEL TESTBENCH
TB_DIR := $(BUILD)/tb
TB_CASE_DIR := tests/cases
TB_JOBS ?= 3

TB_HARNESS := $(sort $(wildcard tb/top/*.cpp))
TB_MODEL := $(sort $(wildcard refmodel/*.cpp))
TB_HEADERS := $(sort $(wildcard tb/top/*.h refmodel/*.h))

TB_RTL := $(sort $(wildcard sim/ecp5/*.v sim/flash/*.v)) $(sort $(shell find rtl -name '*.v'))
TB_OBJ := $(TB_DIR)/obj$(if $(COVERAGE),-cov)

# The ref, cell and link domains are reset alone by forcing their reset synchronizer inputs.
TB_REF_RESET := dut.u_clock_gen.ref_reset_sync.rst_in
TB_CELL_RESET := dut.u_clock_gen.cell_reset_sync.rst_in
TB_LINK_RESET := dut.u_clock_gen.link_reset_sync.rst_in
TB_SIM := $(TB_OBJ)/tb_top

# The histogram checks are required once the cell core instantiates the histogram unit.
TB_HISTOGRAMS := $(if $(shell grep -ls hist_unit rtl/cell/cell_core.v rtl/top/massicot_top.v),1,0)

TB_VERILATOR_FLAGS := --cc --exe --build --timing --vpi -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top -Mdir $(TB_OBJ) -o tb_top -j $(TB_JOBS) \
  +define+REF_RESET_INPUT=$(TB_REF_RESET) +define+CELL_RESET_INPUT=$(TB_CELL_RESET) \
  +define+LINK_RESET_INPUT=$(TB_LINK_RESET) +define+TB_PPS_PERIOD_SHIFT=10 \
  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/refmodel -I$(CURDIR)/tb/top -DTB_HISTOGRAMS=$(TB_HISTOGRAMS)" \
  $(if $(COVERAGE),--coverage-line)

.PHONY: tb-build tb-top tb-short tb-all tb-coverage tb-plants tb-release-plant

$(TB_SIM): tb/top/tb_top.sv tb/top/tb_top.vlt $(TB_RTL) $(TB_HARNESS) $(TB_MODEL) $(TB_HEADERS) mk/tb.mk
	@mkdir -p $(TB_DIR)
	verilator $(TB_VERILATOR_FLAGS) tb/top/tb_top.vlt tb/top/tb_top.sv $(TB_RTL) \
	  $(abspath $(TB_HARNESS) $(TB_MODEL)) > $(TB_OBJ).log 2>&1 \
	  || { tail -n 40 $(TB_OBJ).log; exit 1; }

tb-build: $(TB_SIM)

# make tb-top CASE=<name> [PLANT=<kind>]
tb-top: $(TB_SIM)
	@test -n "$(CASE)" || { echo "tb-top: give CASE=<name> from $(TB_CASE_DIR)"; exit 1; }
	@test -f $(TB_CASE_DIR)/$(CASE).case || { echo "tb-top: no $(TB_CASE_DIR)/$(CASE).case"; exit 1; }
	@log=$(TB_DIR)/$(CASE)$(if $(PLANT),-plant-$(PLANT)).log; \
	  $(TB_SIM) --case $(TB_CASE_DIR)/$(CASE).case $(if $(PLANT),--plant $(PLANT)) > $$log 2>&1; \
	  status=$$?; tail -n 60 $$log; echo "log: $$log"; exit $$status

tb-short:
	$(MAKE) tb-top CASE=short

# Every case, three at a time, with a one-line result each; outside CI.
tb-all: $(TB_SIM)
	@ls $(TB_CASE_DIR)/*.case | xargs -n 1 basename | sed 's/\.case$$//' | \
	  xargs -P 3 -I{} sh -c '$(TB_SIM) --case $(TB_CASE_DIR)/{}.case > $(TB_DIR)/{}.log 2>&1; \
	    status=$$?; echo "{}: $$(tail -n 1 $(TB_DIR)/{}.log), exit $$status"' | \
	  sort | tee $(TB_DIR)/all.txt
	@! grep -v ' 0 failed, exit 0$$' $(TB_DIR)/all.txt > /dev/null

# Line coverage of rtl/ over the cases in TB_COVER_CASES, by unit folder and in total against the
# 90% target; outside CI. Every case must pass as well.
TB_COVER_CASES ?= short
tb-coverage:
	$(MAKE) tb-build COVERAGE=1
	@rm -rf $(TB_DIR)/cov && mkdir -p $(TB_DIR)/cov
	@start=$$(date +%s); echo $(TB_COVER_CASES) | tr ' ' '\n' | xargs -P $(TB_JOBS) -I{} sh -c \
	  '$(TB_DIR)/obj-cov/tb_top --case $(TB_CASE_DIR)/{}.case --coverage $(TB_DIR)/cov/{}.dat \
	    > $(TB_DIR)/cov/{}.log 2>&1; status=$$?; echo "{}: $$(tail -n 1 $(TB_DIR)/cov/{}.log), exit $$status"' | \
	  sort | tee $(TB_DIR)/cov/cases.txt; echo "cases: $$(( $$(date +%s) - start )) s"
	verilator_coverage --write-info $(TB_DIR)/cov/all.info $(TB_DIR)/cov/*.dat
	@python3 tb/top/coverage_units.py $(TB_DIR)/cov/all.info $(TB_DIR)/cov/missed.txt; report=$$?; \
	  if grep -v ' 0 failed, exit 0$$' $(TB_DIR)/cov/cases.txt; then echo "tb-coverage: the cases above failed"; exit 1; fi; \
	  exit $$report

# Each checker fed a known-bad input must fail the run: a plant in the harness or a copy of a
# case with an impossible expectation.
TB_PLANTS := equal_stamps:stamp16 equal_stamps:noprobe credit_stall:backlog equal_stamps:byte equal_stamps:swap equal_stamps:late equal_stamps:frame \
  equal_stamps:free equal_stamps:counter equal_stamps:stamp equal_stamps:credit \
  equal_stamps:status lost_clock_last_cell:lost cell_reset:after link_reset:after \
  mgmt_commands:mgmt_byte mgmt_commands:mgmt_fcs mgmt_commands:mgmt_preamble \
  mgmt_commands:mgmt_counter mgmt_commands:mgmt_access mgmt_commands:mgmt_lost \
  mgmt_commands:mgmt_gap mgmt_commands:mgmt_short mgmt_commands:mgmt_tx_er mgmt_commands:mgmt_sfd \
  mgmt_commands:mgmt_cut mgmt_commands:mgmt_replay flash_shipping:flash_target flash_shipping:flash_byte \
  lost_clock_last_cell:release lost_clock_last_cell:lost_free \
  counters_snapshot:shadow_event counters_snapshot:snapshot_late counters_snapshot:snapshot_early \
  counters_carry:shadow_load rx_delay_sweep:delay_write \
  hist_saturate:hist_bin hist_saturate:hist_count equal_stamps:writer_stamp
# The same in the netlist run's mode, where the reset and lost-clock checks go over UDP
TB_NETLIST_PLANTS := cell_reset:after link_reset:after lost_clock_last_cell:release \
  lost_clock_last_cell:lost_free
TB_BAD_CASES := jumbo_eight:s/expect_low.920/expect_low\ 900/ \
  credit_stall:s/^credit.64/expect\ no_drops\\ncredit\ 64/ \
  equal_stamps:s/back_to_back.50/back_to_back\ 500/ \
  mgmt_commands:s/mgmt_expect.0x0004.0x12345678/mgmt_expect\ 0x0004\ 0x12345679/ \
  flash_cut:s/boot_expect.fallback/boot_expect\ primary/ \
  ppm_drift:s/^bound.stamp.48ns/bound\ stamp\ 48ns\\nstamp_offset\ 37ns/ \
  counters_snapshot:s/mgmt_expect.0x000C.0x00000000/mgmt_expect\ 0x000C\ 0x00000001/ \
  counters_snapshot:s/mgmt_expect.0x0008.0x01000000/mgmt_expect\ 0x0008\ 0x01000001/ \
  counters_carry:s/expect.carry.5/expect\ carry\ 9/ \
  rx_delay_sweep:s/^skew.0.1.1ns/skew\ 0\ 0ns/ \
  rx_delay_sweep:s/delay_tap.0.30.inside/delay_tap\ 0\ 30\ outside/ \
  rx_delay_sweep:s/delay_move.0.30/delay_move\ 0\ 45/ \
  hist_saturate:s/0xFFFFFFFF.0x00030000/0xFFFFFFFF\ 0x00010000/ \
  pps_early_ahead:s/pps_status.0xF.0x5/pps_status\ 0xF\ 0x1/ \
  pps_early_ahead:s/-2545.-2503/-2510\ -2490/ \
  pps_increment_write:s/0x08000AE6.0x0800186A/0x08001870\ 0x08002000/ \
  pps_disable:s/^at.9.4ms.pps_status.0x1.0x0/at\ 9.4ms\ pps_status\ 0x1\ 0x1/ \
  pps_disable:s/mgmt_expect.0x0018.0x07FFC000/mgmt_expect\ 0x0018\ 0x07FFC001/
# The plants run side by side, TB_PLANT_JOBS at a time; a bad case keeps the checksum of its edit
# in its name, so two edits of one case do not share a file.
TB_PLANT_JOBS ?= 4

tb-plants: $(TB_SIM)
	@rm -rf $(TB_DIR)/plants && mkdir -p $(TB_DIR)/plants
	@{ for item in $(TB_PLANTS); do echo "plant $$item"; done; \
	   for item in $(TB_NETLIST_PLANTS); do echo "netlist $$item"; done; \
	   for item in $(TB_BAD_CASES); do printf 'bad %s\n' "$$item"; done; } > $(TB_DIR)/plants/list.txt
	@xargs -d '\n' -P $(TB_PLANT_JOBS) -I{} sh tb/top/run_plant.sh $(TB_SIM) $(TB_CASE_DIR) $(TB_DIR)/plants {} \
	  < $(TB_DIR)/plants/list.txt | tee $(TB_DIR)/plants/summary.txt
	@caught=$$(grep -c '^caught' $(TB_DIR)/plants/summary.txt); \
	  missed=$$(grep -vc '^caught' $(TB_DIR)/plants/summary.txt); \
	  expected=$$(wc -l < $(TB_DIR)/plants/list.txt); \
	  test $$((caught + missed)) -eq $$expected || \
	    { echo "tb-plants: $$((caught + missed)) results for $$expected plants"; missed=$$((missed + 1)); }; \
	  echo "$$caught passed, $$missed failed"; test $$missed -eq 0

# A copy of the RTL whose merge lets a stopped port go only once its receive reset has reset the
# crossing FIFO, about 7.6 us after the stop. The far-end check must fail, also with the probe
# checks off as on the netlist.
TB_RELEASE_DIR := $(TB_DIR)/release-plant
TB_RELEASE_FILE := rtl/cell/cell_core.v
TB_RELEASE_EDIT := s/\.port_off(port_down | xf_in_reset)/.port_off(xf_in_reset)/
TB_RELEASE_RTL := $(sort $(wildcard sim/ecp5/*.v sim/flash/*.v)) \
  $(patsubst rtl/%,$(TB_RELEASE_DIR)/rtl/%,$(sort $(shell find rtl -name '*.v')))

tb-release-plant: $(TB_SIM)
	@rm -rf $(TB_RELEASE_DIR) && mkdir -p $(TB_RELEASE_DIR) && cp -r rtl $(TB_RELEASE_DIR)/
	sed -i '$(TB_RELEASE_EDIT)' $(TB_RELEASE_DIR)/$(TB_RELEASE_FILE)
	@! cmp -s $(TB_RELEASE_FILE) $(TB_RELEASE_DIR)/$(TB_RELEASE_FILE) || \
	  { echo "release plant: line gone from $(TB_RELEASE_FILE)"; exit 1; }
	@diff $(TB_RELEASE_FILE) $(TB_RELEASE_DIR)/$(TB_RELEASE_FILE) || true
	verilator $(subst -Mdir $(TB_OBJ),-Mdir $(TB_RELEASE_DIR)/obj,$(TB_VERILATOR_FLAGS)) \
	  tb/top/tb_top.vlt tb/top/tb_top.sv $(TB_RELEASE_RTL) $(abspath $(TB_HARNESS) $(TB_MODEL)) \
	  > $(TB_RELEASE_DIR)/obj.log 2>&1 || { tail -n 40 $(TB_RELEASE_DIR)/obj.log; exit 1; }
	@caught=0; missed=0; \
	for mode in "" --netlist; do \
	  log=$(TB_RELEASE_DIR)/lost_clock_last_cell$$mode.log; \
	  $(TB_RELEASE_DIR)/obj/tb_top --case $(TB_CASE_DIR)/lost_clock_last_cell.case $$mode > $$log 2>&1; \
	  if [ $$? -ne 0 ] && tail -n 1 $$log | grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' && \
	    grep -q 'FAIL  lost clock: first record held back' $$log; then \
	    caught=$$((caught + 1)); echo "caught  lost_clock_last_cell $$mode: $$(grep -m 1 'FAIL  lost clock: first' $$log)"; \
	  else missed=$$((missed + 1)); echo "MISSED  lost_clock_last_cell $$mode"; fi; \
	done; \
	echo "$$caught passed, $$missed failed"; test $$missed -eq 0
