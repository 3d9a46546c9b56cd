# Directed tile cases of surviving mutants

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/mutant_cases
THREADS ?= 3
EQUAL   := $(ROOT)/tests/cases/mutants/bank_tile_95.patch

.PHONY: run fault fault-copy fault-equal clean

# Show mutants 90 and 20 at the tile ports
run:
	python3 run.py --build $(BUILD)/run --threads $(THREADS)

# Expect no difference from an unpatched copy and from mutant 95, which is proven equal at the ports
fault: fault-copy fault-equal

fault-copy: VARIANT := --unpatched
fault-equal: VARIANT := --patch $(EQUAL)

fault-copy fault-equal: fault-%:
	@mkdir -p $(BUILD)
	@python3 run.py $(VARIANT) --build $(BUILD)/fault-$* --threads $(THREADS) > $(BUILD)/fault-$*.log 2>&1; \
	status=$$?; \
	grep "no difference\|differs in cycle\|runs show" $(BUILD)/fault-$*.log; \
	if grep -q "differs in cycle" $(BUILD)/fault-$*.log; then \
	  echo "the cases found a difference between equal tiles ($*)"; exit 1; \
	fi; \
	if [ $$status -eq 0 ] || ! grep -q "^mutant_cases: 0 of [1-9][0-9]* runs show a difference" $(BUILD)/fault-$*.log; then \
	  tail -n 20 $(BUILD)/fault-$*.log; echo "the cases failed for another reason ($*)"; exit 1; \
	fi; \
	echo "the cases reported no difference on equal tiles ($*), as expected"

clean:
	rm -rf $(BUILD)
