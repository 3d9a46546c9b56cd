11: Port balancing to a floor, and a clean tile route
====================================================

This run takes the tile of run 10 (same netlist, floorplan and
placement) through the clock tree, routing and the ECO again, after a
diagnosis of the crowded north-east corner of the logic band. Every
flow stage ran on 8 threads.

Diagnosis
---------

Run 10 left its routing markers in a 10 x 16 um spot at the band's
north-east corner (x 210 to 222.5 um, y 70 to 90 um on the global-route
database). Walking each buffer there back through buffers to its
source gave:

.. code-block:: text

   600 port wr_data      240 port qry_data      37 ICGx1 (clock)
    17 port wr_index      16 port scan_en        ...
   592 BUFx2_ASAP7_75t_R hold*    294 BUFx2_ASAP7_75t_L input*

So the spot was full of the write-data and query inputs' input and hold
buffers. Their hold need comes from the capture register's clock: the
port budgets count from the register nearest the mean arrival, launched
on its early clock, while the capture register's clock is late, and
OCV at 5% alone is about 26 ps at FF on a 260 ps insertion. The FF path
from ``wr_data[10]`` had two hold buffers ahead of a register whose clock
passed two of the tree's port-balancing buffers
(``port_balance_1820753`` and ``port_balance_4220777``, 38 ps at FF).

``flow/balance_ports.tcl`` (``78182d8``) delayed every leaf cluster more
than 24 ps before the port registers' own mean, and that mean rose
after each round, so the 24 earliest clusters (the write-data registers
among them) took two buffers. The reference of sign-off's port window is
the mean over all registers, which the first attempt of this run measured
at 403.1 ps against the port registers' 377.9 ps.

Changes
-------

* ``03a6a99``: ``balance_ports.tcl`` measures against the mean of all
  registers and delays only a cluster whose earliest port register is
  more than 56 ps before it. Sign-off allows 62.5 ps; on the tile of
  run 09 the routed tree put the earliest port register about 10 ps
  nearer the mean than the placement estimate of the same tree.

.. list-table:: Port balancing at the tree, SS placement estimate
   :header-rows: 1

   * - Round
     - All registers, mean (ps)
     - Port registers, mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Clusters delayed
   * - 1
     - 403.1
     - 377.9
     - 326.4
     - 410.5
     - 24
   * - 2
     - 403.7
     - 385.5
     - 349.2
     - 410.5
     - 0

.. list-table:: Clock tree and global route against run 10
   :header-rows: 1

   * - Figure
     - Run 10 (second attempt)
     - Run 11
   * - Balancing buffers
     - 48
     - 24
   * - Hold buffers at the tree
     - 2,526
     - 2,160
   * - Hold buffers in the spot, global route
     - 592
     - 356
   * - Cell cover of the spot, global route
     - 213.6 of 250 um2
     - 197.1 of 250 um2
   * - Utilization at global route
     - 57%
     - 55%

Global route had no overflow. Its repaired figures on its own
estimate were SS setup +30.2 ps and FF hold -27.1 ps; the placement
estimate of the same database read FF hold +9.8 ps (a scan link).

Detailed routing
----------------

.. list-table:: Markers after each detailed-routing iteration
   :header-rows: 1

   * - Iteration
     - Run 10 (second attempt)
     - Run 11
   * - 0
     - 25,797
     - 20,242
   * - 1
     - 4,955
     - 3,614
   * - 3
     - 693
     - 246
   * - 5
     - 495
     - 6
   * - 8
     - 394
     - 0

Detailed routing ended clean after 9 iterations in 41 minutes (26 GB
peak).

Tried and dropped: HB hold cells
--------------------------------

The flow frees the HB hold cells, but the resizer prunes its buffer
list and drops them, so every hold buffer of run 10 was a BUFx2. With
``set_opt_config -disable_buffer_pruning true`` the tree stage's hold
repair inserted 1,365 cells, most of them HB4xp67, and the spot held
373 HB4xp67 and 323 input buffers at 208.7 um2 of cover. Global route's
setup repair then stopped with signal 11 in
``rsz::RepairSetup::setupMoveSequence``, also with pruning left on in
that session and with the HB cells set dont_touch. The change was not
kept.

ECO
---

The routed tile's own extraction read:

.. code-block:: text

   routed SS: setup WNS -11.1 ps, TNS -11.1 ps, hold WNS 19.9 ps
   routed FF: setup WNS 344.9 ps, TNS 0.0 ps, hold WNS 0.6 ps

The one failing endpoint is ``u_bank_port/read_exp[0]`` again, so the
ECO stage repaired. Its ``repair_design`` still used the earlier stages'
250 ps limit with a 15% margin, and took 47 nets that sign-off allows:
66 buffers moved 502 cells, and the reroute of 1,934 nets began at
11,104 markers (4,837 after its second iteration), so it was stopped.
``704fa5f`` repairs to sign-off's limits instead (Liberty's and the
SDC's). That repair was one buffer on the one net over 320 ps, one
threshold swap (read_exp[0] to +12.7 ps) and four hold buffers, which
moved 29 cells and left 120 nets to route. Detailed routing of those
nets stopped once on DRT-1231 (``u_compute/u_reciprocal/divisor[22]_reg/SE``
without an access point), dropped that net and started again, and then
counted 579, 263 and 260 markers, then 245 in each of its last seven
iterations: scattered from x 40 to 120 um and y 0 to 90 um, 119 shorts
and 93 end-of-line keep-outs. So the tile's ECO now drops every signal
wire and routes again on the kept guides (``ECO_REROUTE = all``).

Full reroute and sign-off
-------------------------

With every signal wire dropped and the guides kept, the router counted
20,371, 3,580 and 2,607 markers in its first three iterations and
ended clean after its twelfth (37 minutes). The ECO's own extraction of
the result read:

.. code-block:: text

   eco SS: setup WNS -0.2 ps, TNS -0.2 ps, hold WNS 24.6 ps
   eco FF: setup WNS 345.5 ps, TNS 0.0 ps, hold WNS 2.9 ps

``signoff run signoff/bank_tile.toml`` on this tile (flow of
``704fa5f``, ``-j 4``, 35 minutes) gave the same figures to 0.1 ps:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.000201 ns (at least 0), u_bank_port/read_index[2]_reg/QN
         to u_bank_port/read_exp[0]_reg/D; 1 of 24958 endpoints miss, by 0.000201 ns in all
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row bank_tile:electrical: remove the row
   FAIL  clocks       10 of 11 items passed
         fail pending/*: nothing fails under the pending row bank_tile:clocks: remove the row
   SIGNOFF FAIL bank_tile (not signed off): 24 passed; failed: clocks, electrical; open: slack

So port skew and every slew, capacitance and fanout limit now pass,
and the two failures are only the pending rows that said otherwise,
now removed. DRC, LVS, routing, IR, gate-level simulation, mutants and
equivalence pass. The one miss is the 0.2 ps at ``read_exp[0]``: the
threshold swap had given it +12.7 ps before the reroute. ``708f520``
sizes to a 20 ps setup margin in the ECO.

ECO with a setup margin
-----------------------

With ``708f520`` the ECO's sizing took read_exp[0] to the 20 ps margin
(three cells: one upsized, two threshold swaps, plus the one slew
buffer and four hold buffers), and the full reroute counted 20,372,
3,592, 2,745, 268, 153, 22, 19 and 19 markers, then none after its
ninth iteration (46 minutes in all for the stage). Its extraction read:

.. code-block:: text

   eco SS: setup WNS 11.3 ps, TNS 0.0 ps, hold WNS 24.6 ps
   eco FF: setup WNS 345.5 ps, TNS 0.0 ps, hold WNS 2.9 ps

``signoff run signoff/bank_tile.toml --record`` on this tile (``-j 8``,
23 minutes), with the tile's three pending rows removed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  bench        15 of 15 items passed, 197 s
   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  electrical   13 of 13 items passed, 214 s
   PASS  slack        36 of 36 items passed, 220 s
   PASS  corners      11 of 11 items passed, 224 s
   PASS  crossings    2 of 2 items passed, 228 s
   PASS  lvs          7 of 7 items passed, 265 s
   PASS  rtl          6 of 6 items passed, 388 s
   PASS  macros       11 of 11 items passed, 663 s
   PASS  exceptions   3 of 3 items passed, 783 s
   PASS  constrained  19 of 19 items passed, 783 s
   PASS  clocks       10 of 10 items passed, 783 s
   PASS  sdc          20 of 20 items passed, 784 s
   PASS  gatesim      24 of 24 items passed, 1031 s
   PASS  routing      6 of 6 items passed, 1122 s
   PASS  power        3 of 3 items passed, 1148 s
   PASS  ir           2 of 2 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 1304 s
   PASS  mutants      2 of 2 items passed, 1356 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_step_cycles=16954 bench_lanes=8 bench_step_latency_cycles=17036 synth_cells=61561 die_area_um2=40626 core_area_um2=40563 cell_area_um2=10781 wire_length_um=7.428e+05 power_mw=74.393 period_ns=1.25 setup_slack_ns=0.011333 hold_slack_ns=0.002887 timed_endpoints=50320 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS bank_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Port skew at sign-off is 47.8 ps against 62.5 ps, clock latency
374.7 ps, static IR 0.289% (VDD) against 0.5%, and 29 of 30 mutants
(18 of 20 on control) are caught; 22, 90 and 95 survive as before.

Top at global route
-------------------

The top was placed, given its tree and globally routed against this
tile's views (port-register insertion 337.2 ps at SS), with the tie
cells of ``b43e48d`` at the tiles' ``cfg_scale[31]`` pins. The tree
stage balanced the tiles' clock pins with 287 buffers and inserted
4,966 hold buffers. Global route had no overflow, and on its own
estimate after repair read SS setup -75.9 ps (TNS -479.8 ps) and FF hold
-15.6 ps. The worst setup endpoints:

.. code-block:: text

   u_sink_store/read_data[117]_reg/SI  -75.9 ps
   u_tile2/scan_in[3]                  -71.6 ps
   u_tile3/scan_in[3]                  -53.9 ps
   u_tile2/scan_in[1]                  -46.0 ps
   u_tile2/scan_in[0]                  -45.7 ps
   u_tile3/scan_in[1]                  -41.9 ps
   u_result_gather/u_output_gate/u_icg/ENA  -30.2 ps
   u_reg_core/steps[8]_reg/D           -25.3 ps

Most are scan paths in the functional mode, where the limits give each
scan port 625 ps outside the block. The plan puts every scan port on
the west edge of the north band, about 470 um (Manhattan) from the
southern tiles' scan pins at x 233 um, y 124 um, and that route alone
takes about 430 ps at SS through repeaters. So the sum of the outside's
625 ps, the route and the tile's own share exceeds the period. Moving
the southern tiles' scan ports to the south edge beside the spine would
shorten that route to about 125 um, but it changes the plan's pin sides
and has not been made. On a top placed against views of the tile's
clock-tree stage, the southern tiles' ``scan_out`` paths failed the same
way (-57.3 ps at ``scan_out[8]``); against the routed tile's views they
are not among the twelve worst endpoints. The FF hold misses are inside ``u_reg_core`` (-15.6 ps,
``query_drops[9]`` to ``query_drops[11]``), where the top's ECO does not
repair (``attn_engine_ECO_REPAIR`` = 0).

The top was not routed in detail in this run: it needs about 80
minutes of detailed routing and its sign-off about 35 GB run alone,
which did not fit after the tile's sign-off.

Not run
-------

* Detailed routing, fill, GDS and sign-off of the top; flat timing and
  scan shift across both levels on this tile.
* The HB hold cells beyond the failed global route (see above).

Weaknesses
----------

* The ECO's resizer prints EST-0027 (no estimated parasitics, wire-load
  models) before each repair: the routed nets are timed from the SPEF,
  but the nets that its repairs create are estimated from wire-load
  models until the reroute. Sign-off on the rerouted tile is what shows
  that the four hold buffers and three sizings held.
* The 56 ps floor rests on the routed tree landing nearer the mean than
  the placement estimate. On this tile it did (estimate 54.5 ps below
  the mean, sign-off port skew 47.8 ps), as on run 09's; that is two
  cases, not a bound.
* The walk in ``balance_ports.tcl`` finds 820 port registers where
  sign-off counts 827; the seven others were not identified.
* The full reroute makes the ECO stage about as long as detailed routing
  (46 minutes on 8 threads).
