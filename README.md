# Sulmona-ATTN

Sulmona-ATTN is a sliding-window decode attention engine for one KV head and
its group of four query heads, in ASAP7 at 800 MHz. It keeps a 512-token
ring of INT8 K and V with a power-of-two block exponent per token, plus 16
pinned sink tokens. For each decode step it appends the new token, scores
four BF16 queries against every stored token, runs an online softmax in
FP32, and returns the weighted sum of V for each head in BF16. Four bank
tiles (`bank_tile`, hardened once and placed four times) sit around a
crossbar in the top level (`attn_engine`), with 38 SRAM macros in all.

![Placed bank tile at RTL freeze](runs/img/bank_tile_freeze_placed.png)

The picture is the placed bank tile of the RTL-freeze outline
(`runs/04_freeze_outline.rst`): the eight bank macros as four facing pairs
along the north edge with their 19 um pin channels, the score buffer at
the east end, and the logic band below.

## Status

The design is **not signed off**. RTL freeze was declared on the RTL of
commit `ef8bb7c`; `528efac` changed it twice, each for a failing sign-off
check (`runs/07_clean_tile_route.rst`): the reciprocal no longer keeps a
divisor bit that is always 1 (`rtl`), and the score store's overlap
assertion waits for the first reset (`gatesim` of the top). The outline
is fixed: a tile of 233.28 x 174.15 um and a die of 510.56 x 390.30 um
(199,272 um2).

The tile was built again from synthesis with M5 straps at half pitch
over its memories (`runs/09_tile_grid_and_eco.rst`, flow of `c7c55b3`).
It routed with no marker in 34 minutes and reached GDS, and its sign-off
run ended `SIGNOFF FAIL` with 24 checks passed: static IR now passes at
0.290%, as do DRC, LVS, routing, gate-level simulation, mutants, RTL and
equivalence. The flow now times routed databases from a SPEF of their
own extraction, which gives sign-off's slack, where the in-session
extraction had read the tile 114 ps better
(`runs/08_routed_top_and_parasitics.rst`).

The tile was rebuilt on a new machine with the fixes for those misses
(`runs/10_tile_margins_and_crowding.rst`, flow of `78182d8` to
`464dd0b`): the tree balances the port registers, setup is repaired to
a 40 ps margin, and global route repairs slew with a 15% margin. The
routed tile met setup and hold on its own extraction (SS +0.8 ps, FF
+13.6 ps), but detailed routing left 22 markers in the north-east corner
of the logic band, where the east pins' input and hold buffers cover
the cells' whole area. No tile of that run reached fill, so the tile's
sign-off figures below are still those of run 09.

What is open:

- Tile routing: the crowded pin corner keeps detailed routing from
  closing (22 markers after 20 iterations with a 20 ps hold margin; the
  committed 10 ps margin was at 97 after 18 of its 20 iterations).
  Spreading the buffers after repair made it worse and was taken out.
  The corner needs room in the floorplan.
- Tile timing at sign-off: func SS setup -41.5 ps over 8 endpoints and
  FF hold -2.1 ps at one endpoint (run 09). Met on run 10's routed tile
  on its own extraction, not yet through sign-off.
- Tile port skew 67.1 ps against 62.5 ps, and one pin at 325 ps against
  the 320 ps slew limit (run 09). The flow now addresses both; neither
  is through sign-off yet.
- The top. Its first routed layout (`runs/08_routed_top_and_parasitics.rst`)
  kept 1,175 router markers, 1,166 where a sink memory covered
  `u_tile3`'s pins; `c7c55b3` moves both memories clear of the tiles'
  pins. The top has not been routed with that floorplan, and has no
  sign-off run on a layout that `make` builds. Every sign-off figure of
  the top in the table below is from `runs/06_first_signoff.rst`.
- Boundary skew between the levels (design review R11) is measured only
  on the top of run 06.
- Cell counts stay 2.5 times the plan.

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, placed (before the tree) | WNS no worse than -62 ps | tile -22.2 ps, top +2.9 ps | `runs/04_freeze_outline.rst`, `runs/05_first_full_pass.rst` |
| Core clock after the tile's tree and global route, SS setup / FF hold | no violation | -23.4 ps / +0.8 ps (global-route parasitics) | `runs/04_freeze_outline.rst` |
| Core clock at sign-off, tile: setup / hold, both modes, SS to FF | no violation | -41.5 ps (8 endpoints) / -2.1 ps (1 endpoint) | `runs/09_tile_grid_and_eco.rst` |
| Core clock at sign-off, top: setup / hold | no violation | -353 ps (scan input into `u_tile3`) / -196 ps (786 endpoints) | `runs/06_first_signoff.rst` |
| Flat timing of both levels, SS setup / hold | no violation | -377 ps / -66 ps | `runs/06_first_signoff.rst` |
| Skew between the levels' boundary registers (R11) | 20 ps | 199 ps at SS, 149 ps at FF | `runs/06_first_signoff.rst` |
| Global route overflow, tile / top | 0 | 0 / 0 | `runs/07_clean_tile_route.rst` (tile), `runs/04_freeze_outline.rst` (top) |
| Router markers, tile / top | 0 | 0 on run 09's tile, 22 on run 10's / 1,175 after 19 iterations | `runs/09_tile_grid_and_eco.rst`, `runs/10_tile_margins_and_crowding.rst`, `runs/08_routed_top_and_parasitics.rst` |
| Core clock on the routed tile's own extraction, SS setup / FF hold | no violation | +0.8 ps / +13.6 ps (flow, not sign-off) | `runs/10_tile_margins_and_crowding.rst` |
| Decode step at 16 lanes (`step_cycles * lanes / 16`) | 8,600 cycles | 8,477 (16,954 cycles at 8 lanes) | bench `test=workload` |
| Bank access latency, all 20 source-tile pairs | exactly 8 cycles | 8 on every pair | `make latency` |
| Tile cells (ceiling 1.5 x 50,000) | 75,000 | 61,570 after synthesis (plan 25,000) | `runs/07_clean_tile_route.rst` |
| Top cells (ceiling 1.5 x 30,000) | 45,000 | 18,812 after synthesis (plan 15,000) | `runs/01_trial_synthesis.rst` |
| Block cells against the plan | 1.5 x 115,000 | 288,819 placed (2.5 times, open) | `make targets` on the freeze placement |
| Bench coverage, lines and branches | 90% | 98% / 97% | `signoff --only coverage` |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 / 18 (86.7% / 90.0%) | tile sign-off run of `runs/09_tile_grid_and_eco.rst` |
| Tile utilization at RTL freeze | 53% | 53.1% placed | `runs/04_freeze_outline.rst` |
| Plain channels between tiles | 12 um | 11.98 um | `make targets` on the freeze placement |
| SLVT share over all levels | 25% of cells | 7.5% (placed) | `make targets` on the freeze placement |
| Scan chains shift end to end | every chain | 20 of 20 on the routed top with the routed tile's 4 | `make scan-shift` (`STAGE=6_final`) |
| Static IR drop, top / tile | 1.5% / 0.5% | 1.30% / 0.290% | `runs/06_first_signoff.rst` (top), `runs/09_tile_grid_and_eco.rst` (tile) |
| DRC and LVS, tile | clean | both pass | `runs/09_tile_grid_and_eco.rst` |
| CI (`.ci/run` in a fresh clone, empty HOME) | passes, about 20 minutes | 19 of 19 steps pass, 18 minutes beside a tile route on 8 threads (tile flow through placement 15.5 minutes, beside the simulations) | `make ci` |

Each figure comes from the run named beside it. The placed and
global-route figures of the top are from the freeze runs of commits
`51b382c` to `85ce010`; the top's routed, sign-off and flat-timing figures
from `runs/06_first_signoff.rst` (flow of `6089eec`); the top's router
markers from `runs/08_routed_top_and_parasitics.rst` (flow of `ff24abd`);
the tile's route, sign-off, IR, DRC and LVS from
`runs/09_tile_grid_and_eco.rst` (flow of `c7c55b3`); the routed tile's
own-extraction timing and 22 markers from `runs/10_tile_margins_and_crowding.rst`
(flow of `78182d8` with a 20 ps hold margin); the bench, coverage and mutant figures from
the RTL of `ef8bb7c`; and the CI figure from a fresh clone of `ef94081`.

## Using it

You need the tools of the `chip` machine: Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11 with pytest,
the ASAP7 kit in `$FLOW_HOME/platforms/asap7`, and the sign-off tool
`signoff` (the project's sign-off: only its `SIGNOFF PASS` signs a level
off).

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, case check, lane-count check, unit benches, bench, coverage and mutants through `signoff`, bank latency test, reset and overlap-assertion tests and their faults, tile flow through global placement with the floorplan check, and `signoff --early` on both levels |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | the top-level bench through `signoff` |
| `make latency` | the bank latency table |
| `make bank_tile`, `make attn_engine` | the flow of one level through detailed placement, a database per stage under `build/LEVEL/` |
| `make bank_tile-gds`, `make attn_engine-gds` | a level through clock tree, routing, ECO, fill and GDS; the top first builds the routed tile and its views |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both levels (tile first), then flat timing, the design targets, scan shift, reset and latency checks; it takes hours |
| `make flat-timing`, `make targets` | the project's own flat timing of both levels and the design targets (`doc/checks.rst`) |
| `make reset-x`, `make scan-shift` | the four-state reset simulation and the scan shift through every chain |

`build/` is scratch space, and every result is rebuilt from the committed
files. A stage reruns when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the design review (`design_review.rst`), the project's own checks (`checks.rst`) |
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the project's own simulation models of the macros and the clock gate |
| `model/` | the bit-exact Python reference model, its tests and the case generator |
| `tb/`, `tests/` | the top-level bench, generated cases, unit benches, bank latency test, deliberate faults |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |
| `scripts/` | CI and the project's own checks |
