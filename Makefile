# Sulmona-ATTN build

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all ci cases model-test bench bench-tile bench-fault lanes latency latency-fault reset-x reset-x-fault mutant-proofs mutant-proofs-fault mutant-cases mutant-cases-fault scan-shift scan-shift-fault clean

all: ci

# Checks of every landing
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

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

# The bench's step timing check on RTL whose steps start early, which must fail
bench-fault:
	$(MAKE) -C tb fault

# Bank access latency on all 20 source-tile pairs
latency:
	$(MAKE) -C tests/bank_latency run

latency-fault:
	$(MAKE) -C tests/bank_latency fault

# Four-state reset simulation of the RTL, and its failure on a lost reset
reset-x:
	$(MAKE) -C tests/reset_x run

reset-x-fault:
	$(MAKE) -C tests/reset_x fault

# Equivalence proofs of the surviving mutants, and their failure on a killed mutant and a short reset
mutant-proofs:
	$(MAKE) -C tests/mutant_proofs run

mutant-proofs-fault:
	$(MAKE) -C tests/mutant_proofs fault

# Directed tile cases of mutants 90 and 20, and their failure on equal tiles
mutant-cases:
	$(MAKE) -C tests/mutant_cases run

mutant-cases-fault:
	$(MAKE) -C tests/mutant_cases fault

# Scan shift through every chain of the placed levels, and its failure on a broken link
scan-shift:
	$(MAKE) -C tests/scan_shift run-bank_tile run-attn_engine

scan-shift-fault:
	$(MAKE) -C tests/scan_shift fault

include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk

# Every level from a clean checkout to GDS, then the sign-off runs and the project's own checks
# The tile is signed off first, since the top's check of levels reads the tile's run.
.PHONY: signoff signoff-tile signoff-top
signoff:
	$(MAKE) bank_tile-gds THREADS=$(THREADS)
	$(MAKE) bank_tile-abstract attn_engine-gds THREADS=$(THREADS)
	$(MAKE) -k signoff-tile signoff-top THREADS=$(THREADS)
	STAGE=6_final $(MAKE) -k flat-timing ir-top targets scan-shift reset-x latency handoff THREADS=$(THREADS)

signoff-tile:
	signoff run signoff/bank_tile.toml --out build/signoff/bank_tile -j $(THREADS) --record

signoff-top:
	signoff run signoff/attn_engine.toml --out build/signoff/attn_engine -j $(THREADS) --record

clean:
	rm -rf build/*
