# Clock tree, routing, fill and GDS of both levels

# Two-corner session of the stages after placement
BACKEND_COMMON := flow/corners.tcl

# Hold margin at FF, in ps, for the flat timing of both levels
# At 20 ps the tile's tree stage found 10,026 endpoints under the margin, most of them scan links, and inserted 10,808 hold
# buffers; 427 of them filled a 10 x 16 um spot beside the east pins, where the router left 22 markers (runs/10).
bank_tile_HOLD_MARGIN := 10
attn_engine_HOLD_MARGIN := 15

# Hold margin, in ps, of the ECO's repair on the routed level's own extraction, which equals sign-off's
# At the top the full reroute after repair moved FF hold slack by up to 12.8 ps (crossbar inputs from the sink bus), the
# port reference that the SDC picks before the SPEF is read by 1.3 ps, and flat timing reads 1.1 ps under sign-off, so
# the top repairs to 20 ps to keep 5 ps (runs/16). The tile keeps 3 ps.
bank_tile_ECO_HOLD_MARGIN := 3
attn_engine_ECO_HOLD_MARGIN := 20
# Most hold buffers that the ECO may add, in percent of the level's instances
# In the ECO view of runs/15, 4,801 of the top's endpoints lay under 20 ps, more than the 1,820 buffers that 5% allows,
# and RSZ-0060 then stops the stage.
bank_tile_ECO_HOLD_BUFFER_PERCENT := 5
attn_engine_ECO_HOLD_BUFFER_PERCENT := 20
# Whether the ECO reads the constraints again on the extracted wires, as sign-off does (flow/eco.tcl)
bank_tile_SDC_AFTER_SPEF := 0
attn_engine_SDC_AFTER_SPEF := 1
# Setup margin of the ECO's sizing, for the change that the reroute brings (flow/eco.tcl)
ECO_SETUP_MARGIN := 20

# Setup margin, in ps, of the repairs after the tree and at global route
# On the tile of runs/09 the worst path (read_index through the exponent look-up to read_exp) had 96 ps of slack on the
# placement estimate and -41.5 ps at sign-off: its fanout buffers and its last gates drive long wires that the estimates
# undercount. The margin makes repair size and buffer such paths while the placement is still free.
bank_tile_SETUP_MARGIN := 40
attn_engine_SETUP_MARGIN := 0

# Routing layers of each level
bank_tile_TOP_LAYER := M6
attn_engine_TOP_LAYER := M7

# Last detailed-routing iteration of each routing stage, counted from 0 (empty: the router's own limit of 64 iterations)
# Iterations 0 to 2 rework every region (33 to 36 minutes each for the tile on eight threads); from iteration 3 on the router
# reworks only the regions with markers, so a clean level ends early. Twenty iterations leave a stalled region to the report.
# The ECO's router routes the changed nets in iteration 0, and reworks the regions of its markers in the rest.
ROUTE_END_ITERATION ?= 19
ECO_ROUTE_END_ITERATION ?= 9

# Tree stage of each level, with its input and the files that its script sources
# The top builds its tree in a stage of its own, then balances it against the tiles' port registers and repairs.
bank_tile_CTS_INPUT := 3_4_detail_place.odb
bank_tile_CTS_SCRIPT := flow/cts.tcl
bank_tile_CTS_INPUTS := flow/balance_ports.tcl flow/boundary.tcl
attn_engine_CTS_INPUT := 4_0_tree.odb
attn_engine_CTS_SCRIPT := flow/attn_engine.cts.tcl
attn_engine_CTS_INPUTS := flow/clock_repeaters.tcl flow/balance_clock.tcl flow/boundary.tcl flow/clock_tree.tcl \
  flow/clock_retap.tcl

# Whether the ECO stage repairs the routed level
# The stage times the routed level from its own extraction (flow/extract.tcl), which gives sign-off's slack, and repairs
# slew, setup by sizing, and hold, when the routed level misses setup or hold. Without repair it only routes again around
# the markers that detailed routing left.
# On the top's first balanced tree, with hold misses of 60 to 90 ps, the ECO's hold repair inserted delay cells for over an
# hour without ending. The tree of runs/12 left -4.7 ps of hold at global route, so the top repairs too.
bank_tile_ECO_REPAIR := 1
attn_engine_ECO_REPAIR := 1

# Which wires the ECO stage routes again: the changed nets and their neighbours, or all
# After a repair of a few hundred cells the ECO on changed nets stalled at 381 markers (runs/09); a full route on the kept
# guides is the fallback for such a repair. On the tile of runs/11 a repair of 6 cells (one buffer, one threshold swap,
# four hold buffers) moved 29 and left 120 nets to route; the router kept 245 markers through its last 7 iterations,
# where the same level had routed clean from its guides. So the tile routes again in full.
# On the top of runs/12 the reroute of the changed nets stopped twice on DRT-1231 at untouched flops' pins, so it routes
# again in full as well (its detailed route took 25 minutes).
bank_tile_ECO_REROUTE := all
attn_engine_ECO_REROUTE := all

# Whether global routing after repair reroutes only the changed nets
bank_tile_INCREMENTAL_ROUTE := 1
attn_engine_INCREMENTAL_ROUTE := 0

# Routed database that the final stage fills
# The top's last step is a clock ECO on the routed database (flow/clock_speedup.tcl): port registers later than the mean
# by this many ps, at SS, get SLVT buffers on the branches that only they and later ones use. Sign-off's limit is 5% of
# the period (62.5 ps); half of it leaves the clusters that come near the limit at some corner, and no others.
bank_tile_FINAL_INPUT := 5_3_eco.odb
attn_engine_FINAL_INPUT := 5_4_clock_eco.odb
SPEEDUP_LATE_PS := 40
SPEEDUP_LIMIT_PS := 62.5

# Cell layouts merged into the GDS
KIT_GDS := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

define backend_rules
.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-gds

# Clock tree, then setup and hold repair at SS and FF
$$(eval $$(call openroad_stage,$(1),4_1_cts,$$($(1)_CTS_INPUT),$$($(1)_CTS_SCRIPT),$(BACKEND_COMMON) $$($(1)_CTS_INPUTS),MAX_UTILIZATION=$$($(1)_MAX_UTILIZATION) HOLD_MARGIN=$$($(1)_HOLD_MARGIN) SETUP_MARGIN=$$($(1)_SETUP_MARGIN),timing))
$(1)-cts: $(1)-4_1_cts

# Global routing, with repair on its parasitics
$$(eval $$(call openroad_stage,$(1),5_1_global_route,4_1_cts.odb,flow/global_route.tcl,$(BACKEND_COMMON),TOP_LAYER=$$($(1)_TOP_LAYER) MAX_UTILIZATION=$$($(1)_MAX_UTILIZATION) HOLD_MARGIN=$$($(1)_HOLD_MARGIN) SETUP_MARGIN=$$($(1)_SETUP_MARGIN) INCREMENTAL_ROUTE=$$($(1)_INCREMENTAL_ROUTE),timing))

# Detailed routing
$$(eval $$(call openroad_stage,$(1),5_2_detail_route,5_1_global_route.odb,flow/detail_route.tcl,$(BACKEND_COMMON),TOP_LAYER=$$($(1)_TOP_LAYER) ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)))
$(1)-route: $(1)-5_2_detail_route

# Setup and hold repair on the extracted routes, and routing of the changed nets
$$(eval $$(call openroad_stage,$(1),5_3_eco,5_2_detail_route.odb,flow/eco.tcl,$(BACKEND_COMMON) flow/extract.tcl,TOP_LAYER=$$($(1)_TOP_LAYER) ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) ECO_REROUTE=$$($(1)_ECO_REROUTE) ECO_REPAIR=$$($(1)_ECO_REPAIR) MAX_UTILIZATION=$$($(1)_MAX_UTILIZATION) HOLD_MARGIN=$$($(1)_HOLD_MARGIN) ECO_HOLD_MARGIN=$$($(1)_ECO_HOLD_MARGIN) ECO_HOLD_BUFFER_PERCENT=$$($(1)_ECO_HOLD_BUFFER_PERCENT) SDC_AFTER_SPEF=$$($(1)_SDC_AFTER_SPEF) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN),timing))

# Fill, supply connections, final database and DEF
$$(eval $$(call openroad_stage,$(1),6_final,$$($(1)_FINAL_INPUT),flow/finish.tcl,$(BACKEND_COMMON) flow/extract.tcl,,timing))
$(FLOW_BUILD)/$(1)/6_final.def: $(FLOW_BUILD)/$(1)/6_final.odb
$(1)-final: $(1)-6_final

# GDS from the final DEF and the kit's cell layouts
$(FLOW_BUILD)/$(1)/stamps/6_gds: $(FLOW_BUILD)/$(1)/6_final.def $$($(1)_BLOCK_GDS) FORCE
	@$(STAMP) $$@ '$$($(1)_HARD_BLOCKS)' $(FLOW_BUILD)/$(1)/6_final.def flow/stream_gds.py flow/kit.tcl $(KIT_GDS) $$($(1)_BLOCK_GDS)
$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/stamps/6_gds
	@$(RUN) $(FLOW_BUILD)/$(1)/logs/6_gds.log $(PYTHON_KLAYOUT) flow/stream_gds.py --design $(1) \
	  --def $(FLOW_BUILD)/$(1)/6_final.def --output $$@ --gds $(KIT_GDS) $$($(1)_BLOCK_GDS) \
	  --lef $$($(1)_BLOCK_LEF)
$(1)-gds: $(FLOW_BUILD)/$(1)/6_final.gds

# Picture of the routed level, reduced to 32 colours (ImageMagick), which takes the tile's from 260 to 51 kB
runs/img/$(1)_routed.png: $(FLOW_BUILD)/$(1)/6_final.odb flow/save_image.tcl
	@mkdir -p $$(dir $$@)
	env QT_QPA_PLATFORM=offscreen INPUT=$$< IMAGE=$(FLOW_BUILD)/$(1)/routed_full.png WIDTH=600 \
	  $(OPENROAD) -no_splash -gui flow/save_image.tcl > $(FLOW_BUILD)/$(1)/logs/image_routed.log 2>&1
	convert $(FLOW_BUILD)/$(1)/routed_full.png -colors 32 $$@
endef

# The top merges the routed tile's layout and reads its abstract
attn_engine_BLOCK_GDS := $(FLOW_BUILD)/bank_tile/6_final.gds
attn_engine_BLOCK_LEF := $(FLOW_BUILD)/bank_tile/abstract/bank_tile.lef

$(eval $(call backend_rules,bank_tile))
$(eval $(call backend_rules,attn_engine))

# The top's clock ECO on the routed database, ahead of its fill
$(eval $(call openroad_stage,attn_engine,5_4_clock_eco,5_3_eco.odb,flow/clock_speedup.tcl,$(BACKEND_COMMON) flow/extract.tcl flow/boundary.tcl flow/clock_tree.tcl,SPEEDUP_LATE_PS=$(SPEEDUP_LATE_PS) SPEEDUP_LIMIT_PS=$(SPEEDUP_LIMIT_PS),timing))

# The top's tree, ahead of its balancing and repair
$(eval $(call openroad_stage,attn_engine,4_0_tree,3_4_detail_place.odb,flow/attn_engine.tree.tcl,$(BACKEND_COMMON) flow/tile_clock.tcl,,timing))
