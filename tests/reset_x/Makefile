# Four-state reset test

ROOT  := $(abspath ../..)
PATCH := $(ROOT)/tests/faults/result_valid_reset.patch

.PHONY: run fault clean

# Check every control output on the RTL
run:
	bash run.sh

# Apply the deliberate missing reset to a copy of the RTL and expect the test to fail
fault:
	@if bash run.sh --fault $(PATCH); then \
	  echo "the reset test missed the flop without reset"; exit 1; \
	else \
	  grep -m 3 "res_valid is x" $(ROOT)/build/reset_x/fault/sim.log || { echo "the reset test failed for another reason"; exit 1; }; \
	  echo "the reset test caught the flop without reset"; \
	fi

clean:
	rm -rf $(ROOT)/build/reset_x
