# CELL CORE CHANGE
# The five files of 855ffad's cell core change against their source at CELL_PROOF_REF, which is
# taken from git at every run, with the lemmas that the edited copies rest on. A proof that is not
# proved, an edit that does not apply, a missing file or a run past CELL_PROOF_TIMEOUT seconds
# fails the target.
CELL_PROOF_BUILD := $(BUILD)/cell-proof
CELL_PROOF_REF ?= 0809b0b
CELL_PROOF_TIMEOUT ?= 240

.PHONY: cell-change-proof cell-change-proof-plant
cell-change-proof:
	@CELL_PROOF_REF=$(CELL_PROOF_REF) CELL_PROOF_TIMEOUT=$(CELL_PROOF_TIMEOUT) \
	  flow/probe/cell_change_proof.sh proof $(CELL_PROOF_BUILD)

# One planted fault a proof, each of which must leave its own proof failed or undecided
cell-change-proof-plant:
	@CELL_PROOF_REF=$(CELL_PROOF_REF) CELL_PROOF_TIMEOUT=$(CELL_PROOF_TIMEOUT) \
	  flow/probe/cell_change_proof.sh plant $(CELL_PROOF_BUILD)
