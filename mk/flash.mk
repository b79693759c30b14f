FLASH_BUILD := $(BUILD)/flash
FLASH_TB := tb/unit/flash
FLASH_RTL := $(sort $(wildcard rtl/flash/*.v))
FLASH_SRC := $(FLASH_TB)/tb_flash_ctrl.sv sim/flash/qspi_flash.v sim/flash/boot_model.v \
             sim/ecp5/USRMCLK.v $(FLASH_RTL)

# The flash model drives X between its output hold and valid times, and unique X assignment turns
# that into random levels in Verilator, so a sample taken too early or too late is seen.
FLASH_BUILD_JOBS ?= 3
FLASH_VERILATOR := verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
                   --build-jobs $(FLASH_BUILD_JOBS) --x-assign unique --x-initial unique

# Runs: the slow corner has the longest round trip from the clock edge to the sample, the fast one
# the shortest. The time-out run uses a flash that programs for 20 ms and erases for 3 ms.
FLASH_RUNS := slow fast timeout
flash_slow_OPT := -GCLOCK_PATH_NS=12.0 -GOUTPUT_PATH_NS=4.0 -GINPUT_PATH_NS=4.0 \
                  -GOUTPUT_VALID_NS=9 -GOUTPUT_HOLD_NS=1
flash_fast_OPT := -GCLOCK_PATH_NS=1.0 -GOUTPUT_PATH_NS=1.0 -GINPUT_PATH_NS=0.5 \
                  -GOUTPUT_VALID_NS=2 -GOUTPUT_HOLD_NS=0
flash_timeout_OPT := -GTIMEOUT_RUN=1 -GPAGE_PROGRAM_NS=20000000 -GERASE_64K_NS=3000000

.PHONY: flash-lint flash-test flash-plant lint test
lint: flash-lint
test: flash-test

flash-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME $(FLASH_RTL) --top-module flash_ctrl

# Each run is built in its own folder and must end with "N passed, 0 failed".
define FLASH_TEST_RULE
$(FLASH_BUILD)/$(1)/tb: $(FLASH_SRC)
	@mkdir -p $(FLASH_BUILD)/$(1)
	$(FLASH_VERILATOR) $$(flash_$(1)_OPT) -Mdir $(FLASH_BUILD)/$(1)/obj -o ../tb \
		--top-module tb_flash_ctrl $$^ > $(FLASH_BUILD)/$(1)/build.log 2>&1 \
		|| (tail -20 $(FLASH_BUILD)/$(1)/build.log; exit 1)

.PHONY: flash-test-$(1)
flash-test-$(1): $(FLASH_BUILD)/$(1)/tb
	cd $(FLASH_BUILD)/$(1) && ./tb > run.log 2>&1; status=$$$$?; \
		grep -v '^-' run.log | tail -40; \
		test "$$$$(tail -1 run.log | grep -Ec '^[0-9]+ passed, 0 failed$$$$')" = 1 \
		&& test $$$$status -eq 0
endef
$(foreach r,$(FLASH_RUNS),$(eval $(call FLASH_TEST_RULE,$(r))))

flash-test: $(addprefix flash-test-,$(FLASH_RUNS))

# Cycle comparison: the slow run once on this tree and once on the controller of FLASH_TRACE_REF,
# with the bus answer, the flash pins and the inputs logged at every change. The answers and pins
# must be equal in every cycle, no input may change at a rising edge, and the inputs may part only
# after the answers have.
FLASH_TRACE := $(FLASH_BUILD)/trace
FLASH_TRACE_REF ?=

.PHONY: flash-trace-compare
flash-trace-compare:
	@test -n "$(FLASH_TRACE_REF)" || { echo "flash-trace-compare: FLASH_TRACE_REF is not set"; exit 1; }
	rm -rf $(FLASH_TRACE) && mkdir -p $(FLASH_TRACE)/ref $(FLASH_TRACE)/this/rtl
	git archive --output=$(FLASH_TRACE)/ref.tar $(FLASH_TRACE_REF) rtl/flash
	tar -xf $(FLASH_TRACE)/ref.tar -C $(FLASH_TRACE)/ref
	cp -r rtl/flash $(FLASH_TRACE)/this/rtl
	for side in ref this; do \
	  $(FLASH_VERILATOR) $(flash_slow_OPT) -Mdir $(FLASH_TRACE)/$$side/obj -o ../tb \
	    --top-module tb_flash_ctrl $(filter-out $(FLASH_RTL),$(FLASH_SRC)) $(FLASH_TB)/pin_trace.sv \
	    $$(ls $(FLASH_TRACE)/$$side/rtl/flash/*.v) > $(FLASH_TRACE)/$$side/build.log 2>&1 \
	    || { tail -20 $(FLASH_TRACE)/$$side/build.log; exit 1; }; \
	done
	for side in ref this; do (cd $(FLASH_TRACE)/$$side && ./tb > run.log 2>&1) & done; wait
	python3 $(FLASH_TB)/trace_compare.py $(FLASH_TRACE)/ref $(FLASH_TRACE)/this

# Planted faults: every one must make its run fail.
FLASH_PLANT_JOBS ?= 3

flash-plant:
	python3 $(FLASH_TB)/plant.py --build $(abspath $(FLASH_BUILD))/plant --jobs $(FLASH_PLANT_JOBS) \
		$(FLASH_TB)/plants.txt

# FLASH IMAGE
# The release bitstream is packed once, uncompressed, with quad SPI, the MCLK code and a next-boot
# address of 0, and the flash image and the update file are built from that file. ecpmulti rewrites
# every input without the SPI mode command and points each at the next image, so only the shipping
# image is taken from its two-image run. With --golden it stops unless a third image follows, so the
# jump page comes from a run with a third copy at C0_0000.
FLASH_FREQ := 19.4
FLASH_FREQ_CODE := 0x30
FLASH_SPIMODE := qspi
FLASH_SPIMODE_CODE := 0x59
FLASH_JUMP_TARGET := 0x800000

# $(1) routed configuration, $(2) bitstream
define FLASH_PACK
	@test -f $(1) || { echo "pack: no routed configuration $(1)"; exit 1; }
	ecppack --spimode $(FLASH_SPIMODE) --freq $(FLASH_FREQ) --bootaddr 0x000000 --input $(1) --bit $(2)
endef

# $(1) primary bitstream, $(2) shipping bitstream, $(3) output folder, $(4) further options of
# flow/flash_image.py
define FLASH_IMAGE_STEPS
	@test -f $(1) || { echo "flash image: no primary bitstream $(1)"; exit 1; }
	@test -f $(2) || { echo "flash image: no shipping bitstream $(2)"; exit 1; }
	@mkdir -p $(3)
	ecpmulti --input $(1) --input $(2) --address 0x800000 --flashsize 128 \
	  --output $(3)/images.bin > $(3)/ecpmulti.log 2>&1
	ecpmulti --input $(1) --golden $(2) --goldenaddr $(FLASH_JUMP_TARGET) \
	  --input $(1) --address 0xC00000 --flashsize 128 \
	  --output $(3)/golden_run.bin > $(3)/ecpmulti_golden.log 2>&1
	python3 flow/flash_image.py --primary $(1) --images $(3)/images.bin \
	  --golden-run $(3)/golden_run.bin --freq-code $(FLASH_FREQ_CODE) \
	  --spi-mode $(FLASH_SPIMODE_CODE) --output $(3) $(4)
endef

# make flash-image takes the release bitstream of the committed seed, or the one named by FLASH_BIT,
# for both slots.
FLASH_BIT ?= $(BUILD)/top/massicot.bit
FLASH_IMAGE_DIR ?= $(FLASH_BUILD)/image
FLASH_IMAGE_OPTIONS ?=

.PHONY: flash-image flash-image-boot
flash-image: $(FLASH_BIT)
	$(call FLASH_IMAGE_STEPS,$(FLASH_BIT),$(FLASH_BIT),$(FLASH_IMAGE_DIR),$(FLASH_IMAGE_OPTIONS))

# The boot test on the release image, outside CI
flash-image-boot: flash-image
	$(MAKE) flashmodel-image-test FLASHMODEL_IMAGE=$(FLASH_IMAGE_DIR)/massicot_flash.bin \
	  FLASHMODEL_IMAGE_RUN=+full
