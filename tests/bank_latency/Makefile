# Bank access latency test

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/bank_latency
THREADS ?= 3
PATCH   := $(ROOT)/tests/faults/sink_output_register.patch

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-TIMESCALEMOD -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
                   -O1 -CFLAGS -O1 -j $(THREADS) --top-module bank_latency_tb

# Package first, then the rest of the RTL, the project's macro and clock-gate models, and the test
# (expanded by the shell, so a copy made earlier in the recipe is seen)
sources = $(1)/rtl/attn_pkg.sv $$(ls $(1)/rtl/*.sv | grep -v /attn_pkg.sv) $(1)/rtl/sim/*.v \
          $(ROOT)/tests/bank_latency/bank_latency_tb.sv

# Build and run one copy of the RTL, failing on a failed run
define simulate
	verilator $(VERILATOR_FLAGS) --Mdir $(1)/obj -o latency $(call sources,$(1)) > $(1)/build.log
	@if $(1)/obj/latency > $(1)/run.log 2>&1; then cat $(1)/run.log; \
	else cat $(1)/run.log; echo "the latency test failed in $(1)"; exit 1; fi
endef

.PHONY: run run-8 run-16 fault clean

# Measure every source-tile pair at the built 8 lanes and at 16 lanes
# A word spans two cycles at 8 lanes, which hides a data path one cycle short, so 16 lanes runs too.
run: run-8 run-16

run-8:
	@rm -rf $(BUILD)/lanes8
	@mkdir -p $(BUILD)/lanes8
	cp -r $(ROOT)/rtl $(BUILD)/lanes8/rtl
	$(call simulate,$(BUILD)/lanes8)

run-16:
	@rm -rf $(BUILD)/lanes16
	@mkdir -p $(BUILD)/lanes16
	cp -r $(ROOT)/rtl $(BUILD)/lanes16/rtl
	sed -i 's/parameter int LANES = 8;/parameter int LANES = 16;/' $(BUILD)/lanes16/rtl/attn_pkg.sv
	grep -q 'parameter int LANES = 16;' $(BUILD)/lanes16/rtl/attn_pkg.sv
	$(call simulate,$(BUILD)/lanes16)

# Apply the deliberate short path to a 16-lane copy of the RTL and expect the test to fail
fault:
	@rm -rf $(BUILD)/fault
	@mkdir -p $(BUILD)/fault
	cp -r $(ROOT)/rtl $(BUILD)/fault/rtl
	sed -i 's/parameter int LANES = 8;/parameter int LANES = 16;/' $(BUILD)/fault/rtl/attn_pkg.sv
	grep -q 'parameter int LANES = 16;' $(BUILD)/fault/rtl/attn_pkg.sv
	patch -s -d $(BUILD)/fault -p1 < $(PATCH)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/fault/obj -o latency $(call sources,$(BUILD)/fault) > $(BUILD)/fault/build.log
	@if $(BUILD)/fault/obj/latency > $(BUILD)/fault/run.log 2>&1; then \
	  cat $(BUILD)/fault/run.log; echo "the latency test missed the shortened path"; exit 1; \
	else \
	  grep -E "source|FAIL|bank|sink" $(BUILD)/fault/run.log; echo "the latency test caught the shortened path"; \
	fi

clean:
	rm -rf $(BUILD)
