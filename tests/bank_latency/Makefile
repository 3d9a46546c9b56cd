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

.PHONY: run fault clean

# Measure every source-tile pair on the RTL
run:
	@mkdir -p $(BUILD)/rtl
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/rtl/obj -o latency $(call sources,$(ROOT)) > $(BUILD)/rtl/build.log
	$(BUILD)/rtl/obj/latency | tee $(BUILD)/rtl/run.log

# Apply the deliberate short path to a copy of the RTL and expect the test to fail
fault:
	@rm -rf $(BUILD)/fault
	@mkdir -p $(BUILD)/fault
	cp -r $(ROOT)/rtl $(BUILD)/fault/rtl
	patch -s -d $(BUILD)/fault -p1 < $(PATCH)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/fault/obj -o latency $(call sources,$(BUILD)/fault) > $(BUILD)/fault/build.log
	@if $(BUILD)/fault/obj/latency > $(BUILD)/fault/run.log 2>&1; then \
	  cat $(BUILD)/fault/run.log; echo "the latency test missed the shortened path"; exit 1; \
	else \
	  grep -E "source|FAIL|bank|sink" $(BUILD)/fault/run.log; echo "the latency test caught the shortened path"; \
	fi

clean:
	rm -rf $(BUILD)
