08: Routed top, and the flow's parasitics against sign-off's
=============================================================

This run takes the tile of ``07_clean_tile_route`` through its complete
sign-off run, tries the ECO on it, and routes the top against that
tile's views. The tile's layout and the top's flow are those of
``ff24abd``; the sign-off figures are those committed in ``df615d3``.

Tile sign-off
-------------

``make signoff-tile THREADS=4`` on the tile of run 07 ended in
``SIGNOFF FAIL`` with 24 checks passed. Its only failures beyond the
pending list were the stale rows of checks that now pass (drc among
them), so ``signoff.csv`` holds its figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc, lvs, routing, structure, macros, electrical, rtl
     - pass
   * - gatesim
     - 22 of 22 runs pass on both netlists
   * - mutants
     - pass, with 6 survivors (four in the result drain's FP32 logit,
       one lost reset in ``softmax_unit``, one in ``tile_operand``)
   * - slack
     - func SS setup -54.1 ps over 9 endpoints (``u_bank_port``
       ``read_index`` to ``read_exp``), FF hold -0.1 ps at one endpoint
       (``u_operand`` ``cross_data[18]`` to ``op_data[18]``)
   * - ir
     - 0.508% (VDD) and 0.507% (VSS) against 0.5%, at
       ``u_compute/u_score_store/u_ram`` in the north-east corner

Flow timing against sign-off
----------------------------

The flow read +60.3 ps of setup on this tile where sign-off read
-54.1 ps. The gap comes from the flow's parasitics, not from the
derates, which the SDC gives both. Extracted in the session that then
times the database, ``extract_parasitics`` annotates values that time
the tile 114 ps better than its own SPEF does. Written with
``write_spef`` in a session of its own and read back with
``read_spef -corner`` for SS and FF, the same extraction gave sign-off's
figures exactly:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - SS setup (ps)
     - FF hold (ps)
   * - ``extract_parasitics`` in the timing session
     - +60.3
     - -43.4 (flow SDC, with shift paths)
   * - SPEF of a separate extraction, read per corner
     - -54.08
     - -0.1
   * - ``signoff`` slack
     - -54.1
     - -0.1

The in-session extraction also drops the detailed router's patches from
the database it works on. The ECO of run 07 extracted, repaired and
routed in one session, which explains the 1.2 million markers that its
router began with. ``flow/extract.tcl`` now extracts each routed
database in its own session and reads the SPEF back; the ECO, the final
stage and the tile's Liberty views use it (``c7c55b3``).

ECO on the clean tile
---------------------

On those parasitics, setup repair with rebuffering fails (RSZ-0074: the
global routes no longer match the routed nets). Sizing and pin swaps
alone (``-skip_buffering -skip_gate_cloning -skip_buffer_removal``)
cleared all 9 endpoints to +2.1 ps with 14 resized cells and one pin
swap. Hold repair then added 110 cells for the 112 endpoints under the
10 ps margin, leaving 264 nets to route.

.. list-table:: ECO router, 4 threads, 27 GB peak
   :header-rows: 1

   * - Iteration
     - Markers
     - Time
   * - 0
     - 625
     - about 35 minutes
   * - 1
     - 63
     - about 35 minutes
   * - 2
     - stopped with DRT-1231 (a pin without access point)
     - 5,325 s in all

The router reworks every region in its first iterations, so the ECO
costs almost a full route. ``c7c55b3`` drops the wires of the nets on
the cells that abut each new, resized or moved cell, and after DRT-1231
drops the named pins' nets and routes again. That has not been through a
run yet, so the tile still goes to fill with ``ECO_REPAIR = 0``.

Routed top
----------

The top, placed and routed against this tile's views, reached GDS.
Detailed routing ran 19 iterations in 80 minutes (17.5 GB) and ended
with 1,175 markers, 1,166 of them on one line at x = 277 um, y 42 to
84 um. The spine's two sink memories were stacked at its south end
(``u_sink_store/u_ram_low`` at x 260.56 to 277.28 um), and the upper one
abutted ``u_tile3``'s west edge exactly where that tile's pins run
(y 64 to 173.65 um on the R180 copy). The markers are M5 end-of-line
keep-outs, M4 and M6 shorts and M5 spacing between the memory's pins
and the tile's.

.. list-table:: Routed top, flow timing (in-session extraction)
   :header-rows: 1

   * - Figure
     - Value
   * - SS setup
     - +151.5 ps
   * - Hold, SS / FF
     - -88.9 ps / -61.4 ps
   * - Cell area
     - 169,293 um2, 85% of the core's free area
   * - Router markers
     - 1,175 (1,166 at the sink memory against ``u_tile3``)

These flow figures come from the optimistic in-session extraction
above. The top's sign-off run was not made on this layout, since the
next top moves the memories. ``c7c55b3`` places the first sink memory
at the spine's south edge and the second above the north tiles' pins,
both with their pins facing west into the spine.

What was not run
----------------

* ``signoff run`` on this top.
* Flat timing and scan shift on this top.
* The ECO after the DRT-1231 change.
