Runs
====

One line per run that decided something. Timing is at SS with placement
parasitics and ideal clocks until a run reaches the clock tree. Hold,
overflow and DRC are reported once a run reaches the stage that gives
them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``01_trial_synthesis`` at 16 lanes
     - ``ef8bb7c`` with ``LANES`` = 16
     - ``bank_tile``
     - synthesis
     -
     -
     -
     -
     -
     - 9,889 cells
   * - ``01_trial_synthesis`` at 8 lanes
     - ``ef8bb7c``
     - ``bank_tile``
     - synthesis
     -
     -
     -
     -
     -
     - 8,407 cells
   * - ``02_trial_placement``
     - ``c4571fe``
     - ``bank_tile``
     - detailed placement
     - -13.8
     - -111.2
     - not judged
     - not judged
     - not judged
     - 29,532 core, 72.6% used
   * - ``02_trial_placement``
     - ``c4571fe``
     - ``attn_engine``
     - detailed placement
     - 0
     - 0
     - not judged
     - not judged
     - not judged
     - 150,072 die

   * - ``03_first_clock_tree_and_route``
     - ``2fb38de`` and ``flow/detail_route.tcl`` of the next commit
     - ``bank_tile``
     - global route (not legal)
     - -606.8
     - -16,968
     - -34.4 SS, -68.6 FF
     - 9,502
     - not reached
     - 78% used after the tree
   * - ``04_freeze_outline``, pin channels 19 um
     - ``906e0ae``
     - ``bank_tile``
     - clock tree (stopped)
     - -102.6 (tree)
     - -5,436
     - -85.8 SS, -92.7 FF (tree)
     - not reached
     - not reached
     - 40,563 core, 52.7% used placed
   * - ``04_freeze_outline``, banks turned over
     - ``c348dac``
     - ``bank_tile``
     - global route (stopped)
     - -198.7
     - -15,951
     - -29.5 FF
     - 10,554
     - not reached
     - 52.9% used placed, 55% after the tree
   * - ``04_freeze_outline``, free east end
     - ``51b382c`` and the layer adjustment of the next commit
     - ``bank_tile``
     - global route
     - -23.4
     - -275.0
     - +26.9 SS, +0.8 FF
     - 2
     - not reached
     - 53.1% used placed, 55% after the tree
   * - ``05_first_full_pass``
     - ``85ce010``, tile views of ``4_1_cts``
     - ``attn_engine``
     - detailed routing, iteration 1 (stopped)
     - -229.0 (global route)
     - -1,197
     - +8.6 SS, -12.9 FF
     - 0
     - 13,222 router markers after iteration 0
     - 199,272 die
   * - ``05_first_full_pass``
     - ``85ce010``
     - ``bank_tile``
     - detailed routing, iteration 3 (stopped)
     - -23.4 (global route)
     - -275.0
     - +26.9 SS, +0.8 FF
     - 2
     - 9,918 router markers after iteration 2
     - 53.1% used placed
   * - ``06_first_signoff``
     - ``6089eec``
     - ``bank_tile``
     - GDS and ``signoff run`` (FAIL)
     - -20.4 (sign-off, func SS)
     - -47.9
     - -2.5 FF (sign-off)
     - 2
     - 9,918 router markers; DRC and 358 LVS shorts at the pin edge
     - 55% used routed
   * - ``06_first_signoff``
     - ``6089eec``, placed and routed against tile views of ``4_1_cts``
     - ``attn_engine``
     - GDS and ``signoff run`` (stopped in routing by the machine's memory); drc, lvs, levels and mutants run apart
     - -353.3 (sign-off, func SS)
     - -1,743
     - -196.0 SS (sign-off)
     - 0
     - 2,823 router markers
     - 199,272 die
   * - ``07_clean_tile_route``
     - ``167157b`` to routing, ``aeb7023`` after
     - ``bank_tile``
     - GDS; ``signoff run`` started
     - +60.3 (flow, extracted, SS)
     - 0
     - -60.9 SS, -43.4 FF (flow, with shift paths)
     - 0
     - 0 router markers after 10 iterations
     - 40,626 die, 55% used

   * - ``08_routed_top_and_parasitics``
     - ``ff24abd`` (tile of run 07)
     - ``bank_tile``
     - ``signoff run`` (FAIL on slack and ir)
     - -54.1 (sign-off, func SS)
     -
     - -0.1 FF (sign-off)
     - 0
     - 0 (drc and lvs pass)
     - 40,626 die
   * - ``08_routed_top_and_parasitics``
     - ``ff24abd``, against the views of run 07's tile
     - ``attn_engine``
     - GDS
     - +151.5 (flow, in-session extraction, SS)
     -
     - -88.9 SS, -61.4 FF (flow)
     - 0
     - 1,175 router markers after 19 iterations
     - 199,272 die, 85% of the core used

   * - ``09_tile_grid_and_eco``
     - ``c7c55b3``
     - ``bank_tile``
     - GDS and ``signoff run`` (FAIL on slack, clocks and electrical)
     - -41.5 (sign-off, func SS)
     -
     - -2.1 FF (sign-off)
     - 0
     - 0 (drc and lvs pass)
     - 40,626 die, 55% used
   * - ``09_tile_grid_and_eco``, ECO
     - ``c7c55b3`` with ``ECO_REPAIR`` = 1
     - ``bank_tile``
     - ECO routing (381 markers after 10 iterations)
     - -12.6 (flow, own extraction, SS)
     -
     - +8.6 FF (flow)
     -
     - 381 router markers
     - 40,626 die
   * - ``10_tile_margins_and_crowding``, hold margin 20 ps
     - ``78182d8``
     - ``bank_tile``
     - detailed route (22 markers after 20 iterations)
     - +0.8 (flow, own extraction, SS)
     - 0
     - +13.6 FF (flow)
     - 0
     - 22 router markers
     - 40,626 die, 57% used
   * - ``10_tile_margins_and_crowding``, hold margin 10 ps
     - ``1354ba6``
     - ``bank_tile``
     - detailed route (97 markers at iteration 17 of 19)
     - +17.3 (global route)
     - 0
     - +1.3 FF (global route)
     - 0
     - not judged
     - 40,626 die, 57% used
   * - ``10_tile_margins_and_crowding``, spread buffers
     - ``4544a63``
     - ``bank_tile``
     - detailed route (stopped at 651 markers, iteration 7)
     - +16.7 (global route)
     - 0
     - +1.7 FF (global route)
     - 0
     - not judged
     - 40,626 die, 57% used
   * - ``11_tile_port_floor``, HB hold cells
     - ``03a6a99`` with buffer pruning off
     - ``bank_tile``
     - global route (signal 11 in setup repair)
     - +40.6 (tree)
     - 0
     - +5.9 FF (tree)
     - not reached
     - not reached
     - 40,626 die
   * - ``11_tile_port_floor``, route
     - ``03a6a99``
     - ``bank_tile``
     - detailed route, clean
     - +30.2 (global route)
     - 0
     - -27.1 FF (global route)
     - 0
     - 0
     - 40,626 die, 55% used
   * - ``11_tile_port_floor``, ECO on changed nets
     - ``704fa5f`` with ``ECO_REROUTE`` = changed
     - ``bank_tile``
     - ECO route (245 markers after 10 iterations)
     - +12.7 (ECO repair estimate)
     - 0
     -
     - 0
     - 245
     - 40,626 die
   * - ``11_tile_port_floor``, full ECO reroute
     - ``704fa5f``
     - ``bank_tile``
     - sign-off (``SIGNOFF FAIL``: slack open, two stale pending rows)
     - -0.2
     - -0.2
     - +2.9 FF
     - 0
     - 0
     - 40,626 die, 10,781 cells
   * - ``11_tile_port_floor``, ECO with 20 ps setup margin
     - ``708f520``
     - ``bank_tile``
     - sign-off
     - +11.3 (ECO extraction)
     - 0
     - +2.9 FF (ECO extraction)
     - 0
     - 0
     - 40,626 die
   * - ``11_tile_port_floor``, top
     - ``1040a01``
     - ``attn_engine``
     - global route
     - -75.9 (global route)
     - -479.8
     - -15.6 FF (global route)
     - 0
     - not reached
     - 199,272 die, 85% used
   * - ``12_top_scan_ports_and_tree``
     - ``d08e6ea``
     - ``attn_engine``
     - sign-off
     - +39.2
     - 0
     - -2.1 FF (2 endpoints)
     - 0
     - 0
     - 199,272 die
   * - ``13_tile_clock_pins_and_ir``
     - ``672c6f0``
     - ``attn_engine``
     - sign-off
     - +52.6
     - 0
     - +6.0 FF
     - 0
     - 0
     - 199,272 die
   * - ``14_top_ir_model``
     - ``672c6f0`` (layout), ``scripts/ir_top.tcl`` of ``3d381e6``
     - ``attn_engine``
     - static IR (``make ir-top``)
     -
     -
     -
     -
     -
     - 1.021% VDD, 1.345% VSS
   * - ``15_rebuild_and_signoff``
     - ``1e1bba7``
     - ``bank_tile``
     - sign-off (``SIGNOFF PASS``)
     - +11.3
     - 0
     - +2.9 FF
     - 0
     - 0
     - 40,626 die
   * - ``15_rebuild_and_signoff``
     - ``1e1bba7``
     - ``attn_engine``
     - sign-off (open: ``ir``)
     - +31.1
     - 0
     - +1.4 FF
     - 0
     - 0
     - 199,272 die
   * - ``16_matched_clock_grid_and_hold``
     - ``1d3715e``
     - ``attn_engine``
     - ECO (stopped for memory)
     - +29.9 (routed)
     - 0
     - -14.4 FF (routed)
     - 0
     - 0
     - 199,272 die
   * - ``17_release_signoff``
     - ``ee69e5d``
     - ``bank_tile``
     - sign-off (``SIGNOFF PASS``)
     - +11.3
     - 0
     - +2.9 FF
     - 0
     - 0
     - 40,626 die
   * - ``17_release_signoff``
     - ``ee69e5d``
     - ``attn_engine``
     - sign-off (fail: ``clocks``, port skew)
     - +31.4
     - 0
     - +13.6 FF
     - 0
     - 0
     - 199,272 die
   * - ``18_clock_eco_signoff``
     - ``341ed09``
     - ``attn_engine``
     - sign-off (``SIGNOFF PASS``)
     - +33.5
     - 0
     - +13.6 FF
     - 0
     - 0
     - 199,272 die
   * - ``19_port_and_clear_repairs``
     - ``4848a01``
     - ``bank_tile``
     - sign-off (``SIGNOFF PASS``)
     - +11.3
     - 0
     - +2.9 FF
     - 0
     - 0
     - 40,626 die
   * - ``19_port_and_clear_repairs``
     - ``4848a01``
     - ``attn_engine``
     - sign-off (fail: ``clocks``, port skew)
     - +44.6
     - 0
     - +9.6 FF
     - 0
     - 0
     - 199,272 die
   * - ``20_register_tree_retap``
     - ``952c050``
     - ``attn_engine``
     - sign-off (``SIGNOFF PASS``)
     - +43.1
     - 0
     - +9.6 FF
     - 0
     - 0
     - 199,272 die

Records
-------

* ``01_trial_synthesis.rst``: cell counts per unit, and the lane count.
* ``02_trial_placement.rst``: both levels through detailed placement.
* ``03_first_clock_tree_and_route.rst``: the tile's clock tree and a global
  route that overflowed over the macro row.
* ``04_freeze_outline.rst``: the outline at RTL freeze, the tile's pin
  channels, its macro clock and the macro row's east end.
* ``05_first_full_pass.rst``: both levels from the freeze placement towards
  GDS, and the top's clock tree.
* ``06_first_signoff.rst``: both levels routed, filled and streamed to
  GDS, their first sign-off runs, and flat timing across them.
* ``07_clean_tile_route.rst``: the tile routed clean with register names
  kept through synthesis, the RTL changes after freeze, and the top's
  tree balanced against the tiles' port registers.
* ``08_routed_top_and_parasitics.rst``: the tile's complete sign-off run,
  the flow's parasitics against sign-off's, the ECO's router, and the
  first routed top with the markers at its sink memory.
* ``09_tile_grid_and_eco.rst``: the tile with the denser macro grid
  (static IR passes), its sign-off run, and the ECO's router.
* ``10_tile_margins_and_crowding.rst``: port balancing and repair
  margins on the tile, which meet timing on the routed tile's own
  extraction, and the crowded pin corner that keeps its route from
  closing.
* ``11_tile_port_floor.rst``: port balancing to a fixed floor, which
  empties the crowded corner; a clean tile route, the ECO's reroute in
  full, and the tile's sign-off.
* ``12_top_scan_ports_and_tree.rst``: the tile chains' pins on the south
  edge, the top tree's balancing and clock repeaters, the routed top,
  and its first complete sign-off run.
* ``13_tile_clock_pins_and_ir.rst``: strong drivers at the tiles' clock
  pins and a larger ECO hold margin, which close the top's timing at
  sign-off and in flat timing; where sign-off's IR figure of the top
  comes from, and the project's own IR model of the top.
* ``14_top_ir_model.rst``: the project's IR model of the top brought to
  sign-off's resistances and power, where it passes; the tile's ECO
  stage rebuilt byte for byte.
* ``15_rebuild_and_signoff.rst``: both levels rebuilt from an empty
  build folder with a GDS writer without dates, and signed off; the
  latency test that could not fail, and the mutant proofs.
* ``16_matched_clock_grid_and_hold.rst``: the matched clock structure to
  the tile clock pins, the denser top grid, the nondeterministic
  mirroring pass, and the hold correlation of both extractions that sets
  the top's ECO margin.
* ``17_release_signoff.rst``: the release build from an empty build
  folder; the tile signed off byte for byte, the top failing port skew
  alone, every own check passing, and the top rebuilt byte for byte.
* ``18_clock_eco_signoff.rst``: the clock ECO on the routed top that
  closes its port-register skew, the top's sign-off on it, and the own
  checks on the release build.
* ``19_port_and_clear_repairs.rst``: the register port's response hold
  and the ``CLEAR`` boundary that repair two faults of the top, the bench
  runs that show them, the clk-only insertion view, the top rebuilt from
  synthesis and its sign-off, which misses port-register skew at the
  ``u_reg_core`` cluster.
* ``20_register_tree_retap.rst``: the tree stage's earlier tap for late
  port-register branches, the top rebuilt from its tree stage and signed
  off, the release bars at both levels, and the own checks on that build.

``signoff.csv`` holds the figures of each level's last complete sign-off
run on a layout that ``make`` builds; ``signoff run --record`` writes it
(``make signoff-tile``, ``make signoff-top``), and it is not edited by hand.
