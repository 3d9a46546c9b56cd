First routed levels, GDS and sign-off runs
==========================================

This run takes the routes of ``05_first_full_pass`` to GDS and runs the
sign-off tool on both levels, then flat timing across them. It used the
flow of commit ``6089eec`` (detailed routing stopped after iteration 2,
fillers of every threshold voltage, no ECO repair), started from the
tile's and the top's global routes of ``05_first_full_pass``:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed, tree and global route
     - Detailed routing, fill and GDS
     - Sign-off
   * - ``bank_tile``
     - freeze outline, ``05_first_full_pass``
     - 8 threads; views for the top from the routed tile, one session a corner
     - ``signoff run signoff/bank_tile.toml`` (configuration of ``f7ec629``)
   * - ``attn_engine``
     - against the tile's clock-tree views (``ABSTRACT_STAGE=4_1_cts``), ``05_first_full_pass``
     - 4 threads; ``flow/stream_gds.py`` run by hand as the make rule runs it, merging the routed tile's GDS
     - ``signoff run signoff/attn_engine.toml`` with the routed tile's views (configuration of ``f7ec629``); ``--only ir,crossings`` again with that of ``ce889a8``

The top was not placed again against the routed tile's views in this
run, so it is not the top that ``make`` builds: its tile LEF differs from
the routed tile's in the implant obstructions (sign-off ``macros:
lef/bank_tile``), and its tree was balanced against the clock-tree view's
insertion delay. The changes of ``bbf5fc4`` (free strip at the tile's pin
edge, macros inside the outline, scan_out drivers) and the sign-off
configuration of ``ce889a8`` came from this run's reports and were not in
its layouts.

The tile's part repeats on ``6089eec`` with::

   make bank_tile-gds bank_tile-abstract THREADS=8
   make signoff-tile THREADS=4

and ``make signoff`` builds the top against the routed tile's views
instead.

.. image:: img/bank_tile_routed.png

The routed tile (6_final), supply straps left out.

.. image:: img/attn_engine_routed.png

The routed top (6_final): the four tiles as their abstracts, the spine
and the north band with the top's cells and wires, the sink macros at
the spine's south end.

Detailed routing
----------------

.. list-table:: Router markers after each iteration
   :header-rows: 1

   * - Iteration
     - ``bank_tile`` (8 threads, peak 27.6 GB)
     - ``attn_engine`` (4 threads, peak 16.2 GB)
   * - 0
     - 30,798 (36 minutes)
     - 13,222 (41 minutes)
   * - 1
     - 10,103 (34 minutes)
     - 3,600 (39 minutes)
   * - 2
     - 9,918 (20 minutes)
     - 2,823 (15 minutes)
   * - whole stage
     - 90 minutes
     - 95 minutes

The tile's markers, binned over the tile (12 columns of 19.4 um, 9 rows
of 19.35 um, north at the top; from ``5_2_route_drc.rpt``)::

       0     0     0     0     0     0     0     0     0     0     0     0
       1     0     0     0     0     0     0     0     0     0     0     0
       0     0     0     1     0     0     0     0     0     0     0     0
       2     0     0     0     0     0     0     0     0     0     0     0
       0     8    16    63   174    79    91    48    83   108   256  2260
      23    20    35   100    28    38    18    17     6    21     6  3922
      14    21    37    63    33    38    21     0     9     7    32   576
      20    10    34    94    46    31    14    10    29    10    16    17
      31    14    13    98    31    33    10    18    23     6    12  1023

About 7,800 of the 9,918 lie within 12 um of the east edge, most of
them 2 to 10 um in, between y = 50 and 90 um and below y = 10 um. That
stretch of the edge holds about 700 tile pins, 0.115 to 0.15 um apart on
M4 (2.4 to 3.2 M4 tracks a pin), with cells up to the edge. The same
pins above y = 90 um, beside the macro row's free east end, left almost
no markers. The layers are M4 (2,395), M3 (2,046), M2 (1,626) and M5
(960), mostly end-of-line keep-out, shorts and metal spacing. Commit
``bbf5fc4`` keeps the logic band free of rows within 10.8 um of the east
edge.

ECO and fill
------------

On the routed tile, the ECO's hold repair brought FF hold from -52.1 to
-28.2 ps with 1,179 new cells, but its router, reworking the regions of
the old markers in its first iteration, grew to 36 GB after 55 minutes
and was stopped by the machine. On the routed top, hold repair (-167.8 ps
at SS over 2,875 endpoints, from the tree's skew) had not ended after
more than an hour and was stopped. Both levels went to fill with
``ECO_REPAIR = 0``. The first fill stopped with ``DPL-0050`` (no fillers
for RVTN); it now places the L, R and SL fillers.

Timing of the flow against sign-off
-----------------------------------

The flow times with ``scan_en`` free and the functional clock, so its
hold figures include shift paths at 1.25 ns:

.. list-table:: Worst slack in ps
   :header-rows: 1

   * - Level
     - Flow, extracted (SS setup / FF hold)
     - ``signoff`` slack (setup / hold)
   * - ``bank_tile``
     - +82.0 / -52.1
     - func SS setup -20.4 (8 endpoints, ``read_select[2]`` to ``selected_data[1]``); FF hold -2.5 (1 endpoint, a scan link in ``u_query_regs``)
   * - ``attn_engine``
     - +218.6 / -107.0
     - func SS setup -353.3 (``scan_in[12]`` to ``u_tile3/scan_in[0]``); SS hold -196.0 over 786 endpoints (``u_tile2/bank_data[29]`` to ``u_crossbar/input_data[285]``)

Sign-off results
----------------

Each level's run ends in SIGNOFF FAIL. The failures that are not only
stale rows of the earlier pending list (which named every check) are:

.. list-table::
   :header-rows: 1

   * - Check
     - ``bank_tile``
     - ``attn_engine``
   * - structure
     - ``scan_out[0..3]`` driven twice (tie-low buffers left by stitching)
     - ``scan_out[16..19]`` driven twice, the same cause
   * - macros
     - banks and score buffer 0.018 um above the outline
     - tile LEF of the clock-tree views differs from the routed tile's (implant obstructions)
   * - rtl
     - 810 of 11,852 registers differ; 730 flops of the netlist without an RTL partner
     - passes
   * - gatesim
     - passes (22 tests)
     - every test stops at 1 ns on the assertion in ``score_store`` (tile RTL)
   * - slack
     - setup -20.4 ps (8 endpoints), hold -2.5 ps (1)
     - setup -353.3 ps (scan input), hold -196.0 ps (786 endpoints)
   * - clocks
     - passes
     - port skew 129 ps against 62.5 ps
   * - electrical
     - 2 pins over the 320 ps slew limit
     - 53 pins over, worst 554 ps (scan enable tree)
   * - ir
     - 0.507% VDD, 0.506% VSS against 0.5%
     - 0.92% VDD, 1.30% VSS against 1.5% (run with the bump points of ``ce889a8``)
   * - crossings
     - passes
     - 525 unlisted crossings with the configuration of ``f7ec629``; passes with the entries of ``ce889a8``
   * - routing
     - router markers: 29 of 33 rules fail, all at the pin edge
     - stopped by the machine (34.6 GB), not run again
   * - drc
     - M4 to M6 spacing, V3 to V5 spacing and M4 bends, at x 224 to 233 um
     - not finished: run apart, it was stopped by the machine at 24.7 GB beside the next tile's router
   * - lvs
     - 358 shorts at the pin edge
     - not reached
   * - mutants
     - passes
     - not reached
   * - levels
     - not applicable
     - fails: the tile's run ends in FAIL

Both levels pass design, size, bench, coverage, equiv, placement, grid,
antenna, power, parasitics, corners, sdc, constrained and exceptions.
The top's first run was stopped by the machine in its routing check, when
the check's process reached 34.6 GB beside the next tile's router. A run
of drc, lvs, levels and mutants alone (``--only``) was stopped the same
way in drc, at 24.7 GB. So the top's routing, drc, lvs and mutants have
no result from this run; they need the machine's memory to themselves.
The top's scan shift on its routed netlist (``STAGE=6_final``, with the
routed tile's chains) passes on all 20 chains, as does the tile's on its
four.

The top's gate-level failure comes from the tile's RTL, which the top's
gate-level run simulates: the tile registers its reset (``rst =
~rst_n_q``), so at the first clock edge after power-up the registers hold
their random start values and the assertion that the score and value
passes never overlap is not yet disabled. The RTL runs start from zero
and pass. The assertion is to be made independent of the start state.

The tile's ``rtl`` check pairs registers by name. The 730 netlist flops
without a partner are mostly the value lanes' accumulator arrays
(``accumulator[1][10]_reg``) and flops that synthesis moved into lookup
tables (``rescale_table_reg``, ``term_reg``, ``biased_reg``); the registers
they feed then differ. ``equiv`` (final netlist against synthesis) and the
tile's gate-level runs pass.

Flat timing
-----------

``make flat-timing`` with both levels' sign-off netlists and SPEFs (the
routed tile at each of ``u_tile0`` to ``u_tile3``), from the script of
``ce889a8``:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps), endpoints
     - Hold WNS (ps), endpoints
     - Boundary skew, tile inputs / outputs (ps)
     - Insertion delay, top / tiles (ps)
   * - func SS
     - -377.1, 50
     - -66.3, 207
     - 199 / 80
     - 576 to 773 / 540 to 618
   * - func FF
     - -218.9, 2
     - -58.2, 381
     - 149 / 48
     - 360 to 522 / 352 to 411
   * - shift SS
     - -3,810.7, 79
     - -148.9, 293
     - 199 / 80
     - as func SS
   * - shift FF
     - -3,385.6, 79
     - -130.0, 516
     - 149 / 48
     - as func FF

Annotation: 9 drivers without parasitics and 20 partly annotated, within
the script's limits of 10 and 30. ``make flat-timing-fault`` with the same
script and inputs fails each of its bad runs for its cause: without
``u_tile2``'s SPEF on 72,962 drivers without parasitics, and at a 300 ps
period on setup (-1,327 ps over 52,736 endpoints). The worst setup path at func SS is
``scan_in[12]`` into ``u_tile3/scan_in[0]``, as at sign-off. In shift
mode the script leaves ``scan_en`` free, and its worst setup paths run
from ``scan_en``, an input timed against the core clock with a 4 ns
budget, into the SE pins of the register clock's scan flops, under the
1.25 ns bound that the crossings SDC sets between the clocks::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_reg_port/reg_rdata[24]_reg
             (rising edge-triggered flip-flop clocked by reg_clk)
   Path Group: path delay
                          4000.00 4632.27 ^ input external delay
                                  5007.59 ^ u_reg_port/reg_rdata[24]_reg/SE (SDFHx1_ASAP7_75t_L)
                          1250.00 1250.00   max_delay
                                 -3810.73   slack (VIOLATED)

Sign-off holds ``scan_en`` at 1 in shift mode, so it does not time these
paths. The bound is to name the crossing registers rather than the
clocks.

The boundary skew is the budget of design review finding R11 (20 ps).
The top's tree brings its registers in at 576 to 773 ps at SS and the
tiles' at 540 to 618 ps, so the launch and capture clocks of the paths
into the tiles differ by up to 199 ps. The tree of the top level needs
its branches to the four tile clock pins balanced against the routed
tile's insertion delay.

What the next run changes
-------------------------

A tile run with the fixes of ``bbf5fc4`` was in detailed routing when
this record was written. From its logs: placed setup WNS -8.5 ps at SS;
after the tree +0.9 ps (FF hold -47.2 ps); global route overflow 0, and
after repair -24.9 ps at SS and +5.8 ps FF hold. Its routing results are
not in this record.

- Tile: the strip free of cells along the pin edge, the macro row moved
  inside the outline, scan_out's old drivers removed (``bbf5fc4``).
- Top: placed, tree and routes against the routed tile's views; the tree
  balanced by hand at the tile clock pins; the scan inputs buffered along
  the spine, since ``scan_in[12]`` crosses the die unbuffered.
