# Score store overlap test

ROOT    := $(abspath ../../..)
RTL     ?= $(ROOT)/rtl
BUILD   ?= $(ROOT)/build/score_overlap
THREADS ?= 2

.PHONY: run fault clean

# Clean traffic from every power-up state, with no assertion
run:
	RTL=$(RTL) BUILD=$(BUILD) THREADS=$(THREADS) bash run.sh run

# Overlap the passes after reset and expect the assertion from every power-up state
fault:
	RTL=$(RTL) BUILD=$(BUILD) THREADS=$(THREADS) bash run.sh fault

clean:
	rm -rf $(BUILD)
