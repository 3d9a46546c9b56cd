Own checks
==========

The sign-off tool times each level on its own, with the bank tile as a
Liberty view at the top. The scripts below cover what it leaves out. Each
one fails on anything it cannot read, and each has a fault target that
must fail.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the whole engine in OpenSTA, one mode and
corner per session, with each tile instance linked as the ``bank_tile``
module. It reads the netlists and parasitics that the sign-off runs leave:

.. list-table::
   :header-rows: 1

   * - Input
     - Read as
   * - ``build/signoff/bank_tile/layout/final.v``
     - the ``bank_tile`` module
   * - ``build/signoff/attn_engine/layout/final.v``
     - the top, linked as ``attn_engine``
   * - ``build/signoff/attn_engine/parasitics/CORNER.spef``
     - the top's nets
   * - ``build/signoff/bank_tile/parasitics/CORNER.spef``
     - each of ``u_tile0`` to ``u_tile3``, by ``read_spef -path``
   * - ``constraints/attn_engine.MODE.sdc``
     - the top's clocks, budgets and exceptions

The sign-off tool writes its SPEF with ``|`` as the divider and the
netlist's ``/`` inside names, which the netlist reader keeps escaped. The
script therefore reads a copy in the report folder with ``/`` as the
divider and each ``/`` of a name escaped; read as written, no net of either
level was found and the run failed on 286,472 drivers without parasitics.

The tile's own SDC is not read, because in a flat run the top's clocks
reach the tile registers through the tile's tree. Clocks are propagated,
and cells and nets are derated by 5% early and late.

Each session writes ``build/reports/flat_timing/MODE_CORNER.txt`` and the
worst setup and hold paths of the whole design, then the worst paths
across the boundary, in ``MODE_CORNER.paths.rpt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - setup, hold
     - WNS, TNS and failing endpoints of the whole design
   * - crossing
     - worst setup and hold slack through the inputs and outputs of each tile
   * - boundary skew
     - clock arrival at the capturing register minus that at the launching
       one, on every register path across a tile boundary, worst per tile
       and direction
   * - port-register skew
     - spread of clock arrival over the registers on each level's port paths
   * - insertion delay
     - minimum, mean and maximum clock arrival at the flops of each level

A session fails on negative slack, on a boundary skew over 20 ps (design
review finding R11, at SS and FF), on a tile whose boundary no timed path
crosses, and on missing inputs: a file, an unlinked instance, more than 10
drivers without parasitics or more than 30 partly annotated ones. Each
scan output that the netlist joins to its port by an assign counts as
partly annotated, which accounts for 20 of the 30.

Only the worst path to each endpoint is traced, so the boundary skew can
miss a register pair whose path is never the worst at its endpoint. The
memories are timed by their typical-only views, so figures on memory paths
are estimates. OpenSTA passes no rising edge through a clock gate whose
test enable is held at 1, so in shift mode the script leaves scan enable
free. The capture paths are then timed at the shift clock as well.

::

   make flat-timing          # func and shift at SS and FF, about an hour
   make flat-timing-fault    # u_tile2 without parasitics, and a 300 ps period

Static IR of the top
--------------------

The sign-off tool's IR solver feeds each supply strap of a hardened block
from the strap's midpoint, through metal that lies inside the block, so
its figure for the top is read inside a tile. ``scripts/ir_top.tcl`` runs
the same solver (OpenROAD's ``analyze_power_grid``) on the top's final
DEF with the tile's LEF copied at run time, each of its M6 supply straps
cut into pieces of about 5.4 um, so that the tile's current enters along
its straps. It uses the same feed points (``signoff/attn_engine.bumps.toml``,
a 1.6 um box on M9 at each point), the cell power of the top's last
sign-off run (``power/instances.tsv``), the tile's power from the tile's
run (``power_mw`` in its ``report.json``) and 2 mW more for each sink
memory, as the sign-off configuration counts them. Each layer's sheet
resistance and each cut's resistance come from the platform's RC table
(``setRC.tcl``), with M7's sheet resistance for M8 and M9. No Liberty is
read, because with one loaded the solver's drop changed with the SDC
although every instance's power was given. With ``WHOLE_STRAPS=1`` the
tile's LEF is read unchanged, and the script then gives the sign-off
figure (2.043% against 2.0443% at the same point in ``u_tile3``).

The worst drop of each net over every instance terminal is judged against
1.5% of 0.7 V. Each tile's pieces still meet at the one node that the
solver gives a block, so the tile's own mesh is taken as ideal; its own
run covers that part of the budget (0.5%).

::

   make ir-top          # both nets, about 5 minutes
   make ir-top-fault    # each net fed from its first bump alone, which must fail
   WHOLE_STRAPS=1 REPORT_DIR=build/reports/ir_top_whole openroad -exit scripts/ir_top.tcl

Design targets
--------------

``scripts/targets.py`` measures the floorplan and cell-count targets on
the databases, the final one of each level where it exists, and prints the
file behind every figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Counted as
     - Limit
   * - tile utilization
     - standard cells, taps and macros over the core of the placed tile
       (``3_4_detail_place.odb``)
     - 53%, within 0.5 points
   * - plain channels
     - gap between tiles stacked north and south
     - 12 um
   * - SLVT share
     - cells with ``_SL`` in the master's name, each tile counted four times
     - 25% of cells
   * - cell counts
     - standard cells of the tile, the top and the block
     - 1.5 times 25,000, 15,000 and 115,000

Fillers, taps and decaps are left out of the share and the counts. A miss
listed in ``signoff/pending`` under its key (``bank_tile_utilization``,
``top_channels``, ``slvt_share``, ``cell_count_bank_tile``,
``cell_count_attn_engine``, ``cell_count_block``) is printed as open.

::

   make targets
   make targets-fault        # SLVT limit forced to 1%

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Check
   * - ``make floorplan-check``
     - macro places and orientations, pin channels, pin sides, keep-outs,
       routing layers and utilization of both placed levels
   * - ``make scan-shift``
     - a pattern flushed through every chain of both levels
   * - ``make reset-x``
     - no control output unknown after reset, in Icarus
   * - ``make latency``
     - 8 cycles of bank access on all 20 source-tile pairs, at the built 8
       lanes and at 16, where a word takes one cycle and a short data path
       shows
   * - ``make -C tests/unit/score_overlap run``
     - the score store's overlap assertion silent on clean traffic from zero,
       all-ones and random power-up values, and firing on every overlap that
       ``fault`` injects after reset
   * - ``make mutant-proofs``
     - each surviving mutant in ``tests/cases/mutants/`` equal to the RTL at
       the tile's ports after a 24-cycle reset, by k-induction
       (``tests/mutant_proofs/README.rst``); ``mutant-proofs-fault`` expects
       counterexamples from a killed mutant and from a 4-cycle reset
