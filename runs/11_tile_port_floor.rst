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

RESULT_MARGIN

Not run
-------

NOT_RUN
