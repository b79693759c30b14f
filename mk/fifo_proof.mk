# Formal proof of the output FIFO's read count with the staged write pointer decode.
FIFO_PROOF := $(BUILD)/fifo-proof
FIFO_PROOF_SBY := flow/probe/fifo_count_proof.sby
FIFO_PROOF_JOBS ?= 8
FIFO_PROOF_LIMIT ?= 900                 # s, for the whole sby run
FIFO_LEMMA_TASKS := lemmas_base step_hold step_codes step_pipeline step_view step_count step_room \
                    step_room_view step_room_seen step_words
FIFO_PROOF_TASKS := $(FIFO_LEMMA_TASKS) count_bound count_shown stage_miter count_margin

# $(1) folder, $(2) sby file, $(3) extra tasks. sby's own exit code is ignored here, because every
# task is judged by the status file it leaves, and a task with no status is not proved. Old task
# folders are removed first, so no status survives from an earlier run. sby was seen to hang after
# its own time-out had stopped the tasks, so the run has an outer limit too.
fifo_proof_run = mkdir -p $(1) && rm -rf $(1)/run_* && { timeout $(FIFO_PROOF_LIMIT) sby -f -j $(FIFO_PROOF_JOBS) --prefix $(1)/run $(2) $(FIFO_PROOF_TASKS) $(3) \
  > $(1)/sby.log 2>&1 || true; } && \
  passed() { for task in "$$@"; do grep -qs '^PASS' $(1)/run_$$task/status || return 1; done; } && \
  result() { if passed "$$@"; then echo proved; else echo failed; fi; } && \
  echo "count never overstates: $$(result $(FIFO_LEMMA_TASKS) count_bound)" && \
  echo "count covers a shown word: $$(result $(FIFO_LEMMA_TASKS) count_shown)" && \
  echo "staged equals one-cycle apart from the count: $$(result stage_miter)" && \
  echo "count and word arrive on the same read edge (cover): $$(passed count_margin && echo reached || echo failed)"

.PHONY: fifo-count-proof fifo-count-proof-plant
fifo-count-proof:
	@mkdir -p $(FIFO_PROOF)
	@{ $(call fifo_proof_run,$(FIFO_PROOF)/proof,$(FIFO_PROOF_SBY),); } | tee $(FIFO_PROOF)/proof.txt
	@! grep -q ': failed$$' $(FIFO_PROOF)/proof.txt || \
	  { grep -hE 'failed assertion|DONE \((FAIL|UNKNOWN|TIMEOUT|ERROR)' $(FIFO_PROOF)/proof/sby.log | head; \
	    echo "fifo-count-proof: FAIL"; exit 1; }

# The plant leaves the group sums out of the staged decode. Every proof must then fail, and the
# property itself must fail in a bounded run, which also prints its trace's step.
FIFO_PLANT := $(FIFO_PROOF)/plant

fifo-count-proof-plant:
	@mkdir -p $(FIFO_PLANT)
	@sed 's/assign wr_ptr_now\[position\] = above ^ part_seen\[position\];/assign wr_ptr_now[position] = part_seen[position];/' \
	  rtl/common/async_fifo.v > $(FIFO_PLANT)/async_fifo.v
	@! cmp -s $(FIFO_PLANT)/async_fifo.v rtl/common/async_fifo.v
	@sed 's|^rtl/common/async_fifo.v$$|$(FIFO_PLANT)/async_fifo.v|' $(FIFO_PROOF_SBY) > $(FIFO_PLANT)/fifo_count_proof.sby
	@! cmp -s $(FIFO_PLANT)/fifo_count_proof.sby $(FIFO_PROOF_SBY)
	@{ $(call fifo_proof_run,$(FIFO_PLANT),$(FIFO_PLANT)/fifo_count_proof.sby,count_bound_bmc); } | tee $(FIFO_PLANT)/proof.txt
	@test $$(grep -c -e 'overstates: failed$$' -e 'shown word: failed$$' -e 'the count: failed$$' $(FIFO_PLANT)/proof.txt) -eq 3
	@grep -s '^FAIL' $(FIFO_PLANT)/run_count_bound_bmc/status > /dev/null
	@grep -hE 'failed assertion' $(FIFO_PLANT)/sby.log | sed 's/^SBY.*summary: *//'
	@echo "fifo-count-proof-plant: the decode without group sums was caught"
