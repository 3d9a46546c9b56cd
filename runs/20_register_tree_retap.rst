20: Earlier taps for the late port-register branches of the top
=================================================================

The top of run 19 failed sign-off on port-register skew alone: the
``u_reg_core`` cluster beside the west register port came 66.7, 69.9 and
73.3 ps after the port registers' mean at SS, TT and FF, against 62.5 ps.
This run changes the top's clock tree stage so that such a branch is fed
from earlier in the register tree, rebuilds the top from that stage to
GDS at ``21b9794`` (8 threads, in the build folder of run 19, whose
placement and tile are unchanged), and signs the top off again. The
tile's inputs did not change, so its run 19 sign-off stands.

Cause
-----

The tree builder puts the register tree's branch points on the die's
vertical spine. On the routed top of run 19 the clock path to
``u_reg_core/steps[31]_reg`` ran from ``clkbuf_0_clk_regs`` at (234.5,
254.1) down the spine to ``clkbuf_1_0_1_clk_regs`` at y = 174.7 and back
up through ``clkbuf_2_1_0``, ``clkbuf_3_2_0`` and ``clkbuf_4_5_0`` to
``clkbuf_5_11_0_clk_regs`` at (234.5, 313.7), 190 ps at SS, and from there west over ``wire15151``,
``wire15150`` and ``clock_repeater_6`` to leaves at x = 15 to 32 um, 175
ps more. Eight leaves under ``clkbuf_5_10_0`` and ``clkbuf_5_11_0``, 26
port registers in all, were the only ones more than 45 ps after the mean
(OpenSTA on the flow's own extraction of the routed top: +62.4 to +76.1
ps at SS, the next cluster +32.2 ps). The tree stage's placement estimate
already showed them: +79.6 ps at SS and +66.7 ps at FF after balancing.
Leaf balancing only delays, and the clock ECO had swapped the branch to
SLVT, so the branch needed a shorter path from the root.

Change
------

``flow/clock_retap.tcl`` runs in the top's tree stage after
``flow/balance_clock.tcl``. It takes sign-off's set of port registers
(``flow/clock_tree.tcl``: endpoints of the input ports' timing paths and
startpoints of the output ports', through any logic, 846 on ``clk``),
and moves each branch whose registers all come more than 20 ps after
their mean, and whose latest port register more than 40 ps after it, to
a buffer above it that is early enough. It looks only above the branch
through buffers, so no clock gate is passed by, and of those early
enough it takes the latest within one repeater span (70 um), which keeps
the most of the tree in common with the other branches. Then it delays
the branch at its input by BUFx4 stages until its port registers' mean
lies within half a stage of the others'. The clock ECO stage
(``flow/clock_speedup.tcl``) now counts the same 846 port registers in
place of its walk through buffers and inverters (785).

.. code-block:: text

   retap: 846 port registers on clk, mean 594.4 ps at SS; latest 79.9 ps after it, earliest 25.8 ps before
   retap: clkbuf_5_11_0_clk_regs from clkbuf_0_clk_regs (59.7 um, 0 repeaters), input at 322.6 ps, was 466.4 ps
   retap: clkbuf_5_11_0_clk_regs with 3 delay buffers, its 17 port registers 600.4 ps (latest +6.5), the others' mean 595.3 ps
   retap: wire15149 from clkbuf_0_clk_regs (67.2 um, 0 repeaters), input at 325.2 ps, was 493.7 ps
   retap: wire15149 with 3 delay buffers, its 9 port registers 589.9 ps (latest -3.8), the others' mean 595.5 ps
   retap: 6 buffers; port registers' mean 595.4 ps at SS, latest 25.2 ps after it, earliest 25.8 ps before

The first trial took the first buffer above the branch that was early
enough, ``clkbuf_1_0_1_clk_regs``, 139 um away at y = 174.7, and its
repeaters took back most of the gain (latest +41.5 ps). A second took the
closest, which was ``clock_repeater_0`` on the trunk above the tree
builder's delay chain; it needed ten delay stages and left the branch
with almost no tree in common with the rest. Both were run on the
balanced tree of this stage only, not routed. On the tree stage's output
the spread read, in OpenSTA on the placement estimate:

.. list-table:: Port registers on ``clk`` after the tree stage, placement estimate (ps from the mean)
   :header-rows: 1

   * - Corner
     - Run 19, latest / earliest
     - This run, latest / earliest
   * - SS
     - +79.6 / -26.1
     - +26.0 / -26.2
   * - FF
     - +66.7 / -22.5
     - +22.4 / -23.2

Top
---

The top took 58 minutes from its tree stage to GDS (tree stage 96 s,
global route 174 s, detailed route 22 minutes, ECO 28 minutes). Its
synthesis and placement are those of run 19 (18,807 cells after
synthesis); it has 39,160 cells routed (39,586 in run 19).

.. list-table:: Top, run 19 against this run
   :header-rows: 1

   * - Stage and figure
     - Run 19
     - This run
   * - Global route overflow
     - 0
     - 0
   * - Global route, repaired, SS setup / FF hold (ps)
     - +6.4 / +1.2
     - +4.5 / -2.2
   * - Detailed route markers
     - 0
     - 0
   * - Routed, own extraction, SS setup / FF hold (ps)
     - +43.9 / -41.8
     - +52.7 / -18.8
   * - ECO hold buffers (margin 20 ps)
     - 4,493 (stopped at +3.2 ps, RSZ-0064)
     - 3,985 cells legalised and nets added (stopped at +3.2 ps,
       RSZ-0064)
   * - ECO, own extraction after the full reroute, SS setup / FF hold (ps)
     - +45.6 / +9.6
     - +43.1 / +9.6
   * - Clock ECO, buffers swapped to SLVT
     - 54
     - 0

The clock ECO stage, which now counts sign-off's port registers, found no
branch to swap and kept the database (``5_4_clock_eco.odb`` is byte for
byte ``5_3_eco.odb``, ``11a33f1e...``):

.. code-block:: text

   clock speedup: 846 port registers on clk, mean 593.9 ps at SS; latest 34.8 ps after it, earliest 41.6 ps before (limit 62.5)
   clock speedup: no branch qualifies, the database is kept as it is

The final database is ``25c25101...`` and the GDS ``64f73e30...``. The
routed top holds 2 root delay stages, 35 delay buffers of the tree
builder, 724 balance buffers and the 6 delay stages of the two re-tapped
branches.

Sign-off
--------

``make signoff-top`` (8 jobs, 50 minutes, DRC 50 of them) at
``952c050``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 654 s
   PASS  drc          3 of 3 items passed, 3012 s
   figures: ... power_mw=318.16 period_ns=1.25 setup_slack_ns=0.043056 hold_slack_ns=0.009566 ...
   SIGNOFF PASS attn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first run, with the three port-skew rows still in ``signoff/pending``,
passed every port-skew item and failed ``clocks`` on the rows themselves
(a row under which nothing fails must be removed). It was stopped during
DRC, the rows were removed (``952c050``) and the run above was started
from the beginning.

.. list-table:: Top at sign-off
   :header-rows: 1

   * - Figure
     - Run 19
     - This run
   * - Setup, SS, both modes (ps)
     - +44.6
     - +43.1
   * - Hold, FF, both modes (ps)
     - +9.6
     - +9.6
   * - Port skew, SS / TT / FF (ps, limit 62.5)
     - 66.7 / 69.9 / 73.3
     - 47.8 / 34.0 / 38.1
   * - Latest or earliest port register
     - ``u_reg_core/steps[31]_reg``, late, at all three
     - ``u_result_gather/res_data[22]_reg``, early, at SS;
       ``u_reg_core/read_data[2]_reg``, late, at TT and FF
   * - Mean port-register arrival, SS / TT / FF (ps)
     - 560.2 / 424.5 / 348.6
     - 563.1 / 426.8 / 350.6
   * - Port-register skew on ``reg_clk``, SS (ps, 74 registers)
     - 0.9
     - 0.9
   * - Clock-pin slew at TT (ps, limit 60)
     - 44.1
     - 49.4
   * - Static IR, VDD / VSS (limit 1.5%)
     - 1.072 / 1.182%
     - 1.046 / 1.182%
   * - Power (mW)
     - 318.14
     - 318.16
   * - Mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

The latest port registers of the SS corner are no longer ``u_reg_core``'s:
at SS the spread is set by the earliest, the result gather's output
registers. The tile's inputs did not change, so its sign-off of run 19
stands (``SIGNOFF PASS bank_tile: 28 passed``).

Both levels were also run with the release bars, ``signoff run
--release`` into folders of their own, on this build at ``952c050``: the tile ended
``SIGNOFF PASS bank_tile: 29 passed`` (its 17 recorded figures compared
equal), and the top ended ``SIGNOFF PASS attn_engine: 30 passed`` (its 19
recorded figures compared equal).

Project checks
--------------

``STAGE=6_final make -k targets scan-shift reset-x latency`` beside the
top's first sign-off run, ``make handoff`` beside the second, then ``make
flat-timing ir-top`` after it, on this build:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 19
     - This run
   * - Flat timing, func SS setup / FF hold (ps)
     - +11.3 / +2.9 (shift +634.3 / +2.9)
     - +11.3 / +2.9 (shift +639.4 / +2.9)
   * - Tile clock pin spread, SS / FF (ps, limit 10)
     - 4.8 / 3.6
     - 9.4 / 8.2
   * - Boundary hold at FF (ps, at least 5)
     - +7.0, ``u_tile1/res_data[51]_reg`` to
       ``u_result_gather/receive_data[115]_reg``
     - +7.0, ``u_tile2/res_data[63]_reg`` to
       ``u_result_gather/receive_data[191]_reg``
   * - ``make ir-top``, VDD / VSS
     - 0.957 / 0.778%
     - 0.931 / 0.737%
   * - ``make targets``
     - PASS (routed block 329,018 cells, SLVT 8.3%)
     - PASS (routed block 328,592 cells, SLVT 8.3%)
   * - ``make scan-shift``, ``reset-x``, ``latency``
     - PASS
     - PASS
   * - ``make handoff``
     - 35 files; engine insertion 566.6, 442.1 and 371.6 ps
     - 35 files; engine insertion 568.6, 441.8 and 369.7 ps (840
       registers on ``clk``, 75 on ``reg_clk`` left out)

The tile clock pins now spread 9.4 ps at SS, against 4.8 ps in run 19,
with 0.6 ps to spare. The trunk and the four matched branches come from
the tree stage ``4_0_tree``, which did not rerun, so their cells and
places are those of run 19. Their routes are not: in sign-off's SS
extraction the four branch nets from the crossing read 12.2, 9.9, 8.9
and 12.9 fF and 1.48, 1.06, 1.49 and 1.47 kohm (``u_tile0`` to
``u_tile3``), and ``u_tile0`` and ``u_tile3`` come 8.0 and 9.4 ps after
``u_tile1``. The branch to ``u_tile1`` runs 50 um on M7 and 17 um on
M6, the other three 53 um on M5 and 17 to 18 um on M4 (``6_final.def``).
The tree stage gives the trunk and branches a double width and spacing
rule (``flow/tile_clock.tcl``), but the global route stage takes every
clock net's non-default rule off before routing
(``flow/global_route.tcl``), this one too, so they are routed at the
default width on whatever layers the router picks, and ``doc/plan.rst``
said otherwise until this record. Keeping the rule and one layer pair on
the four branches is the fix; it needs a new global route of the top and
was not run. A what-if of the global route stage alone on this build's
tree, in a scratch folder, read the four pins within 1.1 ps of each other
on the global routes both as the stage stands (249.6 to 250.7 ps at SS)
and with the branches' rule kept (233.9 to 234.6 ps), so the global
route's estimate does not show the mismatch, and a change has to be
judged after detailed routing and extraction. The README lists it as a
weakness.

Not run or not changed
----------------------

The top was built a second time from its tree stage, in a fresh clone of
``ffa9075`` (the flow files of ``21b9794``) whose build folder held
copies of the tile, the kit's Liberty copies and the top's stages up to
``4_0_tree`` with their stamps: ``make attn_engine-gds`` at 8 threads
reran ``4_1_cts`` onward and wrote the same bytes at every stage
(``4_1_cts.odb`` ``0d646eb1...``, ``5_2_detail_route.odb``
``2f429e05...``, ``5_3_eco.odb`` ``11a33f1e...``, ``6_final.odb``
``25c25101...``, GDS ``64f73e30...``), in 81 minutes beside other runs.
The two
trial choices of the tap's source were run on the balanced tree of the
tree stage only, in a scratch folder, and are not part of any make
target. ``make mutant-proofs`` was not rerun: its RTL is the tile's,
which did not change, and it still fails for 90 and 20
(``signoff/pending``). CI ran in a fresh clone of ``952c050`` with an empty HOME: 22 of 22
steps in 1,238 s.
