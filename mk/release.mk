# RELEASE
# make release runs the release from its own folder: synthesis, place and route of the committed
# seed, its reports and budgets, the bitstream and the flash image. It prints the SHA-256 of each
# result and keeps them, with the commit, the commit that the image names (COMMIT, the last commit
# of the build inputs) and the wall time, in build/release/release.txt.
RELEASE_BUILD := $(BUILD)/release
RELEASE_FILES = top/massicot.json top/pnr/seed$(SEED)/routed.json top/pnr/seed$(SEED)/massicot.config \
  top/massicot.bit flash/image/primary_slot.bin flash/image/massicot_flash.bin top/pin_list.rst \
  field-update/primary_slot.bin field-update/massicot_flash.bin

.PHONY: release

release:
	@test -z "$$(git status --porcelain -- rtl flow constraints mk Makefile RELEASE)" || \
	  { echo "release: the tree has uncommitted changes"; exit 1; }
	@test "$$(git rev-parse --is-shallow-repository)" = false || \
	  { echo "release: a shallow clone cannot tell which commit the image names"; exit 1; }
	@rm -rf $(RELEASE_BUILD) && mkdir -p $(RELEASE_BUILD)
	@date +%s > $(RELEASE_BUILD)/start
	$(MAKE) BUILD=$(RELEASE_BUILD) $(RELEASE_BUILD)/top/pnr/seed$(SEED)/result
	@cat $(foreach c,summary crossings floorplan frozen,$(RELEASE_BUILD)/top/pnr/seed$(SEED)/$(c).txt)
	@$(call top_seed_passes,$(RELEASE_BUILD)/top/pnr/seed$(SEED)/result) || \
	  { echo "release: seed $(SEED) misses"; exit 1; }
	$(MAKE) BUILD=$(RELEASE_BUILD) budgets
	$(MAKE) BUILD=$(RELEASE_BUILD) bitstream
	$(MAKE) BUILD=$(RELEASE_BUILD) flash-image
	$(MAKE) BUILD=$(RELEASE_BUILD) RELEASE_BASE_TREE=$(abspath $(RELEASE_BASE_TREE)) field-update-boot
	$(MAKE) BUILD=$(RELEASE_BUILD) pin-list
	@image=$$(sed -n 's/^# release \([0-9.]*\), commit \([0-9a-f]\{40\}\), clean$$/\2 (release \1)/p' \
	  $(RELEASE_BUILD)/top/synth.ys); test -n "$$image" || \
	  { echo "release: no clean identity line in $(RELEASE_BUILD)/top/synth.ys"; exit 1; }; \
	  commit=$$(git rev-parse HEAD); cd $(RELEASE_BUILD) && { \
	  echo "commit $$commit"; \
	  echo "image commit $$image"; \
	  grep -m1 '^chparam' top/synth.ys; \
	  echo "seed $(SEED)"; \
	  echo "wall time $$(( $$(date +%s) - $$(cat start) )) s"; \
	  echo "load $$(cut -d' ' -f1-3 /proc/loadavg)"; \
	  cat top/pnr/seed$(SEED)/result; \
	  sha256sum $(RELEASE_FILES); } > release.txt
	@cat $(RELEASE_BUILD)/release.txt

# FIELD UPDATE
# Boards in the field hold release 1.0 in both slots and keep its shipping image. The field-update
# image holds their shipping area, settings sector and jump page byte for byte, with this tree's
# bitstream as the primary. Release 1.0 is built again from its own commit by its own make release
# in a worktree, and its results must have the SHA-256 of its release record, kept in
# flow/release_1.0.sha256. The worktree stays between runs, since the build takes 30 to 50 minutes.
RELEASE_BASE_COMMIT := 7439d33e0694712b12c64d6a82cfa782ce69af92
RELEASE_BASE_TREE ?= $(BUILD)/release-1.0
RELEASE_BASE_BUILD = $(RELEASE_BASE_TREE)/build/release
FIELD_UPDATE_DIR = $(BUILD)/field-update
FIELD_UPDATE_SHIPPING = $(RELEASE_BASE_BUILD)/flash/image/primary.bit
FIELD_UPDATE_REFERENCE = --shipping-reference $(RELEASE_BASE_BUILD)/flash/image/massicot_flash.bin

.PHONY: release-base release-base-check field-update-image field-update-boot

# The worktree's make must not see this make's variables, BUILD above all. It is called as a plain
# make, not $(MAKE), so that make -n here does not start it: without MAKEFLAGS it would run for real.
$(RELEASE_BASE_BUILD)/release.txt:
	@test -d $(RELEASE_BASE_TREE) || { git worktree prune && \
	  git worktree add --detach $(RELEASE_BASE_TREE) $(RELEASE_BASE_COMMIT); }
	@test "$$(git -C $(RELEASE_BASE_TREE) rev-parse HEAD)" = $(RELEASE_BASE_COMMIT) || \
	  { echo "release base: $(RELEASE_BASE_TREE) is not at $(RELEASE_BASE_COMMIT)"; exit 1; }
	cd $(RELEASE_BASE_TREE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make release

release-base: $(RELEASE_BASE_BUILD)/release.txt

RELEASE_BASE_SHA256 ?= flow/release_1.0.sha256

release-base-check: $(RELEASE_BASE_BUILD)/release.txt
	cd $(RELEASE_BASE_BUILD) && sha256sum --strict -c $(abspath $(RELEASE_BASE_SHA256))

field-update-image: release-base-check $(BUILD)/top/massicot.bit
	$(call FLASH_IMAGE_STEPS,$(BUILD)/top/massicot.bit,$(FIELD_UPDATE_SHIPPING),$(FIELD_UPDATE_DIR),$(FIELD_UPDATE_REFERENCE))

# Seven boots: this tree's primary, a cut update, the completed update, a cut in the erases, the
# completed update again, a flipped bit, and a flash without the jump page. Each loaded stream is
# named by its bytes.
field-update-boot: field-update-image
	rm -f $(FIELD_UPDATE_DIR)/boot_*.bin
	$(MAKE) flashmodel-image-test FLASHMODEL_IMAGE=$(FIELD_UPDATE_DIR)/massicot_flash.bin \
	  'FLASHMODEL_IMAGE_RUN=+full +dump=$(abspath $(FIELD_UPDATE_DIR))/boot_'
	python3 flow/boot_identity.py --dump $(FIELD_UPDATE_DIR)/boot_ \
	  --bitstream this-tree=$(BUILD)/top/massicot.bit --bitstream release-1.0=$(FIELD_UPDATE_DIR)/shipping.bit \
	  --expect this-tree release-1.0 this-tree release-1.0 this-tree release-1.0 none \
	  > $(FIELD_UPDATE_DIR)/boot_identity.txt; status=$$?; cat $(FIELD_UPDATE_DIR)/boot_identity.txt; \
	  exit $$status

# Each tree's own testbench and RTL answer over UDP: this tree's HIST_LAYOUT and HIST_READ, and
# release 1.0's register error on target 5 and unknown opcode for HIST_READ. Outside make release.
.PHONY: field-update-answers
field-update-answers:
	@mkdir -p $(FIELD_UPDATE_DIR)
	@test -d $(RELEASE_BASE_TREE) || { git worktree prune && \
	  git worktree add --detach $(RELEASE_BASE_TREE) $(RELEASE_BASE_COMMIT); }
	$(MAKE) tb-build
	cd $(RELEASE_BASE_TREE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make tb-build
	python3 flow/histogram_answer.py --name "this tree" --expect histograms --sim $(TB_SIM) \
	  --case tests/cases/host_relay.case --build $(FIELD_UPDATE_DIR)/answers/tree \
	  > $(FIELD_UPDATE_DIR)/answers-tree.txt; tree=$$?; \
	python3 flow/histogram_answer.py --name "release 1.0" --expect none \
	  --sim $(RELEASE_BASE_TREE)/build/tb/obj/tb_top --case $(RELEASE_BASE_TREE)/tests/cases/host_relay.case \
	  --build $(FIELD_UPDATE_DIR)/answers/release-1.0 > $(FIELD_UPDATE_DIR)/answers-release-1.0.txt; base=$$?; \
	cat $(FIELD_UPDATE_DIR)/answers-tree.txt $(FIELD_UPDATE_DIR)/answers-release-1.0.txt; \
	test $$tree -eq 0 && test $$base -eq 0

# The update path against release 1.0: flash controller, the engine's flash commands, the host
# tool's update procedure and the flash layout. Changes are listed, not refused.
UPDATE_PATH_BASE ?= $(RELEASE_BASE_COMMIT)

.PHONY: update-path-diff
update-path-diff:
	@mkdir -p $(BUILD)
	python3 flow/update_path.py --base $(UPDATE_PATH_BASE) --output $(BUILD)/update-path.diff

# Planted faults of the field-update checks on the CI probe image, each of which must fail: a
# reference image with one byte changed in the shipping area and one in the jump page, a boot test
# that expects the images the wrong way round, and a candidate bitstream with one byte changed.
FIELD_UPDATE_PLANT := $(BUILD)/field-update-plant

.PHONY: field-update-plant
field-update-plant: $(FLASHMODEL_PROBE)/image/massicot_flash.bin $(FLASHMODEL_BUILD)/image/tb
	@rm -rf $(FIELD_UPDATE_PLANT) && mkdir -p $(FIELD_UPDATE_PLANT)
	for plant in shipping:0x900000 jump:0xFFFF20; do \
	  python3 -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); \
	    data[int(sys.argv[3], 0)] ^= 0x01; open(sys.argv[2], 'wb').write(data)" \
	    $(FLASHMODEL_PROBE)/image/massicot_flash.bin $(FIELD_UPDATE_PLANT)/$${plant%:*}.bin $${plant#*:}; \
	  ! $(MAKE) flash-image FLASH_BIT=$(FLASHMODEL_PROBE)/probe.bit FLASH_IMAGE_DIR=$(FIELD_UPDATE_PLANT)/$${plant%:*} \
	    "FLASH_IMAGE_OPTIONS=--shipping-reference $(FIELD_UPDATE_PLANT)/$${plant%:*}.bin" \
	    > $(FIELD_UPDATE_PLANT)/$${plant%:*}.log 2>&1 || { echo "plant $${plant%:*}: missed"; exit 1; }; \
	  grep 'flash image: .* differs from' $(FIELD_UPDATE_PLANT)/$${plant%:*}.log \
	    || { echo "plant $${plant%:*}: failed for another reason"; exit 1; }; \
	done
	cd $(FLASHMODEL_BUILD)/image && ./tb +short +dump=$(abspath $(FIELD_UPDATE_PLANT))/boot_ \
	  +image=$(abspath $(FLASHMODEL_PROBE))/image/massicot_flash.bin \
	  +slot=$(abspath $(FLASHMODEL_PROBE))/image/primary_slot.bin > $(abspath $(FIELD_UPDATE_PLANT))/boot.log 2>&1
	python3 flow/boot_identity.py --dump $(FIELD_UPDATE_PLANT)/boot_ \
	  --bitstream primary=$(FLASHMODEL_PROBE)/probe.bit --bitstream shipping=$(FLASHMODEL_PROBE)/image/shipping.bit \
	  --expect primary shipping none
	! python3 flow/boot_identity.py --dump $(FIELD_UPDATE_PLANT)/boot_ \
	  --bitstream primary=$(FLASHMODEL_PROBE)/probe.bit --bitstream shipping=$(FLASHMODEL_PROBE)/image/shipping.bit \
	  --expect shipping primary none > $(FIELD_UPDATE_PLANT)/swapped.log || { echo "plant swapped: missed"; exit 1; }
	@grep FAIL $(FIELD_UPDATE_PLANT)/swapped.log
	@grep -q '^FAIL boot 1: loaded primary, expected shipping' $(FIELD_UPDATE_PLANT)/swapped.log
	python3 -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); \
	  data[len(data) // 2] ^= 0x01; open(sys.argv[2], 'wb').write(data)" \
	  $(FLASHMODEL_PROBE)/probe.bit $(FIELD_UPDATE_PLANT)/changed.bit
	! python3 flow/boot_identity.py --dump $(FIELD_UPDATE_PLANT)/boot_ \
	  --bitstream primary=$(FIELD_UPDATE_PLANT)/changed.bit --bitstream shipping=$(FLASHMODEL_PROBE)/image/shipping.bit \
	  --expect primary shipping none > $(FIELD_UPDATE_PLANT)/changed.log || { echo "plant changed: missed"; exit 1; }
	@grep FAIL $(FIELD_UPDATE_PLANT)/changed.log
	@grep -q '^FAIL boot 1: loaded none, expected primary' $(FIELD_UPDATE_PLANT)/changed.log
	@echo "4 of 4 field-update plants caught"
