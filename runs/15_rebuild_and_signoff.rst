15: Clean rebuild and sign-off of both levels
=============================================

Both levels were rebuilt from an empty build folder at ``1e1bba7``
(``make bank_tile-gds``, then ``make bank_tile-abstract attn_engine-gds``,
8 threads each) and signed off with ``--record``. The only flow change
since run 14 is in the GDS writer.

GDS without dates
-----------------

Sign-off matches a level's runs by the SHA-256 of its GDS, so the top's
check of levels found no run for a rebuilt tile whose GDS differed from
the signed-off one only in its header dates (run 14). ``flow/stream_gds.py``
now writes with ``gds2_write_timestamps`` off. Streamed twice from the same
DEF, the tile's GDS is byte for byte the same
(``ef548bcb...``).

Tile
----

The tile rebuilt in 129 minutes (detailed route 41, ECO 49) and its
databases are again those of the signed-off tile: ``5_3_eco.odb`` has
SHA-256 ``c2b47882...``, as in run 14. Its sign-off run is unchanged in
every figure (its rows of ``signoff.csv`` did not change):

.. code-block:: text

   figures: ... power_mw=74.393 period_ns=1.25 setup_slack_ns=0.011333 hold_slack_ns=0.002887 timed_endpoints=50320
   SIGNOFF PASS bank_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top
---

The tile's views and the top took 77 minutes to GDS (detailed route 24,
ECO 28). The top's detailed placement mirrored 8,284 cells, as run 13's did, but the tree stage's
placement mirrored 10,800, where run 13 had 10,802 and run 14's rebuild
10,804, so the top again follows its own course from there:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 13
     - Run 14 rebuild
     - This run
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Global route, repaired, SS setup / FF hold
     - -4.2 / +5.7 ps
     - +10.0 / +1.9 ps
     - +4.9 / +5.6 ps
   * - Detailed route markers
     - 0
     - 2
     - 0
   * - ECO (full reroute) markers
     - 0
     - 0
     - 0
   * - ECO extraction, SS setup / FF hold
     - +42.5 / +6.0 ps
     - +42.0 / +4.2 ps
     - +31.1 / +1.4 ps

``signoff run signoff/attn_engine.toml --record`` on the rebuilt top (8
jobs, 58 minutes, DRC 52 of them) found the tile's run by its GDS, counted
each tile at its own 74.39 mW, and ended:

.. code-block:: text

   OPEN  ir      fail drop/VDD: 2.0443 % (at most 1.5), 14.3 mV at u_tile3 (483.51, 119.644)
                 fail drop/VSS: 2.0761 % (at most 1.5), 14.5 mV at u_tile3 (483.636, 119.779)
   PASS  levels  1 of 1 items passed
   SIGNOFF OPEN attn_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every timing item passes in both modes. Setup is +31.1 ps at SS
(``u_result_gather/read_pointer[0]_reg`` to ``res_data[203]_reg``), hold
+1.4 ps at FF (``u_sink_store/read_data[118]_reg`` to
``u_crossbar/input_data[630]_reg``), port skew 41.5 ps against 62.5 ps,
and clock-pin slew 47.6 ps against 60 ps. DRC, LVS, routing, gate-level
simulation, equivalence, mutants and the levels check pass. The top's
static IR is the 'tool:' row of runs 13 and 14, with the same figures to
the fourth digit on a different routing, so it comes from the tiles'
model and not from the top's wiring.

.. list-table:: Top at sign-off
   :header-rows: 1

   * - Figure
     - Run 13
     - This run
   * - Setup, SS (ps)
     - +52.6
     - +31.1
   * - Hold, FF (ps)
     - +6.0
     - +1.4
   * - Port skew, SS (ps, limit 62.5)
     - 47.1
     - 41.5
   * - Power (mW)
     - 317.19
     - 317.21
   * - Static IR, VDD / VSS (limit 1.5%)
     - 2.0443 / 2.0761%
     - 2.0443 / 2.0761%

The top's hold margin is thinner than run 13's because the ECO repairs
hold to 12 ps on the flow's own extraction and this placement left
+1.4 ps on sign-off's. Both pass, and the next top run that changes
anything should raise the ECO's hold margin first.

Flat timing
-----------

``make flat-timing`` on the same layouts, each tile with its own SPEF:

.. list-table:: Flat timing
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Boundary skew, worst (ps, limit 20)
   * - func SS
     - +11.3
     - +13.8
     - 90.9 (into ``u_tile2``)
   * - func FF
     - +254.8
     - +0.3
     - 67.2 (into ``u_tile2``)
   * - shift SS
     - +652.7
     - +13.8
     - 90.9 (into ``u_tile2``)
   * - shift FF
     - +948.1
     - +0.3
     - 67.2 (into ``u_tile2``)

Setup and hold pass in both modes. Each session fails on boundary skew
alone (design review R11), which stays open. The insertion table shows
where the worst pairs come from: ``u_tile2``'s registers are clocked 30
to 38 ps after the other three tiles' at SS (mean 714.3 ps against 676.0
to 684.5) and 31 to 34 ps after at FF. The tree stage had balanced the
four tile clock pins within 9 ps on placement estimates (375.0 to
383.7 ps at SS, ``4_1_cts.log``). On the routed top with its own SPEF at
SS, ``u_tile2/clk`` is reached at 408.7 ps and the other three at 368.6
to 377.4 ps. Its branch leaves ``clkbuf_leaf_4_clk`` (y = 243.8 um),
runs through ``wire14987`` (a BUFx16f at y = 172.3 um, there since the
tree was built) and three balance buffers near y = 122 um, while
``u_tile0``'s branch stays beside the leaf buffer. So the routed
parasitics of that long branch give about 30 ps more than the estimate
that the balancing used. Balancing the tile clock pins again in the ECO,
on the routed parasitics, is the next change for this branch. Even with ``u_tile2`` in
line with the others, the spread of the port registers within each level
(79.7 ps in the top and 59.8 ps in each tile at SS) keeps the worst pair
well over 20 ps.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift`` (``STAGE=6_final``)
     - pass, 4 chains of 11,835 flops in the tile, 20 chains in the top
   * - ``make targets``
     - pass, but for the cell counts (open): tile 72,358, top 32,503,
       block 321,935 routed cells; SLVT 8.5%; tile utilization 52.9%;
       channels 11.98 um
   * - ``make ir-top``
     - pass: VDD 1.061%, VSS 1.345% (at the south sink memory), limit 1.5%
   * - ``make reset-x``, ``make reset-x-fault``
     - pass, and the fault is caught
   * - ``make latency``, ``make latency-fault``
     - pass at 8 and 16 lanes, and the fault is caught at 16 lanes
   * - ``make mutant-proofs``
     - fails: 95 and 105 proven, 90 and 20 not (see below)
   * - ``make handoff``
     - 30 files in ``build/handoff``
   * - ``.ci/run`` in a fresh clone of ``148a040``, empty HOME
     - 19 of 19 steps pass in 19.9 minutes

Latency test
------------

The bank latency test had never been able to fail. Its run piped the
simulation through ``tee``, which lost the exit status, and it counted
both cycles in which the operand register holds a word at 8 lanes, so
every pair read 4,096 words at 8 to 9 cycles where 2,048 at 8 were
expected. Run on the RTL of ``ef8bb7c`` and ``528efac``, it fails the
same way. Its fault target passed only because the test always failed:
the short sink path that it patches in is masked at 8 lanes, where each
word is held for two cycles. ``e8d63f2`` counts each word in its first
cycle, fails on a failed simulation, and runs at 8 and at 16 lanes,
where the short sink path shows (7 to 15 cycles on the sink's pairs):

.. code-block:: text

   LATENCY PASS: all 20 source-tile pairs take 8 cycles from address issue to the lane operand register
   LATENCY PASS: all 20 source-tile pairs take 8 cycles from address issue to the lane operand register
   sink       1    256    7   15   FAIL (expected 256 words at 8 cycles)
   the latency test caught the shortened path

Mutant proofs
-------------

``make mutant-proofs`` (``tests/mutant_proofs``) builds a miter of the
tile and a copy with one surviving mutant, holds reset for the specified
24 cycles, and proves the tile's ports equal by k-induction. Two of the
four claims of run 14 hold:

.. code-block:: text

   MUTANT bank_tile_90: FAILED, counterexample, input weight_shift of the cut u_compute.u_value_lanes differs in cycle 2
   MUTANT bank_tile_95: PROVEN (bank_tile, k-induction, depth 40, reset 24 cycles, 39 s)
   MUTANT attn_engine_105: PROVEN (bank_tile, k-induction, depth 40, reset 24 cycles, 7 s)
   MUTANT attn_engine_20: FAILED, counterexample, input query_exp of the cut u_score_lanes differs in cycle 1
   MUTANT PROOFS FAIL

For 90 and 20 the difference outlasts the reset inside the tile, at an
instance that the proof cuts out, and the check has not shown whether a
port can see it. The failures stay in the check. Its fault target finds
counterexamples for a mutant that the bench kills and for 95 with a
4-cycle reset.

What stays open
---------------

* Sign-off's ``ir`` on the top (a 'tool:' row); the stand-in passes.
* Boundary skew (R11): 90.9 ps at SS, worst into the late ``u_tile2``.
* Cell counts against the plan.
* The top is not exactly repeatable (``optimize_mirroring`` in its
  placement steps). OpenROAD pull request 10573, "dpl: make
  optimize_mirroring deterministic", treats the same behaviour; whether
  the installed build (26Q2) holds it was not checked.
* Mutants 90 and 20 are neither killed nor proven equivalent.
* DRC ran on 416 of the top's 2,080 windows, as sign-off draws them.
