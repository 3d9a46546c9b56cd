# Hand-off views of both levels, from their final databases

HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
attn_engine_ABSTRACT := $(FLOW_BUILD)/attn_engine/abstract
attn_engine_FINAL_DB := $(attn_engine_OUT)/6_final.odb
attn_engine_VIEWS := $(attn_engine_ABSTRACT)/attn_engine.lef $(foreach corner,$(HANDOFF_CORNERS),$(attn_engine_ABSTRACT)/attn_engine_$(corner).lib)

# Views of the top for the chip: the LEF with its M9 straps as supply pins, and one Liberty per corner, each in its own session
.PHONY: attn_engine-abstract handoff
attn_engine-abstract: $(attn_engine_VIEWS)
$(attn_engine_ABSTRACT)/stamp: $(attn_engine_FINAL_DB) FORCE
	@$(STAMP) $@ "6_final" $(attn_engine_FINAL_DB) flow/abstract.tcl flow/top_lef.tcl flow/extract.tcl $(attn_engine_TIMING_INPUTS)
$(attn_engine_ABSTRACT)/attn_engine.lef: $(attn_engine_ABSTRACT)/stamp
	@$(RUN) $(attn_engine_ABSTRACT)/lef.log env $(attn_engine_ENV) INPUT=$(attn_engine_FINAL_DB) \
	  $(OPENROAD) -exit flow/top_lef.tcl
$(attn_engine_ABSTRACT)/attn_engine_%.lib: $(attn_engine_ABSTRACT)/stamp
	@$(RUN) $(attn_engine_ABSTRACT)/lib_$*.log env $(attn_engine_ENV) INPUT=$(attn_engine_FINAL_DB) \
	  ABSTRACT_STAGE=6_final VIEW=lib CORNER=$* $(OPENROAD) -exit flow/abstract.tcl

# Collect layouts, views, netlists, parasitics, constraints and pin files, with a checksum of each
handoff: $(attn_engine_VIEWS) $(attn_engine_BLOCK_VIEWS) $(attn_engine_OUT)/6_final.gds $(bank_tile_OUT)/6_final.gds
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/spef $(HANDOFF)/pins
	@for level in bank_tile attn_engine; do \
	  cp $(FLOW_BUILD)/$$level/6_final.gds $(HANDOFF)/gds/$$level.gds; \
	  cp $(FLOW_BUILD)/$$level/abstract/$$level.lef $(HANDOFF)/lef/; \
	  for corner in $(HANDOFF_CORNERS); do cp $(FLOW_BUILD)/$$level/abstract/$${level}_$$corner.lib $(FLOW_BUILD)/$$level/abstract/$${level}_$$corner.insertion $(HANDOFF)/lib/; done; \
	  cp $(FLOW_BUILD)/$$level/parasitics/6_final.spef $(HANDOFF)/spef/$$level.spef; \
	  cp flow/pins/$$level.pins $(HANDOFF)/pins/; \
	done
	@$(RUN) $(HANDOFF)/logs/bank_tile_func.log env $(bank_tile_ENV) INPUT=$(bank_tile_OUT)/6_final.odb \
	  HANDOFF=$(HANDOFF) MODE=func $(OPENROAD) -exit flow/handoff.tcl
	@$(RUN) $(HANDOFF)/logs/bank_tile_shift.log env $(bank_tile_ENV) SDC=constraints/bank_tile.shift.sdc \
	  INPUT=$(bank_tile_OUT)/6_final.odb HANDOFF=$(HANDOFF) MODE=shift $(OPENROAD) -exit flow/handoff.tcl
	@$(RUN) $(HANDOFF)/logs/attn_engine_func.log env $(attn_engine_ENV) INPUT=$(attn_engine_FINAL_DB) \
	  HANDOFF=$(HANDOFF) MODE=func $(OPENROAD) -exit flow/handoff.tcl
	@$(RUN) $(HANDOFF)/logs/attn_engine_shift.log env $(attn_engine_ENV) SDC=constraints/attn_engine.shift.sdc \
	  INPUT=$(attn_engine_FINAL_DB) HANDOFF=$(HANDOFF) MODE=shift $(OPENROAD) -exit flow/handoff.tcl
	@cat $(HANDOFF)/netlist/bank_tile.v $(HANDOFF)/netlist/attn_engine.v > $(HANDOFF)/netlist/attn_engine_full.v
	@git describe --always --dirty --abbrev=12 > $(HANDOFF)/COMMIT
	@cd $(HANDOFF) && find . -type f ! -path './logs/*' ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF), commit $$(cat $(HANDOFF)/COMMIT)"
