10: Tile margins, port balancing and a crowded pin corner
=========================================================

This run rebuilds the tile on a new machine from synthesis, with the
fixes for the four misses of run 09: port skew, the ``read_index`` to
``read_exp`` setup path, FF hold and one slew pin. Every stage ran on 8
threads. The placement is that of run 09 (same netlist and floorplan),
so the stages from the tree on are compared directly.

Changes
-------

* ``flow/balance_ports.tcl`` (``78182d8``) delays each early leaf
  cluster of the port registers by one buffer after the tree, until no
  cluster is more than 24 ps ahead of their mean.
* Setup is repaired with a 40 ps margin after the tree and at global
  route, because the worst path had 96 ps of slack on the placement
  estimate and -41.5 ps at sign-off. Its read-index fanout is a chain
  of BUFx2 cells, each driving ten loads over long wires.
* Global route's ``repair_design`` keeps a 15% slew and capacitance
  margin.
* The ECO stage repairs only a level that misses setup or hold on its
  own extraction, and otherwise only routes again around the markers
  that detailed routing left (``1354ba6``).

Port balancing at the tree, SS estimate:

.. list-table::
   :header-rows: 1

   * - Round
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Clusters delayed
   * - 1
     - 377.9
     - 326.4
     - 410.5
     - 24
   * - 2
     - 385.5
     - 349.2
     - 410.5
     - 24
   * - 3
     - 393.9
     - 374.7
     - 410.5
     - 0

The 820 port registers found by the walk from the ports (clock, reset
and test ports left out) thus end within 19.2 ps below and 16.6 ps
above their mean, against the 62.5 ps that sign-off allows.

First attempt: hold margin 20 ps
--------------------------------

With the hold margin raised from 10 to 20 ps, the tree stage found
10,026 endpoints under it, most of them scan links, and inserted 10,808
hold buffers (2,526 at 10 ps). Global route then read SS setup +17.2 ps
and FF hold +16.2 ps. Detailed routing took 72 minutes and ended its 20
iterations with 22 markers, all within x 215 to 218.4 um and y 78 to
85 um. Timed on its own extraction the routed tile met both corners:

.. code-block:: text

   routed SS: setup WNS 0.8 ps, TNS 0.0 ps, hold WNS 43.5 ps
   routed FF: setup WNS 327.4 ps, TNS 0.0 ps, hold WNS 13.6 ps

``u_bank_port/read_exp[0]`` is still the worst endpoint, now at +0.8 ps
where run 09 read -41.5 ps. No pin exceeded the Liberty slew limit.

The markers lie in the north-east corner of the logic band, bounded by
the macro row above and the cell-free pin strip to the east. That
10 x 16 um spot held 685 BUFx2 (231 input buffers of the east pins and
427 hold buffers), with cells covering the whole of it. The ECO's
marker route dropped the wires of 528 nets on and around the spot and
was still at 230 markers after 8 of its 10 iterations (2,355 after the
first), so it was stopped.

Second attempt: hold margin 10 ps
---------------------------------

Back at 10 ps, the tree stage inserted 2,526 hold buffers, and global
route read SS setup +17.3 ps and FF hold +1.3 ps after repair. The spot
still held 649 BUFx2 (243 input and 390 hold buffers) at 99% cover,
and detailed routing was at 303 markers after 10 iterations and 123
after 12, slower than the first attempt, so it was stopped.

Third attempt: spread buffers
-----------------------------

``4544a63`` padded every buffer in an 8 um bin whose cells covered more
than 70% of it by two sites before global route's hold repair. On the
same tree it padded 2,826 buffers in 19 bins and took the spot to 85%,
and the repaired global route read SS setup +16.7 ps and FF hold
+1.7 ps with no overflow. Detailed routing converged more slowly still:

.. list-table:: Markers after each detailed-routing iteration
   :header-rows: 1

   * - Iteration
     - Hold margin 20 ps
     - Hold margin 10 ps
     - 10 ps, spread buffers
   * - 0
     - 26,084
     - 25,797
     - 29,219
   * - 1
     - 5,557
     - 4,955
     - 6,391
   * - 3
     - 843
     - 693
     - 1,340
   * - 6
     - 279
     - 394
     - 800
   * - 9
     - 148
     - 303
     - 651 (iteration 7, stopped)
   * - 19
     - 22
     - 97 at iteration 17 (second run)
     -

The spreading moved the crowding rather than removing it, so
``464dd0b`` takes it out again. The flow as committed is the second
attempt's. Its route, started again, counted 303 markers at iteration 9
as before, then 271, 174, 142, 135, 123, 111, 82 and 97 in iterations
10 to 17, when this record was written; it had two iterations left.

Cause and next step
-------------------

Run 09's tile, with the same placement, routed clean in 34 minutes.
What this run adds ahead of routing is the tree's 48 balancing
buffers, the setup repair to a 40 ps margin, and the 15% slew margin,
which together bring the utilization at global route to 57% (55.1% at
run 09's sign-off). The east pins' input and hold buffers have no room but the
band's north-east corner, so that corner is where the added demand
tells first. The next step is to give that corner room in the
floorplan (a partial placement blockage, or the pin strip narrowed
above the band) rather than to push cells around after repair.

Not run
-------

* ``signoff run`` on any tile of this run: none reached fill with a
  clean route. The tile's sign-off figures therefore stay those of
  run 09 in ``signoff/pending``.
* Port skew and slew at sign-off on the first attempt's routed tile.
* The top, which needs the routed tile's views.
