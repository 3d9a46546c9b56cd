First clock tree and global route of the tile
=============================================

This run took the placed tile of ``02_trial_placement`` (200 by 148 um,
72% utilization) through the clock tree and into global routing, with the
stage scripts ``flow/cts.tcl``, ``flow/global_route.tcl`` and
``flow/detail_route.tcl`` driven by ``flow/backend.mk``. It did not reach a
routed database, so no sign-off run was made. You repeat it with::

   make -f Makefile -f flow/backend.mk build/bank_tile/5_1_global_route.odb THREADS=8

The clock tree is built from LVT buffers with clock wires modelled on M5.
The ten macro clock pins are taken off before the tree is built and hung
on the nearest leaf buffer of the register tree afterwards. After the tree
the SDC is read again with ``clock_tree_built`` set, and setup and hold are
repaired at SS and FF together.

.. list-table:: Figures in ps
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold
     - Other
   * - placed (input)
     - -13.8 / -111
     - +11.7
     - +425
     - -14.4
     - 72% utilization
   * - tree built, before repair
     - -111.5 / -4,448
     - -65.7
     - +414
     - -64.5
     - 75%
   * - ``4_1_cts.odb`` after repair
     - +1.6 / 0
     - +19.2
     - +385.6
     - -2.8
     - 78%, 12,547 hold buffers
   * - global route, layer adjustment 0.25
     - -606.8 / -16,968
     - -34.4
     - +103.7
     - -68.6
     - overflow 9,502 (M4 4,272, M6 3,543)
   * - global route, layer adjustment 0.05
     - -564.9 / -11,337
     - -13.0
     - +143.7
     - -45.5
     - overflow 1,376 (M4 416, M6 784)

A detailed route on the second global route had about 20,200 violations
at 90% of its first pass after 24 minutes and was stopped. The committed
``detail_route.tcl`` first stopped at once with DRT-0509, because
``-bottom_routing_layer`` is no longer accepted; it now calls
``set_routing_layers``.

Diagnosis
---------

The overflow sits over bank macros 4 to 7 and the score buffer
(x 100 to 175 um, y 100 to 148 um). Above the macros only M5 and M6 are
free, and M6 also carries the supply straps, so the nets between the
macros' west-edge pins and the logic band cannot leave the macro row. The
setup loss after global routing follows from the detours: the worst path
is ``u_bank_port/read_index`` into the select over the 128 block-exponent
registers, with 250 to 300 ps of slew on detoured nets.

The tree needed 12,547 hold buffers, most of them on scan paths between
neighbouring chain flops on different clock-gate branches, and the 40
clock gates' clock pins arrive about 200 ps before the flops (157 ps
against 330 to 400 ps), which costs paths into the gate enables.

Next run
--------

* Fix the outline at RTL freeze for 53% utilization (about 230 by 175 um),
  which also widens the macro pin channels, and keep M6 straps off the
  macro row except where the macros' supply needs them.
* Pipeline the block-exponent read (``bank_port``), the logit
  normalization and the result drain's leading-one detect, which the
  placement record names as the tightest paths.
* Order the scan chains by clock-gate branch, to cut the hold buffers.
* Then detailed routing, ``flow/finish.tcl`` and ``flow/stream_gds.py``
  (neither has run yet), and the complete sign-off run of the tile.
