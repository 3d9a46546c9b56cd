# Sulmona-ATTN

Sulmona-ATTN is a sliding-window decode attention engine for one KV head and
its group of four query heads, in ASAP7 at 800 MHz. It keeps a 512-token
ring of INT8 K and V with a power-of-two block exponent per token, plus 16
pinned sink tokens. For each decode step it appends the new token, scores
four BF16 queries against every stored token, runs an online softmax in
FP32, and returns the weighted sum of V for each head in BF16. Four bank
tiles (`bank_tile`, hardened once and placed four times) sit around a
crossbar in the top level (`attn_engine`), with 38 SRAM macros in all.

![Placed bank tile](runs/img/bank_tile_placed.png)

The picture is the placed bank tile of the trial run (`runs/02_trial_placement.rst`).

## Status

The design is **not signed off**. The RTL, the testbench and the flow
through detailed placement exist at full size, and `signoff --only
lock,design,bench,coverage,mutants` and `signoff --early` pass on both
levels. The tile has a clock tree, but its first global route overflowed
over the macro row, so routing, GDS and the complete `signoff` run are not
done, and every layout and final timing check of the sign-off tool is
open. `signoff/pending` lists each open item. RTL freeze is not declared,
so the outline is still the first estimate.

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, placed (before the tree) | WNS no worse than -62 ps | tile -13.8 ps, top 0 ps | `runs/02_trial_placement.rst` |
| Core clock at SS and FF after the tile's clock tree | no violation | SS +1.6 ps, FF hold -2.8 ps | `runs/03_first_clock_tree_and_route.rst` |
| Core clock at SS and FF after routing, both modes | no violation | not reached: the tile's global route overflows (9,502) over the macro row | `runs/03_first_clock_tree_and_route.rst` |
| Decode step at 16 lanes (`step_cycles * lanes / 16`) | 8,600 cycles | 8,477 (16,954 cycles at 8 lanes) | bench `test=workload` |
| Bank access latency, all 20 source-tile pairs | exactly 8 cycles | 8 on every pair | `make latency` |
| Tile cells (ceiling 1.5 x 50,000) | 75,000 | 61,849 (plan 25,000) | `runs/01_trial_synthesis.rst` |
| Top cells (ceiling 1.5 x 30,000) | 45,000 | 18,818 (plan 16,500) | `runs/01_trial_synthesis.rst` |
| Bench coverage, lines and branches | 90% | 98% / 97% | `signoff --only coverage` |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 / 19 | `signoff --only mutants` |
| Tile utilization at RTL freeze | 53% | 72.6% at the 200 x 148 um first estimate (open) | `runs/02_trial_placement.rst` |
| SLVT share | 25% of cells | tile 8.0%, top 2.8% (placed) | `runs/02_trial_placement.rst` |
| Scan chains shift end to end | every chain | 20 of 20 | `make scan-shift` |
| Static IR drop, top / tile | 1.5% / 0.5% | not run | |
| DRC and LVS | clean | not run | |

Each figure comes from the run named beside it, on the commit that last
changed this table.

## Using it

You need the tools of the `chip` machine: Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11 with pytest,
the ASAP7 kit in `$FLOW_HOME/platforms/asap7`, and the sign-off tool
`signoff` (the project's sign-off: only its `SIGNOFF PASS` signs a level
off).

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, case check, lane-count check, unit benches, bench, coverage and mutants through `signoff`, bank latency test and its fault, tile flow through global placement with the floorplan check, and `signoff --early` on both levels |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | the top-level bench through `signoff` |
| `make latency` | the bank latency table |
| `make bank_tile`, `make attn_engine` | the flow of one level through detailed placement, a database per stage under `build/LEVEL/` |
| `make -f Makefile -f flow/backend.mk bank_tile-route` | the tile's clock tree and routing stages, not yet part of the default flow |
| `make reset-x`, `make scan-shift` | the four-state reset simulation and the scan shift through every chain |

`build/` is scratch space, and every result is rebuilt from the committed
files. A stage reruns when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the project's own simulation models of the macros and the clock gate |
| `model/` | the bit-exact Python reference model, its tests and the case generator |
| `tb/`, `tests/` | the top-level bench, generated cases, unit benches, bank latency test, deliberate faults |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |
| `scripts/` | CI and the project's own checks |
