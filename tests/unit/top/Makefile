# Top-level lint and smoke bench

ROOT    := $(abspath ../../..)
RTL     := $(ROOT)/rtl
BENCH   := $(ROOT)/tests/unit/top
BUILD   := $(ROOT)/build/top
PYTHON  ?= python3
THREADS ?= 2
export TMPDIR := /tmp

TOP_RTL := $(RTL)/attn_pkg.sv $(RTL)/lanes_check.sv $(RTL)/sync_2ff.sv $(RTL)/clock_gate.sv $(RTL)/sink_ram.sv \
  $(RTL)/sink_store.sv $(RTL)/sequencer.sv $(RTL)/crossbar.sv $(RTL)/append_path.sv \
  $(RTL)/query_intake.sv $(RTL)/step_control.sv $(RTL)/result_gather.sv $(RTL)/reg_core.sv \
  $(RTL)/reg_port.sv $(RTL)/attn_engine.sv
TOP_MODELS := $(RTL)/sim/fakeram_256x64.v $(RTL)/sim/ICGx1_ASAP7_75t_L.v

# Whole design from the design file, with the macro and cell models
DESIGN_RTL := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))'))
SIM_MODELS := $(wildcard $(RTL)/sim/*.v)

STUB := $(BENCH)/stub_bank_tile.sv

VERILATOR_LINT := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module attn_engine

.PHONY: all lint lint-8 lint-yosys lint-yosys-8 smoke smoke-8 smoke-tile

all: lint lint-8 lint-yosys lint-yosys-8 smoke smoke-8

# Package at 8 lanes
$(BUILD)/attn_pkg_8.sv: $(RTL)/attn_pkg.sv
	mkdir -p $(BUILD)
	sed 's/parameter int LANES = [0-9]*;/parameter int LANES = 8;/' $< > $@

# Verilator lint of the whole design at both lane counts
lint:
	@echo "top: verilator lint, LANES=16"
	$(VERILATOR_LINT) $(BENCH)/lint.vlt $(DESIGN_RTL) $(SIM_MODELS)

lint-8: $(BUILD)/attn_pkg_8.sv
	@echo "top: verilator lint, LANES=8"
	$(VERILATOR_LINT) $(BENCH)/lint.vlt $< $(filter-out $(RTL)/attn_pkg.sv,$(DESIGN_RTL)) $(SIM_MODELS)

# Yosys elaboration of the whole design at both lane counts
lint-yosys:
	@echo "top: yosys read_slang, LANES=16"
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/yosys_16.log -p "read_slang $(DESIGN_RTL) $(SIM_MODELS) --top attn_engine; \
	  hierarchy -top attn_engine; proc; check -assert"

lint-yosys-8: $(BUILD)/attn_pkg_8.sv
	@echo "top: yosys read_slang, LANES=8"
	yosys -q -l $(BUILD)/yosys_8.log -p "read_slang $< $(filter-out $(RTL)/attn_pkg.sv,$(DESIGN_RTL)) \
	  $(SIM_MODELS) --top attn_engine; hierarchy -top attn_engine; proc; check -assert"

# Query vectors from the reference model
$(BUILD)/query_vectors.hex: $(BENCH)/gen_query_vectors.py $(ROOT)/model/attn_model.py
	$(PYTHON) $< $@

# Smoke bench on the stub tile
$(BUILD)/smoke/Vattn_engine_smoke_tb: $(TOP_RTL) $(TOP_MODELS) $(STUB) $(BENCH)/attn_engine_smoke_tb.sv
	verilator --binary --timing --timescale 1ps/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module attn_engine_smoke_tb \
	  --Mdir $(BUILD)/smoke $(TOP_RTL) $(TOP_MODELS) $(STUB) $(BENCH)/attn_engine_smoke_tb.sv > $(BUILD)/smoke_build.log

smoke: $(BUILD)/smoke/Vattn_engine_smoke_tb $(BUILD)/query_vectors.hex
	@echo "top: smoke bench on the stub tile"
	cd $(ROOT) && $(BUILD)/smoke/Vattn_engine_smoke_tb +vectors=$(BUILD)/query_vectors.hex | tee $(BUILD)/smoke.log
	@grep -q "^smoke: [0-9]* passed, 0 failed" $(BUILD)/smoke.log

# Smoke bench at 8 lanes
$(BUILD)/smoke_8/Vattn_engine_smoke_tb: $(BUILD)/attn_pkg_8.sv $(TOP_RTL) $(TOP_MODELS) $(STUB) $(BENCH)/attn_engine_smoke_tb.sv
	verilator --binary --timing --timescale 1ps/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module attn_engine_smoke_tb \
	  --Mdir $(BUILD)/smoke_8 $< $(filter-out $(RTL)/attn_pkg.sv,$(TOP_RTL)) $(TOP_MODELS) $(STUB) \
	  $(BENCH)/attn_engine_smoke_tb.sv > $(BUILD)/smoke_8_build.log

smoke-8: $(BUILD)/smoke_8/Vattn_engine_smoke_tb $(BUILD)/query_vectors.hex
	@echo "top: smoke bench on the stub tile, LANES=8"
	cd $(ROOT) && $(BUILD)/smoke_8/Vattn_engine_smoke_tb +vectors=$(BUILD)/query_vectors.hex | tee $(BUILD)/smoke_8.log
	@grep -q "^smoke: [0-9]* passed, 0 failed" $(BUILD)/smoke_8.log

# Smoke bench on the real tile, without the checks that read the stub's result tags
$(BUILD)/smoke_tile/Vattn_engine_smoke_tb: $(DESIGN_RTL) $(SIM_MODELS) $(BENCH)/attn_engine_smoke_tb.sv
	verilator --binary --timing --timescale 1ps/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DREAL_TILE \
	  --top-module attn_engine_smoke_tb --Mdir $(BUILD)/smoke_tile $(DESIGN_RTL) $(SIM_MODELS) \
	  $(BENCH)/attn_engine_smoke_tb.sv > $(BUILD)/smoke_tile_build.log

smoke-tile: $(BUILD)/smoke_tile/Vattn_engine_smoke_tb $(BUILD)/query_vectors.hex
	@echo "top: smoke bench on the real tile"
	cd $(ROOT) && $(BUILD)/smoke_tile/Vattn_engine_smoke_tb +vectors=$(BUILD)/query_vectors.hex | tee $(BUILD)/smoke_tile.log
	@grep -q "^smoke: [0-9]* passed, 0 failed" $(BUILD)/smoke_tile.log
