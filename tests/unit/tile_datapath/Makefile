# Tile datapath unit benches

ROOT   := $(abspath ../../..)
RTL    := $(ROOT)/rtl
BENCH  := $(ROOT)/tests/unit/tile_datapath
BUILD  := $(ROOT)/build/tile_datapath
PYTHON ?= python3
MODEL  ?= $(ROOT)/model
KIT    := $(FLOW_HOME)/platforms/asap7
export TMPDIR := /tmp

# Tile compute sources, replaceable by a stand-in with the same ports
COMPUTE_RTL ?= $(RTL)/tile_compute.sv $(filter-out $(RTL)/tile_compute.sv,$(wildcard \
  $(RTL)/softmax_unit.sv $(RTL)/score_store.sv $(RTL)/score_ram.sv $(RTL)/value_lanes.sv \
  $(RTL)/result_drain.sv $(RTL)/reciprocal.sv $(RTL)/fp32_*.sv))
COMPUTE_MODELS ?= $(wildcard $(RTL)/sim/fakeregfile_128x64.v)

TILE_RTL := $(RTL)/lanes_check.sv $(RTL)/clock_gate.sv $(RTL)/bank_ram.sv $(RTL)/bank_port.sv \
  $(RTL)/query_regs.sv $(RTL)/tile_operand.sv $(RTL)/score_lanes.sv $(RTL)/bank_tile.sv $(COMPUTE_RTL)
SIM_MODELS := $(RTL)/sim/ICGx1_ASAP7_75t_L.v $(RTL)/sim/fakeram_256x128.v $(COMPUTE_MODELS)
BANK_RTL := $(RTL)/clock_gate.sv $(RTL)/sim/ICGx1_ASAP7_75t_L.v $(RTL)/bank_ram.sv \
  $(RTL)/sim/fakeram_256x128.v $(RTL)/bank_port.sv
LANE_RTL := $(RTL)/clock_gate.sv $(RTL)/sim/ICGx1_ASAP7_75t_L.v $(RTL)/query_regs.sv \
  $(RTL)/tile_operand.sv $(RTL)/score_lanes.sv

VERILATOR_FLAGS := --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module bank_tile
MACRO_LIBS := $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(wildcard $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeregfile_128x64.lib)

.PHONY: all lint lint-16 lint-8 lint-yosys-16 lint-yosys-8 bank score score-16 score-8-once \
  score-8-twice score-tile bank-tile

all: lint bank bank-tile score score-tile

# Package at 8 lanes
$(BUILD)/attn_pkg_8.sv $(BUILD)/attn_pkg_16.sv: $(BUILD)/attn_pkg_%.sv: $(RTL)/attn_pkg.sv
	mkdir -p $(BUILD)
	sed 's/parameter int LANES = [0-9]*;/parameter int LANES = $*;/' $< > $@

# Lint at both lane counts
lint: lint-16 lint-8 lint-yosys-16 lint-yosys-8

lint-16: $(BUILD)/attn_pkg_16.sv
	@echo "lint: verilator, LANES=16"
	verilator $(VERILATOR_FLAGS) $(BENCH)/lint.vlt $(BUILD)/attn_pkg_16.sv $(TILE_RTL) $(SIM_MODELS)

lint-8: $(BUILD)/attn_pkg_8.sv
	@echo "lint: verilator, LANES=8"
	verilator $(VERILATOR_FLAGS) $(BENCH)/lint.vlt $(BUILD)/attn_pkg_8.sv $(TILE_RTL) $(SIM_MODELS)

# Elaborate with the kit cells and macros as black boxes, as synthesis does
lint-yosys-16: PACKAGE := $(BUILD)/attn_pkg_16.sv
lint-yosys-8: PACKAGE := $(BUILD)/attn_pkg_8.sv
lint-yosys-16 lint-yosys-8: lint-yosys-%: $(BUILD)/attn_pkg_8.sv $(BUILD)/attn_pkg_16.sv
	@echo "lint: yosys, LANES=$*"
	yosys -q -l $(BUILD)/lint_yosys_$*.log -p "$(foreach lib,$(MACRO_LIBS),read_liberty -lib $(lib);) \
	  read_slang $(PACKAGE) $(TILE_RTL) --top bank_tile --keep-hierarchy; \
	  hierarchy -check -top bank_tile; proc; check -assert"

# Bank write and read back at stage 4
bank: $(BUILD)/attn_pkg_16.sv
	@echo "bank: write tokens and read them through the bank pipeline"
	iverilog -g2012 -gsupported-assertions -s tb_bank_port -o $(BUILD)/tb_bank_port.vvp $(BUILD)/attn_pkg_16.sv $(BANK_RTL) \
	  $(BENCH)/tb_bank_port.sv
	vvp -n $(BUILD)/tb_bank_port.vvp

# Scores against the model at both lane counts
score: score-16 score-8-once score-8-twice

score-16: $(BUILD)/attn_pkg_16.sv
	@echo "score: LANES=16"
	$(PYTHON) $(BENCH)/gen_score_vectors.py --lanes 16 --model-dir $(MODEL) --out $(BUILD)/score_16
	iverilog -g2012 -gsupported-assertions -s tb_score_lanes -o $(BUILD)/tb_score_16.vvp $(BUILD)/attn_pkg_16.sv $(LANE_RTL) \
	  $(BENCH)/tb_score_lanes.sv
	vvp -n $(BUILD)/tb_score_16.vvp +stim=$(BUILD)/score_16/stim.hex +expect=$(BUILD)/score_16/expect.hex

score-8-once score-8-twice: score-8-%: $(BUILD)/attn_pkg_8.sv
	@echo "score: LANES=8, crossbar word sent $*"
	$(PYTHON) $(BENCH)/gen_score_vectors.py --lanes 8 --repeat $* --model-dir $(MODEL) \
	  --out $(BUILD)/score_8_$*
	iverilog -g2012 -gsupported-assertions -s tb_score_lanes -o $(BUILD)/tb_score_8.vvp $(BUILD)/attn_pkg_8.sv $(LANE_RTL) \
	  $(BENCH)/tb_score_lanes.sv
	vvp -n $(BUILD)/tb_score_8.vvp +stim=$(BUILD)/score_8_$*/stim.hex +expect=$(BUILD)/score_8_$*/expect.hex

# Scores probed inside the whole tile, from its pins
score-tile: $(BUILD)/attn_pkg_16.sv
	@echo "score: whole tile, LANES=16"
	$(PYTHON) $(BENCH)/gen_score_vectors.py --lanes 16 --model-dir $(MODEL) --out $(BUILD)/score_16
	iverilog -g2012 -gsupported-assertions -s tb_score_lanes -P tb_score_lanes.TILE=1 -o $(BUILD)/tb_score_tile.vvp \
	  $(BUILD)/attn_pkg_16.sv $(TILE_RTL) $(SIM_MODELS) $(BENCH)/tb_score_lanes.sv
	vvp -n $(BUILD)/tb_score_tile.vvp +stim=$(BUILD)/score_16/stim.hex +expect=$(BUILD)/score_16/expect.hex

# Bank write and read back at the tile pins
bank-tile: $(BUILD)/attn_pkg_16.sv
	@echo "bank: whole tile"
	iverilog -g2012 -gsupported-assertions -s tb_bank_port -P tb_bank_port.TILE=1 -o $(BUILD)/tb_bank_tile.vvp \
	  $(BUILD)/attn_pkg_16.sv $(TILE_RTL) $(SIM_MODELS) $(BENCH)/tb_bank_port.sv
	vvp -n $(BUILD)/tb_bank_tile.vvp
