# RELEASE
# make release runs the release from its own folder: synthesis, place and route of the committed
# seed, its reports and budgets, the bitstream and the flash image. It prints the SHA-256 of each
# result and keeps them, with the commit, the commit that the image names (COMMIT, the last commit
# of the build inputs) and the wall time, in build/release/release.txt.
RELEASE_BUILD := $(BUILD)/release
RELEASE_FILES = top/massicot.json top/pnr/seed$(SEED)/routed.json top/pnr/seed$(SEED)/massicot.config \
  top/massicot.bit flash/image/primary_slot.bin flash/image/massicot_flash.bin top/pin_list.rst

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
