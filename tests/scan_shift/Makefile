# Scan shift test

ROOT    := $(abspath ../..)
THREADS ?= 3
export THREADS

.PHONY: run run-bank_tile run-attn_engine fault clean

run: run-bank_tile run-attn_engine

# Shift through the tile's four chains
run-bank_tile:
	bash run.sh bank_tile

# Shift through all twenty chains of the top, the tiles as their own netlists
run-attn_engine:
	bash run.sh attn_engine

# Skip one flop in a chain of a copy of the tile netlist and expect the test to fail
fault:
	@if bash run.sh bank_tile --fault; then \
	  echo "the scan shift test missed the broken link"; exit 1; \
	else \
	  grep "TRACE FAIL" $(ROOT)/build/scan_shift/bank_tile-fault/chains.log; \
	  grep -E "FAIL" $(ROOT)/build/scan_shift/bank_tile-fault/sim.log \
	    || { echo "the scan shift test failed for another reason"; exit 1; }; \
	  echo "the scan shift test caught the broken link"; \
	fi

clean:
	rm -rf $(ROOT)/build/scan_shift
