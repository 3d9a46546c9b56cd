09: Tile with the denser macro grid, and the ECO's router
==========================================================

This run builds the tile again from synthesis with the flow of
``c7c55b3``: M5 straps at 2.7 um over the memories, and routed timing
from a SPEF of its own extraction. Nothing else changed since run 07,
but the new grid moves every placement after it, so the tile was
placed, clocked and routed afresh on 8 threads.

Route and sign-off
------------------

Detailed routing ended with no marker after 34 minutes (27.0 GB peak),
against 122 minutes for run 07. The ECO stage's own extraction read SS
setup -41.5 ps (TNS -109.6 ps) and FF hold -2.1 ps. The tile went to
fill with ``ECO_REPAIR = 0``, and ``signoff run signoff/bank_tile.toml``
on its GDS ended ``SIGNOFF FAIL`` with 24 checks passed. It ran without
``--record``, so ``signoff.csv`` still holds run 07's tile.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 07's tile
     - This tile
   * - ir
     - 0.508% (VDD)
     - 0.290% (2.03 mV), passes; its pending row is removed
   * - slack, func SS setup
     - -54.1 ps over 9 endpoints
     - -41.5 ps over 8 endpoints (``read_index`` to ``read_exp``)
   * - slack, FF hold
     - -0.1 ps at one endpoint
     - -2.1 ps at one endpoint (``u_value_lanes`` ``align_1`` to
       ``align_2``)
   * - clocks, port skew at SS
     - pass
     - 67.1 ps against 62.5 ps, 99 of 827 port registers over
   * - electrical, slew at SS
     - pass
     - one pin at 325 ps against 320 ps (``u_bank_port/_10588_/A2``)
   * - drc, lvs, routing, gatesim, mutants, rtl, equiv, and the rest
     - pass
     - pass (mutants 86.7% of all, 90.0% of control; coverage 97.1%
       of lines, 95.4% of branches)

Cell area is 10,778 um2 with 72,571 placed cells, and power at the
workload is 74.3 mW.

ECO
---

The same tile went through the ECO with ``ECO_REPAIR = 1`` in a make
run of its own. Setup sizing cleared the 8 endpoints with 15 resized
cells and 4 pin swaps, and hold repair added 103 cells. The stage then
dropped the wires of 1,942 nets on the 647 changed cells and their
neighbours, leaving 2,210 nets to route.

.. list-table:: ECO router, 8 threads, 29.2 GB peak
   :header-rows: 1

   * - Attempt, iteration
     - Markers
     - Time
   * - 1, iteration 0
     - 6,095
     - 9.5 minutes
   * - 1, iteration 1
     - 381, then DRT-1231 at one pin
     - 9 minutes
   * - 2, iterations 0 to 3
     - 26,561, 4,665, 3,701, 579
     - 42 minutes
   * - 2, iterations 4 to 9
     - 419 down to 381 (stalled)
     - 3 minutes

The first attempt converged as the tile's own route did, until DRT-1231
named ``u_compute/u_value_lanes/gen_group[3].accumulator[0][3]_reg/D``.
The likely cause is that the stopped router had not written its work
back, so the second attempt began again from the 2,210 unrouted nets,
on the guides of the incremental global route that the script ran again
between attempts, and its first iteration counted 26,561 markers. It stalled at 381 after the
iteration limit. Timed on its extraction, the result read SS setup
-12.6 ps and FF hold +8.6 ps, but with markers it is not a layout, so
the flow stays at ``ECO_REPAIR = 0``. The next try drops the pins'
nets without the second global route, and keeps the first attempt's
neighbour set.

Not run
-------

* ``signoff run`` on the ECO's result, which has router markers.
* The top against this tile's views. Its build had written the tile's
  LEF and Liberty when this record was written, and had not reached
  placement.
* Flat timing and scan shift on this tile.
