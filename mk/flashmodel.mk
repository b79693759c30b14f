# Behavioural models of the configuration flash and of the boot engine.
FLASHMODEL_BUILD := $(BUILD)/flashmodel
FLASHMODEL_TB := tb/unit/flashmodel
FLASHMODEL_JOBS ?= 3
FLASHMODEL_SRC := $(FLASHMODEL_TB)/tb_flashmodel.sv sim/flash/qspi_flash.v sim/flash/boot_model.v

# CI builds the boot test's image from a small routed design. Its frames have the release's count
# and size, so the boot reads as many bytes, less the block RAM contents.
FLASHMODEL_PROBE := $(FLASHMODEL_BUILD)/probe
FLASHMODEL_IMAGE ?= $(FLASHMODEL_PROBE)/image/massicot_flash.bin
FLASHMODEL_IMAGE_RUN ?= +short

.PHONY: flashmodel-lint flashmodel-test flashmodel-test-2state flashmodel-test-4state flashmodel-plant
lint: flashmodel-lint
test: flashmodel-test

flashmodel-lint:
	verilator --lint-only -Wall --timing sim/flash/qspi_flash.v --top-module qspi_flash
	verilator --lint-only -Wall --timing sim/flash/boot_model.v --top-module boot_model

# The testbench runs in Verilator and again in Icarus, where a host driving dq against the flash
# shows as X. Each run must end with "N passed, 0 failed".
$(FLASHMODEL_BUILD)/verilator/tb: $(FLASHMODEL_SRC)
	@mkdir -p $(FLASHMODEL_BUILD)/verilator
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --build-jobs $(FLASHMODEL_JOBS) \
		-Mdir $(FLASHMODEL_BUILD)/verilator/obj -o ../tb --top-module tb_flashmodel \
		$(abspath $(FLASHMODEL_SRC)) > $(FLASHMODEL_BUILD)/verilator/build.log 2>&1 \
		|| (tail -20 $(FLASHMODEL_BUILD)/verilator/build.log; exit 1)

$(FLASHMODEL_BUILD)/icarus/tb.vvp: $(FLASHMODEL_SRC)
	@mkdir -p $(FLASHMODEL_BUILD)/icarus
	iverilog -g2012 -DFOUR_STATE -s tb_flashmodel -o $@ $(FLASHMODEL_SRC)

flashmodel-test-2state: $(FLASHMODEL_BUILD)/verilator/tb
	cd $(FLASHMODEL_BUILD)/verilator && ./tb > run.log 2>&1; status=$$?; \
		grep -v '^-' run.log | tail -40; \
		test "$$(grep -v '^-' run.log | tail -1 | grep -Ec '^[0-9]+ passed, 0 failed$$')" = 1 && test $$status -eq 0

flashmodel-test-4state: $(FLASHMODEL_BUILD)/icarus/tb.vvp
	cd $(FLASHMODEL_BUILD)/icarus && vvp -n tb.vvp > run.log 2>&1; status=$$?; \
		tail -40 run.log; \
		test "$$(grep -v '^\S*: \$$finish' run.log | tail -1 | grep -Ec '^[0-9]+ passed, 0 failed$$')" = 1 \
		&& test $$status -eq 0

flashmodel-test: flashmodel-test-2state flashmodel-test-4state flashmodel-image-test

# Planted faults: every plant must fail the testbench and every named check must fail once.
flashmodel-plant: $(FLASHMODEL_IMAGE)
	python3 $(FLASHMODEL_TB)/plant.py --build $(abspath $(FLASHMODEL_BUILD))/plant --jobs 3 \
		--image $(abspath $(FLASHMODEL_IMAGE)) $(FLASHMODEL_TB)/plants.txt

# BOOT FROM THE BUILT IMAGE

$(FLASHMODEL_PROBE)/probe.config: $(FLASHMODEL_TB)/boot_probe.v
	@mkdir -p $(FLASHMODEL_PROBE)
	yosys -q -l $(FLASHMODEL_PROBE)/synth.log -p "read_verilog $<; synth_ecp5 -top boot_probe; \
	  write_json $(FLASHMODEL_PROBE)/probe.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(FLASHMODEL_PROBE)/probe.json \
	  --textcfg $@ --log $(FLASHMODEL_PROBE)/pnr.log > /dev/null 2>&1 \
	  || { grep ERROR $(FLASHMODEL_PROBE)/pnr.log; exit 1; }

$(FLASHMODEL_PROBE)/probe.bit: $(FLASHMODEL_PROBE)/probe.config
	$(call FLASH_PACK,$<,$@)

$(FLASHMODEL_PROBE)/image/massicot_flash.bin: $(FLASHMODEL_PROBE)/probe.bit flow/flash_image.py
	$(call FLASH_IMAGE_STEPS,$<,$<,$(FLASHMODEL_PROBE)/image)

$(FLASHMODEL_BUILD)/image/tb: $(FLASHMODEL_TB)/tb_boot_image.sv sim/flash/qspi_flash.v sim/flash/boot_model.v
	@mkdir -p $(FLASHMODEL_BUILD)/image
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
		--build-jobs $(FLASHMODEL_JOBS) -Mdir $(FLASHMODEL_BUILD)/image/obj -o ../tb \
		--top-module tb_boot_image $(abspath $^) > $(FLASHMODEL_BUILD)/image/build.log 2>&1 \
		|| (tail -20 $(FLASHMODEL_BUILD)/image/build.log; exit 1)

.PHONY: flashmodel-image-test
flashmodel-image-test: $(FLASHMODEL_BUILD)/image/tb $(FLASHMODEL_IMAGE)
	cd $(FLASHMODEL_BUILD)/image && ./tb $(FLASHMODEL_IMAGE_RUN) +image=$(abspath $(FLASHMODEL_IMAGE)) \
		+slot=$(abspath $(dir $(FLASHMODEL_IMAGE))primary_slot.bin) > run.log 2>&1; status=$$?; \
		grep -v '^-' run.log | tail -30; \
		test "$$(grep -v '^-' run.log | tail -1 | grep -Ec '^[0-9]+ passed, 0 failed$$')" = 1 && test $$status -eq 0

# Planted faults of the image flow, each of which must fail: MCLK one and two steps too fast for
# the read timing, a one-line SPI mode, and a jump page that names the wrong address. Each plant
# packs its own bitstream from the probe.
FLASH_IMAGE_PLANT := $(FLASH_BUILD)/image_plant

# $(1) plant name, $(2) make options of the plant
define FLASH_PLANT_PACK
	$(MAKE) flash-plant-pack FLASH_PLANT_BIT=$(FLASH_IMAGE_PLANT)/$(1).bit $(2) \
	  > $(FLASH_IMAGE_PLANT)/$(1).log 2>&1 || { echo "plant $(1): bitstream not packed"; exit 1; }
endef

.PHONY: flash-image-plant flash-plant-pack
flash-plant-pack: $(FLASHMODEL_PROBE)/probe.config
	$(call FLASH_PACK,$<,$(FLASH_PLANT_BIT))

flash-image-plant: $(FLASHMODEL_PROBE)/probe.bit
	@rm -rf $(FLASH_IMAGE_PLANT) && mkdir -p $(FLASH_IMAGE_PLANT)
	for freq in 38.8:0x38 62.0:0x3B; do \
	  $(call FLASH_PLANT_PACK,$${freq%:*},FLASH_FREQ=$${freq%:*}); \
	  $(MAKE) flash-image FLASH_BIT=$(FLASH_IMAGE_PLANT)/$${freq%:*}.bit FLASH_FREQ_CODE=$${freq#*:} \
	    FLASH_IMAGE_DIR=$(FLASH_IMAGE_PLANT)/$${freq%:*} >> $(FLASH_IMAGE_PLANT)/$${freq%:*}.log 2>&1 \
	    || { echo "plant $${freq%:*} MHz: image not built"; exit 1; }; \
	  ! $(MAKE) flashmodel-image-test FLASHMODEL_IMAGE=$(FLASH_IMAGE_PLANT)/$${freq%:*}/massicot_flash.bin \
	    >> $(FLASH_IMAGE_PLANT)/$${freq%:*}.log 2>&1 || { echo "plant $${freq%:*} MHz: missed"; exit 1; }; \
	  grep -E '^FAIL|passed' $(FLASH_IMAGE_PLANT)/$${freq%:*}.log; \
	done
	$(call FLASH_PLANT_PACK,mode,FLASH_SPIMODE=fast-read)
	! $(MAKE) flash-image FLASH_BIT=$(FLASH_IMAGE_PLANT)/mode.bit \
	  FLASH_IMAGE_DIR=$(FLASH_IMAGE_PLANT)/mode >> $(FLASH_IMAGE_PLANT)/mode.log 2>&1 \
	  || { echo "plant mode: missed"; exit 1; }
	@grep 'flash image:' $(FLASH_IMAGE_PLANT)/mode.log
	! $(MAKE) flash-image FLASH_BIT=$(FLASHMODEL_PROBE)/probe.bit FLASH_JUMP_TARGET=0x900000 \
	  FLASH_IMAGE_DIR=$(FLASH_IMAGE_PLANT)/jump > $(FLASH_IMAGE_PLANT)/jump.log 2>&1 \
	  || { echo "plant jump: missed"; exit 1; }
	@grep 'flash image:' $(FLASH_IMAGE_PLANT)/jump.log
	@echo "4 of 4 image flow plants caught"
