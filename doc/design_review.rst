Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and worked concrete cases through it. A second reading of the plan
against the requirements added cases S1 to S5, and the tile's first
global route added L1. The routed runs later showed that R11's budget and
R12's planned size could not stand, and R11a and R12a amend them. Each
finding below gives the failing case, its severity, what was done, and
the test or run that covers it. Bench runs are named by their plusargs
(see ``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With 528 equal scores a normalized 8-bit probability of 1/528
       rounds to zero, so the output is 0 instead of the mean of V. A
       single valid token with p = 1.0 wraps to 0.
     - high
     - The value pass carries the unnormalized weight as a code of a
       4-bit shift and a 4-bit fraction of the distance below the maximum.
       The sum is kept in the same units, and 1/sum is applied once per
       output.
     - Model tests; bench ``test=flat`` (full flat window, single sink
       token, one dominant score)
   * - R2
     - Scaling a query by four gives the same INT8 codes, scores and
       probabilities, so the query's magnitude never reaches the logits.
     - high
     - The head exponent raises the exponent of the FP32 logit scale, per
       head and per step.
     - Bench ``test=qscale``
   * - R3
     - A core reset during a register access returns a reset value as a
       good read, and a dropped write can take effect after the reset.
     - high
     - ``reg_err`` ends an access that overlaps a core reset. A reset that
       falls less than two ``reg_clk`` cycles before ``reg_ack`` rises can
       let the access end normally, with its read data still valid. After
       the reset the core takes a request only once it has seen it low.
     - Bench ``test=core_reset``, ``test=reset_read``
   * - R4
     - A data port accepts a beat at the edge where reset takes effect, and
       a source that was not reset resumes mid-frame, shifting every later
       token.
     - high
     - Ready outputs are gated by the synchronized reset. Frames end at
       their last flag, and a frame of the wrong length is dropped and
       counted.
     - Bench ``test=core_reset``, ``test=clear,first=frames``
   * - R5
     - A 195 by 144 um tile cannot hold 25,000 cells at 53% with its
       macros.
     - high
     - First estimate raised to 200 by 148 um tiles in a 444 by 338 um
       die. The outline is fixed at RTL freeze from 53% measured on the
       placed tile.
     - Floorplan check in CI; the freeze run's utilization report
   * - R6
     - Sink macros beside the crossbar leave 6.6 um of the spine open
       where about 1,280 nets must cross.
     - high
     - The sink macros stand against the spine's east side, leaving at
       least 27 um of the 44 um spine open. One is at the south end and
       the other above the north tiles' pins, since a stacked pair
       covered the south-east tile's pins (runs/08).
     - Top global route: no overflow in the spine
   * - R7
     - With dependent queries, query intake, append and a four-values-a-
       cycle result drain add up to 8,658 cycles.
     - medium
     - The query has its own bus and overlaps the append, and the result
       leaves one beat a cycle. The bench reports both the steady-state and
       the dependent figure.
     - Bench ``test=workload`` (``step_cycles``, ``step_latency_cycles``)
   * - R8
     - If the value pass starts before 1/sum is ready, its first words use
       a stale probability.
     - medium
     - The value pass needs only the final maximum and starts once every
       tile reports its score pass final.
     - Bench ``test=latemax`` (maximum on the last token)
   * - R9
     - Synchronous reset never reaches gated flops whose clock gates are
       closed during reset.
     - medium
     - The synchronized reset is ORed into every clock-gate enable.
     - Four-state reset simulation; gate-level runs from random starts
   * - R10
     - At 32 lanes the crossbar and sink store cannot feed a 4-cycle slot.
     - medium
     - ``LANES`` is legal at 8 and 16 only, and any other value stops
       elaboration.
     - Elaboration of both legal values and of an illegal one in CI
   * - R11
     - With more than about 20 ps of skew between the levels' boundary
       registers, hold fails on the 20 to 40 um crossbar paths.
     - medium
     - The top balances its branches to the tile clock pins. The first
       budget of 20 ps between the levels' boundary registers is replaced
       by R11a.
     - Flat timing at FF with both levels' parasitics (``make flat-timing``)
   * - R11a
     - R11's budget cannot be met. Each level's own port registers spread
       over 60 to 80 ps within sign-off's 62.5 ps port window, so some top
       and tile register pair differs by more than 20 ps under any tree.
       On the routed top of run 15, ``u_tile2/clk`` is reached at 408.7 ps
       against 368.6 to 377.4 ps for the other tiles at SS.
     - medium
     - The four tile clock pins must be reached within 10 ps of each other
       on the routed top's own parasitics at SS and FF, and the register
       paths across the tile pins must keep at least 5 ps of flat hold
       slack at FF.
     - Flat timing of both levels at SS and FF, with the tile clock pin
       arrival table (``make flat-timing``)
   * - R12
     - The locked cell counts are twice the plan, so the size check allows
       three times the estimate.
     - medium
     - Not adopted. The locked value is a ceiling. The project's own cell
       count report holds each level to its planned size (R12a).
     - Cell-count report (``make targets``)
   * - R12a
     - The cell estimate was low. Trial synthesis (run 01) counted 61,849
       cells a tile at 8 lanes and 18,818 in the top, 2.3 times the
       requirement's estimate of about 115,000, mostly in the 41-bit
       accumulators, the drain normalizers and the block exponents.
     - medium
     - ``LANES`` is 8. The planned size is the trial synthesis figure:
       about 62,000 cells a tile and 19,000 in the top after synthesis,
       266,000 for the block, and about 322,000 routed. The locked
       ceilings stand.
     - Cell-count report (``make targets``); sign-off's cell ceiling
   * - R13
     - A scale written between the passes makes weights exceed 1.
     - medium
     - Configuration is latched when a step's score pass starts.
     - Bench ``test=latemax`` (scale written during a step)
   * - S1
     - The next query, loaded during the value pass, overwrites the head
       exponent that the value pass needs to rebuild the logits.
     - high
     - The tile latches the head exponent and the scale at the start of
       each step and keeps that copy until the value pass ends.
     - Bench ``test=qscale`` (back-to-back queries with different
       exponents)
   * - S2
     - A ready output gated by the raw asynchronous reset can fall inside
       the router's setup window, and the register domain's reset copy can
       reach the acknowledge flop and not the error flop at one edge.
     - high
     - Both edges of each reset pass a two-flop synchronizer in every
       domain before they reset logic, gate a ready or feed ``reg_err``.
     - Bench ``test=core_reset``, ``test=reg_reset``; crossing check
   * - S3
     - After a core reset a dropped query leaves a decode append without
       its query, which blocks the append port or pairs with the wrong
       query.
     - medium
     - Pairing is defined in arrival order, and ``FLUSH`` discards a held
       query and turns a waiting decode append into a prefill token.
       Software writes ``FLUSH`` after a core reset or a dropped frame.
     - Bench ``test=core_reset`` (case ``post_reset``), ``test=clear``
   * - S4
     - ``CLEAR`` latched at step start never reaches prefill appends, so
       a new sequence's prefill lands in the old window.
     - medium
     - ``CLEAR`` is a one-shot command applied before the next append of
       either kind, once no step is running or waiting, and never on an
       edge that takes an append beat, so a frame goes whole to one side.
     - Bench ``test=clear``, ``test=clear_race``
   * - S5
     - The result order is undefined, and head-major order cannot be
       drained in the 32-beat budget without reorder storage.
     - medium
     - The result order is defined as four consecutive elements of each
       head per beat, the order of the parallel drain.
     - Every bench run checks the order against the model
   * - L1
     - A facing pair of bank macros puts 534 pins into an 8 um channel,
       which has about 390 vertical tracks on M3 and M5 to carry them
       south. The tile's first global route overflowed by 9,502 over the
       macro row.
     - high
     - The pin channels are 19 um wide and free of cells, which the 233 um
       tile of the freeze outline leaves room for.
     - Tile global route with no overflow (``runs/``)
