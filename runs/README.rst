Runs
====

One line per run that decided something. Timing is at SS with placement
parasitics and ideal clocks until a run reaches the clock tree. Hold,
overflow and DRC are reported once a run reaches the stage that gives
them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``01_trial_synthesis`` at 16 lanes
     - ``ef8bb7c`` with ``LANES`` = 16
     - ``bank_tile``
     - synthesis
     -
     -
     -
     -
     -
     - 9,889 cells
   * - ``01_trial_synthesis`` at 8 lanes
     - ``ef8bb7c``
     - ``bank_tile``
     - synthesis
     -
     -
     -
     -
     -
     - 8,407 cells
   * - ``02_trial_placement``
     - ``c4571fe``
     - ``bank_tile``
     - detailed placement
     - -13.8
     - -111.2
     - not judged
     - not judged
     - not judged
     - 29,532 core, 72.6% used
   * - ``02_trial_placement``
     - ``c4571fe``
     - ``attn_engine``
     - detailed placement
     - 0
     - 0
     - not judged
     - not judged
     - not judged
     - 150,072 die

   * - ``03_first_clock_tree_and_route``
     - ``2fb38de`` and ``flow/detail_route.tcl`` of the next commit
     - ``bank_tile``
     - global route (not legal)
     - -606.8
     - -16,968
     - -34.4 SS, -68.6 FF
     - 9,502
     - not reached
     - 78% used after the tree

Records
-------

* ``01_trial_synthesis.rst``: cell counts per unit, and the lane count.
* ``02_trial_placement.rst``: both levels through detailed placement.
* ``03_first_clock_tree_and_route.rst``: the tile's clock tree and a global
  route that overflowed over the macro row.
