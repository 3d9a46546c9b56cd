Trial synthesis and the lane count
==================================

The first synthesis of the full RTL counted cells for each level and unit
at 16 lanes, and then at 8. Both runs used ``flow/synth.tcl`` at SS with a
1,250 ps clock, hierarchy kept, macros as black boxes. Flops map to
``DFFHQNx1`` with an inverter on Q, since ``DFFHQx4`` has no scan twin.

.. list-table:: Cells of one bank tile
   :header-rows: 1

   * - Unit
     - Plan
     - 16 lanes
     - 8 lanes
   * - bank port (address, write path, macro select, block exponents)
     - 3,500
     - 8,193
     - 8,193
   * - query registers
     - 2,500
     - 2,528
     - 2,528
   * - score lanes
     - 5,500
     - 7,662
     - 4,832
   * - lane operand and crossbar input registers
     - 500
     - 2,387
     - 2,390
   * - online softmax (logit, rescale, sum, weight)
     - 5,500
     - 9,219
     - 9,229
   * - score store and reciprocal
     -
     - 2,191
     - 2,183
   * - value lanes (128 accumulators of 41 bits)
     - 7,500
     - 31,087
     - 22,644
   * - result drain (normalization and BF16)
     -
     - 10,047
     - 9,548
   * - clock gates and glue
     -
     - 294
     - 302
   * - tile total
     - 25,000
     - 73,608
     - 61,849

The top level has 18,818 cells against 16,500 planned: query intake 4,841,
result gather 5,805, crossbar 3,700, sink store 1,541, append path 1,424,
register port and registers 1,035, sequencer and step control 403.

The value lanes dominate. Their 128 accumulators of 41 bits are 5,248
flops, each with its inverter, and each accumulator group needs a 41-bit
adder and a 656-bit select. The plan's estimates left out the width that
no overflow needs, and the normalizers of the result drain.

Decision
--------

The specification sets ``LANES`` to the legal value whose size comes
nearest the plan. At 8 lanes a tile is 61,849 cells, against 73,608 at
16, so ``LANES`` is 8. The whole block is then about 266,000 cells
(4 x 61,849 + 18,818), 2.3 times the plan's 116,500, and the tile stays
under its size ceiling of 75,000 cells (1.5 times the locked 50,000).

At 8 lanes a slot takes 16 cycles. The bench's workload measured
``step_cycles`` = 16,954 and ``lanes`` = 8, which the specification's
throughput goal scales to 8,477 cycles at 16 lanes, against a limit of
8,600.

Not checked here: timing, which the placement runs judge.
