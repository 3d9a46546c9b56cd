Integration notes
=================

``attn_engine`` is delivered as one hardened block of 510.56 by 390.30 um
that contains four placed copies of the hardened ``bank_tile``. You place
the engine as a macro, connect its three 256-bit interfaces on the north
edge to the attention router in the order of the pin file, its register
port on the west edge, and its supplies at the bumps described below.
The floorplan itself, with the tiles' places and orientations, is in
:doc:`plan` (Floorplan). Ports and protocols are in :doc:`interface`.

Hand-off views
--------------

``make handoff`` collects the views of both levels from their final
databases into ``build/handoff``. It builds whatever is out of date first,
which from a clean checkout means both levels through GDS.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``gds/attn_engine.gds``
     - the engine's layout with the tile's layout merged in
   * - ``gds/bank_tile.gds``
     - the tile's layout alone
   * - ``lef/attn_engine.lef``, ``lef/bank_tile.lef``
     - abstracts: pins, supply straps and routing obstructions
   * - ``lib/attn_engine_SS.lib``, ``_TT``, ``_FF``
     - timing models of the engine, one corner each, written from the
       routed layout and its extraction with propagated clocks
   * - ``lib/bank_tile_SS.lib``, ``_TT``, ``_FF``
     - the tile's timing models, which the engine's flow read
   * - ``lib/*.insertion``
     - the mean clock insertion of each level's port registers, in ps
   * - ``netlist/attn_engine.v``, ``netlist/bank_tile.v``
     - the final netlist of each level, without fill and tap cells
   * - ``netlist/attn_engine.pg.v``, ``netlist/bank_tile.pg.v``
     - the same with supply connections, for LVS and power analysis
   * - ``netlist/attn_engine_full.v``
     - both levels in one file, down to leaf cells, as flat timing reads
       them
   * - ``spef/attn_engine.spef``, ``spef/bank_tile.spef``
     - the extraction of each routed level; the engine's file ends at the
       tile pins, so you read the tile's file once for each of
       ``u_tile0`` to ``u_tile3``
   * - ``sdc/attn_engine.func.sdc``, ``sdc/attn_engine.shift.sdc``
     - the engine's constraints per mode, written as applied (propagated
       clocks, no file sourced)
   * - ``sdc/bank_tile.func.sdc``, ``sdc/bank_tile.shift.sdc``
     - the tile's constraints, with the port budgets that hold in all
       four placements
   * - ``pins/attn_engine.pins``, ``pins/bank_tile.pins``
     - the pin files that placed the pins
   * - ``COMMIT``, ``SHA256SUMS``
     - the commit the views came from, and a checksum of every file

The extraction has one set of rules, so one SPEF serves every corner.
Each Liberty view was written in a session with only its own corner
loaded, because with several loaded the fast view took the slow clock to
output and hid hold misses one level up. The views were written from
constraints without a driving cell on the clock port, so the arcs do not
include the clock driver's delay. You supply that from your own tree.

Clocks
------

``clk`` (800 MHz) and ``reg_clk`` (100 MHz) are asynchronous to each
other. ``clk`` enters at the middle of the north edge and ``reg_clk`` at
the north end of the west edge. ``clk`` reaches the engine's port
registers about 390 ps after the pin at FF (the mean for each corner is
in ``lib/attn_engine_CORNER.insertion``). The timing
models already carry that insertion in their arcs, so you balance your
tree against the engine's clock pin alone. In shift mode both clocks run
at 100 MHz from the same pins, and ``scan_in[19:0]`` and
``scan_out[19:0]`` carry 20 chains (0 to 15 through the tiles, 16 to 19
in the engine).

Power
-----

The engine has no supply ring. Its grid ends on M9 straps of 1.6 um,
one VDD and one VSS strap every 40 um (VSS centred at x = 10 um, VDD at
x = 30 um, then every 40 um). The bumps stand on those straps, 16 um
pads on a 40 um grid for each net (VDD rows at y = 20 um, VSS rows at
y = 40 um, then every 40 um). ``signoff/attn_engine.bumps.toml`` lists
the feed points that the IR analysis used. If your bump array differs,
rerun the analysis with your points, because the static drop depends on
them. M8 and M9 carry only power. The engine routes signals up to M7.

The static drop limit of 2% per rail is shared as 1.5% in the engine
and 0.5% in each tile. The tile reads 0.289%. The engine reads 1.021%
(VDD) and 1.345% (VSS) in the project's own model of the top, and 2.04%
and 2.08% in the sign-off tool, whose figure for a block with hardened
tiles is read inside a tile (see the README).

Status
------

The views come from the best routed databases, and the engine is not
signed off. What is open, and why, is listed in the README and in
``signoff/pending``.
