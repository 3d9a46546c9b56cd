14: Static IR model of the top
==============================

The routed top is the one of run 13 (``672c6f0``, tile of ``708f520``),
unchanged. Only the project's own IR model of the top changed.

Cause
-----

In run 13 the stand-in (``make ir-top``) read 2.69% (VDD) in the spine,
at ``delaybuf_17_clk`` (258.88, 320.49). Sign-off's own voltage file has
the same terminal at 0.692270 V, a drop of 7.7 mV (1.1%), where the
stand-in had 0.681139 V. The average drop differed by the same factor
(2.26 mV against 4.39 mV), also in the band, far from any tile. So the
gap was not the tiles' model.

The stand-in was run again on the same layout, one difference to
sign-off's model at a time, with the tile's straps left whole, as
sign-off reads them:

.. list-table::
   :header-rows: 1

   * - Liberty and SDC read
     - Layer resistances
     - Tile straps
     - VDD worst
     - VSS worst
   * - none
     - sheet and cut figures set on the technology
     - whole
     - 2.043% at ``u_tile3``
     - 2.075% at ``u_tile3``
   * - TT Liberty and the func SDC
     - sheet and cut figures set on the technology
     - whole
     - 2.536% at ``delaybuf_17_clk``
     - 2.594% at the sink memory
   * - TT Liberty, no SDC
     - sheet and cut figures set on the technology
     - whole
     - 97.480% at ``hold16185``
     - 73.150% at ``hold18497``
   * - TT Liberty and the func SDC
     - platform's ``set_layer_rc`` (run 13's script)
     - whole
     - 2.897% at ``delaybuf_17_clk``
     - 3.075% at the sink memory
   * - TT Liberty and the func SDC
     - platform's ``set_layer_rc`` (run 13's script)
     - 5.4 um pieces
     - 2.694% (run 13's figure)
     - 2.273%
   * - none
     - sheet and cut figures set on the technology
     - 5.4 um pieces
     - 1.021% at ``wire14987``
     - 1.345% at the sink memory

The first row is the committed script with ``WHOLE_STRAPS=1``, and it
gives sign-off's figures (2.043% against 2.0443% for VDD, and 2.075%
against 2.0761% for VSS, at the same points in ``u_tile3``). With the TT
Liberty loaded, the drop followed the SDC although every instance's
power was set by ``psm::set_inst_power`` and the reported total stayed
317.2 mW, so the solver's own power estimate was taking part. The
platform's ``set_layer_rc`` figures, though equal per square to those
set on the technology, read another 0.36 points. Run 13's spine figure
and its conclusion that the spine's grid misses 1.5% both came from
these two departures.

Fix
---

``scripts/ir_top.tcl`` reads no Liberty and no SDC. It sets each routing
layer's sheet resistance (the RC table's ohms per um times the minimum
width, with M7's figure for M8 and M9) and each cut's resistance on the
technology, where the solver reads them:

.. code-block:: text

   ir_top: resistances (ohm per square, ohm per cut) M1 1.268 M2 0.8322 M3 0.6539 M4 0.4874 M5 0.4632
           M6 0.3796 M7 0.401 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 M8 0.401 M9 0.401 V9 6.3

Result
------

``make ir-top`` on the routed top passes:

.. code-block:: text

   VDD  worst drop 7.15 mV (1.021%, limit 1.5%) at wire14987 (235.0620, 172.5300) over 824820 points: pass
   VSS  worst drop 9.42 mV (1.345%, limit 1.5%) at u_sink_store/u_ram_high/u_macro (268.9200, 20.7840) over 824820 points: pass
   Result: PASS

The worst tile node reads 3.38 mV (VDD) and 3.13 mV (VSS), at a strap
piece of ``u_tile3``. The spine reads 2 to 7 mV along its length, and
the band 2 to 3 mV. The sink memory at the south end of the spine has
the least margin (VSS 0.155 points). ``make ir-top-fault`` (each net fed
from its first bump) fails at 71.873%, as it must.

Sign-off's ``ir`` was run again on the same layout
(``signoff run --only ir``, 450 s) and reads 2.0443% (VDD) and 2.0761%
(VSS) at the tiles' strap midpoints, as before, so its pending row keeps
its 'tool:' reason with the stand-in's new figures.

Tile ECO stage
--------------

The tile's ECO stage had been rerun with the ECO script of ``d08e6ea``
(09:40 to 10:54 on 2026-12-23). Its database is byte for byte the one
that the tile's final stage was built from: the final stage's content
stamp, written before the rerun, still matches the current
``5_3_eco.odb`` (SHA-256 ``c2b47882...``). So ``make`` rebuilds the signed-off
tile as it stands, and nothing downstream reruns.

Clean rebuild
-------------

A fresh clone of ``eb53dfd`` with an empty build folder ran
``make bank_tile-gds THREADS=8`` in 123 minutes (detailed route 45, ECO
51). Every stage's database, from ``2_1_floorplan.odb`` to
``6_final.odb``, and ``1_synth.v`` and ``6_final.def`` are byte for byte
those of the signed-off tile. The GDS differs only in the dates of its
library and cell headers.

The same clone then built the top (``make bank_tile-abstract
attn_engine-gds THREADS=8``, 78 minutes). The tile's views and the top's
databases up to ``3_3_resize.odb`` are equal to those of run 13, but the
top is not exactly repeatable: ``optimize_mirroring`` in its detailed
placement mirrored 8,282 cells where run 13's had mirrored 8,284, from an
identical input. The tree stage's database came out equal again, and the
difference returned in the tree stage's own placement (10,804 against
10,802). From there the rebuilt top follows its own course:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 13
     - Clean rebuild
   * - Global route, repaired, SS setup / FF hold
     - -4.2 / +5.7 ps
     - +10.0 / +1.9 ps
   * - Detailed route markers
     - 0
     - 2
   * - ECO (full reroute) markers
     - 0
     - 0
   * - ECO extraction, SS setup / FF hold
     - +42.5 / +6.0 ps
     - +42.0 / +4.2 ps

Hand-off views
--------------

``make handoff`` (``flow/handoff.mk``) now writes the views that the chip
needs into ``build/handoff``: 30 files from the routed top of this run
and the signed-off tile, listed in ``doc/integration.rst``. The top's LEF
gives its M9 straps as supply pins (12 for VDD, 13 for VSS), since the
bumps land there. Its Liberty views were written one corner a session
(mean port-register insertion 606.2 ps SS, 467.2 ps TT, 388.4 ps FF).
The full netlist links in OpenSTA (322,019 instances) and takes the
written func SDC (2 clocks).

Sign-off was run on the rebuilt top in the clone, with the signed-off
tile's run linked in as ``build/signoff/bank_tile``. Its ``ir`` item
passed at 0.92%, but that figure is void: the solver's total power was
19.6 mW, because each tile was counted at 0 W (``u_tile0`` 0.0 in the
IR script, where the top of run 13 had 74.39 mW). The rebuilt tile's
GDS differs from the signed-off one in its header dates, so the tool did
not take the tile run's power, and it said so only in a note of the
power item. The run ended as follows:

.. code-block:: text

   fail bank_tile: no run of its own has judged this GDS; see 'signoff help levels'
   fail power_mw: 19.642, recorded as 317.19 (within 6.34)
   SIGNOFF FAIL attn_engine (not signed off): 27 passed; failed: levels, record

Both failures come from the tile's GDS dates. Every other check passed
on the rebuilt top, DRC and LVS among them, with setup +42.0 ps and hold
+1.1 ps. The GDS writer's dates are the next change to make the rebuild
exact, and that change needs both levels' sign-off to run again.

What stays open
---------------

* Sign-off's ``ir`` on the top (a 'tool:' row). The stand-in passes.
* The stand-in keeps the solver's one node for each tile, so a tile's
  strap pieces are tied without resistance. The tile's own run covers
  its mesh (0.289% against 0.5%).
* Why the solver's drop follows the SDC once Liberty is loaded was not
  traced further than the table above.
* Boundary skew (R11) and cell counts, as in run 13.
* The top's detailed placement is not repeatable from run to run
  (``optimize_mirroring``), so a clean ``make`` gives a top that differs
  slightly from the one whose figures the README gives.
