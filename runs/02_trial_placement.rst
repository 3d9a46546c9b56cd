Trial placement of the tile and the top level
=============================================

This record covers the first runs of both levels from synthesis to detailed
placement, at the outline of 200 by 148 um per tile and 444 by 338 um for the
die. Every figure comes from placement parasitics at SS (0.63 V, 100 C) with
ideal clocks, and the macros are timed by their typical-only views, so all
timing here is an estimate.

You rebuild both levels with::

   make bank_tile attn_engine THREADS=4

``make attn_engine`` builds the placed tile and its views first, because the
top reads the tile as a hardened block. Reports are in
``build/bank_tile/reports`` and ``build/attn_engine/reports``.

.. image:: img/bank_tile_placed.png

.. image:: img/attn_engine_placed.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bank_tile``
     - ``attn_engine``
   * - Cells after synthesis (plan)
     - 61,840 (25,000)
     - 18,812 (15,000)
   * - Scan flops
     - 11,859 in 4 chains
     - 6,698 in 4 chains, 10 synchronizer flops plain
   * - Placed cells without taps
     - 65,192
     - 23,697
   * - SLVT share of placed cells
     - 8.0%
     - 2.8%
   * - Utilization (cells, taps and macros over the core)
     - 72.6% (limit 60% before freeze, target 53%)
     - 17.9% of the area beside the tiles, sink macros and channels
   * - WNS / TNS at SS after detailed placement
     - -13.8 / -111.2 ps
     - 0 / 0 ps (worst slack +5.5 ps)
   * - Slew, capacitance and fanout violations
     - none
     - one slew violation of 350 ps (limit 320 ps), on a link of the top's own scan chain from the band into the spine
   * - Run time, synthesis to report, 4 threads
     - about 25 minutes, 13 of them in global placement and 6 in repair
     - about 2 minutes for the tile's views, then about 13 minutes

The tile's placed timing is within 5% of the period (62 ps). The tile fails the
floorplan check on utilization:

.. code-block:: text

   info  utilization 72.6% (target 53% at RTL freeze)
   FAIL  utilization 72.6% at most 60% before freeze

At 53% the used area of 21,440 um2 needs a core of about 40,450 um2, for
example 230 by 175 um per tile and a die of about 504 by 392 um, unless the
RTL shrinks. ``value_lanes`` alone has 22,644 cells and 5,248 accumulator
flops.

Critical paths
--------------

The worst tile paths are single-cycle structures in the RTL:

* ``u_bank_port/read_index_reg`` to ``u_bank_port/read_exp_reg``: a 128-entry
  read of the block-exponent registers, with its index decode fanned out to
  128 entries, in one cycle.
* ``u_compute/u_softmax/u_logit/normalize_shift_2_reg`` to ``logit_3_reg``:
  normalization, rounding and exponent adjustment of the FP32 logit in one
  cycle.
* ``u_compute/u_result_drain/magnitude_2_reg`` to ``significand_3_reg``: the
  leading-one search over 41 bits maps to a chain of seven OA211 cells,
  followed by a 41-bit shift.

At the top, the worst functional path runs from the port ``res_ready``
(550 ps budget) through ``u_result_gather`` into the step counter of
``u_reg_core``, with 5.5 ps of slack.

Decisions
---------

Scan enable held low in the functional mode
   With scan enable free, the tile's own scan-enable tree took 582 ps of its
   625 ps budget, and the top then missed the tiles' ``scan_en`` pins by up to
   312 ps. Both functional constraint sets now hold ``scan_en`` at 0, since
   mission mode never shifts, and the shift mode holds it at 1. Hold on the
   shift paths must therefore be repaired with the shift constraints after the
   clock tree.

Placer's trial buffers dropped
   Timing-driven global placement kept its trial buffering, which strung the
   6,700 scan-enable loads of the top on one chain of buffers 2.2 ns long. The
   placer now keeps none of them, and the repair after placement builds
   high-fanout nets as trees under a fanout limit of 24.

Slew limit at block pins
   A top port drove the 400 um wire to a tile's ``scan_in`` pin unbuffered,
   with 1.6 ns of slew, because a block pin has no slew limit of its own. The
   repair now limits slew to 250 ps at every pin and splits wires longer than
   150 um.

Test pins of the tile next to the crossbar group
   With the tile's reset and test pins at the north end of the east edge, the
   mirrored southern tiles had them 265 um from the top's test pins, and
   ``scan_in`` missed by 25 ps. Just north of the crossbar group the longest run
   is 210 um, and these paths had 65 ps of slack, 122 ps with the repeaters
   below.

Repeaters at the north end of the spine
   The repair buffers each net along its straight line, and between the band
   and a tile's pins that line crosses another tile, where no cell can stand.
   17 scan nets kept a 260 um segment there, with up to 468 ps of slew. The
   repair now first puts a repeater in the middle of the spine, just below the
   band, on every net between a cell in the band and a tile's pin (70 nets).

Scan-enable tree built with the case lifted
   With ``scan_en`` held constant, the repair left its 11,900 loads in the tile
   on one unbuffered net (99 ns of slew). The repair now lifts that case while
   it builds electrical trees and restores it for setup repair.

Floorplan check
---------------

``make floorplan-check`` holds both placed levels to the floorplan;
``make floorplan-check-fault`` runs it on the tile with one bank macro turned
and moved, which must fail:

.. code-block:: text

   inject: u_bank_port/gen_macro\[0\].u_ram/u_macro turned to R0 and moved 20 um east and 20 um south
   FAIL  macro row flush with the north edge (tops 127.984 to 147.984 um)
   FAIL  macro row flush with the west edge (20.000 um)
   FAIL  pair 0: u_bank_port/gen_macro\[0\].u_ram/u_macro R0, u_bank_port/gen_macro\[1\].u_ram/u_macro R0, MY beside R0
   FAIL  pair 0: pin channel -12.00 um
   FAIL  utilization 72.6% at most 60% before freeze
   FAIL  no row within 1.0 um of a macro (319 found)
   FAIL  no cell within 1.0 um of a macro (2535 found)
   floorplan check: FAIL (7 failed)

Not yet done
------------

The clock tree, hold repair (the fakeram inputs need about 50 ps), routing and
the IR-drop analysis of both grids are later stages. The tile's views for the
top are written from its placed database with the functional constraints, and
the top's shift mode reads the same views, so only flat timing covers the
tiles' shift paths exactly.
