Integration notes
=================

``attn_engine`` is delivered as one hardened block of 510.56 by 390.30 um
that contains four placed copies of the hardened ``bank_tile``. You place
the engine as a macro, connect its three 256-bit interfaces on the north
edge to the attention router in the order of the pin table, its register
port on the west edge, and its supplies at the bumps described below.
Ports and protocols are in :doc:`interface`, and the design as built, with
its sizes and margins, is in :doc:`plan`.

Figures on this page come from the databases of run 20
(``runs/20_register_tree_retap.rst``; the tile's are those of run 19,
whose inputs did not change) and from ``make handoff`` on them. Both
levels are signed off (see Status).

Hand-off views
--------------

``make handoff`` collects the views of both levels from their final
databases into ``build/handoff``. It builds whatever is out of date first,
which from a clean checkout means both levels through GDS. Timing views
are named with their mode and corner. The corners are the kit's SS
(0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``gds/attn_engine.gds``
     - the engine's layout with the tile's layout merged in
   * - ``gds/bank_tile.gds``
     - the tile's layout alone
   * - ``lef/attn_engine.lef``, ``lef/bank_tile.lef``
     - abstracts: signal pins, supply pins (the engine's M9 straps, the
       tile's M6 straps) and obstructions
   * - ``lib/attn_engine.func.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - timing models of the engine in the ``func`` mode, one corner each,
       written from the routed layout and its extraction with propagated
       clocks
   * - ``lib/bank_tile.func.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - the tile's timing models, which the engine's flow read
   * - ``lib/LEVEL.func.CORNER.insertion``
     - the mean clock insertion of the level's port registers on ``clk``,
       in ps
   * - ``netlist/attn_engine.v``, ``netlist/bank_tile.v``
     - the final netlist of each level, without fill and tap cells
   * - ``netlist/attn_engine.pg.v``, ``netlist/bank_tile.pg.v``
     - the same with supply connections, for LVS and power analysis
   * - ``netlist/attn_engine_full.v``
     - the hierarchical netlist: the ``bank_tile`` module followed by the
       engine, which instantiates it four times
   * - ``netlist/attn_engine_flat.v``
     - the flat netlist: the four tiles expanded, with instance names such
       as ``u_tile2/u_bank_port/...``, and the kit cells and memories as
       cells
   * - ``spef/attn_engine.spef``, ``spef/bank_tile.spef``
     - the extraction of each routed level, valid for every corner; the
       engine's file ends at the tile pins, so you read the tile's file once
       for each of ``u_tile0`` to ``u_tile3``
   * - ``sdc/attn_engine.func.sdc``, ``sdc/attn_engine.shift.sdc``
     - the engine's constraints per mode, written as applied (propagated
       clocks, no file sourced)
   * - ``sdc/bank_tile.func.sdc``, ``sdc/bank_tile.shift.sdc``
     - the tile's constraints per mode, with the port budgets below
   * - ``pins/attn_engine.pins``, ``pins/bank_tile.pins``
     - the pin files that placed the pins
   * - ``pins/attn_engine_pins.csv``, ``pins/bank_tile_pins.csv``
     - the pin tables, read from the final databases
   * - ``floorplan/attn_engine_blocks.csv``, ``floorplan/bank_tile_blocks.csv``
     - the place, orientation and outline of every tile and memory
   * - ``COMMIT``, ``SHA256SUMS``
     - the commit that the views came from, and the SHA-256 of every file

The SPEF has one set of extraction rules, so one file serves every corner.
Each Liberty view was written in a session with only its own corner
loaded, because with several loaded the fast view took the slow clock to
output and hid hold misses one level up. The views were written from
constraints without a driving cell on the clock port, so the arcs do not
include the clock driver's delay. You supply that from your own tree. The
``shift`` mode has no timing model. You time it from the netlist, the SPEF
and ``sdc/attn_engine.shift.sdc``.

The flat netlist is written by Yosys from the two final netlists
(``flow/flat_netlist.tcl``). The run fails if a tile stays unexpanded, if
the flat instance count differs from four times the tile's plus the
engine's own, or if the block does not hold 38 memories. On the build of
run 20 it counted:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Instances
   * - ``bank_tile.v``
     - 72,367 (72,358 cells and 9 memories)
   * - ``attn_engine.v``
     - 39,166 (39,160 cells, 2 memories and 4 tiles)
   * - ``attn_engine_flat.v``
     - 328,630 (4 x 72,367 + 39,162), of which 38 memories

Read into OpenSTA with the kit's SS Liberty files and the memories'
views, the flat netlist of release 1.0 linked with all 327,891 instances. That
reading is not part of ``make handoff`` and was not repeated on runs 19 and 20. ``make handoff-fault`` shows that
both checks of the hand-off fail on a bad input: the tile read as a black
box, and a tile pin file with two pins swapped.

Engine port timing
------------------

The engine's own budgets are in ``sdc/attn_engine.MODE.sdc``. Every delay
is measured from ``clk`` (or ``reg_clk``) as it reaches the engine's
registers, at the register nearest the mean clock arrival, which the
written SDC names as the reference pin. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - ``func`` maximum (ps)
     - ``shift`` maximum (ps)
   * - ``q_valid``, ``q_data``, ``q_last``, ``res_ready``
     - in
     - 550
     - 4000
   * - ``kv_valid``, ``kv_data``, ``kv_exp``, ``kv_prefill``, ``kv_last``
     - in
     - 500
     - 4000
   * - ``q_ready``, ``kv_ready``, ``res_valid``, ``res_data``, ``res_last``
     - out
     - 600
     - 4000
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (``reg_clk``)
     - in
     - 4000
     - 4000
   * - ``reg_ack``, ``reg_err``, ``reg_rdata`` (``reg_clk``)
     - out
     - 4000
     - 4000
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 625
     - 4000

Crossings between ``clk`` and ``reg_clk`` and the paths from ``rst_n`` and
``reg_rst_n`` are bounded to 1,250 ps with no hold check, as
``constraints/attn_engine.crossings.sdc`` states.

Tile budgets
------------

Every tile port is registered on both sides, so the tile takes half the
period of each port path and the top keeps the other half. One set of
budgets therefore holds in all four placements. They are given against the
clock at the tile's registers (the reference pin of
``sdc/bank_tile.MODE.sdc``), not against the tile's ``clk`` pin, and apply
to both modes with the mode's period. Sign-off holds each level to them
(``[[timing.port]]`` in ``signoff/bank_tile.toml``), with a BUFx4 driver
and a 10 fF load at every port.

.. list-table::
   :header-rows: 1

   * - Port group
     - Width
     - Direction
     - Delay, ``func`` (ps)
     - Delay, ``shift`` (ps)
     - What the top keeps
   * - ``addr_*``, ``slot_*`` (bank address and slot control)
     - 29
     - in
     - 625 max, 0 min
     - 5000 max, 0 min
     - data at the tile pin at most 625 ps (5 ns in ``shift``) after the
       clock edge at the tile's registers, and never before it
   * - ``wr_*`` (write bus)
     - 271
     - in
     - 625 max, 0 min
     - 5000 max, 0 min
     - as above
   * - ``qry_*`` (query bus)
     - 140
     - in
     - 625 max, 0 min
     - 5000 max, 0 min
     - as above
   * - ``xin_*`` (crossbar data, exponent, slot control)
     - 147
     - in
     - 625 max, 0 min
     - 5000 max, 0 min
     - as above
   * - ``step_start``, ``drain_start``, ``drain_advance``, ``cfg_scale``
     - 35
     - in
     - 625 max, 0 min
     - 5000 max, 0 min
     - as above
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[3:0]``
     - 7
     - in
     - 625 max, 0 min
     - 5000 max, 0 min
     - as above
   * - ``bank_data``, ``bank_exp``
     - 132
     - out
     - 625 max, 0 min
     - 5000 max, 0 min
     - tile pin to the capturing register within 625 ps (5 ns in
       ``shift``), with hold met for data that changes at the clock edge
   * - ``pass_done``, ``res_valid``, ``res_data``
     - 66
     - out
     - 625 max, 0 min
     - 5000 max, 0 min
     - as above
   * - ``scan_out[3:0]``
     - 4
     - out
     - 625 max, 0 min
     - 5000 max, 0 min
     - as above

Both levels take the same setup and hold uncertainty (40 ps and 8 ps) and
5% early and late derates on cells and nets. The budget is exact only
while the top's and the tile's clock trees agree on the arrival that each
side's reference register stands for. Hold across the boundary is
therefore judged in flat timing of both levels, as :doc:`plan` (Boundary
budget) states.

Pins
----

Every pin lies on the die edge. The north edge carries append, query and
result from west to east, with ``clk`` between ``q_data[125]`` and
``q_data[126]``. The west edge carries the test pins, ``rst_n`` and, at its
north end, the register port. The tiles' scan chains (0 to 15) have their
pins on the south edge in the spine.

.. list-table::
   :header-rows: 1

   * - Edge and layer
     - Pins, in order
     - Span (um)
   * - north, M5
     - ``kv_valid``, ``kv_ready``, ``kv_prefill``, ``kv_last``,
       ``kv_exp[0:3]``, ``kv_data[0:255]``
     - x 0.83 to 169.16
   * - north, M5
     - ``q_valid``, ``q_ready``, ``q_last``, ``q_data[0:125]``, ``clk``,
       ``q_data[126:255]``
     - x 170.84 to 339.18 (``clk`` at 255.28)
   * - north, M5
     - ``res_valid``, ``res_ready``, ``res_last``, ``res_data[0:255]``
     - x 340.81 to 509.68
   * - west, M4
     - ``scan_en``, ``scan_mode``, ``scan_in[16:19]``, ``scan_out[16:19]``,
       ``rst_n``
     - y 361.21 to 369.56
   * - west, M4
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[0:5]``, ``reg_wdata[0:31]``, ``reg_ack``, ``reg_err``,
       ``reg_rdata[0:31]``
     - y 370.62 to 389.68
   * - south, M3
     - ``scan_in[0:15]``, ``scan_out[0:15]``
     - x 234.41 to 259.10

``pins/attn_engine_pins.csv`` gives every one of the 902 signal pins with
its edge, its order along the edge (west to east, or south to north), its
direction, its layer and the centre of its shape in um from the engine's
lower left corner. The order was captured in the pin file
``flow/pins/attn_engine.pins``, which lists each stretch of an edge with
its layer and its pins in the router's order. The pin stage
(``flow/pins.tcl``) spreads the pins of each stretch evenly over it in the
listed order and snaps them to the tracks. ``make handoff`` reads the pins
back from the final database and fails if any pin is off its stretch's
edge, layer or span (0.3 um allowed for the snap) or out of the listed
order, so the table is the pin file as built. ``pins/bank_tile_pins.csv``
gives the tile's 832 pins the same way, at R0.

Floorplan
---------

The engine is a rectangle of 510.56 by 390.30 um with the long side north.
Two tile columns stand on either side of a 44 um spine (x 233.28 to
277.28), the tile rows are split by 12 um plain channels (11.98 um as
placed, y 174.17 to 186.14), and a 30 um band (y 360.30 to 390.30) runs
along the north edge. The tiles are mirrored so that each one's east-edge
pins face the spine and its crossbar group lies next to the centre of the
block. Each tile is moved by less than a track (0.006 or 0.018 um) so that
its M4 pins sit on the engine's M4 tracks.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Holds
   * - ``u_tile0``
     - R0
     - (0, 186.144)
     - bank 0, head 0
   * - ``u_tile1``
     - MY
     - (277.28, 186.144)
     - bank 1, head 1
   * - ``u_tile2``
     - MX
     - (0, 0.018)
     - bank 2, head 2
   * - ``u_tile3``
     - R180
     - (277.28, 0.018)
     - bank 3, head 3

Each tile (233.28 by 174.15 um at R0) holds its eight ``fakeram_256x128``
in one row along its north edge (y 90.12 to 174.12), as four facing pairs
(R180 beside MX), so that each pair's 534 pins leave through a shared
19 um channel. The macros stand upside down, so their clock, address and
control pins face the logic band. The score buffer (``fakeregfile_128x64``,
MY) stands at the row's east end with its pins towards the lanes. The
engine's two ``fakeram_256x64`` (R0) stand against the spine's east side,
one at its south end (y 0 to 42) and one above the north tiles' pins (y
298.03 to 340.03), so that 27.28 um of the spine stays open beside each
for the crossbar's nets and neither covers a tile pin.
``floorplan/*_blocks.csv`` gives every place.

Keep-outs inside the block are a 1.08 um halo around every memory and
tile, the plain channels (no rows and a placement blockage), and inside
each tile the pin channels, the macro row's east end and a 10.8 um strip
along the east edge of the logic band, none of which holds rows.

.. list-table:: Layers by level
   :header-rows: 1

   * - Level
     - Signals
     - Clock
     - Power
   * - ``bank_tile``
     - M2 to M6
     - M4 to M6
     - rails on M1 and M2, straps on M5 and M6 every 5.4 um (M5 every
       2.7 um over the memories), supply pins on the M6 straps
   * - ``attn_engine``
     - M2 to M7 (over a tile, M7 only)
     - M4 to M7
     - rails and M5 and M6 straps in the band and the spine, M7 straps
       every 10.8 um (every 5.4 um over a tile, on the tile's M6 straps),
       M8 straps every 10 um, M9 straps every 40 um

The abstract obstructs M1 to M9 over the whole outline. Nothing of the
chip may be routed over the engine on those layers, and its supplies
connect only at the bumps on the M9 straps.

Clocks
------

``clk`` (800 MHz in ``func``) enters at the middle of the north edge
(x 255.28 um, M5), straight above the spine. ``reg_clk`` (100 MHz) enters
at the north end of the west edge (y 370.62 um, M4). The two clocks are
asynchronous. In ``shift`` both run at 100 MHz from the same pins, and
``scan_in[19:0]`` and ``scan_out[19:0]`` carry 20 chains (0 to 15 through
the tiles, 16 to 19 in the engine).

Inside the engine one matched trunk runs from the ``clk`` pin down the
spine's centre line to the crossing of the spine and the channels, and
four branches of equal length reach the tile ``clk`` pins
(:doc:`plan` describes the structure). The tile pins face the spine
22.1 um from its centre line and 55.0 um above and below the centre of the
plain channels, at (233.16, 235.16) for ``u_tile0``, (277.40, 235.16) for
``u_tile1``, (233.16, 125.15) for ``u_tile2`` and (277.40, 125.15) for
``u_tile3``. The engine's own registers hang on a separate tree from the
same pin, delayed at its root so that its boundary registers meet the
tiles' registers.

.. list-table:: Clock insertion, run 20 (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` pin to the engine's port registers on ``clk``, mean
       (``attn_engine.func.CORNER.insertion``, 840 registers)
     - 568.6
     - 441.8
     - 369.7
   * - tile ``clk`` pin to the tile's port registers, mean
       (``bank_tile.func.CORNER.insertion``, 820 registers)
     - 337.3
     - 257.0
     - 211.2
   * - ``clk`` pin to the tile ``clk`` pins, routed
     - 240.2 to 249.6
     - not timed
     - 151.3 to 159.5

The timing models carry the insertion in their arcs, so you balance your
tree against the engine's ``clk`` pin alone. The insertion files count
the registers on ``clk`` that meet the level's ports through any logic.
The engine's 75 registers on ``reg_clk`` behind the register port are
left out, since they are measured from their own clock. Sign-off's mean
over its 846 port registers on ``clk``, with its derates, is 563.1 ps at
SS, 426.8 ps at TT and 350.6 ps at FF. The tile pin arrivals were timed by ``make
flat-timing`` on the sign-off layout and parasitics of run 20.

Power
-----

The engine has no supply ring. Its grid ends on M9 straps of 1.6 um, one
VDD and one VSS strap every 40 um (VSS centred at x = 10 um, VDD at
x = 30 um, then every 40 um). The bumps are 16 um pads on those straps, on
a 40 um grid for each net: 120 VDD bumps in 12 columns and 10 rows
(y = 20 um, then every 40 um) and 117 VSS bumps in 13 columns and 9 rows
(y = 40 um, then every 40 um). ``signoff/attn_engine.bumps.toml`` lists
the feed points that the IR analysis used, five along the strap under each
pad. If your bump array differs, rerun the analysis with your points,
because the static drop depends on them.

The static drop limit of 2% per rail is shared as 1.5% in the engine and
0.5% in each tile, since their drops add. On the builds of runs 19 and 20
the tile reads 0.289%, and the engine 1.046% and 1.182% (VDD and VSS) in
the sign-off tool and 0.931% and 0.737% in the project's own model of the
top (``make ir-top``). The sign-off power of the workload is 74.36 mW a
tile and 318.16 mW for the engine at TT.

Status
------

The views come from the databases of run 20, and both levels' sign-off
runs pass on them: the tile's of run 19 (its inputs did not change) and
the engine's of run 20, with port-register skew of 47.8, 34.0 and 38.1 ps
at SS, TT and FF against 62.5 ps. The views of release 1.0 (``v1.0``)
come from a design with the two faults that run 19 repairs. What stays
open is listed in the README and in ``signoff/pending``.
