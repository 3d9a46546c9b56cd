# Sulmona-ATTN build

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all ci cases model-test bench bench-tile early lint lanes latency faults signoff clean

all: ci

# Reference model and vectors
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model

# Elaboration at both legal lane counts, and failure at an illegal one
lanes:
	bash scripts/check_lanes.sh

# Bench on the RTL through the sign-off tool
bench:
	signoff run signoff/attn_engine.toml --only lock,design,bench --out build/signoff/attn_engine.bench -j $(THREADS)

bench-tile:
	signoff run signoff/bank_tile.toml --only lock,design,bench --out build/signoff/bank_tile.bench -j $(THREADS)

# Bank access latency on all 20 source-tile pairs
latency:
	$(MAKE) -C tests/bank_latency

include flow/flow.mk

clean:
	rm -rf build/*
