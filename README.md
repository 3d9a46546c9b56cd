# Sulmona-ATTN

Sulmona-ATTN is a sliding-window decode attention engine for one KV head and
its group of four query heads, in ASAP7 at 800 MHz. It keeps a 512-token
ring of INT8 K and V with a power-of-two block exponent per token, plus 16
pinned sink tokens. For each decode step it appends the new token, scores
four BF16 queries against every stored token, runs an online softmax in
FP32, and returns the weighted sum of V for each head in BF16. Four bank
tiles (`bank_tile`, hardened once and placed four times) sit around a
crossbar in the top level (`attn_engine`), with 38 SRAM macros in all.

![Routed top level of run 20](runs/img/attn_engine_routed.png)

The picture is the routed top of run 20 (`runs/20_register_tree_retap.rst`):
the four bank tiles around the spine, the north band with the three
256-bit interfaces, and the two sink memories in the spine.

## Status

Both levels are **signed off**. `signoff run signoff/attn_engine.toml`
ends `SIGNOFF PASS attn_engine: 29 passed` on the build of run 20 (at
`952c050`), and `signoff run signoff/bank_tile.toml` ends `SIGNOFF PASS
bank_tile: 28 passed` on the tile build of run 19 (at `4848a01`), which
run 20 keeps. `signoff run --release` passes at both levels on the build
of run 20. The project's own checks pass on it (flat timing of both levels,
the boundary budget, the IR stand-in, the design targets, scan shift, the
four-state reset and the bank latency test), apart from `make
mutant-proofs`, which fails and is listed below. A second build of the
top from its clock tree stage, in a fresh clone, writes every database
and the GDS byte for byte the same (`runs/20_register_tree_retap.rst`).

The outline is a tile of 233.28 x 174.15 um and a die of 510.56 x 390.30
um (199,272 um2), both locked as goals.

The block is 2.86 times the requirement's estimate of about 115,000 cells
(328,592 routed), because that estimate left out the 41-bit accumulators
of the value lanes, the drain normalizers and the block exponents held in
flops. The plan holds the trial synthesis figures (about 62,000 cells a
tile, 19,000 in the top, 266,000 after synthesis), and `make targets`
holds each level to them and to the locked ceilings.

Open, a row of `signoff/pending`:

- `make mutant-proofs` fails for mutants 90 and 20. `make mutant-cases`
  shows both at the tile's ports (`res_data` after a 24-cycle reset), so
  they are not equivalent there and no proof of them can pass. The
  sequences that show them are ones the top never sends, and the engine's
  ports are not shown to differ.

Weaknesses of the signed-off build, none of them a miss:

- The tile clock pins spread 9.4 ps at SS against the boundary budget's
  10 ps (`make flat-timing`). The four branches below the crossing are
  placed and buffered alike, but `flow/global_route.tcl` takes their
  double width and spacing rule off with the tree's, and the router puts
  the branch to `u_tile1` on M6 and M7 and the others on M4 and M5.
  Keeping the rule and one layer pair on the branches is not in the flow.
- The ECO's hold repair on the top stops at +3.2 ps of its 20 ps margin
  (RSZ-0064), and sign-off reads +9.6 ps of hold at FF.

Seven mutants survive sign-off's draw: 22, 90 and 95 in the tile, and 4,
20, 29 and 105 in the top. Mutant 10, which starts every step one or two
cycles early with the same results, is killed by the bench's step timing
check, which holds every step to the exact edges of `doc/interface.rst`
(`make bench-fault` shows the check failing on it). `make mutant-proofs`
proves 95 and 105 equal to the real RTL at every tile port by k-induction
once the reset has been held for its specified 24 cycles. It also proves
that two tiles on the top's shared inputs report `pass_done` and raise
`res_valid` in the same cycles, and that lockstep keeps 29 off the top's
ports, although only an assertion in the RTL could catch it, since the
bench uses the ports alone. 90 and 20 differ at the tile's ports after a
full reset (`make mutant-cases`): 90 keeps the valid bits of the cycles
before the reset, so a weight code loads during the reset and a value pass
that starts without a score lookup uses it, and 20 leaves query word 6
unloaded in reset, so a score pass that starts without a query load reads
another score. 22 needs a BF16 result exponent of 0 or less, which takes a
softmax sum with an FP32 exponent field of at least 245, while 528 weights
of at most 255 stay below 2^18 (a field of at most 144). 4 changes the
value to which a step clears the sum, which only ever meets the zero
factor of the step's first token. The tool runs at most twelve bench
entries, and both levels use all twelve, so the `rounding` and `frames`
cases are played first in the `flat` and `clear` runs.

## Releases

- 1.1, tag `v1.1` (`ac8cb79`; layouts built at `21b9794`, signed off at
  `952c050`): against 1.0, the register port ends an access that a core
  reset overlaps with `reg_err`, `CLEAR` takes effect only while
  `kv_ready` is low, the engine's insertion view counts only the `clk`
  port registers, and the top's clock tree stage retaps late
  port-register branches (`runs/19_port_and_clear_repairs.rst`,
  `runs/20_register_tree_retap.rst`).
- 1.0, tag `v1.0` (`9d59fa9`): both levels signed off
  (`runs/17_release_signoff.rst`, `runs/18_clock_eco_signoff.rst`).

## Targets

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at sign-off, tile: setup / hold, both modes, SS to FF | no violation | +11.3 ps / +2.9 ps | `runs/19_port_and_clear_repairs.rst` |
| Port-register skew at sign-off, tile | 62.5 ps | 47.8 ps | `runs/19_port_and_clear_repairs.rst` |
| Core clock at sign-off, top: setup / hold, both modes, SS to FF | no violation | +43.1 ps / +9.6 ps | `runs/20_register_tree_retap.rst` |
| Port-register skew at sign-off, top, SS / TT / FF | 62.5 ps | 47.8 / 34.0 / 38.1 ps | `runs/20_register_tree_retap.rst` |
| Clock-pin slew at sign-off, top, TT | 60 ps | 49.4 ps | `runs/20_register_tree_retap.rst` |
| Flat timing of both levels, func setup SS / hold SS, FF | no violation | +11.3 ps / +24.6 ps, +2.9 ps (shift: +639.4 ps / +24.6 ps, +2.9 ps) | `make flat-timing` in `runs/20_register_tree_retap.rst` |
| Tile clock pin spread on the routed top, SS / FF (R11a) | 10 ps | 9.4 ps / 8.2 ps | `make flat-timing` in `runs/20_register_tree_retap.rst` |
| Flat hold on the boundary paths at FF (R11a) | at least 5 ps | +7.0 ps | `make flat-timing` in `runs/20_register_tree_retap.rst` |
| Global route overflow, tile / top | 0 | 0 / 0 | `runs/19_port_and_clear_repairs.rst` / `runs/20_register_tree_retap.rst` |
| Router markers, tile / top | 0 | 0 / 0 | `runs/19_port_and_clear_repairs.rst` / `runs/20_register_tree_retap.rst` |
| Decode step at 16 lanes (`step_cycles * lanes / 16`) | 8,600 cycles | 8,477 (16,954 cycles at 8 lanes) | sign-off's bench in `runs/20_register_tree_retap.rst` |
| Bank access latency, all 20 source-tile pairs | exactly 8 cycles | 8 on every pair, at 8 and 16 lanes | `make latency` in `runs/20_register_tree_retap.rst` |
| Cells after synthesis against the plan, tile / top / block | within 10% of 62,000 / 19,000 / 266,000 | 61,561 / 18,807 / 265,051 | `make targets` in `runs/20_register_tree_retap.rst` |
| Cells after synthesis against sign-off's ceiling (1.5 x locked `cells`), tile / top | 75,000 / 45,000 | 61,561 / 18,807 | sign-off runs of runs 19 and 20 |
| Routed cells of the block against the plan | within 10% of about 322,000 | 328,592 (2.86 times the requirement's 115,000) | `make targets` in `runs/20_register_tree_retap.rst` |
| Outline, tile / top | 40,626 / 199,272 um2 | 40,626 / 199,272 um2 | sign-off runs of runs 19 and 20 |
| Bench coverage, lines and branches | 90% | tile 98.7% / 97.9%, top 99.3% / 98.9% | sign-off runs of runs 19 and 20 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | tile 29 / 18, top 27 / 19 | sign-off runs of runs 19 and 20 |
| Tile utilization at RTL freeze | 53% | 52.9% placed | `make targets` in `runs/20_register_tree_retap.rst` |
| Plain channels between tiles | 12 um | 11.98 um | `make targets` in `runs/20_register_tree_retap.rst` |
| SLVT share over all levels | 25% of cells | 8.3% (routed) | `make targets` in `runs/20_register_tree_retap.rst` |
| Scan chains shift end to end | every chain | 20 of 20 on the routed top, 4 of 4 in the tile | `make scan-shift` in `runs/20_register_tree_retap.rst` |
| Static IR drop, top / tile | 1.5% / 0.5% | sign-off 1.046% / 1.182% (pass), `make ir-top` 0.931% / 0.737%; tile 0.289% | `runs/20_register_tree_retap.rst` / `runs/19_port_and_clear_repairs.rst` |
| Power of the workload at TT, tile / engine | reported | 74.36 / 318.16 mW | sign-off runs of runs 19 and 20 |
| DRC and LVS, tile / top | clean | both pass at both levels | sign-off runs of runs 19 and 20 |
| CI (`.ci/run` in a fresh clone, empty HOME) | passes, about 20 minutes | 22 of 22 steps pass, 20.6 minutes | `.ci/run` in a fresh clone of `952c050` |

The tile's sign-off figures come from run 19 (`runs/19_port_and_clear_repairs.rst`,
sign-off at `4848a01`), whose tile build run 20 kept. The top's come
from run 20 (`runs/20_register_tree_retap.rst`, sign-off at `952c050`),
and the project's own checks ran on the build of run 20. The CI line is
from a fresh clone.

## Using it

You need the tools of the `chip` machine: Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11 with pytest,
ImageMagick (`convert`, for the routed pictures only),
the ASAP7 kit in `$FLOW_HOME/platforms/asap7`, and the sign-off tool
`signoff` (the project's sign-off: only its `SIGNOFF PASS` signs a level
off).

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, case check, lane-count check, unit benches, bench, coverage and mutants through `signoff`, the bench's step timing fault, bank latency test, reset and overlap-assertion tests and their faults, the directed mutant cases and their fault, tile flow through global placement with the floorplan check, and `signoff --early` on both levels |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | the top-level bench through `signoff` |
| `make bench-fault` | the bench's step timing check on RTL whose steps start early, which must fail |
| `make latency` | the bank latency table |
| `make bank_tile`, `make attn_engine` | the flow of one level through detailed placement, a database per stage under `build/LEVEL/` |
| `make bank_tile-gds`, `make attn_engine-gds` | a level through clock tree, routing, ECO, fill and GDS; the top first builds the routed tile and its views |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both levels (tile first), then flat timing, the top's static IR model, the design targets, scan shift, reset and latency checks, and the hand-off views; it takes hours |
| `make flat-timing`, `make ir-top`, `make targets` | the project's own flat timing of both levels, static IR of the top with the tiles' current along their straps, and the design targets (`doc/checks.rst`) |
| `make reset-x`, `make scan-shift` | the four-state reset simulation and the scan shift through every chain |
| `make mutant-proofs` | the tiles' lockstep proof, and equivalence proofs of four surviving mutants after a full reset (fails for 90 and 20, see Status) |
| `make mutant-cases`, `make mutant-cases-fault` | directed tile cases that show mutants 90 and 20 at the tile's ports; the fault target expects no difference between equal tiles |
| `make handoff`, `make handoff-fault` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty per mode and corner, hierarchical and flat netlists, SPEF, constraints per mode, pin files and pin tables, with checksums (`doc/integration.rst`); the fault target shows the flat netlist and pin checks failing |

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
