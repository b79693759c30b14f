# NETLIST SMOKE TEST
# Fabric cells use Yosys's own ECP5 models, copied into the build at run time without the hard
# blocks, which keep the models of sim/ecp5.
NETLIST_DIR := $(BUILD)/netlist
NETLIST_CASE ?= short
NETLIST_JOBS ?= 4

NETLIST_RTL := $(sort $(wildcard rtl/*/*.v))
NETLIST_MODELS := $(sort $(wildcard sim/ecp5/*.v sim/flash/*.v))
NETLIST_HARNESS := $(abspath $(sort $(wildcard tb/top/*.cpp refmodel/*.cpp)))
NETLIST_HEADERS := $(sort $(wildcard tb/top/*.h refmodel/*.h))
# The histogram checks are required once the cell core instantiates the histogram unit.
NETLIST_HISTOGRAMS := $(if $(shell grep -ls hist_unit rtl/cell/cell_core.v rtl/top/massicot_top.v),1,0)

NETLIST_BENCH := tb/top/tb_top.sv tb/netlist/massicot_top.v $(NETLIST_MODELS) $(NETLIST_HARNESS) \
  $(NETLIST_HEADERS) mk/netlist.mk

# Single-domain resets and the flash clock point into the netlist shell. The flattened netlist
# makes a few hundred megabytes of C++, which takes most of an hour to compile at the default
# optimization, so the functions are split and the model is compiled at -O1.
NETLIST_VERILATOR_FLAGS := --cc --exe --build --timing --vpi -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top -o tb_top -j $(NETLIST_JOBS) --output-split 20000 --output-split-cfuncs 2000 \
  +define+REF_RESET_INPUT=dut.ref_reset_hold +define+CELL_RESET_INPUT=dut.cell_reset_hold \
  +define+LINK_RESET_INPUT=dut.link_reset_hold +define+MGMT_RESET_INPUT=dut.mgmt_reset_hold \
  +define+FLASH_CLOCK=dut.flash_clock \
  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/refmodel -I$(CURDIR)/tb/top -DTB_HISTOGRAMS=$(NETLIST_HISTOGRAMS)" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"

# The plant swaps two bit times of every link lane in a copy of the RTL.
NETLIST_PLANT_FILE := rtl/link/lvds_link.v
NETLIST_PLANT_EDIT := s/out_word\[16+lane\], out_word\[lane\]}/out_word[lane], out_word[16+lane]}/

.PHONY: tb-netlist tb-netlist-plant tb-netlist-hist-plant

# The committed script with the kept names read in after its read_verilog line
$(NETLIST_DIR)/synth.ys: flow/synth.ys flow/netlist_keep.ys
	@mkdir -p $(dir $@)
	@test "$$(grep -c '^read_verilog' flow/synth.ys)" -eq 1 || \
	  { echo "netlist: flow/synth.ys must read the RTL in exactly one read_verilog line"; exit 1; }
	sed '/^read_verilog/r flow/netlist_keep.ys' flow/synth.ys > $@

# $(call netlist_synth,source root,netlist)
define netlist_synth
	@mkdir -p $(dir $(2))
	cd $(1) && yosys -q -l $(abspath $(2:.v=.log)) -p "script $(abspath $(NETLIST_DIR)/synth.ys); \
	  rename massicot_top massicot_netlist; tee -q -o $(abspath $(2:.v=.stat)) stat; \
	  write_verilog -noattr $(abspath $(2)).tmp"
	@! grep -E 'ABC: execution of command|Assertion .* failed' $(2:.v=.log) || \
	  { echo "netlist: ABC stopped, netlist not taken"; rm -f $(2).tmp; exit 1; }
	@mv $(2).tmp $(2)
	@grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4)$$' $(2:.v=.stat)
endef

# $(call netlist_build,netlist,object directory)
define netlist_build
	verilator $(NETLIST_VERILATOR_FLAGS) -Mdir $(2) tb/top/tb_top.sv tb/netlist/massicot_top.v \
	  $(1) $(NETLIST_DIR)/fabric_cells.v $(NETLIST_MODELS) $(NETLIST_HARNESS) > $(2).log 2>&1 \
	  || { tail -n 40 $(2).log; exit 1; }
endef

$(NETLIST_DIR)/fabric_cells.v: tb/netlist/fabric_models.py $(wildcard sim/ecp5/*.v)
	@mkdir -p $(dir $@)
	python3 tb/netlist/fabric_models.py $@

# The shell repeats the port list of the RTL top level, so the two must agree.
netlist_ports = sed -n '/^module massicot_top/,/^);/p' $(1) | grep -E '^ +(input|output|inout) '

$(NETLIST_DIR)/ports.txt: rtl/top/massicot_top.v tb/netlist/massicot_top.v
	@mkdir -p $(dir $@)
	@$(call netlist_ports,rtl/top/massicot_top.v) > $@.rtl
	@$(call netlist_ports,tb/netlist/massicot_top.v) > $@.shell
	@diff $@.rtl $@.shell || { echo "netlist: tb/netlist/massicot_top.v ports differ from the RTL top"; exit 1; }
	@mv $@.rtl $@ && rm -f $@.shell

$(NETLIST_DIR)/massicot_netlist.v: $(NETLIST_RTL) $(NETLIST_DIR)/synth.ys
	$(call netlist_synth,$(CURDIR),$@)

$(NETLIST_DIR)/obj/tb_top: $(NETLIST_DIR)/massicot_netlist.v $(NETLIST_DIR)/fabric_cells.v $(NETLIST_DIR)/ports.txt \
  $(NETLIST_BENCH)
	$(call netlist_build,$<,$(NETLIST_DIR)/obj)

$(NETLIST_DIR)/$(NETLIST_CASE).case: tests/cases/$(NETLIST_CASE).case tb/netlist/netlist_case.py
	@mkdir -p $(dir $@)
	python3 tb/netlist/netlist_case.py $< $@

tb-netlist: $(NETLIST_DIR)/obj/tb_top $(NETLIST_DIR)/$(NETLIST_CASE).case
	@log=$(NETLIST_DIR)/$(NETLIST_CASE).log; start=$$(date +%s); \
	  $(NETLIST_DIR)/obj/tb_top --case $(NETLIST_DIR)/$(NETLIST_CASE).case --netlist > $$log 2>&1; \
	  status=$$?; tail -n 40 $$log; echo "log: $$log, exit $$status, $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && tail -n 1 $$log | grep -Eq '^[0-9]+ passed, 0 failed$$'

# The planted netlist must fail the same case with a counted failure, not a crash.
NETLIST_PLANT := $(NETLIST_DIR)/plant

$(NETLIST_PLANT)/massicot_netlist.v: $(NETLIST_RTL) $(NETLIST_DIR)/synth.ys
	@rm -rf $(NETLIST_PLANT)/rtl && mkdir -p $(NETLIST_PLANT) && cp -r rtl $(NETLIST_PLANT)/
	sed -i '$(NETLIST_PLANT_EDIT)' $(NETLIST_PLANT)/$(NETLIST_PLANT_FILE)
	@! cmp -s $(NETLIST_PLANT_FILE) $(NETLIST_PLANT)/$(NETLIST_PLANT_FILE) || \
	  { echo "netlist plant: line gone from $(NETLIST_PLANT_FILE)"; exit 1; }
	@diff $(NETLIST_PLANT_FILE) $(NETLIST_PLANT)/$(NETLIST_PLANT_FILE) || true
	$(call netlist_synth,$(NETLIST_PLANT),$@)

$(NETLIST_PLANT)/obj/tb_top: $(NETLIST_PLANT)/massicot_netlist.v $(NETLIST_DIR)/fabric_cells.v \
  $(NETLIST_DIR)/ports.txt $(NETLIST_BENCH)
	$(call netlist_build,$<,$(NETLIST_PLANT)/obj)

tb-netlist-plant: $(NETLIST_PLANT)/obj/tb_top $(NETLIST_DIR)/$(NETLIST_CASE).case
	@log=$(NETLIST_PLANT)/$(NETLIST_CASE).log; start=$$(date +%s); \
	  $(NETLIST_PLANT)/obj/tb_top --case $(NETLIST_DIR)/$(NETLIST_CASE).case --netlist > $$log 2>&1; \
	  status=$$?; tail -n 1 $$log; echo "log: $$log, exit $$status, $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] && tail -n 1 $$log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$'; then \
	    echo "caught: $$(grep -m 1 'FAIL' $$log)"; \
	  else echo "netlist plant: NOT caught"; exit 1; fi

# The same netlist binary with bin 0 of histogram 0 read one higher before it is compared with the
# model. Only the histogram comparison may fail.
NETLIST_HIST_CHECK := histograms bin for bin and HIST_FLAGS against the model

tb-netlist-hist-plant: $(NETLIST_DIR)/obj/tb_top $(NETLIST_DIR)/$(NETLIST_CASE).case
	@log=$(NETLIST_DIR)/$(NETLIST_CASE)-hist-plant.log; start=$$(date +%s); \
	  $(NETLIST_DIR)/obj/tb_top --case $(NETLIST_DIR)/$(NETLIST_CASE).case --netlist --plant hist_bin > $$log 2>&1; \
	  status=$$?; tail -n 1 $$log; echo "log: $$log, exit $$status, $$(( $$(date +%s) - start )) s"; \
	  caught=$$(grep -c '  FAIL  $(NETLIST_HIST_CHECK) ' $$log); others=$$(grep '  FAIL  ' $$log | grep -vc '  FAIL  $(NETLIST_HIST_CHECK) '); \
	  if [ $$status -ne 0 ] && [ $$caught -gt 0 ] && [ $$others -eq 0 ] && \
	    tail -n 1 $$log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$'; then \
	    echo "caught: $$(grep -m 1 '  FAIL  $(NETLIST_HIST_CHECK) ' $$log)"; \
	  else echo "netlist histogram plant: NOT caught ($$caught histogram failures, $$others others)"; exit 1; fi
