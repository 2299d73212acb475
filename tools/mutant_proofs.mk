# MUTANT PROOFS
# Survivors of the mutant check proved equal to the RTL at their unit, each run beside a control that
# must fail. formal/mutants.toml names the units and the prover of each.
.PHONY: mutant-proofs
MUTANT_WORK ?= $(BUILD)/mutant_proofs
PROOF_THREADS ?= 3
MUTANT_EQUIVALENCE = python3 tools/mutant_equivalence.py --threads $(PROOF_THREADS) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB)

mutant-proofs:
	$(MUTANT_EQUIVALENCE) --work $(MUTANT_WORK)/equivalence
	python3 scripts/mutant_miter.py --work $(MUTANT_WORK)/induction
