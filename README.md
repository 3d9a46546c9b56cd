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

The bank tile is **signed off** (`SIGNOFF PASS`); the top, and so the
design, is **not**: sign-off's static IR of the top is open on a 'tool:'
row, and the project's own boundary-skew and cell-count targets miss. RTL freeze was declared on the RTL of
commit `ef8bb7c`; `528efac` changed it twice, each for a failing sign-off
check (`runs/07_clean_tile_route.rst`): the reciprocal no longer keeps a
divisor bit that is always 1 (`rtl`), and the score store's overlap
assertion waits for the first reset (`gatesim` of the top). The outline
is fixed: a tile of 233.28 x 174.15 um and a die of 510.56 x 390.30 um
(199,272 um2).

The tile (flow of `708f520`, rebuilt byte for byte from an empty build
folder at `1e1bba7` in `runs/15_rebuild_and_signoff.rst`) routes with
no marker, and `signoff run signoff/bank_tile.toml` on it ends
`SIGNOFF PASS bank_tile: 27 passed`: setup +11.3 ps at SS and hold
+2.9 ps at FF in both modes, port skew 47.8 ps against 62.5 ps, every
slew, capacitance and fanout limit, static IR 0.289%, DRC, LVS,
routing, gate-level simulation, coverage, mutants and equivalence.

Run 11 found what had kept run 10's tile from routing: the tree's port
balancing had put two buffers ahead of the earliest port registers (the
write-data registers among them), and their inputs' hold buffers then
filled the north-east corner of the logic band. Balancing now measures
against the mean of all registers, which sign-off's port window uses,
and delays only what that window needs; the corner held 356 hold buffers
instead of 592, and detailed routing ended clean after 9 iterations in
41 minutes. The ECO repairs to sign-off's own slew limits, sizes to a
20 ps setup margin, and routes the tile again in full on its guides,
since a reroute of only the changed nets kept 245 markers.

The top (flow of `1e1bba7`, rebuilt from an empty build folder in
`runs/15_rebuild_and_signoff.rst`) is routed with no marker, and
`signoff run signoff/attn_engine.toml` on it ends `SIGNOFF OPEN
attn_engine: 28 passed; open: ir`. Every timing item passes: setup
+31.1 ps at SS and hold +1.4 ps at FF in both modes, port skew 41.5 ps
against 62.5 ps, and clock-pin slew 47.6 ps. DRC, LVS, routing,
gate-level simulation, electrical limits and the levels check pass too.
Flat timing of both levels (each tile with its own SPEF) meets setup and
hold in both modes at SS and FF (FF hold +0.3 ps). The GDS writer leaves
out dates since `1e1bba7`, so a rebuilt tile keeps the digest by which
the top's sign-off finds the tile's run.

Static IR of the top stays open in sign-off only. Sign-off reads 2.04%
(VDD) and 2.08% (VSS) against the top's 1.5%, at the midpoint of the
tiles' M6 straps, because its solver feeds each strap of a hardened block
from that point through M6 inside the block; that row of
`signoff/pending` has a 'tool:' reason. The project's own model
(`make ir-top`, `scripts/ir_top.tcl`) runs the same solver with the same
bumps, power and layer resistances, but with the tiles' current entering
along their straps, and passes at 1.061% (VDD) and 1.345% (VSS, at the
south sink memory) on the top of run 15 (`runs/14_top_ir_model.rst`
gives the model). With the straps left
whole it gives sign-off's figure. Its earlier reading of 2.69% in the
spine came from loading Liberty, which let the solver's own power
estimate take part, and from the platform's layer-RC command.

What is open:

- Top static IR drop in sign-off, as above: 2.04% / 2.08% against 1.5%
  (a 'tool:' row), the same to the fourth digit on the rebuilt top;
  `make ir-top` passes at 1.061% / 1.345%.
- Boundary skew between the levels' boundary registers (R11): up to
  90.9 ps at SS and 67.2 ps at FF against 20 ps, worst into `u_tile2`.
  In flat timing the top's port registers alone spread over 79.7 ps at
  SS and each tile's over 59.8 ps, so no offset between the two trees
  meets 20 ps. `u_tile2`'s registers are also clocked 30 to 38 ps after
  the other tiles'. The tree stage balanced the four tile clock pins
  within 9 ps on estimates, but routed, `u_tile2/clk` is reached about
  30 ps after the others through its long branch (run 15). Hold
  across the boundary passes (at least +0.3 ps at FF), which is what the
  budget protects.
- Cell counts stay 2.2 to 2.9 times the plan (routed: tile 72,358, top
  32,503, block 321,935).
- The top is not exactly repeatable. `optimize_mirroring` in its
  placement steps mirrors a few cells differently from run to run (10,800
  in the tree stage of run 15, 10,802 in run 13, 10,804 in run 14's
  rebuild), and each top then follows its own course. Every one routed
  clean and passed timing, with sign-off setup from +31.1 to +52.6 ps and
  FF hold from +1.4 to +6.0 ps. OpenROAD pull request 10573 ("dpl: make
  optimize_mirroring deterministic") treats the same behaviour; whether
  the installed build holds it was not checked. The tile rebuilds byte
  for byte.
- The top's FF hold margin at sign-off is +1.4 ps (+0.3 ps in flat
  timing). Both pass, but the next top run should raise the ECO's hold
  margin.
- `make latency` could not fail before `e8d63f2`. It piped the
  simulation through `tee`, which dropped its exit status, and at 8 lanes
  it counted the second cycle in which the operand register holds each
  word, so every pair read 4,096 words at 8 to 9 cycles. Run again on
  the RTL of `ef8bb7c` and `528efac`, it fails the same way. CI's
  `bank-latency` steps before `e8d63f2` therefore passed on no evidence,
  and so did its fault step, whose short sink path is masked at 8 lanes
  because each word spans two cycles. The test now counts each word once,
  fails on a failed run, and runs at 8 and 16 lanes; all 20 pairs take
  exactly 8 cycles at both, and the short sink path fails it at 16 lanes.
- Eight mutants survive sign-off's draw: 22, 90 and 95 in the tile, and
  4, 10, 20, 29 and 105 in the top. No test kills them. `make
  mutant-proofs` (`tests/mutant_proofs/`) proves 95 and 105 equal to the
  real RTL at every tile port by k-induction once the reset has been held
  for its specified 24 cycles, and fails for 90 and 20. For those two it
  finds a difference that outlasts the reset inside the tile (the weight
  code in 90, query word 6 in 20), at an instance that the proof cuts out,
  and it has not shown whether a port can see it. At the top the
  sequencer loads every query word and looks up every weight before use,
  which the check does not model. Its fault target finds counterexamples
  for a mutant that the bench kills and for 95 with a 4-cycle reset. 22
  needs a sum whose BF16 exponent underflows, which takes a field of 245
  against at most 144 from 528 terms of 255. 4 changes a cleared sum that
  only meets a zero factor, because every score pass holds the step's own
  token. 29 is masked by the other tiles, which report the end of a pass
  in the same cycle. 10 starts each step one or two cycles early without
  changing any result, and the specification gives the step's length only
  approximately, so no check of it can fail 10. Note that the tool runs
  at most twelve bench entries, and both levels use all twelve.

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, placed (before the tree) | WNS no worse than -62 ps | tile -22.2 ps, top +2.9 ps | `runs/04_freeze_outline.rst`, `runs/05_first_full_pass.rst` |
| Core clock after the tile's tree and global route, SS setup / FF hold | no violation | -23.4 ps / +0.8 ps (global-route parasitics) | `runs/04_freeze_outline.rst` |
| Core clock at sign-off, tile: setup / hold, both modes, SS to FF | no violation | +11.3 ps / +2.9 ps | `runs/15_rebuild_and_signoff.rst` |
| Port-register skew at sign-off, tile | 62.5 ps | 47.8 ps | `runs/11_tile_port_floor.rst` (unchanged in `runs/15_rebuild_and_signoff.rst`) |
| Core clock at sign-off, top: setup / hold, both modes, SS to FF | no violation | +31.1 ps / +1.4 ps | `runs/15_rebuild_and_signoff.rst` |
| Port-register skew at sign-off, top | 62.5 ps | 41.5 ps | `runs/15_rebuild_and_signoff.rst` |
| Flat timing of both levels, func setup SS / hold SS, FF | no violation | +11.3 ps / +13.8 ps, +0.3 ps (shift mode: +652.7 ps / +13.8 ps, +0.3 ps) | `runs/15_rebuild_and_signoff.rst` |
| Skew between the levels' boundary registers (R11) | 20 ps | 90.9 ps at SS, 67.2 ps at FF (open) | `runs/15_rebuild_and_signoff.rst` |
| Global route overflow, tile / top | 0 | 0 / 0 | `runs/15_rebuild_and_signoff.rst` |
| Router markers, tile / top | 0 | 0 / 0 | `runs/15_rebuild_and_signoff.rst` |
| Decode step at 16 lanes (`step_cycles * lanes / 16`) | 8,600 cycles | 8,477 (16,954 cycles at 8 lanes) | bench `test=workload` |
| Bank access latency, all 20 source-tile pairs | exactly 8 cycles | 8 on every pair, at 8 and 16 lanes | `make latency` of `e8d63f2` |
| Tile cells (ceiling 1.5 x 50,000) | 75,000 | 61,570 after synthesis (plan 25,000) | `runs/07_clean_tile_route.rst` |
| Top cells (ceiling 1.5 x 30,000) | 45,000 | 18,812 after synthesis (plan 15,000) | `runs/01_trial_synthesis.rst` |
| Block cells against the plan | 1.5 x 115,000 | 321,935 routed (2.8 times, open) | `make targets` (`STAGE=6_final`) in `runs/15_rebuild_and_signoff.rst` |
| Bench coverage, lines and branches | 90% | tile 98.4% / 97.1%, top 99.1% / 98.4% | sign-off runs of `runs/15_rebuild_and_signoff.rst` |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | tile 29 / 18, top 26 / 19 | sign-off runs of `runs/15_rebuild_and_signoff.rst` |
| Tile utilization at RTL freeze | 53% | 53.1% placed | `runs/04_freeze_outline.rst` |
| Plain channels between tiles | 12 um | 11.98 um | `make targets` on the freeze placement |
| SLVT share over all levels | 25% of cells | 8.5% (routed) | `make targets` (`STAGE=6_final`) in `runs/15_rebuild_and_signoff.rst` |
| Scan chains shift end to end | every chain | 20 of 20 on the routed top, 4 of 4 in the tile | `make scan-shift` (`STAGE=6_final`) in `runs/15_rebuild_and_signoff.rst` |
| Static IR drop, top / tile | 1.5% / 0.5% | sign-off 2.08% ('tool:' row), `make ir-top` 1.345% / 0.289% | `runs/15_rebuild_and_signoff.rst` (top), `runs/11_tile_port_floor.rst` (tile) |
| DRC and LVS, tile / top | clean | both pass at both levels | `runs/15_rebuild_and_signoff.rst` |
| CI (`.ci/run` in a fresh clone, empty HOME) | passes, about 20 minutes | 19 of 19 steps pass, 19.9 minutes | `make ci` in a fresh clone of `148a040` |

Each figure comes from the run named beside it. The placed figures of
the top are from the freeze runs of commits `51b382c` to `85ce010`. The
routing, sign-off, flat-timing, boundary-skew, scan-shift, IR, coverage,
mutant and target figures of both levels come from
`runs/15_rebuild_and_signoff.rst`: both levels built from an empty build
folder with the flow of `1e1bba7` (the tile's databases equal to those
of `708f520`, `runs/11_tile_port_floor.rst`) and signed off with the
sign-off configuration of that commit. The latency figure comes from
`e8d63f2`, the decode-step figure from the bench on the RTL of `ef8bb7c`,
and the CI figure from a fresh clone of `148a040` (19 of 19 steps, 19.9 minutes).

## Using it

You need the tools of the `chip` machine: Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11 with pytest,
ImageMagick (`convert`, for the routed pictures only),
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
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both levels (tile first), then flat timing, the top's static IR model, the design targets, scan shift, reset and latency checks, and the hand-off views; it takes hours |
| `make flat-timing`, `make ir-top`, `make targets` | the project's own flat timing of both levels, static IR of the top with the tiles' current along their straps, and the design targets (`doc/checks.rst`) |
| `make reset-x`, `make scan-shift` | the four-state reset simulation and the scan shift through every chain |
| `make mutant-proofs` | equivalence proofs of four surviving mutants after a full reset (fails today for 90 and 20, see Status) |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty per corner, netlists, SPEF, constraints per mode and pin files, with checksums (`doc/integration.rst`) |

`build/` is scratch space, and every result is rebuilt from the committed
files. A stage reruns when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes and hand-off views (`integration.rst`), the design review (`design_review.rst`), the project's own checks (`checks.rst`) |
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the project's own simulation models of the macros and the clock gate |
| `model/` | the bit-exact Python reference model, its tests and the case generator |
| `tb/`, `tests/` | the top-level bench, generated cases, unit benches, bank latency test, deliberate faults |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |
| `scripts/` | CI and the project's own checks |
