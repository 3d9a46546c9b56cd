Sulmona-ATTN interface
======================

The engine has three 256-bit streaming ports on the core clock, a 32-bit
register port on its own clock, and the scan ports. This page gives what
you see at each of them, the frame formats, the registers, and the outcome
wherever two requests meet on one resource. Numeric formats are defined in
:doc:`plan` and the reference model ``model/attn_model.py`` computes them
bit for bit.

Ports of ``attn_engine``
------------------------

Every data input and output is registered next to its pin. All ports but
the register port and ``rst_n`` are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz in mission mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``
   * - ``q_valid``, ``q_ready``
     - in, out
     - 1, 1
     - Query handshake; a beat moves when both are high at a rising edge
   * - ``q_data``
     - in
     - 256
     - Sixteen BF16 values; value ``i`` in bits ``16*i+15 : 16*i``
   * - ``q_last``
     - in
     - 1
     - Marks the last beat of a query frame
   * - ``kv_valid``, ``kv_ready``
     - in, out
     - 1, 1
     - Append handshake
   * - ``kv_data``
     - in
     - 256
     - Thirty-two INT8 values; value ``i`` in bits ``8*i+7 : 8*i``
   * - ``kv_exp``
     - in
     - 4
     - Block exponent, read on beat 0 (K) and beat 4 (V) of a frame
   * - ``kv_prefill``
     - in
     - 1
     - Read on beat 0; a prefill token is stored and runs no step
   * - ``kv_last``
     - in
     - 1
     - Marks the last beat of an append frame
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - Result handshake
   * - ``res_data``
     - out
     - 256
     - Sixteen BF16 values, ordered as given below
   * - ``res_last``
     - out
     - 1
     - High on beat 31 of a result frame
   * - ``reg_clk``
     - in
     - 1
     - Register clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - Register-domain reset, active low, asynchronous to ``reg_clk``
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - Four-phase request and acknowledge
   * - ``reg_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - Word address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - Write and read data
   * - ``reg_err``
     - out
     - 1
     - Valid while ``reg_ack`` is high; 1 when a core reset dropped the
       access
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - Test mode; 0 in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - Scan chains: 0 to 15 are the tiles' (four each, tile ``i`` on
       ``4*i`` to ``4*i+3``), 16 to 18 the top's core-domain chains, 19 the
       register-domain chain

Query frames
------------

A query frame is 32 beats of 16 BF16 values, head-major. Beat ``b``
carries elements ``16*(b mod 8)`` to ``16*(b mod 8)+15`` of query head
``b div 8``. Head ``h`` is computed by tile ``h``. Each beat is converted
on arrival to sixteen INT8 codes and one word exponent (see :doc:`plan`).

The frame ends at the beat with ``q_last`` high. A frame whose last beat is
not beat 31, or whose beat 31 has ``q_last`` low, is dropped, and the port
waits for the next frame. A dropped frame counts in ``DROPS`` at the edge
after the beat that ends it is taken, which is beat 31 for a frame that
overruns. Every beat that follows an overrun, up to and including the next
``q_last``, belongs to the dropped frame, unless a ``FLUSH`` comes first.

Append frames
-------------

An append frame carries one token: 8 beats, K in beats 0 to 3 and V in
beats 4 to 7. Beat ``b`` carries elements ``32*(b mod 4)`` to
``32*(b mod 4)+31`` of K or V. ``kv_exp`` on beat 0 is the K block
exponent and on beat 4 the V block exponent. ``kv_prefill`` on beat 0
marks a prefill token. Frame length errors are handled as for queries, with
beat 7 in place of beat 31. With the window full, a dropped frame also marks
its slot empty, at the edge at which it counts in ``DROPS``.

The first 16 tokens after a clear are sink tokens and go to the sink
store. Every later token is a window token. Window token ``n`` (counted
from 0 after the sinks) is stored in bank ``n mod 4`` at local index
``(n div 4) mod 128``, so the window holds the latest 512 window tokens.

Result frames
-------------

A result frame is 32 beats. Beat ``b`` carries four consecutive output
elements of every head: value ``4*h+j`` of the beat (``j`` = 0 to 3) is
element ``4*b+j`` of head ``h``. This is the order in which the four tiles
drain their accumulators in parallel, so no reorder storage is needed. A
router that wants head-major order must reorder.

``res_valid`` can stay low between beats, and ``res_ready`` can stall the
port at any beat. Once ``res_valid`` is high, it stays high, and
``res_data`` and ``res_last`` stay unchanged, until the beat is taken. The
result of step ``n`` is always delivered before the result of step
``n+1``.

Steps and pairing
-----------------

A decode step needs one complete query frame and one decode append frame.
They pair in arrival order, and either can arrive first. The step first
stores its token, then runs the score pass and the value pass, and then
drains its result. A prefill append stores its token and runs no step.

.. list-table::
   :header-rows: 1

   * - Situation
     - Outcome
   * - Query complete, no decode append yet
     - The query is held (``q_ready`` low). Prefill appends are still
       accepted and stored. The step starts once a decode append is stored.
   * - Decode append stored, no query yet
     - The append port stops (``kv_ready`` low) until a query completes.
       The stored token is already part of the window.
   * - Append offered during a step
     - It waits at the port (``kv_ready`` low). Bank writes happen only
       between steps, so reads never meet a write.
   * - Next query offered during a step
     - It is accepted once the score pass of the running step has ended,
       and is held for the next step.
   * - Result port stalled
     - The value pass of the next step waits until the previous result has
       left the tiles, since both use the accumulators. Earlier phases of
       the next step go ahead.
   * - Register write during a step
     - ``SCALE`` is latched when a step's score pass starts, so a write
       takes effect at the next step (see below for a write that meets
       the start).
   * - ``CLEAR`` written
     - Applied once no step is running and no decode append is waiting for
       its query, before the next append frame is accepted. Every append
       accepted after the register acknowledge is stored after the clear.
       A held query and ``SCALE`` are kept, and ``STEPS`` and ``DROPS``
       keep counting.
   * - ``FLUSH`` written
     - Applied at once. A held query or a query frame in progress, also one
       that is being dropped after an overrun, is discarded, and a stored
       decode append that waits for its query is kept as a prefill token.
       A discarded query does not count in ``DROPS``. The next query beat
       starts a new frame, so the rest of a frame that the ``FLUSH`` cut
       counts in ``DROPS``, unless it is itself a frame of 32 beats. A beat
       taken while the write is in flight can fall on either side. Has no
       effect on a running step.
   * - Append frame dropped while the window is full
     - That slot is marked empty and reads as no token until the next
       window token is written to it. Every other token is unchanged.

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - Requests
     - Outcome
   * - Query beat and append beat at the same edge
     - Both are taken. The ports and the buses to the tiles are separate,
       so the order between them is free.
   * - ``FLUSH`` in the cycle in which a step would start
     - ``FLUSH`` wins. The held query is discarded, the decode append
       becomes a prefill token, and no step starts.
   * - ``SCALE`` write and a step's start
     - A write whose ``reg_ack`` has risen before the step's start edge
       ``S`` (see below) applies to that step, and a write whose
       ``reg_req`` rises after ``S`` applies to the next one. A write in
       flight at ``S`` may land on either side.
   * - ``CLEAR`` and an append frame in progress
     - The frame is completed and stored, and the clear then empties the
       window. A decode append first waits for its query and runs its
       step. Frames that start after ``reg_ack`` rises are kept. A frame
       that starts while the write is in flight can fall on either side.
   * - Window token ``n`` appended to a full window
     - It is written to the bank and index of token ``n - 512``, which it
       replaces. No step reads the old token after that.
   * - Register read and a changing count or status
     - The core samples the whole register in one ``clk`` cycle between
       the rise of ``reg_req`` and the rise of ``reg_ack``. Which cycle is
       free, so a count that changes during the access reads either value.
   * - Score buffer write and read
     - Never in the same cycle. The score pass writes it and the value
       pass reads it, and the passes of one tile never overlap.

After a core reset, or when ``DROPS`` has changed, software should write
``FLUSH`` before it sends the next frame, so that a source that was not
reset cannot leave an unpaired frame behind.

Step timing
-----------

The schedule is fixed, so a step's events fall on exact ``clk`` edges. In
this section ``W`` is the word period, 16 / ``LANES`` cycles (2 at 8
lanes, 1 at 16). Edges are counted at the port: the edge at which a beat
is taken, and for a ready or valid output the first edge at which a
transfer can happen.

A step starts at edge ``S``, the later of ``A + 4`` and ``Q + 8``, where
``A`` is the edge at which the last beat of its decode append is taken and
``Q`` the edge at which the last beat of its query is taken. The write bus
to the tiles carries the last append words until ``A + 2`` and the query
bus the last query word until ``Q + 6``. The step starts at the second
edge after the later of these, once both buses have been idle for two
cycles. Each pass issues 528 slots of 8 words, one word every ``W``
cycles, so it lasts 4224 ``W`` cycles. The pipeline after the last address
adds 30 cycles to the score pass and 15 to the value pass.

.. list-table:: Events of one step
   :header-rows: 1

   * - Event
     - Edge
     - At 8 lanes
     - At 16 lanes
   * - Score pass starts
     - ``S``
     - ``S``
     - ``S``
   * - Value pass starts (``V``)
     - ``S + 4224 W + 30``
     - ``S + 8478``
     - ``S + 4254``
   * - Next query frame can be taken (``q_ready`` high)
     - ``S + 4224 W + 32``
     - ``S + 8480``
     - ``S + 4256``
   * - Step ends (``E``)
     - ``V + 4224 W + 15``
     - ``V + 8463``
     - ``V + 4239``
   * - Next append frame can be taken (``kv_ready`` high)
     - ``E + 2``
     - ``E + 2``
     - ``E + 2``
   * - Result beats, with ``res_ready`` high
     - ``E + 13`` to ``E + 20``, ``E + 25`` to ``E + 32``, ``E + 37`` to
       ``E + 44``, ``E + 49`` to ``E + 56``
     - same
     - same
   * - ``STEPS`` counts the step
     - the edge of its last result beat
     - same
     - same

The result beats leave in four groups of eight, because the top releases a
beat from the tiles only against a free place in its 8-beat buffer.

The value pass starts at ``V`` unless the result of the previous step is
still in the tiles, and then it starts 12 to 16 edges after beat 22 of that
result is taken, exactly 12 when ``res_ready`` has held beat 22 for at
least four edges. Without that wait, a step takes ``E - S`` = 8448 ``W`` +
45 cycles.

When a ``CLEAR`` waits for the step to end, it is applied at ``E + 1`` and
the next append can be taken at ``E + 3``. Otherwise it is applied at the
second edge after its issue. A prefill frame that is in progress then, or
starts at the next edge, is completed first, and the clear follows at the
second edge after its last beat (the third for a sink token). The next
append can be taken two edges after the clear.

Sustained steps
~~~~~~~~~~~~~~~

With every frame offered as early as the ready signals allow and
``res_ready`` held high, the next query is taken during the value pass,
and the next decode append on the eight edges ``E + 2`` to ``E + 9``. Its
step then starts at ``E + 13``. A sink token takes one beat every other
edge, so its append ends at ``E + 16`` and its step starts at ``E + 20``.

.. list-table:: Step lengths
   :header-rows: 1

   * - Figure
     - Formula
     - At 8 lanes
     - At 16 lanes
   * - ``step_cycles``, window token
     - 8448 ``W`` + 58
     - 16,954
     - 8,506
   * - ``step_cycles``, sink token
     - 8448 ``W`` + 65
     - 16,961
     - 8,513
   * - ``step_latency_cycles``
     - 8448 ``W`` + 140
     - 17,036
     - 8,588

``step_cycles`` is the interval between the last result beats of two
back-to-back steps. It does not depend on how many window tokens are held,
because a slot without data takes as long as one with data. Only a step
whose own token is one of the 16 sink tokens after a clear takes 7 cycles
longer, since the sink store takes one append word a cycle.
``step_latency_cycles`` runs from the first beat of a query that is
offered after the previous result, with its decode append already taken,
to the last beat of its result: 31 edges for the rest of the query, 8 to
the start, 8448 ``W`` + 45 for the step and 56 for the result. The
specification's limit of 8,600 cycles at 16 lanes applies to
``step_cycles * LANES / 16``, which is 8,477 at 8 lanes.

The testbench checks every edge of this section in all its runs
(``tb/README.rst``). Its workload run at 8 lanes measures ``step_cycles``
16,954 and ``step_latency_cycles`` 17,036 (sign-off bench on commit
``33e95c5``). The same bench on a copy of the
RTL with ``LANES`` = 16 measures 8,506 and 8,588, and there only the
``registers`` case fails, because its ``PARAM`` value is generated for 8
lanes.

Resets
------

``rst_n`` and ``reg_rst_n`` are each synchronized in every domain that
they reach, on both edges, so that no flop or port sees a reset edge that
is not aligned to its clock. A port takes no transfer while the logic
behind it is in reset. Each clock must run while its reset is low. Hold
``rst_n`` low for at least three ``clk`` cycles, and for at least three
``reg_clk`` cycles (30 ns) so that an access in progress sees every core
reset. Hold ``reg_rst_n`` low for at least three ``reg_clk`` cycles.
``reg_clk`` can stop while no access is in progress.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - Two to three ``clk`` cycles after it falls, ``q_ready``,
       ``kv_ready`` and ``res_valid`` go low and every core register
       returns to its reset value. The window, sinks and counts are
       emptied (as a clear), and a step in progress is abandoned with no
       result. A register access that overlaps the reset ends with
       ``reg_err`` set, unless the reset falls just before ``reg_ack``
       rises (see Register accesses). Once the reset is released,
       ``q_ready`` and ``kv_ready`` rise at the third ``clk`` edge, so the
       first beat can be taken at the fourth edge. The first beat accepted
       starts a new frame.
   * - ``reg_rst_n`` alone
     - Only the register-port flops are reset. ``reg_ack`` and ``reg_err``
       go low. A running step, the window and the registers in the core
       are not disturbed. An access whose acknowledge was not seen before
       the reset may or may not have been performed.

Register accesses
-----------------

An access is a four-phase handshake on ``reg_clk``. Hold ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable from the rise of ``reg_req`` until
``reg_ack`` rises, then lower ``reg_req``; ``reg_ack`` falls after that.
``reg_rdata`` and ``reg_err`` are valid while ``reg_ack`` is high. An
access takes seven ``reg_clk`` cycles from the rise of ``reg_req`` to the
rise of ``reg_ack``, and ``reg_ack`` falls at the fifth ``reg_clk`` edge
after ``reg_req`` falls. An access whose ``reg_req`` rises before the
second ``reg_clk`` edge after ``reg_rst_n`` rises takes one or two cycles
more: the port registers ``reg_req`` from the third edge after the release
on, once its two-flop synchronizer of ``reg_rst_n`` has passed the release.

An access during which the core is in reset ends with ``reg_ack`` and
``reg_err`` high. A read then returns zero, and a write is either not
performed or undone by the reset. Only a core reset that falls less than
two ``reg_clk`` cycles before ``reg_ack`` rises can let the access end
normally, with its read data valid. An access raised in the ``reg_clk``
cycle in which ``rst_n`` rises can also end with ``reg_err``. After a core
reset, the core takes a new request only once it has seen ``reg_req`` low,
so a dropped access is never performed late.

Registers
---------

Word addresses. Unlisted addresses read zero and ignore writes. Writes to
RO registers are ignored. These accesses end with ``reg_err`` low.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4154544E
     - Block identifier
   * - 0x01
     - ``PARAM``
     - RO
     - see fields
     - [7:0] ``LANES``, [15:8] banks (4), [31:16] window tokens (512)
   * - 0x02
     - ``CONTROL``
     - WO
     - 0
     - [0] ``CLEAR``, [1] ``FLUSH``. Writing 1 issues the command at the
       edge after the core takes the write, and with both bits set
       ``FLUSH`` acts first. Reads return 0
   * - 0x03
     - ``SCALE``
     - RW
     - 0x3B0293EE
     - FP32 logit scale; bit 31 is read-only 0
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - Each bit is set at the first edge given and cleared at the second
       (edge names as in Step timing). [0] step running, ``S`` to ``E``.
       [1] clear pending, the issue of ``CLEAR`` to the clear. [2] query
       held, ``Q + 6`` to ``S`` or the issue of ``FLUSH``. [3] decode
       append waiting, ``A + 1`` to ``S`` or the issue of ``FLUSH``.
       [4] result draining, ``E`` to the last result beat. [5] empty slot
       marked, the drop to the edge after the last beat of the next window
       token
   * - 0x05
     - ``FILL``
     - RO
     - 0
     - [9:0] window tokens that hold data (0 to 512, a slot marked empty is not counted), [20:16] sink tokens (0 to 16)
   * - 0x06
     - ``STEPS``
     - RO
     - 0
     - Completed decode steps, wrapping at 2^32. A step counts at the edge
       at which its last result beat is taken
   * - 0x07
     - ``DROPS``
     - RO
     - 0
     - [15:0] dropped query frames, [31:16] dropped append frames; each
       saturates at 0xFFFF

Bank tile ports
---------------

``bank_tile`` is hardened once and placed four times. Every port is
registered inside the tile, and every top-side driver or receiver is a
register in the top. Widths are for ``LANES`` = 16; no width depends on
``LANES``.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Stage
   * - Clock, reset, scan
     - ``clk``, ``rst_n`` (synchronous, from the top's reset register),
       ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     -
   * - Bank address
     - ``addr_valid``, ``addr_kv``, ``addr_index[6:0]``, ``addr_word[2:0]``
     - 0 to 1
   * - Slot control
     - ``slot_valid``, ``slot_pass``, ``slot_source[2:0]``,
       ``slot_index[6:0]``, ``slot_word[2:0]``, ``slot_token_valid``,
       ``slot_pass_last``
     - 0 to 1
   * - Bank data out
     - ``bank_data[127:0]``, ``bank_exp[3:0]``
     - 4 out
   * - Crossbar data in
     - ``xin_valid``, ``xin_data[127:0]``, ``xin_exp[3:0]``,
       ``xin_source[2:0]``, ``xin_index[6:0]``, ``xin_word[2:0]``,
       ``xin_token_valid``
     - 6 to 7
   * - Write bus
     - ``wr_valid``, ``wr_kv``, ``wr_beat[1:0]``, ``wr_index[6:0]``,
       ``wr_data[255:0]``, ``wr_exp[3:0]``
     -
   * - Query bus
     - ``qry_valid``, ``qry_word[2:0]``, ``qry_data[127:0]``,
       ``qry_exp[7:0]``
     -
   * - Step control
     - ``step_start``, ``cfg_scale[31:0]``, ``drain_start``,
       ``drain_advance``
     -
   * - Status and result
     - ``pass_done``, ``res_valid``, ``res_data[63:0]``
     -

Bank address and slot control
  The sequencer sends one word address a word period (one cycle at 16
  lanes, two at 8). ``addr_*`` is the same for every tile: all banks read
  local token ``addr_index``, word ``addr_word``, of K (``addr_kv`` = 0) or
  V. ``slot_*`` is this tile's view of the same word: which source it will
  receive (``slot_source``, 4 for the sink store), that source's token
  index, whether the token holds data (``slot_token_valid``), the pass
  (``slot_pass`` = 0 for the score pass) and the last word of the pass
  (``slot_pass_last``). Slot control reaches the tile six cycles before
  the data, so the value pass can look up the stored score in time.

Crossbar data
  ``xin_*`` arrives exactly six cycles after the matching ``addr_*`` and
  ``slot_*`` beat, with the word of the source that ``slot_source`` named,
  and its block exponent. The tile's input register takes it one cycle
  later and the lane operand register two cycles later, eight cycles after
  address issue.

Write bus
  An append beat writes two 128-bit words of token index ``wr_index`` into
  the bank: beat ``b`` (``wr_beat``) of K (``wr_kv`` = 0) or V holds words
  ``2*b`` and ``2*b+1``. Word ``w`` of a token sits in macro ``w mod 4`` of
  its half (K macros 0 to 3, V macros 4 to 7) at address
  ``2*index + (w div 4)``. ``wr_exp`` is stored as the token's K or V block
  exponent with beat 0. Only the tile of the token's bank sees
  ``wr_valid``.

Query bus
  One 128-bit word of INT8 codes and its word exponent (the BF16 biased
  exponent that the intake chose) a cycle. Only the tile of the word's
  head sees ``qry_valid``.

Step control
  ``step_start`` is a one-cycle pulse before the first address of a score
  pass. The tile then latches ``cfg_scale`` and the head exponent of its
  query registers for the whole step, and clears its softmax state.
  ``pass_done`` is a one-cycle pulse when the tile has taken the last word
  of a pass and its results are final: the maximum and sum after the score
  pass, the accumulators after the value pass. It comes 28 cycles after
  ``slot_pass_last`` in the score pass and 13 in the value pass at 16
  lanes, one more at 8 lanes. Two tiles that receive the same address,
  slot control (apart from source and token-valid), crossbar valid, index
  and word, write bus fields, query word and step control pulse
  ``pass_done`` and raise ``res_valid`` in the same cycles, whatever their
  data (``make mutant-proofs`` proves this). The top feeds all four tiles
  this way, so they run in lockstep, and it waits for all four. ``drain_start`` begins the
  result drain and follows the value pass's ``pass_done``. Each
  ``drain_advance`` pulse releases one result beat, which appears on
  ``res_valid`` and ``res_data`` at the tile pins 8 cycles later:
  four BF16 values, element ``4*b+j`` in bits ``16*j+15 : 16*j`` of beat
  ``b``.
