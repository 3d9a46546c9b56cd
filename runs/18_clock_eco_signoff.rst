18: Clock ECO on the routed top and its sign-off
================================================

The top of the release build (run 17) failed sign-off on one item, the
port-register skew at SS (64.2 ps against 62.5 ps). This run adds a
scripted clock ECO on the routed top (stage ``5_4_clock_eco``,
``flow/clock_speedup.tcl``) and signs the top off again.

The build is run 17's build folder, made from an empty folder at
``ee69e5d``, continued by ``make attn_engine-gds`` at ``aef35a4`` (8
threads). Stage stamps are content hashes, so make reran only the new
stage and what follows it (``5_4_clock_eco``, ``6_final`` and the GDS).
Every earlier database, the tile's included, is run 17's, byte for byte.
Later commits change only tests, documents and ``runs/``.

Cause
-----

Sign-off counts 846 port registers on ``clk`` and judges each against
their mean arrival. In run 17 five registers of ``u_reg_core``
(``scale[5]``, ``read_data[8]``, the request synchronizer's first stage
and two more) were 64.2 ps after the mean of 574.3 ps at SS. The register
tree's root buffer sits at (234.5, 254.3), and ``u_reg_core`` lies beside
the west register port, around (20, 372). It hangs on two level-5
buffers on the spine, each followed by a 215 um chain of two repeaters
that repair placed and one of the flow's clock repeaters, then its
leaves:

.. code-block:: text

   clkbuf_5_10_0_clk_regs/Y   (234.5, 319.1)   net 109 um, wire 29.1 ps, slew 99 ps at the far end
   wire14928 -> wire14927     (169.0, 361.8) -> (110.9, 361.5)
   clock_repeater_7           (68.7, 367.5)    7 leaves, 18 to 35 um west

From the level-5 buffer to the leaf input this branch takes 119 ps at
SS, where a leaf on the spine takes 13 ps. Leaf balancing only inserts
delay, so it raised every other cluster towards the target of the tiles'
registers and left this one as the latest. The same registers were
within the limit at TT and FF, by 1.8 and 1.1 ps.

Fix
---

The ECO swaps clock buffers above the late cluster to their SLVT twins.
An SLVT cell of the kit has the same LEF macro as its LVT twin apart from
the threshold implant layer in its obstructions, so the swap changes no
placement, pin or wire, and the routed database needs no routing. A
buffer is swapped when every register under it comes after the mean of
the port registers and one of its port registers more than 40 ps after
it, on the routed top's own extraction at SS. Counting every register,
not only the port registers, keeps the swap off the upper tree: a first
version counted port registers alone and swapped the tree's first four
levels, under which the late cluster held the only port registers. Two
what-if sessions on run 17's sign-off parasitics had shown 10 to 22 ps of
gain at SS and 4 to 8 ps at FF for such swaps, with no change of worst
setup or hold.

The stage's log on the release build:

.. code-block:: text

   before SS: setup WNS 32.6 ps, TNS 0.0 ps, hold WNS 31.8 ps
   before FF: setup WNS 272.6 ps, TNS 0.0 ps, hold WNS 13.6 ps
   clock speedup: 785 port registers on clk, mean 605.0 ps at SS; latest 76.4 ps after it, earliest 25.5 ps before (limit 62.5)
   clock speedup: 9 buffers to SLVT (under each: earliest register and latest port register, ps after the mean)
     clkbuf_3_2_0_clk_regs        BUFx12f_ASAP7_75t_L    -> BUFx12f_ASAP7_75t_SL      +7.5  +76.4  at (234.5, 246.0)
     clkbuf_4_5_0_clk_regs        BUFx12f_ASAP7_75t_L    -> BUFx12f_ASAP7_75t_SL     +18.2  +76.4  at (234.5, 286.2)
     clkbuf_5_11_0_clk_regs       BUFx12f_ASAP7_75t_L    -> BUFx12f_ASAP7_75t_SL     +18.2  +76.4  at (234.5, 313.5)
     clkbuf_5_10_0_clk_regs       BUFx12f_ASAP7_75t_L    -> BUFx12f_ASAP7_75t_SL     +68.6  +72.8  at (234.5, 319.1)
     clock_repeater_614952        BUFx12f_ASAP7_75t_L    -> BUFx12f_ASAP7_75t_SL     +74.3  +76.4  at (66.3, 368.6)
     clock_repeater_714953        BUFx12f_ASAP7_75t_L    -> BUFx12f_ASAP7_75t_SL     +68.6  +72.8  at (68.7, 367.5)
     clkbuf_leaf_3_clk_regs       BUFx8_ASAP7_75t_L      -> BUFx8_ASAP7_75t_SL       +76.0  +76.4  at (23.8, 369.6)
     clkbuf_leaf_12_clk_regs      BUFx8_ASAP7_75t_L      -> BUFx8_ASAP7_75t_SL       +72.4  +72.8  at (18.3, 376.4)
     clkbuf_leaf_2_clk_regs       BUFx8_ASAP7_75t_L      -> BUFx8_ASAP7_75t_SL       +72.5  +72.6  at (20.3, 371.2)
   clock speedup: after the swap, mean 604.8 ps at SS; latest 49.8 ps after it, earliest 25.3 ps before (limit 62.5)
   after SS: setup WNS 32.6 ps, TNS 0.0 ps, hold WNS 31.8 ps
   after FF: setup WNS 272.6 ps, TNS 0.0 ps, hold WNS 13.6 ps

The stage's own measure counts registers reached from a port through
buffers and inverters, with late-derated arrivals, so its figures run
above sign-off's. The stage took 83 s and the final stage 86 s.

Reproducibility
---------------

The same commit's stages in a second clone, on run 17's second top build
(whose ``5_3_eco.odb`` is the same, ``bb486ce5...``), gave the same
databases and GDS:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits), both builds
   * - ``5_4_clock_eco.odb``
     - ``875adbe5c13d6a2f``
   * - ``6_final.odb``
     - ``e8f1cd31914c8493``
   * - ``6_final.gds``
     - ``f236913b0e7e1f7a``

A third build, in a fresh clone at ``341ed09`` whose build folder held
only run 17's tile and the kit's Liberty copies, ran ``make
attn_engine-gds`` (8 threads, 91 minutes beside other runs) from the
top's synthesis to its GDS. Every stage equals the release build: among
them ``4_1_cts.odb`` ``fd4710e9...``, ``5_2_detail_route.odb``
``57eefbe5...``, ``5_3_eco.odb`` ``bb486ce5...``, and the three files
above.

Sign-off
--------

``signoff run signoff/attn_engine.toml --record`` (8 jobs) on this top,
with the tile's run 17 sign-off found by its GDS. The first run, with
the port-skew row still in ``signoff/pending``, passed every item of
every check and failed only on that row, which the tool asks to remove
once nothing fails under it:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 830 s
         fail pending/port_skew/func/SS/clk: nothing fails under the pending row attn_engine:clocks:port_skew/func/SS/clk: remove the row
   SIGNOFF FAIL attn_engine (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

With the row removed (``341ed09``), the second run on the same layout
(57 minutes, DRC 56 of them) ended with every figure as in the first:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 541 s
   PASS  clocks       16 of 16 items passed, 763 s
   PASS  ir           2 of 2 items passed, 769 s
   PASS  lvs          7 of 7 items passed, 928 s
   PASS  mutants      2 of 2 items passed, 1443 s
   PASS  drc          3 of 3 items passed, 3387 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... power_mw=318.58 period_ns=1.25 setup_slack_ns=0.033525 hold_slack_ns=0.013561 ...
   SIGNOFF PASS attn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top at sign-off
   :header-rows: 1

   * - Figure
     - Run 17
     - This run
   * - Setup, SS, both modes (ps)
     - +31.4
     - +33.5
   * - Hold, FF, both modes (ps)
     - +13.6
     - +13.6
   * - Port skew, SS / TT / FF (ps, limit 62.5)
     - 64.2 / 60.7 / 61.4
     - 43.4 / 49.4 / 54.7
   * - Latest port register, SS
     - ``u_reg_core/scale[5]_reg``, 638.5
     - ``u_reg_core/steps[31]_reg``, 617.2
   * - Mean port-register arrival, SS / TT / FF (ps)
     - 574.3 / 434.4 / 355.5
     - 573.8 / 434.1 / 355.3
   * - Clock-pin slew at TT (ps, limit 60)
     - 49.4
     - 49.4
   * - Static IR, VDD / VSS (limit 1.5%)
     - 1.088 / 1.183%
     - 1.088 / 1.183%
   * - Power (mW)
     - 318.57
     - 318.58
   * - Mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

The latest port registers at TT and FF are now ``u_reg_core/steps[14]``,
on a leaf of the same cluster that the stage left in LVT (its registers
are not port registers in the stage's count, though sign-off counts
them), which sets the FF figure of 54.7 ps. Worst setup (``res_ready`` to
the output clock gate's enable) gained 2.1 ps, and the worst hold path,
from the sink store to the crossbar at FF, did not change.

Project checks
--------------

``STAGE=6_final make -k flat-timing ir-top targets scan-shift reset-x
latency handoff`` on this build (4 threads), flat timing and the IR model
after the sign-off run had written its netlist, parasitics and power:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 17
     - This run
   * - Flat timing, func SS setup / FF hold (ps)
     - +11.3 / +2.9
     - +11.3 / +2.9
   * - Tile clock pin spread, SS / FF (ps, limit 10)
     - 4.5 / 3.6
     - 4.5 / 3.6
   * - Boundary hold at FF (ps, at least 5)
     - +9.6
     - +10.0, ``u_tile3/u_bank_port/bank_data[84]_reg`` to
       ``u_crossbar/input_data[468]_reg``
   * - ``make ir-top``, VDD / VSS
     - 0.969 / 0.779%
     - 0.969 / 0.779%
   * - ``make targets``
     - PASS
     - PASS (routed block 327,853 cells, SLVT 8.3%)
   * - ``make scan-shift``, ``reset-x``, ``latency``
     - PASS
     - PASS
   * - ``make handoff``
     - 35 files
     - 35 files, commit ``aef35a4``

The flat worst hold at FF, +2.9 ps, is inside a tile, the tile's own
signed-off figure. The handoff's flat netlist, read into OpenSTA with the
kit's SS Liberty files and the memory views, linked all 327,891
instances.

The partition views were checked against the corrected line of the
sign-off tool's notes on timing views: each tile Liberty view is written
in a session with only its own corner loaded (``CORNER`` per make rule,
``flow/load.tcl``), from constraints without a driving cell. The FF view's
``pass_done`` arc starts at 263.1 ps, against 448.1 ps at SS, so the fast
view carries the fast delays.

Not run or not changed
----------------------

The tile's inputs did not change, so its run 17 verdict and figures
stand. Both levels were also run with the release bars, ``signoff run
--release`` into folders of their own, at ``64c50f2``: the tile ended
``SIGNOFF PASS bank_tile: 29 passed`` (its 17 recorded figures compared
equal), and the top ended ``SIGNOFF PASS attn_engine: 30
passed`` (its 19 recorded figures compared equal). CI ran in a fresh clone of
``e038114`` (22 of 22 steps, with the new mutant cases and their fault, in 1,180 s). ``make mutant-proofs`` was not rerun: its inputs did
not change, and it still fails for 90 and 20 (``signoff/pending``). The
new ``make mutant-cases`` shows both at the tile's ports.
