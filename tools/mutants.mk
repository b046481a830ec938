# Equivalence proofs of surviving mutants (gatesyn references and synthesis, eqcheck)

MUTANT_CASES ?= tests/cases/mutants
MUTANT_PROOF_DIR ?= $(build_dir)/mutant_proofs
MUTANT_PROOF_BUDGET_S ?= 900

# Proved equivalent to the RTL
mutant_proved = read_in_scan_mode

# No answer from the checker within the budget, so these survivors stay listed
mutant_open = trigger_half_select recent_half_reset read_every_cycle

# Caught by the bench, so its proof must fail
mutant_caught = trigger_high_select

.PHONY: mutant-proofs mutant-proofs-open mutant-proofs-self-test

mutant-proofs: $(addprefix mutant-proof-,$(mutant_proved))

mutant-proofs-open: $(addprefix mutant-proof-,$(mutant_open))

mutant-proof-%:
	NUM_CORES=$(NUM_CORES) MUTANT_PROOF_BUDGET_S=$(MUTANT_PROOF_BUDGET_S) PDK_ROOT=$(PDK_ROOT) \
	  FLOW_HOME=$(FLOW_HOME) tools/mutant_proof.sh $(MUTANT_CASES)/$*.patch $(MUTANT_PROOF_DIR)/$*

# Exit 1 means the synthesis check passed and the mutant was not proved equal
mutant-proofs-self-test:
	NUM_CORES=$(NUM_CORES) MUTANT_PROOF_BUDGET_S=$(MUTANT_PROOF_BUDGET_S) PDK_ROOT=$(PDK_ROOT) \
	  FLOW_HOME=$(FLOW_HOME) tools/mutant_proof.sh $(MUTANT_CASES)/$(mutant_caught).patch \
	  $(MUTANT_PROOF_DIR)/$(mutant_caught); \
	status=$$?; test $$status -eq 1
