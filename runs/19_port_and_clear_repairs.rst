19: Register port and CLEAR repairs, rebuilt top and sign-off
===============================================================

Two faults of the top's control logic lost or corrupted data on legal
input at both lane counts, and the engine's clock insertion view averaged
two clocks. The RTL repairs change only the top's netlist, so the top was
rebuilt from synthesis to GDS and both levels were signed off again. The
build ran in an empty build folder at 8 threads: ``make bank_tile-gds``
from ``9d59fa9`` on (the tile's inputs did not change), then ``make
bank_tile-abstract attn_engine-gds`` at ``4848a01`` beside ``make
signoff-tile``, then ``make signoff-top``. The top now fails sign-off on
port-register skew alone.

Register read against a core reset
----------------------------------

A read of ``SCALE`` whose ``rst_n`` fell between 26 and 41 ns after
``reg_req`` rose ended with ``reg_err`` low and ``reg_rdata`` zero (13
fall times of a 1.25 ns sweep). The core clears ``read_data`` two ``clk``
cycles after ``rst_n`` falls, while the acknowledge from before the reset
is still in the ``reg_clk`` synchronizer, and the port's own copy of the
core reset follows one to two ``reg_clk`` cycles later. The port loaded
``reg_rdata`` as soon as it saw the acknowledge.

``reg_port`` now holds the response in a ``CHECK`` state for two
``reg_clk`` cycles after it sees the acknowledge and ends the access with
``reg_err`` and zero if its copy of the core reset shows in that time. A
reset that it misses fell less than two ``reg_clk`` cycles before
``reg_ack``, after the data were captured. It also holds the access
fields in its own registers while the request to the core is up, since
the core samples them up to two ``clk`` cycles after a register-domain
reset drops the request. An access now takes seven ``reg_clk`` cycles to
``reg_ack`` (five before).

CLEAR against the first beat of an append frame
-----------------------------------------------

A ``CLEAR`` whose write the core performed at edge ``c``, with a prefill
frame whose beat 0 was taken at ``c + 2``, wrote beat 0 under the window
state from before the clear and beats 1 to 7 under the state after it. The
append path reported a frame boundary in that cycle because ``kv_ready``,
loaded from the previous cycle's ``append_open``, was still high. The
boundary now also needs ``kv_ready`` low, so a clear is never applied on
an edge that can take a beat. The other states that classify a frame (sink
mode, sink token, window pointer, prefill) change only at a sink token's
last beat (``kv_ready`` is low on the next edge), at a window token's last
beat (read at the write stage, after the update) or with beat 0 itself.
With no step running, the clear is now applied one edge later.

Tests
-----

Two bench runs show both faults through the ports. ``reset_read`` sweeps
the fall of ``rst_n`` across a read of ``SCALE`` (53 points) and
``clear_race`` sweeps the start of a prefill frame across a ``CLEAR``
write from two starting states, running a step after each point and
comparing it with the reference model's two outcomes. The tool runs
twelve bench entries at most, so ``rounding`` and ``frames`` are now
played first in the ``flat`` and ``clear`` runs.

.. list-table:: New runs, by hand at both lane counts
   :header-rows: 1

   * - Run
     - RTL of ``9d59fa9``
     - Repaired RTL
   * - ``reset_read``, 8 and 16 lanes
     - BENCH FAIL, 13 of 53 points return 0 without ``reg_err``
     - BENCH PASS
   * - ``clear_race``, 8 and 16 lanes
     - BENCH FAIL, the frame taken at ``R + 16`` matches neither outcome
       in both states
     - BENCH PASS (12 points a state)

Clock insertion view
--------------------

``flow/abstract.tcl`` walked from every signal port, so the engine's
insertion view also averaged about 75 registers on ``reg_clk``, each
measured from its own clock. It now keeps the registers whose only clock
is ``clk`` and prints how many others it left out.

Tile
----

Every database of the tile is byte for byte the signed-off tile of runs
15 and 17 (``5_2_detail_route.odb`` ``e15d22e6...``, ``5_3_eco.odb``
``c2b47882...``, ``6_final.odb`` ``cd5cc012...``, GDS ``ef548bcb...``),
in 136 minutes (detailed route 49, ECO 53). Its views read 820 port
registers on ``clk`` and 0 on other clocks, with the insertion of run 17
(337.3, 257.0 and 211.2 ps). Its sign-off, with the two new bench runs,
ends:

.. code-block:: text

   figures: ... synth_cells=61561 die_area_um2=40626 ... power_mw=74.364 period_ns=1.25 setup_slack_ns=0.011333 hold_slack_ns=0.002887
   SIGNOFF PASS bank_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

The top took 86 minutes from its floorplan to GDS (detailed route 31,
ECO 40). It has 18,807 cells after synthesis (18,790 before) and 39,586
routed (38,421).

.. list-table:: Top, run 17 against this run
   :header-rows: 1

   * - Stage and figure
     - Run 17
     - This run
   * - Global route overflow
     - 0
     - 0
   * - Global route, repaired, SS setup / FF hold (ps)
     - +7.4 / +4.0
     - +6.4 / +1.2
   * - Detailed route markers
     - 0
     - 0
   * - Routed, own extraction, SS setup / FF hold (ps)
     - +29.9 / -14.4
     - +43.9 / -41.8
   * - ECO hold buffers (margin 20 ps)
     - about 3,620
     - 4,493 (stopped at +3.2 ps, RSZ-0064)
   * - ECO, own extraction after the full reroute, SS setup / FF hold (ps)
     - +31.4 / +13.6
     - +45.6 / +9.6
   * - Clock ECO, buffers swapped to SLVT
     - 9
     - 54

The ECO's hold repair stopped short of its 20 ps margin at a scan input
of ``u_result_gather`` (RSZ-0064) and left +9.6 ps after the reroute,
which is also sign-off's worst hold. The clock ECO swapped 54 buffers,
among them the whole branch from ``clkbuf_3_2_0_clk_regs`` down to the
leaves of ``u_reg_core``, and the subtrees of the append path's input
register:

.. code-block:: text

   clock speedup: 785 port registers on clk, mean 598.3 ps at SS; latest 93.0 ps after it, earliest 47.5 ps before (limit 62.5)
   clock speedup: 54 buffers to SLVT (under each: earliest register and latest port register, ps after the mean)
   clock speedup: after the swap, mean 591.9 ps at SS; latest 74.0 ps after it, earliest 41.2 ps before (limit 62.5)

Sign-off
--------

``make signoff-top`` (8 jobs, 57 minutes, DRC 55 of them) passed every
check but one:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 837 s
         fail port_skew/func/SS/clk: 0.066676 ns (at most 0.0625), u_reg_core/steps[31]_reg/CLK at 0.6269, mean 0.5602; 24 of 846 port registers over
         fail port_skew/func/TT/clk: 0.069926 ns (at most 0.0625), u_reg_core/steps[31]_reg/CLK at 0.4944, mean 0.4245; 26 of 846 port registers over
         fail port_skew/func/FF/clk: 0.073259 ns (at most 0.0625), u_reg_core/steps[31]_reg/CLK at 0.4219, mean 0.3486; 26 of 846 port registers over
   PASS  drc          3 of 3 items passed, 3314 s
   figures: ... power_mw=318.14 period_ns=1.25 setup_slack_ns=0.044562 hold_slack_ns=0.009622 ...
   SIGNOFF FAIL attn_engine (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top at sign-off
   :header-rows: 1

   * - Figure
     - Run 18
     - This run
   * - Setup, SS, both modes (ps)
     - +33.5
     - +44.6
   * - Hold, FF, both modes (ps)
     - +13.6
     - +9.6
   * - Port skew, SS / TT / FF (ps, limit 62.5)
     - 43.4 / 49.4 / 54.7
     - 66.7 / 69.9 / 73.3
   * - Mean port-register arrival, SS / TT / FF (ps)
     - 573.8 / 434.1 / 355.3
     - 560.2 / 424.5 / 348.6
   * - Port-register skew on ``reg_clk``, SS (ps, 74 registers)
     - not recorded
     - 0.9
   * - Clock-pin slew at TT (ps, limit 60)
     - 49.4
     - 44.1
   * - Static IR, VDD / VSS (limit 1.5%)
     - 1.088 / 1.183%
     - 1.072 / 1.182%
   * - Power (mW)
     - 318.58
     - 318.14
   * - Mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

Port-register skew
------------------

The latest registers are again ``u_reg_core``'s, beside the west
register port: the step count (``steps[*]``, a port register since
``res_ready`` reaches it through ``step_done``), ``read_data`` and
``scale``. Their branch leaves the spine at ``clkbuf_5_11_0_clk_regs``
and crosses 215 um over two repeaters and ``clock_repeater_6`` to its
leaves, and every buffer on it from ``clkbuf_3_2_0_clk_regs`` down is
already SLVT. The clock ECO decides on its own set of port registers,
found through buffers and inverters only (785 against sign-off's 846),
which leaves out the step count. A
what-if copy of the stage that takes sign-off's set (the input ports'
timing path ends and the output ports' startpoints, 846 registers on
``clk``) swapped 49 buffers instead of 54. On a scratch copy of this
build, with its own final stage and GDS, sign-off's clocks check then
read 63.5, 68.2 and 73.0 ps at SS, TT and FF, since the branch it adds is
the one that was already swapped. Threshold swaps are spent on this
cluster, and the wire delay of the branch, which weighs most at FF, is
what stays. The fix belongs in the tree: an earlier tap for the branch
above the root's delay chain, or the cluster moved nearer the spine.
Neither was run, so the three rows stand in ``signoff/pending``, and the
what-if script is not committed.

Project checks
--------------

``STAGE=6_final make -k targets scan-shift reset-x latency`` beside the
top's sign-off, then ``make handoff flat-timing ir-top`` after it, on this
build:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 18
     - This run
   * - Flat timing, func SS setup / FF hold (ps)
     - +11.3 / +2.9
     - +11.3 / +2.9 (shift +634.3 / +2.9)
   * - Tile clock pin spread, SS / FF (ps, limit 10)
     - 4.5 / 3.6
     - 4.8 / 3.6
   * - Boundary hold at FF (ps, at least 5)
     - +10.0
     - +7.0, ``u_tile1/res_data[51]_reg`` to
       ``u_result_gather/receive_data[115]_reg``
   * - ``make ir-top``, VDD / VSS
     - 0.969 / 0.779%
     - 0.957 / 0.778%
   * - ``make targets``
     - PASS
     - PASS (routed block 329,018 cells, SLVT 8.3%)
   * - ``make scan-shift``, ``reset-x``, ``latency``
     - PASS
     - PASS
   * - ``make handoff``
     - 35 files
     - 35 files, commit ``af774ab``; the engine's insertion views count
       840 registers on ``clk`` and leave out 75 on ``reg_clk`` (566.6,
       442.1 and 371.6 ps)

The ``5_4_clock_eco`` stage ran a second time in the same folder, after
a what-if edit of its script had been reverted, and wrote the same
database (``a7ca373e...``), so the final database and GDS were kept
(``6_final.odb`` ``f39d6628...``, GDS ``f1986617...``).

Not run or not changed
----------------------

The clock tree change that the skew needs was not run. The top was built
once, so it was not rebuilt a second time for a byte-for-byte check, and
``signoff run --release`` was not run on either level. CI ran in fresh
clones of ``4848a01`` (22 of 22 steps in 1,292 s) and ``af774ab`` (22 of
22 in 1,097 s). ``make mutant-proofs``
was not rerun: its RTL is the tile's, which did not change, and it
still fails for 90 and 20 (``signoff/pending``). The what-if of the stage
with sign-off's port-register set and the flat netlist's reading
into OpenSTA are not part of any make target.
