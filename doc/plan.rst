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
overlaps it with ``reg_err``. The core clears its read data two ``clk``
cycles after ``rst_n`` falls, while an acknowledge from before the reset can
still be in the synchronizer, so the port holds each response two
``reg_clk`` cycles after it sees the acknowledge and ends the access with
``reg_err`` if its copy of the reset shows in that time. It also holds the
access fields in its own registers while the request is up. After a core
reset the core takes a request only once it has seen the request low.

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

Units and size
--------------

``LANES`` is 8, the legal value whose size comes nearest the first
estimate. The planned size is the trial synthesis figure
(``runs/01_trial_synthesis.rst``): about 62,000 cells a tile and 19,000 in
the top, so about 266,000 cells after synthesis and about 322,000 routed.
The specification's own estimate of about 115,000 cells (25,000 a tile and
15,000 in the top) is quoted beside it. The design is neither padded nor
cut to meet that estimate, and area recovery at this function is work for
a later release.

The tables give each unit's first estimate, its trial synthesis at 8 lanes
and its routed count in the release 1.0 build (``runs/18_clock_eco_signoff.rst``),
counted by instance path in the final database by
``scripts/cell_units.py``. Clock cells and the hold and repair buffers
that the flow adds at the top of a level have rows of their own, and
those it adds inside a unit count with the unit. The memories are counted
apart.

.. list-table:: Cells of one bank tile
   :header-rows: 1

   * - Unit
     - First estimate
     - Trial synthesis
     - Routed, release
   * - bank port (address, write path, 4:1 select, block exponents)
     - 3,500
     - 8,193
     - 9,902
   * - query registers and alignment
     - 2,500
     - 2,528
     - 2,530
   * - lane operand and crossbar input registers
     -
     - 2,390
     - 2,626
   * - score lanes
     - 5,500
     - 4,832
     - 4,773
   * - online softmax (logit, rescale, sum, weight)
     - 5,500
     - 9,229
     - 9,345
   * - score store and reciprocal
     - with the softmax
     - 2,183
     - 2,327
   * - value lanes (128 accumulators of 41 bits)
     - 7,500
     - 22,644
     - 22,983
   * - result drain (normalization and BF16)
     - with the value lanes
     - 9,548
     - 9,864
   * - control, clock gates and glue
     - 500
     - 302
     - 324
   * - clock tree, hold buffers, repair buffers
     -
     -
     - 3,827, 1,979, 1,878
   * - tile total
     - 25,000
     - 61,849
     - 72,358
   * - memories (8 ``fakeram_256x128``, 1 ``fakeregfile_128x64``)
     - 9
     - 9
     - 9

.. list-table:: Cells of the top
   :header-rows: 1

   * - Unit
     - First estimate
     - Trial synthesis
     - Routed, release
   * - query intake
     - 3,000
     - 4,841
     - 5,201
   * - append path and write bus
     - 1,000
     - 1,424
     - 2,212
   * - sink store port
     - 800
     - 1,541
     - 2,437
   * - sequencer, step control and append arbiter
     - 1,200
     - 403
     - 430
   * - crossbar
     - 3,500
     - 3,700
     - 3,861
   * - result gather, normalization and BF16 formatting
     - 4,500
     - 5,805
     - 6,699
   * - register port and registers
     - 1,500
     - 1,035
     - 1,227
   * - reset synchronizer and glue
     -
     - 69
     - 67
   * - clock tree, hold buffers, repair buffers
     -
     -
     - 2,662, 9,573, 4,052
   * - top total
     - 15,500
     - 18,818
     - 38,421
   * - memories (2 ``fakeram_256x64``)
     - 2
     - 2
     - 2

The block is 4 x 61,849 + 18,818 = 266,214 cells after trial synthesis
(265,034 in the synthesis of the release 1.0 build) and 4 x 72,358 + 38,421 =
327,853 routed, 2.85 times the specification's estimate. The large differences have
these causes:

* Value lanes. The 128 accumulators are 41 bits wide, so that no step can
  overflow (see Value accumulation). They hold 5,248 flops a tile, read
  back in 16 groups through a 16-to-1 select of 328 bits, with a 41-bit
  adder for each lane. The estimate assumed narrow accumulators.
* Result drain. Each output needs a leading-one search over 41 bits, a
  normalizing shift, a 16 by 17-bit product and BF16 rounding, for four
  accumulators a cycle. The estimate left these normalizers out.
* Bank port. The K and V block exponents of the bank's 128 tokens are held
  in 1,024 flops with their read select, since the memories carry only the
  codes. The estimate had no storage for them.
* Flops. Every flop is a ``DFFHQNx1``, because the kit's ``DFFHQx4`` has no
  scan twin, and where the logic cannot take the inverted output an
  inverter follows it. In the synthesis of the release 1.0 build the tile has 11,835
  flops (19% of its cells), and 3,689 of them have an inverter on the
  output. None of the accumulators' flops has one.
* Routing adds the clock tree, hold buffers (the memory inputs need about
  50 ps of hold) and repair buffers: 7,684 cells a tile and 16,287 in the
  top in the release 1.0 build. The top's ECO repairs hold to a 20 ps margin
  on its own extraction, for the boundary paths (see Boundary budget),
  and 9,573 of its cells are hold buffers.

Floorplan
---------

The die is one rectangle of 510.56 by 390.30 um (199,272 um2, 1.31:1),
long side north. It was fixed at RTL freeze from the freeze run's placed
tile and has not changed since.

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
     - 233.28 by 174.15 at (0, 186.144)
     - bank 0, head 0
   * - ``u_tile1`` (MY)
     - at (277.28, 186.144)
     - bank 1, head 1
   * - ``u_tile2`` (MX)
     - at (0, 0.018)
     - bank 2, head 2
   * - ``u_tile3`` (R180)
     - at (277.28, 0.018)
     - bank 3, head 3
   * - Plain channels
     - y 174.17 to 186.14, both sides of the spine
     - 11.98 um, no logic of the top

Each tile is moved by less than a track from its nominal place (y 0 and
186.15), so that its M4 pins sit on the top's M4 tracks. The mirrored
placements bring every tile's crossbar pins to the centre of the block, so
the diagonal pairs are no longer than the near ones. Inside a tile (at R0)
the eight bank macros stand in one row, flush with the north and west
edges, as four facing pairs (R180 beside MX) with the score buffer (MY) at
the east end. The pins of a pair, 534 signals, share one 19 um channel and
leave it southwards on M3 and M5, about 900 tracks, so the channels are
kept free of cells. An 8 um channel has about 390 such tracks, and the
first global route of the tile overflowed there. The macros stand upside
down, so their clock, address and control pins face the logic band and
the macro clock is balanced with the registers, and the read data runs up
to 84 um through the channel. The macro row's east end holds no cells, so
the score buffer's pins and the tile pins beside the row reach the logic
band through it. A 10.8 um strip along the east edge of the logic band is
free of cells too, because about 700 tile pins stand there 0.115 to
0.15 um apart on M4.

All tile signal pins are on its east edge: the crossbar group in the
southern 49 um, then ``clk`` at 49.0 um, then reset and test, result and
step control, the query bus and the write bus up to 110 um. The north edge
of the die carries append, query and result from west to east in the order
of the project's pin file, with ``clk`` at the spine's centre line. The
west edge carries the register port, ``rst_n``, ``scan_en``,
``scan_mode`` and the top's own chains (16 to 19). The tiles' chains (0 to
15) have their pins on the south edge in the spine, west of the southern
sink macro, because the tile scan pins stand 124 um and 236 um up the
spine. From the west edge of the band their wire ran about 470 um, and
the half period that the functional mode leaves inside the top was 72 ps
short. The top's chains start and end at the flops nearest their pins,
and their hops into the chain's band are register to register.

Sizes and margins
~~~~~~~~~~~~~~~~~

Tile area. On the first-estimate tile the placed cells, scan flops, taps
and macros covered 21,490 um2 (``runs/04_freeze_outline.rst``). At the
specification's 53% utilization that needs 40,547 um2, and the tile was set
to 233.28 by 174.15 um (4,320 sites by 645 rows, 40,626 um2), which the
freeze run fills to 53.1%. The macros take 11,517 um2 of it (28%). The
tree and repair raise the routed tile to about 55%, which is reported, not
limited.

Die. The width is two tiles and the spine, 2 x 233.28 + 44 = 510.56 um.
The height is two tiles, the plain channel and the north band,
2 x 174.15 + 12 + 30 = 390.30 um. The ratio is 1.31:1.

Spine. A sink macro is 16.72 um wide, so the 44 um spine keeps 27.28 um
open beside each one for the crossbar's nets, against the 27 um that the
design review asked for (R6).

Channels. The plain channels are 12 um, the specification's largest, and
11.98 um as placed after the track shift. They carry no logic of the top.
The tile's pin channels are 19 um for the reason above.

Power grid. The engine draws 318.6 mW at TT in the workload, 455 mA at
0.7 V, of which each tile draws 106 mA. The 120 VDD bumps therefore carry
3.8 mA each. Over a tile the M7 pairs stand at the tile's own M6 strap
pitch of 5.4 um, with a via at every crossing, so the 43 VDD straps of M7
over a tile carry about 2.5 mA each into the tile's M6 straps, half of
what the core's 10.8 um pitch gave them. M8 pairs every 10 um halve the
run of each M7 strap between two feeds (``runs/16_matched_clock_grid_and_hold.rst``).
The drop budget is 10.5 mV in the top (1.5% of 0.7 V) and 3.5 mV in a
tile (0.5%). The score buffer is 8.36 um wide, so at the tile's 5.4 um
pitch it met one strap pair and dropped 0.508%. The macro grid at 2.7 um
gives it three (``runs/09_tile_grid_and_eco.rst``), and the released tile
reads 0.289%.

Clock pins. The top's ``clk`` enters at x = 255.28 um, the spine's centre
line. The tile's ``clk`` pin at R0 sits 49.0 um up its east edge, between
the crossbar group and the rest, so that after the mirroring the four tile
clock pins are symmetric about the centre crossing of the spine and the
plain channels (255.28, 180.16): each is 22.1 um across and 55.0 um up or
down from it.

Tiles route on M1 to M6 and have supply pins on their M6 straps. The top
routes signals up to M7 and runs its grid on M7, M8 and M9, with only M7
over a tile, so all east-west wiring of the top runs in the band, the spine
and the plain channels. The static drop limit of 2% per rail is shared as
1.5% in the top and 0.5% in each tile, since their drops add. The engine
is fed from the accelerator's bump array: VDD and VSS bumps of 16 um
alternate on the M9 straps, each net's bumps on a 40 um grid, and the bump
points, not the whole straps, feed the IR analysis
(``scripts/bump_sources.py`` writes them). The analysis counts every
macro active, at 4 mW for a 256x128 and 2 mW for a smaller one.

Clock structure
---------------

Each tile has its own tree from its ``clk`` pin, built and signed off with
the tile. Its port registers are balanced to one window (47.8 ps against
sign-off's 62.5 ps), and its view records their mean insertion from the
pin (337.3 ps at SS, 257.0 ps at TT, 211.2 ps at FF), which the top
balances against.

The top's ``clk`` enters at the middle of the north edge, above the spine,
and feeds two structures from the same pin:

- The tile trunk (``flow/tile_clock.tcl``). Four BUFx12f run down the
  spine's centre line to a buffer at the crossing of the spine and the
  channels (255.28, 180.16). From there four branches of the same length,
  layers and buffers, one BUFx12f at 2 um from the crossing and one 2 um
  outside each pin, reach the four tile ``clk`` pins, which the floorplan
  places symmetrically about that point. The trunk and branches are
  built before the tree builder runs, with the tiles disconnected from
  ``clk``, so the builder never rebuffers them. Matched branches track
  each other across corners and across the extraction, where an earlier
  balance of unlike branches on placement estimates left ``u_tile2`` 40
  ps late once routed. Their wires are not matched: the tree stage gives
  the trunk and branch nets a double width and spacing rule, but the
  global route stage (``flow/global_route.tcl``) takes every clock net's
  non-default rule off before it routes, this one included, and nothing
  holds the four branches to the same layers. In run 20 the branch to
  ``u_tile1`` went up to M6 and M7 and the other three stayed on M4 and
  M5, and the pins spread 9.4 ps at SS (see the boundary budget).
- The register tree. The tree builder clusters the top's registers and
  memories with LVT BUFx12f and BUFx8 buffers. Because the tiles' port
  registers are reached through the trunk and the tiles' own trees, the
  register tree is then delayed at its root by BUFx4 stages until the
  90th percentile of the top's boundary registers meets the tiles' mean
  port-register arrival (``flow/balance_clock.tcl``), and up to eight
  rounds at SS delay every leaf cluster that comes more than 18 ps ahead
  of that target. Clock nets longer than 80 um get a repeater halfway.
- Earlier taps (``flow/clock_retap.tcl``). Leaf balancing can only
  delay, and the tree builder puts its branch points on the spine, so a
  cluster far from it keeps the spine's full depth and a long wire. Such a
  branch, whose registers all come more than 20 ps after the port
  registers' mean and whose latest port register more than 40 ps after it
  (SS, placement estimate, sign-off's set of port registers), is moved to
  a buffer above it, reached through buffers only so that no clock gate is
  passed by: the latest one early enough within 70 um, which keeps the
  most of the tree in common with the other branches. BUFx4 stages at its
  input then bring its port registers' mean to within half a stage of the
  others'. On the top this moves the two branches of ``u_reg_core`` beside
  the west register port, below ``clkbuf_4_5_0_clk_regs`` and
  ``clkbuf_5_10_0_clk_regs`` on the spine, to ``clkbuf_0_clk_regs``,
  with three stages each.

The routed top holds 2 root delay stages, 35 delay buffers of the tree
builder, 724 balance buffers and 6 delay stages of the two re-tapped
branches. After the ECO, a scripted stage on the routed top
(``flow/clock_speedup.tcl``) swaps the clock buffers above a cluster that
the routed wires have made late to their SLVT twins: a buffer is swapped
when every register under it arrives after the port registers' mean and
one of its port registers more than 40 ps after it, at SS. An SLVT twin
has the same layout and pins as the LVT cell, so the swap moves no cell
and no wire. On the build of run 20 no branch qualified (latest port
register 34.8 ps after the mean in the stage's own measure), and the
stage kept the database as it was.

.. list-table:: Clock arrival on the routed top, run 20 (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` pin to the tile ``clk`` pins, spread
     - 240.2 to 249.6, 9.4
     - not timed
     - 151.3 to 159.5, 8.2
   * - ``clk`` pin to the top's port registers, mean (sign-off)
     - 563.1
     - 426.8
     - 350.6
   * - Port-register skew, latest or earliest from the mean (sign-off,
       limit 62.5)
     - 47.8 (66.7 in run 19)
     - 34.0 (69.9)
     - 38.1 (73.3)

The tile pin arrivals come from ``make flat-timing`` on the sign-off
layout and parasitics of run 20 (``runs/20_register_tree_retap.rst``),
and the port-register figures from the top's sign-off run of that build.

Boundary budget
---------------

Every tile port is registered in the tile, and every top-side driver or
receiver of a tile port is a register in the top. The tile's constraints
give each port path half the period (625 ps in ``func``, 5 ns in
``shift``), and the top holds its side to the other half, so one set of
budgets holds in all four placements (:doc:`integration` lists them by
port group). The boundary paths at the crossbar are 20 to 40 um long, so
their hold depends on the clock arrival difference between the levels.

The budget across the boundary has two parts:

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Run 20
   * - Spread of clock arrival at the four tile ``clk`` pins, routed top
       with its extracted parasitics, SS and FF
     - 10 ps
     - 9.4 ps at SS, 8.2 ps at FF (4.8 and 3.6 ps in run 19)
   * - Hold slack at FF on every boundary path, in flat timing of both
       levels with their parasitics
     - at least 5 ps
     - +7.0 ps, ``u_tile2`` result outputs to ``u_result_gather``

These replace the first budget of at most 20 ps between any top and tile
boundary register (design review R11, amended as R11a). No tree can meet
that one, because each level's own port registers already spread over 60
to 80 ps within sign-off's 62.5 ps port window. Both parts pass on the
build of run 20, the pin spread with 0.6 ps to spare: the four branches
below the crossing are placed and buffered alike, but they are routed
without their non-default rule and on unlike layers (8.9 to 12.9 fF and
1.06 to 1.49 kohm in sign-off's SS extraction), and ``u_tile0`` and
``u_tile3`` come 8 to 9 ps after ``u_tile1``. Keeping the rule and one
layer pair on all four branches is the open fix; it needs a new global
route of the top and was not run. The top's ECO repairs hold to 20 ps on its own
extraction, which equals sign-off's within about 1 ps (the correlation of
``runs/16_matched_clock_grid_and_hold.rst``), so the boundary keeps its
margin after the reroute.

Power
-----

Sign-off's power check of the release 1.0 build (run 18) ran the bench's sustained
workload (``test=workload``, 114.6 us) in the ``func`` mode at TT and found
74.39 mW a tile and 318.58 mW for the engine, which counts each tile at
its own figure. The tables split those figures by unit. They are sums of
sign-off's per-instance power table of each level
(``build/signoff/LEVEL/power/instances.tsv``) by instance path, made by
``scripts/power_units.py``. Each memory counts with its Liberty power plus
the specification's estimate for an active macro (4 mW for a 256x128,
2 mW for a smaller one), which sign-off adds. Clock cells and the hold and
repair buffers of the whole level have rows of their own. The memory
views are typical only, and the activity comes from a run without cell
delays, so glitch power is left out and every figure is an estimate.

.. list-table:: Power of one bank tile, release 1.0 build (mW)
   :header-rows: 1

   * - Unit
     - Power
   * - 8 bank memories
     - 50.51
   * - score buffer memory
     - 6.43
   * - value lanes
     - 4.92
   * - clock tree
     - 4.81
   * - bank port logic
     - 2.37
   * - score lanes
     - 1.60
   * - repair and hold buffers
     - 1.41
   * - online softmax
     - 0.88
   * - lane operand and crossbar input registers
     - 0.71
   * - score store and reciprocal
     - 0.38
   * - result drain
     - 0.24
   * - query registers, port registers and glue
     - 0.13
   * - tile total
     - 74.39

.. list-table:: Power of the engine, release 1.0 build (mW)
   :header-rows: 1

   * - Unit
     - Power
   * - 4 bank tiles
     - 297.57
   * - 2 sink memories
     - 8.60
   * - clock tree
     - 6.20
   * - crossbar
     - 3.04
   * - query intake
     - 1.29
   * - repair and hold buffers
     - 0.86
   * - sink store port
     - 0.35
   * - result gather
     - 0.30
   * - register port and registers
     - 0.15
   * - append path
     - 0.11
   * - sequencer, step control, reset synchronizer and glue
     - 0.11
   * - engine total
     - 318.58

The memories take 76% of a tile's power and the clock tree 6%. Among the
logic, the value lanes with their 41-bit accumulators draw the most. The
query registers are loaded once a step and are clock-gated otherwise, so
they draw almost nothing.
