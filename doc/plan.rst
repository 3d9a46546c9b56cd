Sulmona-ATTN specification
==========================

Sulmona-ATTN computes one decode step of sliding-window attention for one
KV head and its group of four query heads. It keeps a 512-token window of
K and V and 16 pinned sink tokens, all in INT8 with a power-of-two block
exponent per token. For each step it appends the new token, scores the new
queries against every stored token, and returns the softmax-weighted sum of
V for each head in BF16. The block runs at 800 MHz in ASAP7 at SS, 0.63 V,
100 C.

The window lives in four bank tiles (``bank_tile``), identical hardened
partitions placed around a crossbar in the top level (``attn_engine``).
Tile ``i`` holds bank ``i``, which stores every fourth window token, and
the lanes of query head ``i``. The top holds the port logic, the sink
store, the sequencer and the crossbar. Ports, frames and registers are in
:doc:`interface`. The Python model ``model/attn_model.py`` is the
executable form of the arithmetic below and writes the bench's vectors.

Step schedule
-------------

A slot is the time that one tile needs for one token: 128 elements over
``LANES`` lanes, so 8 cycles at 16 lanes and 16 at 8. In each word period
(one cycle at 16 lanes) a tile takes one 128-bit word, sixteen INT8
values. Each pass has 528 slots for every tile, in two phases.

1. Phase 1 is slots 0 to 79: sixteen rounds ``k`` of five slots ``j``. In
   slot ``j`` of round ``k`` tile ``T`` reads source ``(T + j) mod 5``.
   Sources 0 to 3 are the banks, which all read their local token ``k``;
   source 4 is the sink store, which reads sink token ``k``. Each bank
   idles one slot in five.
2. Phase 2 is slots 80 to 527: 112 rounds ``r`` of four slots. In slot
   ``j`` of round ``r`` tile ``T`` reads bank ``(T + j) mod 4``, and every
   bank reads its local token ``16 + r``.

Within a slot the words are read in order 0 to 7. The value pass visits the
tokens in the same order as the score pass. Because each tile sees the
tokens in its own order and the online softmax depends on the order, the
model follows the same order for each head.

A slot whose token does not hold data carries ``token_valid`` = 0 and
changes nothing, so every step takes the same number of cycles whatever the
fill. Window token ``n`` lives in bank ``n mod 4`` at local index
``(n div 4) mod 128``. With ``N`` window tokens appended since the last
clear, local index ``p`` of bank ``b`` holds data when ``4p + b < N``, or
always once ``N`` >= 512, except for a slot marked empty by a dropped
append (:doc:`interface`). Sink token ``k`` holds data when ``k`` is less
than the number of sink tokens.

.. list-table:: Phases of a step at 16 lanes
   :header-rows: 1

   * - Phase
     - Cycles
     - Notes
   * - Append
     - 8
     - one beat a cycle, two words into two macros of one bank; a sink
       token takes 16, because the sink store writes one word a cycle
   * - Query
     - 32
     - one beat a cycle; overlaps the append, and in steady state the
       previous value pass
   * - Score pass
     - 4224
     - 528 slots of 8 cycles
   * - Score drain
     - about 25
     - bank latency, score lanes and the last softmax update
   * - Value pass
     - 4224
     - 528 slots of 8 cycles
   * - Value drain
     - about 20
     - last products into the accumulators
   * - Result
     - about 40
     - 32 beats, plus the reciprocal and the output pipeline
   * - Total
     - about 8580
     - nothing overlapped

In steady state the next query is loaded during the value pass, and the
result of one step leaves while the next step appends and scores, so the
interval between results (``step_cycles``) is about 8,490 cycles. The
specification's limit is 8,600 cycles a step at 16 lanes, and
``step_cycles * LANES / 16`` at other lane counts. ``step_latency_cycles``
is measured from the first query beat to the last result beat when each
query is offered only after the previous result.

``LANES`` is legal at 8 and 16. At 32 a slot would be 4 cycles, but the
two 64-bit sink macros deliver 128 bits a cycle, so the sink store could
not keep up; elaboration stops on any value other than 8 or 16.

Bank access pipeline
--------------------

Every source reaches every tile in exactly 8 cycles from address issue to
the lane operand register, through the same registers and with no bypass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Place
   * - 0
     - address and slot control issued by the sequencer
     - top, spine centre
   * - 1
     - bank address register (sink: sink address register)
     - tile, at its pins (sink: spine south)
   * - 2
     - macro read, the macro's own input register
     - tile macro row (sink: spine south)
   * - 3
     - bank read register after the 4:1 macro select
     - tile, beside the macro row
   * - 4
     - bank output register
     - tile, at its pins
   * - 5
     - crossbar input register
     - top, spine centre
   * - 6
     - crossbar output register after the 5:1 select
     - top, spine centre
   * - 7
     - tile crossbar input register
     - tile, at its pins
   * - 8
     - lane operand register
     - tile lanes

The crossbar carries 128 data bits, the token's block exponent and the
slot control. The tile also receives its slot control at stage 1, seven
cycles ahead of the data, so the value lanes can read the stored score and
compute the weight before the V word arrives.

Bank writes happen only between steps, so a read never meets a write and
the latency holds in every cycle.

Numeric formats
---------------

Integer shifts below are arithmetic. ``rnd(x, s)`` is ``(x + 2**(s-1)) >> s``
for ``s`` > 0 and ``x`` for ``s`` = 0, which rounds halves towards plus
infinity. ``sat(x, n)`` clamps ``x`` to the signed ``n``-bit range. FP32
rounding is to nearest, ties to even. A result is first rounded to 24
significant bits. If it is then below the smallest normal number it is a
zero with the result's sign, and above the largest finite number it is the
largest finite number with that sign, so no value is ever subnormal.
Logits are compared as values, so +0 equals -0.

Query intake
  Each query beat is one word of sixteen BF16 values, converted on
  arrival. Let ``E_i`` be the 8-bit biased exponent field of value ``i``,
  with 255 taken as 254 (infinities and NaNs become large finite values),
  and ``M_i`` = 128 + the 7-bit mantissa field. The word exponent is
  ``E = max(E_i)``. The code of value ``i`` is 0 when ``E_i`` = 0
  (zero and subnormals), otherwise its magnitude is
  ``min(127, rnd(M_i, E - E_i + 1))``, negated when the sign bit is set.
  The value stands for ``code * 2**(E - 133)``. An all-zero word has
  ``E`` = 0.

Stored tokens
  K and V are INT8 codes with a 4-bit block exponent ``e`` (0 to 15) per
  token, one for K and one for V. A code stands for ``code * 2**(e - 8)``.

Score
  For the head's query words ``q[w][j]`` with word exponents ``E[w]`` and
  a token's K codes ``k[w][j]`` with exponent ``e_k``:

  * ``P[w] = sum_j q[w][j] * k[w][j]``, 20-bit signed.
  * ``Emax = max_w E[w]``, the head exponent.
  * ``A[w] = P[w] >> min(Emax - E[w], 31)``, aligned to the head exponent.
  * ``S = sum_w A[w]``, 23-bit signed.
  * ``score = sat(rnd(S << e_k, 8), 16)``, the 16-bit score.

  The shift, round and saturate step is the requantization of the
  quantization processing module in *Design of a Quantized CNN
  Acceleration System Based on FPGA* (Computer Engineering, 2022), section
  3, with power-of-two scale factors as in *Transformer Accelerator Design
  with a Regular Compression Model and Flexible Architecture* (Journal of
  Electronics and Information Technology, 2024), section 2.2.

Logit
  The tile latches the ``SCALE`` register and ``Emax`` at the start of each
  step and uses that copy until the step's value pass ends, because the
  next query can be loaded while the value pass runs. The effective scale
  is ``SCALE`` with its exponent field raised by ``Emax - 127``. If
  ``SCALE``'s exponent field or ``Emax`` is 0, or the raised field is 0 or
  below, the effective scale is zero. If the raised field exceeds 254, the
  effective scale is the largest finite FP32 number. The logit is the FP32
  product ``x = score * scale_eff``.

  With the reset value of ``SCALE`` (0x3B0293EE, which is
  ``2**-6 * log2(e) / sqrt(128)``) the logit is the scaled dot product in
  base 2, so ``2**x`` serves as the exponential. The factor ``2**-6``
  accounts for the offsets of the query and K formats and the score's
  8-bit requantization shift.

Quantized logit
  ``xq = sat(floor(16 * x + 1/2), 21)``, a signed fixed-point number with
  four fraction bits. It is used for every difference below.

Online softmax (score pass)
  The tile keeps the running maximum ``m`` as an FP32 logit, its quantized
  value ``mq``, and the running sum ``L`` in FP32. ``L`` is kept in units
  of 1/255. For each slot whose token holds data, in slot order:

  * First token with data in the step: ``m = x``, ``mq = xq``,
    ``L = 255``.
  * ``x > m``: ``d = xq - mq``. ``L = L * R(d) + 255``, with both the
    product and the sum rounded to FP32, then ``m = x`` and ``mq = xq``.
    ``R(d)`` is the FP32 constant ``round(2**(-(d mod 16)/16))`` scaled by
    ``2**-(d div 16)``, and zero for ``d`` >= 256.
  * Otherwise: ``t = mq - xq``. ``L = L + W(t)``, rounded to FP32.

  ``W(t)`` is the weight of a token that lies ``t / 16`` below the
  maximum: ``W(t) = M8(t mod 16) * 2**-(t div 16)`` for ``t`` < 256 and 0
  from 256 on, with ``M8(f) = round(255 * 2**(-f/16))``:

  .. list-table::
     :header-rows: 1

     * - f
       - 0
       - 1
       - 2
       - 3
       - 4
       - 5
       - 6
       - 7
       - 8
       - 9
       - 10
       - 11
       - 12
       - 13
       - 14
       - 15
     * - M8
       - 255
       - 244
       - 234
       - 224
       - 214
       - 205
       - 197
       - 188
       - 180
       - 173
       - 165
       - 158
       - 152
       - 145
       - 139
       - 133

  The FP32 constants ``R(f)`` for ``f`` = 0 to 15 are the nearest FP32
  values of ``2**(-f/16)``: 0x3F800000, 0x3F75257D, 0x3F6AC0C7, 0x3F60CCDF,
  0x3F5744FD, 0x3F4E248C, 0x3F45672A, 0x3F3D08A4, 0x3F3504F3, 0x3F2D583F,
  0x3F25FED7, 0x3F1EF532, 0x3F1837F0, 0x3F11C3D3, 0x3F0B95C2, 0x3F05AAC3.

  A slot whose token holds no data leaves ``m``, ``mq`` and ``L``
  unchanged. A step in which no token holds data ends with ``L`` = 0.

Weights (value pass)
  Each stored score gives ``x`` and ``xq`` again, bit for bit as in the
  score pass, with the latched scale. With the final ``mq``,
  ``t = mq - xq`` (never negative). The weight code holds a shift
  ``n = t div 16`` and a fraction ``f = t mod 16``, 4 bits each, and a
  bit that marks a zero weight for ``t`` >= 256. The weight is
  ``M8(f) * 2**-n``, and ``L`` is the sum of the same weights up to the
  rounding of the online update.

Value accumulation
  For each V element ``v`` (INT8) of a token with V exponent ``e_v`` and
  weight code ``(n, f)``:

  * ``p = M8(f) * v``, 16-bit signed.
  * ``acc += rnd(p << e_v, n)``.

  A token with a zero weight code adds nothing. The 128 accumulators are
  41 bits wide: ``|p << e_v|`` < 2**30 and a pass adds at most 528 terms,
  so no step can overflow.

Output
  Each output element is ``acc / L * 2**-8`` in BF16, computed so:

  * ``acc`` = 0 or ``L`` = 0 gives +0 (0x0000).
  * ``a = |acc|``, ``la = floor(log2 a)``, ``a16 = floor(a * 2**(15 - la))``.
  * With ``L = sm * 2**(eL - 150)`` (``sm`` the 24-bit significand with its
    hidden bit, ``eL`` the biased exponent field),
    ``r17 = floor(2**39 / sm)``, which lies in (2**15, 2**16]. The tile
    computes ``r17`` once per step, after the score pass.
  * ``prod = a16 * r17``. The result is ``prod * 2**(la + 88 - eL)``,
    rounded to an 8-bit significand, ties to even, with the sign of
    ``acc``. If the rounded result is below the smallest normal BF16
    number it is a zero with the sign of ``acc``, and above the largest
    finite BF16 number it is that number with the sign of ``acc``.

  The factor ``2**-8`` returns the output to the units of V
  (``code * 2**(e - 8)``). The truncations of ``a16`` and ``r17`` each
  cost at most 2**-15 of relative error, well below the BF16 rounding.

Accuracy
  Against exact softmax attention on the same INT8 inputs, the errors
  come from the 1/16 quantization of logits (at most 2.2% on each weight,
  in either direction), the 8-bit weight mantissa (0.2%), the rescale
  mismatch between ``R`` and ``M8`` in the running sum, the cutoff at
  ``t`` >= 256 (weights below 2**-16 are dropped), the rounding of
  ``rnd`` in the accumulators, and the final BF16 rounding (0.4%). The
  model reports, over its generated cases, the worst error of a result
  element relative to the head's largest probability-weighted magnitude of
  V, and the worst relative error of a head's result vector, in
  ``tests/cases/README.rst``.

Clocking and reset
------------------

``clk`` runs at 1.25 ns in the mission mode ``func`` and 10 ns in the scan
shift mode ``shift``. ``reg_clk`` runs at 10 ns and is asynchronous to
``clk``. The register port uses a four-phase handshake. The request passes
a two-flop synchronizer into the core, and the acknowledge passes one back;
address and data are held stable while the request is up, so they cross as
qualified data. Configuration and status registers live in the core domain,
so a reset of the register domain alone never disturbs a running step.

Each reset is synchronized on both edges in each domain it reaches: a
two-flop synchronizer samples the reset input, and only its output resets
logic, gates a ready or feeds ``reg_err``. A ready output then falls at the
same edge at which the logic behind it enters reset. The register domain
keeps its own synchronized copy of the core reset, and ends any access that
overlaps it with ``reg_err``. After a core reset the core takes a request
only once it has seen the request low.

Every functional flop uses synchronous reset, because ASAP7 scan flops have
no asynchronous reset. The synchronized reset is ORed into every clock-gate
enable, so gated flops see the clock edges that reset them. Full scan uses
``scan_en`` and ``scan_mode``. Each tile has four chains, the top has three
core-domain chains and one register-domain chain. Chains never mix clock
domains and never end on a synchronizer's first stage. The lanes, query
registers and accumulators are gated with the ASAP7 ICG cell, whose test
enable is driven by ``scan_en``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Place
     - Use
   * - ``fakeram_256x128``
     - 32
     - 8 in each tile
     - K in macros 0 to 3, V in 4 to 7. Word ``w`` of a token is in macro
       ``w mod 4`` of its half, at address ``2*index + (w div 4)``
   * - ``fakeregfile_128x64``
     - 4
     - 1 in each tile
     - Score buffer. Entry ``p`` holds the 16-bit scores of local index
       ``p`` of banks 0 to 3; sink scores are held in registers
   * - ``fakeram_256x64``
     - 2
     - top, spine south
     - Sink store. Low and high halves of each 128-bit word of the 16 sink
       tokens, K at addresses 0 to 127 and V at 128 to 255, address
       ``128*kv + 8*token + word``

Every macro sits behind a wrapper of the project's own. The register
file's shipped model has other ports than its views, so the project
supplies its model. Macro timing views are typical only and carry a 10%
derate. The fakeram views have all pins on the west edge on M4 and need
about 50 ps of hold at every corner.

Floorplan
---------

The die is one rectangle of 510.56 by 390.30 um (199,272 um2, 1.31:1),
long side north. It was fixed at RTL freeze from the freeze run's placed
tile: a tile of 233.28 by 174.15 um holds its cells, scan flops, taps and
macros at 53% utilization. The die follows from two tiles and the 44 um
spine across, and from two tiles, the 12 um plain channels and the 30 um
north band up. The outline never grows afterwards.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um)
     - Contents
   * - North band
     - full width, y 360.3 to 390.3
     - port registers in the router's pin order, query intake, append
       path, result gather; register port at the west end
   * - Spine
     - x 233.28 to 277.28, below the band
     - sequencer and crossbar at the centre height, one sink macro at
       the south end and one above the north tiles' pins (both against
       the east side), query, write and result buses
   * - ``u_tile0`` (R0)
     - 233.28 by 174.15 at (0, 186.15)
     - bank 0, head 0
   * - ``u_tile1`` (MY)
     - at (277.28, 186.15)
     - bank 1, head 1
   * - ``u_tile2`` (MX)
     - at (0, 0)
     - bank 2, head 2
   * - ``u_tile3`` (R180)
     - at (277.28, 0)
     - bank 3, head 3
   * - Plain channels
     - y 174.15 to 186.15, both sides of the spine
     - 12 um, no logic of the top

The mirrored placements bring every tile's crossbar pins to the centre of
the block, so the diagonal pairs are no longer than the near ones. Inside a
tile (at R0) the eight bank macros stand in one row, flush with the north
and west edges, as four facing pairs (R180 beside MX) with the score buffer
at the east end. The pins of a pair, 534 signals, share one 19 um channel
and leave it southwards on M3 and M5, about 900 tracks, so the channels are
kept free of cells. An 8 um channel has about 390 such tracks, and the
first global route of the tile overflowed there. The macros stand upside
down, so their clock, address and control pins face the logic band and
the macro clock is balanced with the registers, and the read data runs up
to 84 um through the channel. All tile signal pins are
on its east edge, with the crossbar group in the southern third. The north
edge of the die carries append, query and result from west to east in the
order of the project's pin file; the west edge carries the register port,
``rst_n``, ``scan_en``, ``scan_mode`` and the top's own chains (16 to 19).
The tiles' chains (0 to 15) have their pins on the south edge in the spine,
west of the southern sink macro, because the tile scan pins stand 124 um and 236 um
up the spine. From the west edge of the band their wire ran about 470 um,
and the half period that the functional mode leaves inside the top was
72 ps short. The top's chains start and end at the flops nearest their
pins, and their hops into the chain's band are register to register.

Tiles route on M1 to M6 and have supply pins on M6. The top routes signals
up to M7 and runs its grid on M7, M8 and M9. The static drop limit of 2%
per rail is shared as 1.5% in the top and 0.5% in each tile, since their
drops add. The engine is fed from the accelerator's bump array: VDD and
VSS bumps of 16 um alternate on the M9 straps, each net's bumps on a 40 um
grid, and the bump points, not the whole straps, feed the IR analysis
(``scripts/bump_sources.py`` writes them). The analysis counts every
macro active, at 4 mW for a 256x128 and 2 mW for a smaller one.
