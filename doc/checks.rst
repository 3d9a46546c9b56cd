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
module. It reads the netlists and parasitics that the sign-off runs leave,
and the tile's timing view from its abstract:

.. list-table::
   :header-rows: 1

   * - Input
     - Read as
   * - ``build/signoff/bank_tile/layout/final.v``
     - the ``bank_tile`` module
   * - ``build/bank_tile/abstract/bank_tile_CORNER.lib``
     - the ``bank_tile`` view, for the tile clock pins only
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

Each session first links the top with the tile's view, as sign-off times
the top, and reads the top's SPEF and the mode's SDC. In this link the
tile clock pins ``u_tile0/clk`` to ``u_tile3/clk`` are leaf pins, so the
late arrival of the rising clock is read at each of them. The session then
links the top again with the tile's netlist and times the whole design.
The top's Verilog must be read before the view, because OpenSTA links an
instance to whichever of a module and a Liberty cell of that name was read
first. Each link is checked, so a tile that ends up with the wrong model
fails the run.

Each session writes ``build/reports/flat_timing/MODE_CORNER.txt`` and the
worst setup and hold paths of the whole design, then the worst paths
across the boundary, in ``MODE_CORNER.paths.rpt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - tile clock pin
     - late clock arrival at each tile clock pin and its difference to the
       earliest, on the top's parasitics with the tile's view
   * - setup, hold
     - WNS, TNS and failing endpoints of the whole design
   * - crossing
     - worst setup and hold slack through the inputs and outputs of each
       tile, and the number of boundary register paths with less hold
       slack than the boundary margin
   * - boundary hold
     - hold slack of every register path between a top register and a tile
       register through the tile's pins, in both directions, with the five
       worst paths
   * - boundary skew
     - clock arrival at the capturing register minus that at the launching
       one on the same paths, worst per tile and direction (information)
   * - port-register skew
     - spread of clock arrival over the registers on each level's port paths
   * - insertion delay
     - minimum, mean and maximum clock arrival at the flops of each level

The limits are those of the plan's boundary budget:

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Corners
   * - spread of the tile clock pins (latest minus earliest)
     - at most 10 ps
     - SS and FF
   * - hold slack on the boundary register paths
     - at least 5 ps
     - FF (printed at SS)
   * - setup and hold of the whole design
     - no negative slack
     - SS and FF

A session also fails on a tile whose boundary no timed path crosses, on a
crossing without a register pair, and on missing inputs: a file, an
unlinked instance, a tile clock pin whose net has no parasitics, more than
10 drivers without parasitics or more than 30 partly annotated ones. Each
scan output that the netlist joins to its port by an assign counts as
partly annotated, which accounts for 20 of the 30.

The pairwise boundary skew of the first budget (20 ps between any top and
tile boundary register) is still printed, because it comes from the paths
that boundary hold traces anyway, but it is not judged. The port registers
of each level spread over 60 to 80 ps within sign-off's 62.5 ps port
window (79.7 ps in the top and 59.8 ps in each tile at SS in run 15), so
no clock tree could meet it.

Boundary hold takes the worst hold path through the tile's pins to each
endpoint, so every boundary register is judged by its worst crossing path.
The pairwise skew uses the same paths, so it can miss a register pair
whose path is never the worst at its endpoint. The memories are timed by
their typical-only views, so figures on memory paths are estimates.
OpenSTA passes no rising edge through a clock gate whose test enable is
held at 1, so in shift mode the script leaves scan enable free. The
capture paths are then timed at the shift clock as well.

The fault target runs three sessions that must each fail for their own
cause: ``u_tile2`` without its parasitics, the core period cut to 300 ps,
and ``u_tile1``'s clock made 100 ps late at FF (``LATE_TILE_CLOCK``, added
to the wire arcs into the tile's clock pin before the 5% derate). The late
clock must fail the pin spread with ``u_tile1/clk`` latest and boundary
hold on a path into ``u_tile1``.

::

   make flat-timing          # func and shift at SS and FF, about 20 minutes
   make flat-timing-fault    # the three faults above, about 12 minutes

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
the databases, the final one of each level where it exists, and on each
level's synthesis statistics (``build/LEVEL/reports/synth_stat.txt``). It
prints the file behind every figure.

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
   * - synthesized cells of the tile and the top
     - standard cells in the synthesis statistics, without memories and
       tile instances
     - 62,000 and 19,000, within 10%
   * - synthesized cells of the block
     - the top and each tile instance that its statistics list
     - 266,000, within 10%
   * - routed cells of the block
     - standard cells of the final databases, each tile counted four times
     - 322,000, within 10%
   * - planned size against the locked ceiling
     - the plan's figure plus 10%, against 1.5 times ``cells`` in
       ``signoff/LEVEL.limits.toml``
     - 75,000 for the tile, 45,000 for the top

The planned sizes are the trial synthesis figures of the plan. The count
of standard cells is the one that sign-off calls ``synth_cells`` (61,561
and 18,790 on the build of run 15). Sign-off holds that count to its
ceiling itself, so the script holds only the plan's band to the ceiling.
A count that meets the plan then lies under the ceiling, and a plan or
limits file that no longer fits fails the run. The routed counts of each
level and the requirement's estimate of about 115,000 cells, with the
routed block's ratio to it, are printed for information.

Fillers, taps and decaps are left out of the share and the counts. A miss
listed in ``signoff/pending`` under its key (``bank_tile_utilization``,
``top_channels``, ``slvt_share``, ``cell_count_bank_tile``,
``cell_count_attn_engine``, ``cell_count_block``) is printed as open.

The fault target runs the script three times, and each run must fail for
its cause: with the SLVT limit forced to 1%, with the tile planned at the
first estimate of 25,000 cells (``--plan bank_tile=25000``), and with a
copy of the limits in which the top's locked ``cells`` is cut to 12,000
(``--limits``). Any forced setting makes the script ignore the pending
rows.

::

   make targets
   make targets-fault        # SLVT limit, plan figure and ceiling faults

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
   * - ``make mutant-cases``
     - mutants 90 and 20 different from the RTL at the tile's ports, in
       ``res_data`` while both tiles raise ``res_valid``, on directed
       stimulus after a 24-cycle reset (``tests/mutant_cases/README.rst``);
       ``mutant-cases-fault`` expects no difference from an unpatched copy
       and from mutant 95
