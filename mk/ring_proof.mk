# Link with the late staging ring against the link before it, in a miter on one shared output FIFO.
# The sby file names its sources from the repository root, the build folder among them.
RING_PROOF_BUILD := build/ring-proof
RING_PROOF_EARLY := 8cdb54a
# A run still going after this many seconds has failed
RING_PROOF_TIMEOUT ?= 600

.PHONY: late-ring-proof late-ring-proof-plant

# The early module is taken from git at every run and renamed, so no copy of it is kept in the tree
ring_proof_early = git show $(RING_PROOF_EARLY):rtl/link/lvds_link.v | \
  sed 's/^module lvds_link (/module lvds_link_early (/' > $(RING_PROOF_BUILD)/lvds_link_early.v && \
  grep -q '^module lvds_link_early (' $(RING_PROOF_BUILD)/lvds_link_early.v

# $(1) sby task, $(2) work folder prefix. Leaves the sby exit code in $(2).rc.
ring_proof_run = { timeout $(RING_PROOF_TIMEOUT) sby -f flow/probe/late_ring_proof.sby $(1) \
  --prefix $(2) > $(2).log 2>&1; echo $$? > $(2).rc; }

# One line a property from the status database of $(1). An induction step that fails leaves the
# property undecided, not failed, because its trace need not start from reset.
ring_proof_report = sby $(1) --latest --statusfmt csv | awk -F, 'NR > 1 { \
  name = $$5; sub(/^late_ring_proof\./, "", name); gsub(/\\/, "", name); \
  if ($$8 == "PASS") result = "proved"; \
  else if ($$8 == "FAIL" && $$9 ~ /induct/) result = "undecided (induction step fails)"; \
  else if ($$8 == "FAIL") result = "failed from reset"; \
  else result = "undecided"; \
  printf "%-24s %s\n", name, result }'

late-ring-proof:
	@mkdir -p $(RING_PROOF_BUILD)
	@$(ring_proof_early)
	@$(call ring_proof_run,proof,$(RING_PROOF_BUILD)/late)
	@$(call ring_proof_report,$(RING_PROOF_BUILD)/late_proof) | tee $(RING_PROOF_BUILD)/late.txt
	@sed -n 's/.*summary: *//p' $(RING_PROOF_BUILD)/late.log | grep -E '^engine_0 .* for |^successful' || true
	@test "$$(cat $(RING_PROOF_BUILD)/late.rc)" = 0 && test -s $(RING_PROOF_BUILD)/late.txt && \
	  ! grep -qv ' proved$$' $(RING_PROOF_BUILD)/late.txt && \
	  grep -q 'successful proof by k-induction' $(RING_PROOF_BUILD)/late.log || \
	  { grep -m3 -E 'ERROR|Error|termination' $(RING_PROOF_BUILD)/late.log; \
	    echo "late-ring-proof: FAIL (sby exit $$(cat $(RING_PROOF_BUILD)/late.rc))"; exit 1; }
	@echo "late-ring-proof: $$(wc -l < $(RING_PROOF_BUILD)/late.txt) of $$(wc -l < $(RING_PROOF_BUILD)/late.txt) properties proved"

# Each planted copy of the current module must leave at least one property of the proof failed or
# undecided, and bounded model checking of the gearing properties must then find a trace from reset.
RING_PLANTS := head-choice ring-slot word-half
RING_PLANT_head-choice := s/^            if (take_head)$$/            if (pick_head)/
RING_PLANT_ring-slot := s/if (data_write == slot \&\& !data_full)/if (ring_write == slot \&\& !data_full)/
RING_PLANT_word-half := s/head_word <= data_half ?/head_word <= half ?/

late-ring-proof-plant:
	@mkdir -p $(RING_PROOF_BUILD)/plant
	@$(ring_proof_early)
	@for plant in $(RING_PLANTS); do \
	  case $$plant in \
	    head-choice) edit='$(RING_PLANT_head-choice)' ;; \
	    ring-slot) edit='$(RING_PLANT_ring-slot)' ;; \
	    word-half) edit='$(RING_PLANT_word-half)' ;; \
	  esac; \
	  sed "$$edit" rtl/link/lvds_link.v > $(RING_PROOF_BUILD)/plant/lvds_link.v; \
	  if cmp -s $(RING_PROOF_BUILD)/plant/lvds_link.v rtl/link/lvds_link.v; then \
	    echo "late-ring-proof-plant: $$plant changed nothing"; exit 1; fi; \
	  diff rtl/link/lvds_link.v $(RING_PROOF_BUILD)/plant/lvds_link.v | grep '^>' | sed "s/^> */$$plant: /"; \
	  work=$(RING_PROOF_BUILD)/plant-$$plant; \
	  $(call ring_proof_run,plant,$$work); \
	  if grep -q 'DONE (ERROR' $$work.log || ! grep -q 'DONE (' $$work.log || test "$$(cat $$work.rc)" = 0; then \
	    tail -3 $$work.log; echo "late-ring-proof-plant: $$plant was not caught by the proof"; exit 1; fi; \
	  $(call ring_proof_report,$${work}_plant) | grep -v ' proved$$' | grep -v '^[^ ]* *undecided$$' | \
	    sed "s/^/$$plant: proof, /"; \
	  trace=$(RING_PROOF_BUILD)/trace-$$plant; \
	  $(call ring_proof_run,trace,$$trace); \
	  if ! grep -q 'DONE (FAIL' $$trace.log; then \
	    tail -3 $$trace.log; echo "late-ring-proof-plant: $$plant gave no trace from reset"; exit 1; fi; \
	  grep -m1 'failed assertion' $$trace.log | sed "s/.*failed assertion late_ring_proof\./$$plant: from reset, /"; \
	done
	@echo "late-ring-proof-plant: every planted fault was caught"
