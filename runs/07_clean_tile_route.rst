Clean tile route and a balanced top tree
========================================

This run takes the tile from synthesis to GDS with the free pin strip of
``bbf5fc4``, register names kept through synthesis (``528efac``) and the
router left to converge, and builds the top's clock tree again with a
balancing step against the tile's port registers. The tile was built
with the flow of ``167157b`` to detailed routing (the stage stamps equal
those of later commits, whose flow changes touch only the top and the
tile's ECO), then with ``aeb7023`` from the ECO on. The top's tree was
tried on a scratch top placed against the previous run's routed tile
views, so its figures below are not those of a top that ``make`` builds.

Tile pin edge
-------------

A route of the previous netlist with the strip, stopped after iteration
7 to free the machine for the run below, already showed the effect of
the strip:

.. list-table:: Router markers after each iteration, ``bank_tile``
   :header-rows: 1

   * - Iteration
     - ``06_first_signoff`` (cells up to the edge)
     - previous netlist with the strip
     - this run
   * - 0
     - 30,798
     - 27,443
     - 26,289 (31 minutes)
   * - 1
     - 10,103
     - 4,881
     - 4,540 (35 minutes)
   * - 2
     - 9,918 (last)
     - 4,381
     - 3,299 (20 minutes)
   * - 3
     -
     - 763
     - 444 (9 minutes)
   * - 4
     -
     - 602
     - 172
   * - 5
     -
     - 440
     - 69
   * - 6
     -
     - 352
     - 30
   * - 7
     -
     - 211 (stopped)
     - 10
   * - 8
     -
     -
     - 10
   * - 9
     -
     -
     - 0

The stage took 122 minutes on 8 threads, with a peak of 26.8 GB. The
router now runs up to 20 iterations (``ROUTE_END_ITERATION = 19``); from
iteration 3 on it reworks only the regions with markers, so a clean
level ends early.

The routed tile, extracted, in the flow's own timing (which leaves scan
enable free, so that its hold includes shift paths at the functional
period): SS setup +60.3 ps with no failing endpoint, hold -60.9 ps at SS
and -43.4 ps at FF over 1,575 endpoints.

.. image:: img/bank_tile_routed.png

The routed tile (6_final of this run).

ECO on the clean routes
-----------------------

The ECO stage's hold repair on the extracted routes took hold from
-60.9 to -59.8 ps at SS (total -11,574 to -1,287 ps) with 1,039 new
cells, and setup repair found nothing to do. The stage then reported
that no wire of a changed net needed dropping, and the router counted
1,235,442 markers at 40% of its iteration 0 and passed 31 GB, so it was
stopped after 40 minutes. With 1,039 insertions some routed nets must
have changed, so either the script's comparison of each net's pins
missed them or the incremental global route had already taken their
wires. Which of the two is not known yet, and it is the next thing to
mend. The tile went to fill with ``ECO_REPAIR = 0``, as in the
previous run.

Register names
--------------

The tile's ``rtl`` check had failed on 810 registers. Yosys merged the
lanes of arrays written at once (the value lanes' accumulators, terms and
products, the score lanes' products and group sums) into wide words, and
moved the register behind the softmax's rescale table into a ROM, so the
flops carried names that the comparison could not pair. Synthesis now
runs ``proc -norom``, ``memory_collect`` and ``memory_map`` before the
generic mapping, which keeps one register per array element. The
reciprocal's divisor kept a leading bit that every start loads with 1 and
that synthesis replaced by a constant; the RTL now stores the 23 lower
bits and adds the one in the subtraction. On the synthesised tile the
check then proved all 11,834 registers in 132 s, and the netlist had 279
fewer cells (61,570, -0.42% area). Both are RTL-level changes after the
freeze, each with the failing check as its reason.

Gate-level runs of the top
--------------------------

The top's gate-level runs stopped at 1 ns on the score store's overlap
assertion: with the tile's registered reset, the top's reset synchroniser
and the tile's reset register all starting at random or at one, the
tile's ``rst`` can stay low for up to four edges before the bench's reset
reaches it. The assertion now also waits for a two-state flag that the
first reset sets, which starts at 0 in every simulator and which
synthesis removes (the tile netlist was byte-identical). The top's
``gatesim`` then passed 22 of 22 items on the previous run's netlists.
``tests/unit/score_overlap`` shows the assertion silent from every start
and firing on every injected overlap.

Balanced top tree
-----------------

The routed tile of the previous run has a mean clock insertion of 219 ps
at its 820 port registers (``bank_tile_SS.insertion``, written with its
slow view). The top builds its tree in ``4_0_tree`` and balances it in
``4_1_cts``: each round delays every leaf cluster that arrives more than
18 ps before the target, and each tile clock pin whose port registers
come early, by one ``BUFx4``. The target is the 90th percentile of the
arrivals at the 1,825 registers that meet a tile's pins.

.. list-table:: Scratch top, placed against the previous routed tile's views
   :header-rows: 1

   * - Step
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - after the tree and balancing (622 buffers, 6 rounds)
     - -230.9
     - -114.1
     - -104.1
   * - after repair
     - +1.4
     - +21.2
     - +8.1
   * - global route, repaired
     - -12.9
     - +21.9
     - -10.8

The target was 589 ps, the tile pins ended at 355 to 375 ps against 371
ps wanted, and 35 of 878 leaf clusters stayed more than 10 ps late. The
previous run's hold repair on this tree did not end within an hour; here
it ended in the stage. Global routing had no overflow. The spine
repeaters now survive setup repair (no unbuffering at a level with
hardened blocks), and the global-route repair lifts scan enable's case
analysis as the placement stage does.

Two attempts failed on the way and stay in the flow's comments: a
two-corner session returns two library cells for one name (``STA-0116``),
and a leaf driver resized with ``replace_cell`` left the parasitic
estimate stale, so that the next inserted buffer stopped with
``EST-0104``. Balancing therefore only inserts buffers.

Sign-off of the tile, partial
-----------------------------

``make signoff-tile THREADS=4`` ran on this tile's GDS and database. It
had not finished when this record was written, so it is not recorded in
``signoff.csv``. The checks that had finished, after 39 minutes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on this tile
     - On the tile of ``06_first_signoff``
   * - rtl
     - every register proved (only the stale pending row failed)
     - 810 registers differ
   * - structure, macros
     - pass (stale pending rows)
     - two drivers on each ``scan_out``; macros 0.018 um outside
   * - routing, lvs
     - pass (stale pending rows)
     - 9,918 markers; 358 shorts
   * - electrical
     - pass (stale pending row)
     - 2 pins over the slew limit
   * - slack
     - func SS setup -54.1 ps over 9 endpoints (``u_bank_port``
       ``read_index`` to ``read_exp``); FF hold -0.1 ps at one endpoint
     - -20.4 ps over 8; -2.5 ps at one
   * - lock, design, size, placement, grid, crossings, equiv,
       parasitics, corners, coverage, bench
     - pass
     - pass

Not finished by then: drc, ir, power, gatesim, mutants, clocks,
sdc, constrained, exceptions and the project checks. The flow's
extracted timing showed +60.3 ps of setup where sign-off shows -54.1 ps;
that gap (sign-off's 5% OCV and its own extraction) has to be closed in
the flow's margins or by the ECO.

The top, built again against this tile's views (insertion 213.0 ps),
had passed its tree and balancing when this record was written: 628 balancing
buffers, the tile pins at 326 to 339 ps against 344 ps wanted, 36 of 878
leaf clusters more than 10 ps late, and after repair SS setup +2.1 ps,
SS hold +21.4 ps and FF hold +7.1 ps. Its global route had no overflow,
and after repair on it SS setup was -3.4 ps and FF hold -2.7 ps; detailed
routing had not started.
