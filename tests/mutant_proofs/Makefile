# Equivalence proofs of surviving mutants

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/mutant_proofs
TIMEOUT ?= 1800

.PHONY: run fault clean

# Prove every surviving mutant equal to the real RTL after a full-length reset
run:
	python3 prove.py --build $(BUILD) --timeout $(TIMEOUT)

# Expect counterexamples from a mutant the bench kills and from a reset that is too short
fault:
	python3 prove.py --fault --build $(BUILD)/fault --timeout $(TIMEOUT)

clean:
	rm -rf $(BUILD)
