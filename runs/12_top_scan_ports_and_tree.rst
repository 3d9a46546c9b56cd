12: Top scan ports, a repaired top tree, and the routed top
==========================================================

This run takes the top from its pins to GDS against the signed-off tile
of run 11 (its views and GDS unchanged), after two fixes that global
route showed were needed. Every stage ran on 8 threads.

Scan ports
----------

Run 11's top missed setup by 75.9 ps at global route, and the worst
paths were scan paths in the functional mode:

.. code-block:: text

   scan_in[16] -> u_sink_store/read_data[117]_reg/SI   -75.9 ps  (465 ps of wire buffers)
   scan_in[11] -> u_tile2/scan_in[3]                   -71.6 ps
   scan_in[15] -> u_tile3/scan_in[3]                   -53.9 ps

Every scan port stood on the west edge of the north band (y 360.8 to
370 um). The southern tiles' scan pins are at x 233 and 277 um, y 124 um,
about 470 um of wire away, and the locked limits give the outside
625 ps of the 1,250 ps period in the functional mode. The tile's own
port budget takes the other half, so the top's wire had no room. The
top's chain 16 also began at ``u_sink_store``, 300 um from its pin,
because chains are bands of the placement from south to north and the
first flop of a band is its westernmost.

* ``ee735d0``: the tiles' chains (``scan_in[15:0]``, ``scan_out[15:0]``)
  have their pins on the south edge in the spine (x 234 to 259.5 um, M3),
  below the tiles' scan pins. The top's chains take their first and last
  flops from beside their pins (``SCAN_PORT_ENDS``, top only), and the
  hops into their bands are register to register. The tile's stitching
  with the changed script was rerun and is byte for byte the same
  database as before, so the tile of run 11 stands.
* ``8797830``: the floorplan check wanted both sink macros stacked at the
  spine's south end, which the floorplan has not done since ``c7c55b3``,
  so the check had failed on every top since. It now wants the lower one
  at the south end and neither beside a tile pin, and a new fault
  (``--inject stacked-sink``) makes it fail with 171 pins covered. The
  check passes on this run's top, with the new pin sides.

Top tree
--------

With the pins moved, global route read SS setup +3.8 ps and FF hold
-4.7 ps. The port-register window, measured on the same global route
against the mean of all 6,623 registers (716.0 ps at SS), still held
18 registers outside 62.5 ps, 17 of them in ``u_reg_core`` at up to
+143.2 ps:

.. code-block:: text

   clkbuf_4_4_0_clk_regs -> clock_balance_1715019 -> clock_balance_23515237 (58 ps)
     -> clkbuf_5_9_0_clk_regs (x 146 um) -> 120 um wire, 309 ps slew
     -> clkbuf_leaf_0..5, 438 (x 17 to 31 um) -> u_reg_core/steps[*], scale[*]

``clkbuf_5_9_0_clk_regs`` drives one register (``u_reg_core/clear_command_reg``)
beside seven leaf buffers. ``flow/balance_clock.tcl`` keys each leaf
cluster by the driver of its registers' clock pins, found that one
register early, and put two buffers ahead of the driver, which delayed
all seven leaves and their 60 registers.

* ``5d9b699``: a cluster whose driver also feeds buffers, gates or
  blocks is delayed by a buffer on its registers alone. A new step,
  ``flow/clock_repeaters.tcl``, gives each clock net longer than 80 um
  a repeater halfway to its far loads, unless that point lies over a
  tile (7 repeaters on this top). The top's ECO now repairs, and routes
  again in full on its guides.

.. list-table:: Top tree and global route, SS global-route estimate
   :header-rows: 1

   * - Figure
     - Run 11 (``1040a01``)
     - ``ee735d0``
     - ``5d9b699``
   * - Hold buffers at the tree
     - 4,966
     - 3,968
     - 3,738
   * - Overflow
     - 0
     - 0
     - 0
   * - SS setup after repair (ps)
     - -75.9
     - +3.8
     - +15.8
   * - FF hold after repair (ps)
     - -15.6
     - -4.7
     - +0.9
   * - Port registers against the mean (ps)
     - not measured
     - -37.6 to +143.2 (18 outside)
     - -51.6 to +41.8 (none outside)

The port-register figures come from a diagnostic session on each global
route database, outside the flow: the registers that ``flow/boundary.tcl``
walks from every signal port except the clocks, resets and test enables,
against the mean SS clock arrival of all core-clock registers. Sign-off's
own figure is below.

The top of ``ee735d0`` was routed in detail: 25 minutes, clean after 8
iterations. From its own extraction it read SS setup -30.9 ps and FF
hold -20.5 ps. Its ECO repaired with 4 resized cells and 313 hold
buffers, and its reroute of the changed nets stopped on DRT-1231 at a
pin of an untouched flop twice (``u_query_intake/gen_value[8].exponent3[2]_reg/SE``,
then ``u_result_gather/buffer[1918]_reg/D``). It was stopped in its
third attempt for the top of ``5d9b699``.

Routed top and sign-off
-----------------------

The top of ``5d9b699`` routed in detail in 21 minutes and kept two
markers through all 20 iterations, one short on M6 at x 233.14 to
233.28 um, y 156.74 um: ``net14439`` (the wire from ``scan_in[0]`` up
the spine to ``u_tile0``) ran on the first M7 track inside ``u_tile2``'s
east edge (x 233.168 um) and dropped a via to M6 there, onto the tile's
M6 VDD strap. The ECO's full reroute made the same short.

* ``d08e6ea``: before its reroute the ECO obstructs M7 in a 0.3 um strip
  inside each tile's east and west edges. The reroute (23 minutes)
  ended with 0 markers.

.. list-table:: Top of ``d08e6ea``, flow's own extraction
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - FF hold (ps)
     - Markers
   * - detailed route
     - +41.4
     - -13.8
     - 2
   * - ECO (354 changed cells, full reroute)
     - +39.2
     - -2.1
     - 0

``signoff run signoff/attn_engine.toml --record`` on that top (8 jobs,
about 42 minutes, run alone) ended:

.. code-block:: text

   OPEN  slack   fail hold/func/FF: -0.002083 ns (at least 0), u_step_control/sink_count[0]_reg/QN
                 to u_append_path/sink_exp_token[0]_reg/D; 2 of 16067 endpoints miss
   FAIL  ir      fail drop/VDD: 2.0441 % (at most 1.5), 14.3 mV at u_tile3 (483.51, 119.644)
                 fail drop/VSS: 2.0761 % (at most 1.5), 14.5 mV at u_tile3 (483.636, 119.779)
   clocks        port_skew/func/SS/clk 0.042142 ns (at most 0.0625); 0 of 846 port registers over
   SIGNOFF FAIL attn_engine (not signed off): 18 passed; failed: gatesim, structure, macros,
   routing, ir, drc, lvs, clocks, electrical, levels, record; open: slack

Of the failed checks, every one but ``ir`` failed only on a pending row
that no longer matched a miss (``nothing fails under the pending row``):
structure, macros, gate-level simulation (25 items, synthesized and
final netlists), routing, DRC, LVS, clocks (port skew 42.1 ps at SS,
clock-pin slew 43.8 ps at TT against 60), electrical, levels and record
all passed their own items. Those rows are removed. Setup is +39.2 ps.

What stays open
---------------

* Hold at FF: -2.1 ps on 2 endpoints in both modes. The ECO repaired
  hold to +3.1 ps before its full reroute, and the reroute took 5 ps.
* Static IR: 2.04% (VDD) and 2.08% (VSS) against the top's 1.5%, worst
  over ``u_tile3``. Run 06's top read 1.30%; the cause is not yet
  diagnosed.
* The DRC deck ran on 416 of the die's 2,080 windows, as sign-off draws
  them; the rest were not checked.
* Flat timing, boundary skew (R11) and the design targets were started
  on this top after sign-off; see the README for what finished.
* Moving the top's M7 keep-out from the ECO to detailed routing would
  save the ECO's reroute the work, but it changes the detailed-routing
  stage, so it was left for a later run. The ECO script changed, so
  ``make`` will rerun the tile's ECO stage (46 minutes) once; the
  keep-out loop finds no hardened block in the tile.

After sign-off
--------------

``scripts/flat_timing.tcl`` stopped after its first report on every
corner (``invalid command name "sta::redirect_file_append_end"``), so
it had not reached the boundary skew. The call now closes the
redirection with ``sta::redirect_file_end``, as its other call does.
With that, flat timing of both levels (each tile with its own SPEF) on
this top read:

.. list-table:: Flat timing, func mode
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Boundary skew, worst (ps)
   * - SS
     - +11.3
     - +10.5
     - 101.2 (into ``u_tile2``), limit 20
   * - FF
     - +254.5
     - -11.8 (54 endpoints)
     - 39.0 (into ``u_tile1``), limit 20

In the shift mode the same run read setup +654.2 ps and hold +10.5 ps at
SS, and setup +948.6 ps and hold -11.8 ps (the same 54 endpoints) at FF.
``make scan-shift`` passed on both levels (4 chains in the tile, 20 in
the top, longest 2,959 flops), and ``make targets`` ended OPEN with
the three cell-count rows only.
