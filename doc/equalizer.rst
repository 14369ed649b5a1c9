Equalizer
=========

The equalizer turns each channel's two samples per symbol into one equalized
symbol in the decision frame. It has ``FFE_LANES`` (1) feed-forward lanes of
12 complex T/2-spaced taps and three decision-feedback lanes of 12 complex
symbol-spaced taps, all adapted by sign-error LMS. The FFE sum is derotated by
the channel's carrier phase, and the DFE sum is added after that, so the
decision-feedback loop contains no rotation. Every lane keeps its taps for both
channels in its own two-port SRAM and handles one tap per cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Function
   * - ``ffe_lane``
     - hardened FFE lane (``u_ffe0``, ``u_ffe1``): sample ring of 14 samples
       per channel, tap update, 16x12 complex multiply, partial sum
   * - ``dfe_lane``
     - DFE lane ``LANE`` = 0, 1, 2: its part of the decision line, tap
       update, 16x5 complex multiply, partial sum; lane 0 also forms the
       tap-1 products
   * - ``lane_taps``
     - tap SRAM of one lane with its slot counter, write-back and tap access
   * - ``eq_sum``
     - FFE sum, derotation, DFE sum, saturation to the 18-bit equalizer sum
   * - ``derotator``
     - three products of the FFE sum with the cosine and sine of the carrier
       phase (``sincos_table`` of :doc:`frontend`)
   * - ``eq_ctrl``
     - slot frame, FIFO pops, initial taps, tap access, error qualification
   * - ``sample_fifo``
     - six samples per channel between timing recovery and the equalizer
   * - ``sram_2p_256x32``
     - wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``, read data registered at
       the macro

Operation
---------

A free-running 24-cycle frame gives channel A the slot in frame cycles 0 to
11 and channel B the slot in 12 to 23. Cycle s of a slot is frame cycle
12c + s, and the FFE lanes read tap k of the slot's channel in slot cycle k.
Three cycles before the slot, ``eq_ctrl`` checks that the channel runs
(``seq_run``) and that the FIFO holds its next pair, a mid sample followed by
an on-time sample. If so the slot is active and the pair is popped into lane 0
in cycles -1 and 0; if not the slot idles. The frame runs on through idle
slots, because tap accesses are tied to it.

The FIFO holds six samples per channel. Timing recovery spaces a channel's
samples at least 12 cycles apart (:doc:`frontend`) and each active slot takes
a pair, so at rates up to 5.6 Msym/s a channel holds at most four: a model of
the interpolator's output instants against the slot decisions, with its step
wandering by 1%, never found more than three at a decision. Close to the
slot capacity of 5.71 Msym/s no depth would do.

In every slot cycle each FFE lane reads one tap word on port A. Two cycles
later, with the word in the wrapper's read register, it subtracts the
sign-error step of the channel's previous symbol. The updated tap goes back
to port B in the next cycle and into a complex multiply of two stages, four
real products and then their combination, and the product is accumulated in
the cycle after. The combination stage already accumulates the low 12 bits of
each part, with their carries, so that the accumulate stage adds only the
upper 16 bits and no stage carries over all 28. After the 12th tap the lane
presents its partial sum. ``eq_sum`` adds the lanes' sums, derotates them and
adds the DFE lanes' sums, which run the same schedule two cycles later and
read their taps downwards from index 9 (9, 8, ..., 0, 11, 10).

Each FFE lane keeps the 14 newest samples of each channel in a ring that
turns one place per tap during the channel's active slot, so that position 0
always holds the sample for the tap being multiplied and position 2 the
sample for its update. Twelve steps of a 14-place ring move every sample two
places on, which is the shift that a new symbol needs, and the two new
samples are then written into positions 0 and 1 before the next active slot.
After the turn, positions 12 and 13 hold the 11th and 12th samples, which the
lane sends to the next lane in slot cycles 13 and 14. Lane i therefore holds
samples 12i to 12i+13 of the channel, and the last two overlap with the next
lane.

Slot schedule
-------------

The table follows one slot of channel c that starts in frame cycle 12c.
Slot cycles past 23 belong to the channel's next slot time. The FFE lanes read
tap k at slot position k in cycle k, the DFE lanes read their position k in
cycle k+2.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Slot cycle
     - FFE lanes (position k) and ``eq_sum``
     - DFE lanes (position k), decoder
   * - -3
     - ``eq_ctrl`` decides the slot and pops the mid sample
     -
   * - -1
     - ``slot_start``; mid sample into lane 0
     -
   * - 0
     - on-time sample into lane 0
     -
   * - 1
     -
     - ``dfe_slot_start``
   * - k
     - port A reads (c, k)
     -
   * - k+1
     - operand stage: ring positions 0 and 2, update terms shifted with their
       round bits, ring turns
     -
   * - k+2
     - update stage; port B decision: write-back or tap access of (c, k)
     - port A reads the tap of position k
   * - k+3
     - port B writes (c, k) back, or serves the access; multiply, first stage
     - operand stage: decisions of the tap and of its update, rounded step;
       the line turns in lanes 1 and 2
   * - k+4
     - multiply, second stage; low 12 bits accumulated
     - update stage; port B decision
   * - k+5
     - accumulate the upper 16 bits
     - port B write-back or tap access; multiply
   * - k+6
     -
     - accumulate (lane 0 starts from the tap-1 product and skips position 9)
   * - 13, 14
     - samples to the next lane
     -
   * - 16
     - ``sum_chan`` names the channel; carrier phase to the table
     -
   * - 17
     - ``psum_valid``; lanes' sums added; table sums
     -
   * - 18
     - derotation products
     - ``psum_valid`` of the DFE lanes; DFE sums added and scaled
   * - 19
     - products and DFE sum added, saturation; sum registered
     -
   * - 20
     - ``eq_valid``
     -
   * - 25 (next 1)
     - latest error (``err_valid``) for the next slot
     - latest decision (``dec_valid``)
   * - 26 (next 2)
     - first update of the next slot takes the error
     - lane 0 multiplies the copy of tap 1 by the newest decision
   * - 27 (next 3)
     -
     - lane 0 adds the products of the tap-1 product
   * - 28 (next 4)
     -
     - tap-1 product registered (``t1_valid``), 8 cycles after ``eq_valid``
   * - 30 (next 6)
     -
     - the next slot's first accumulate takes the tap-1 product

The write-back of tap (c, k) lands 3 cycles after its read and 21 cycles
before the next read of the same word, and the two ports address the words of
different slot cycles, so they never address one word in one cycle.

Every stage of this schedule except the DFE loop has a fixed deadline. The
error of a symbol (slot cycle 25) must reach the FFE lanes before their first
update of the next slot (26), so the FFE path from the last update (13) to
``eq_valid`` (20) cannot grow by a cycle. The DFE sums must be ready for
``eq_sum`` in cycle 18, and the tap-1 product must be formed after the
decision (25) and before the next slot's first DFE accumulate (30).

Decision-feedback loop
~~~~~~~~~~~~~~~~~~~~~~

The specification's limit is 10 cycles from the registered equalizer sum to
the tap-1 correction of the same channel's next symbol. The decoder delivers
a symbol's decision at most 5 cycles after ``eq_valid`` (slot cycle 25, the
next slot's cycle 1), and the decision line takes it at the end of that
cycle. DFE lane 0 keeps a copy of each channel's tap 1 in registers. It reads
tap 1 (index 0) from its SRAM at slot position 9, and since tap 1's own
product is never used, its multiply and accumulate stages in that position
are free. In the other channel's slot they fall on the next slot's cycles 2
and 3 of this channel, and lane 0 uses them to multiply the copy of tap 1 by
the newest decision and to add the products, so that the tap-1 product is
registered in the next slot's cycle 4. That is 8 cycles after ``eq_valid``,
whenever the decoder keeps its 5 cycles, and the product waits in its
register until the accumulate stage of the slot's first position (cycle 30),
which starts the DFE sum from it. This runs in idle slots too. The other taps
use older decisions, which the line already holds. Two cycles of the
specification's 10 are left. The tap-1 product could take both without moving
the DFE slot, because the first accumulate reads it in cycle 30, but nothing
on the DFE side needs them now.

An assertion in ``eq_sum`` measures the gap for each channel in every
simulation and fails when ``t1_valid`` of that channel does not follow its
``eq_valid`` within 10 cycles. ``t1_valid`` is raised only for a product that
contains a decision that arrived after the channel's previous product, so a
late decision shows up as a gap of 32 cycles.

The copy of tap 1 follows every port-B write of tap (c, 0) of lane 0, updates
and tap accesses alike. The tap-1 product therefore uses tap 1 as it was
before the current symbol's update, one update behind the other taps.

Formats and scaling
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Value
     - Format
   * - sample
     - I and Q, 12-bit signed, level unit 64
   * - tap word
     - I in bits 31:16, Q in bits 15:0, 16-bit signed, 1.0 is 16384
   * - FFE ``psum_i``, ``psum_q``
     - 28 bits, the lane's sum of tap times sample, unscaled, modulo 2^28
   * - FFE sum F
     - (sum of the lanes' partial sums, modulo 2^28) shifted right by 8,
       20-bit signed
   * - cosine, sine
     - 12-bit signed, amplitude 2047
   * - decision value
     - 5-bit signed
   * - DFE ``psum_i``, ``psum_q``
     - 26-bit signed, the lane's sum of tap times decision, unscaled and
       exact (lane 0 includes the tap-1 product); it stays within 2^24, since
       each part of a product stays within 2^20, so the lane accumulates 25
       bits
   * - equalizer sum z
     - 18-bit signed, level unit 4096, decision frame

The sum is

    z = sat18( floor((F_I cos + F_Q sin) / 2^11) + floor(D_I / 4) )
      + j sat18( floor((F_Q cos - F_I sin) / 2^11) + floor(D_Q / 4) )

where D is the sum of the three DFE partial sums. The derotator forms the
rotation with three multiplies: k1 = cos (F_I + F_Q), k2 = F_I (-sin - cos)
and k3 = F_Q (cos - sin) give F_I cos + F_Q sin = k1 - k3 and
F_Q cos - F_I sin = k1 + k2. ``eq_sum`` forms each floor
by dropping bits: the DFE sums arrive a cycle before the products, and
``eq_sum`` adds them then and keeps floor(D/4) in a register of 25 bits (a
lane's sum of 12 products stays within 2^24), so that the last stage adds
three terms and saturates. The FFE sum wraps when the true F lies outside plus or minus 2^19 (128 levels), which
needs a tap set whose magnitudes add up to more than 4.0 at full-scale input.

The taps are updated with the error signs of the channel's previous symbol
(1 when negative), rotated back by the carrier phase for the FFE lanes and in
the decision frame for the DFE lanes:

    c_j <- sat16( c_j - round( sgn(e_ffe) conj(x[2n-2-j]) / 2^cfg_mu_ffe ) )
    b_j <- sat16( b_j - round( 64 sgn(e) conj(v[n-1-j]) / 2^cfg_mu_dfe ) )

``round`` works on the real and the imaginary part separately and takes
halves away from zero, as the reference model does. With ``cfg_mu_ffe`` = 3,
for example, a term of 12 gives a step of 2 and a term of -12 a step of -2.
Both rules matter for convergence. A bare arithmetic shift rounds towards
minus infinity, and in the model that half an LSB of bias per symbol pushed
every FFE tap up by about 2,000 LSB in 4,700 symbols and took the error power
to about -10 dB. A left-shifted DFE step has a smallest step of one LSB per
level, which held 256-QAM at about -21 dB, while the model's step of 64/2^10
per level reaches -34 dB. The factor 64 is the matched filter's level unit,
so a decision weighs as much as a sample and both steps mean the same. With
the reset value 10 a DFE tap moves only when the term is 8 or more.

Rounding half away from zero is odd-symmetric, so the lanes round the terms
before they know the error's signs and apply the signs in the update stage.
The FFE operand stage forms x_I + x_Q and x_I - x_Q of the update sample and
rounds both, and the update stage picks one for I and the other for Q, adds
it for a negative error sign and subtracts it for a positive one. A term t
is rounded as ``(t + 2^(mu-1) - 1) >>> mu`` when it is negative and
``(t + 2^(mu-1)) >>> mu`` otherwise, and passes unchanged at ``mu`` = 0. The
DFE operand stage applies the signs to the decision first and rounds the
signed term, which gives the same result.

Updates and modes
-----------------

``adapt_mode`` is 00 frozen, 01 blind and 10 decision-directed (11 acts as
decision-directed). ``eq_ctrl`` passes an error on to the lanes
(``err_use``) when the channel is decision-directed or the decision was an
outer corner, so that blind mode adapts on corners alone. A lane keeps the
newest error of each channel until the channel's next active slot, which
takes it in its first update stage, whatever the mode; a slot without a new
error leaves its taps as they are. A frozen slot writes nothing back, and a
slot that adapts writes every tap back, changed or not.

``err_use`` is combinational (an AND-OR of the decoder's registered outputs
and the sequencer's modes), because the lanes take the error in the cycle
after the decoder's register, 5 cycles after ``eq_valid``.

Decision line
-------------

Each channel has a line of 37 decisions, entry 0 the newest. DFE lane L holds
entries 12L to 12L+11, and lane 2 also entry 36. Tap j = 12L+k+1 (index k)
multiplies entry 12L+k, and its update takes entry 12L+k+1.

When the decoder raises ``dec_valid`` for channel c, the line shifts by one:
entry 0 takes ``dec_new``, entries 1 to 15 take ``dec_fix`` 0 to 14 (the
settled values of the 15 symbols before, newest first), and every older entry
takes its neighbour, across lanes through ``line_prev``.

In lanes 1 and 2 the line also turns during the channel's slot. Each operand
stage moves every place one on, in the direction of the shift, and the last
place goes round to place 0. After s turns place 9 holds the entry of index
9 - s, which is the tap read at position s, and place 10 the entry of its
update, so the lane reads two fixed places. Twelve turns bring the line back
to rest before the decoder's next shift. Only places whose shift and turn
sources differ need a multiplexer: places 0 to 3 of lane 1 (settled values)
and place 0 of lane 2 (entry 23 from lane 1), 100 bits in all. Lane 0 takes
every entry from the decoder, where a turn would need a multiplexer on all
240 bits, so its line stands still and one 12-to-1 multiplexer reads entry k
for index k. Its update takes entry k+1, which is the entry that the position
before read, so the operand register of that read serves, except at position
0 (index 9), which reads entry 10 directly.

The update of index 11 (position 10) takes entry 12L+12 of the next lane. At
that step it sits in that lane's place 10, which the lane offers as
``line_first``; lane 2 takes its entry 36 instead, which moves only with a
shift. A channel's line shifts only outside its DFE slot's operand and update
stages (an assertion checks this); the decoder's 5 cycles keep it there.

Initial taps and tap access
---------------------------

On ``seq_init_req`` of a channel, ``eq_ctrl`` waits for the channel's frame
position and then presents tap index 0 to 11 to all FFE lanes at once, one per
cycle in step with their write-back cycles, and to the DFE lanes the indices
of their positions (9 down to 0, then 11 and 10) two cycles later. Every tap
is written 0, except tap 8 of the last FFE lane, which is written 1.0 (16384
in I). In the chip that is lane 0.
``seq_init_done`` follows 17 cycles after the start, so the initial writes
end at most 42 cycles after the request. One channel is initialized at a
time, channel A first when both request: the second starts 36 cycles after
the first, so its writes end at most 78 cycles after its request, and a tap
access between them can delay a start by up to 48 cycles (126 in all). The
SRAM and the copy of tap 1 are
not cleared by a reset, so slots must not run before the initial writes,
which the sequencer guarantees.

A tap access from the register file is forwarded to the addressed lane and
held there until the lane answers. The lane serves it in the port-B cycle of
the addressed word's write-back in its own channel's slot time, whether or
not that slot runs: it writes ``tap_wdata`` in that cycle, or reads the word
and answers two cycles later. A lane takes ``tap_wdata`` in the write cycle,
one cycle after the index matched. An access is answered within 30 cycles.

Settings and status
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 10 50 16

   * - Signal
     - Width
     - Meaning
     - Reset value
   * - ``cfg_mu_ffe``
     - 4
     - FFE step as a right shift of the rounded update term
     - 10
   * - ``cfg_mu_dfe``
     - 4
     - DFE step as a right shift of 64 times the rounded update term
     - 10
   * - ``sts_fifo_overflow``
     - 1
     - a sample was dropped at a full FIFO since the last reset (``rst_n``
       or the datapath reset); sticky
     - 0

Each lane registers the step it uses, one cycle after the port. The settings
are read in every slot and must stay constant while a channel adapts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Tap access and the lane's traffic
     - Served only in the write-back cycle of that word in its own channel's
       slot time, so port B never meets a write-back of the other channel and
       port A never reads the word in that cycle.
   * - Tap access to an adapting channel
     - Refused at once: ``tap_done`` with ``tap_refused``, ``tap_rdata`` 0.
   * - Tap access, channel starts adapting after acceptance
     - The access still wins port B in its cycle; that symbol's update of
       that one word is lost.
   * - Tap access and the datapath reset
     - Refused at once while the reset is asserted; a pending access is
       cancelled and answered refused.
   * - Tap access to lane over FFE_LANES+2 or index over 11
     - Refused at once.
   * - Tap access and initial writes
     - One at a time. Initial writes start only when no access is pending,
       and win when both arrive in one cycle; an access that arrives during
       the initial writes waits for their end (at most 42 cycles). Of two
       channels in INIT together, the second's writes end at most 78 cycles
       after its request, or 126 when an access comes in between.
   * - Initial writes to an adapting channel
     - The initial writes win port B, so the channel's taps end at their
       initial values.
   * - Sample FIFO full
     - The sample is dropped and ``sts_fifo_overflow`` is set.
   * - Sample FIFO empty, or one sample only
     - The slot idles; the frame and tap accesses go on.
   * - FIFO head out of step (on-time sample first, or two mid samples)
     - In the slot decision one entry is dropped and the slot idles, so the
       pairs realign within two slots.
   * - Push and pop of one channel in one cycle
     - Both take effect.
   * - Channel not running (``seq_run`` low) or ``loop_clear``
     - Its FIFO is held empty and its samples are dropped without setting
       ``sts_fifo_overflow``.
   * - Error of a channel during its slot's update stages
     - Not allowed; the decoder's timing keeps it out and an assertion checks.
   * - Decision in the cycle that forms the tap-1 product
     - Not allowed; an assertion checks.

Ports
-----

``ffe_lane`` has no parameters.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - ``ffe_lane`` port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - clk_core; datapath reset, asynchronous, active low
   * - ``smp_in_valid``, ``smp_in_chan``, ``smp_in_i[11:0]``, ``smp_in_q[11:0]``
     - in
     - two samples per active slot of the channel, mid then on-time, outside
       the channel's slot cycles 1 to 12
   * - ``smp_out_valid``, ``smp_out_chan``, ``smp_out_i[11:0]``, ``smp_out_q[11:0]``
     - out
     - the 11th and 12th samples, in slot cycles 13 and 14, for the next lane
   * - ``slot_start``, ``slot_chan``, ``slot_active``
     - in
     - in slot cycle -1 of every slot, idle or not
   * - ``adapt_mode[1:0]``
     - in
     - mode of the slot's channel, with ``slot_start``
   * - ``err_valid``, ``err_chan``, ``err_sign_i``, ``err_sign_q``
     - in
     - qualified error strobe (``err_use``) and the rotated-back error signs
   * - ``cfg_mu[3:0]``
     - in
     - ``cfg_mu_ffe``
   * - ``psum_valid``, ``psum_i[27:0]``, ``psum_q[27:0]``
     - out
     - partial sum, valid in slot cycle 17 for one cycle
   * - ``tap_req``, ``tap_we``, ``tap_chan``, ``tap_index[3:0]``, ``tap_wdata[31:0]``
     - in
     - tap access, held until ``tap_done``
   * - ``tap_done``, ``tap_rdata[31:0]``
     - out
     - one-cycle answer; read data valid with it. ``tap_rdata`` holds the
       last tap read until the next read answer, so a write-back does not
       spend the power of a read.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - scan; ``scan_en`` opens the ring's clock gates; ``scan_out`` is tied 0
       in the RTL and driven by the chain's last flop after scan insertion

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - ``dfe_lane`` port
     - Dir
     - Meaning
   * - ``LANE``
     - param
     - 0, 1 or 2
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - as ``ffe_lane``
   * - ``slot_start``, ``slot_chan``, ``slot_active``, ``adapt_mode[1:0]``
     - in
     - ``eq_ctrl``'s ``dfe_slot_*`` and ``dfe_adapt_mode``, two cycles after
       the FFE lanes'
   * - ``dec_valid``, ``dec_chan``, ``dec_new_i[4:0]``, ``dec_new_q[4:0]``,
       ``dec_fix_i[14:0][4:0]``, ``dec_fix_q[14:0][4:0]``
     - in
     - decoder's decisions and settled values
   * - ``line_prev[1:0][9:0]``, ``line_last[1:0][9:0]``
     - in, out
     - entry 11 of the lane before at rest, per channel (I in bits 9:5), and
       this lane's entry 11
   * - ``line_next[1:0][9:0]``, ``line_first[1:0][9:0]``
     - in, out
     - place 10 of the lane after, and this lane's place 10; at position 10
       of the slot it holds the lane's entry 0
   * - ``err_valid``, ``err_chan``, ``err_sign_i``, ``err_sign_q``
     - in
     - ``err_use`` and the decision-frame error signs
   * - ``cfg_mu_dfe[3:0]``
     - in
     - DFE step
   * - ``psum_valid``, ``psum_i[25:0]``, ``psum_q[25:0]``
     - out
     - partial sum, valid in FFE slot cycle 18
   * - ``t1_valid``, ``t1_chan``
     - out
     - lane 0: tap-1 product registered with a new decision, in the channel's
       FFE slot cycle 4 (0 in lanes 1, 2)
   * - tap access
     - in, out
     - as ``ffe_lane``

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - ``eq_sum`` port
     - Dir
     - Meaning
   * - ``FFE_LANES``
     - param
     - number of FFE lanes
   * - ``ffe_valid[FFE_LANES-1:0]``, ``ffe_psum_i``, ``ffe_psum_q``
     - in
     - the FFE lanes' partial sums
   * - ``sum_chan``
     - in
     - channel of the FFE sums (from ``eq_ctrl``), from the cycle before
       they arrive
   * - ``dfe_valid[2:0]``, ``dfe_psum_i``, ``dfe_psum_q``
     - in
     - the DFE lanes' partial sums, one cycle before the derotated FFE sum
   * - ``phase_a[15:0]``, ``phase_b[15:0]``
     - in
     - carrier phase, full circle 2^16, read in slot cycle 16
   * - ``t1_valid``, ``t1_chan``
     - in
     - from DFE lane 0, for the loop-delay assertion only
   * - ``eq_valid``, ``eq_chan``, ``eq_i[17:0]``, ``eq_q[17:0]``
     - out
     - equalizer sum, one per active slot, in slot cycle 20

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - ``eq_ctrl`` port
     - Dir
     - Meaning
   * - ``FFE_LANES``
     - param
     - number of FFE lanes
   * - ``rst_n``, ``dp_rst_n``
     - in
     - the access handshake runs on ``rst_n``, everything else on
       ``dp_rst_n``
   * - ``seq_init_req[1:0]``, ``seq_init_done[1:0]``, ``seq_run[1:0]``,
       ``seq_adapt_a[1:0]``, ``seq_adapt_b[1:0]``, ``loop_clear[1:0]``
     - in, out
     - sequencer
   * - ``fifo_flush[1:0]``, ``fifo_pop``, ``fifo_pop_chan``, ``fifo_pop_send``
     - out
     - FIFO control; a pop without ``fifo_pop_send`` drops the head
   * - ``fifo_pair_ready[1:0]``, ``fifo_head_bad[1:0]``
     - in
     - FIFO status
   * - ``slot_start``, ``slot_chan``, ``slot_active``, ``adapt_mode[1:0]``,
       ``sum_chan``
     - out
     - to the FFE lanes and ``eq_sum``
   * - ``dfe_slot_start``, ``dfe_slot_chan``, ``dfe_slot_active``,
       ``dfe_adapt_mode[1:0]``
     - out
     - to the DFE lanes
   * - ``err_valid``, ``err_chan``, ``err_corner``, ``err_use``
     - in, out
     - decoder's error strobe, and the strobe for the lanes
   * - ``tap_req``, ``tap_we``, ``tap_lane[2:0]``, ``tap_chan``,
       ``tap_index[3:0]``, ``tap_wdata[31:0]``, ``tap_done``,
       ``tap_refused``, ``tap_rdata[31:0]``
     - in, out
     - tap access of :doc:`interface`
   * - ``ffe_tap_req``, ``ffe_tap_index``, ``ffe_tap_wdata``,
       ``ffe_tap_done``, ``ffe_tap_rdata``, ``dfe_tap_req``,
       ``dfe_tap_index``, ``dfe_tap_wdata``, ``dfe_tap_done``,
       ``dfe_tap_rdata``, ``lane_tap_we``, ``lane_tap_chan``
     - out, in
     - the lanes' tap ports

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - ``sample_fifo`` port
     - Dir
     - Meaning
   * - ``tr_valid``, ``tr_chan``, ``tr_ontime``, ``tr_i[11:0]``, ``tr_q[11:0]``
     - in
     - samples from timing recovery, at most one per cycle
   * - ``flush[1:0]``, ``pop``, ``pop_chan``, ``pop_send``
     - in
     - from ``eq_ctrl``
   * - ``pair_ready[1:0]``, ``head_bad[1:0]``
     - out
     - a mid and on-time pair is at the head; the head is out of step
   * - ``smp_valid``, ``smp_chan``, ``smp_i[11:0]``, ``smp_q[11:0]``
     - out
     - to FFE lane 0
   * - ``sts_fifo_overflow``, ``scan_en``
     - out, in
     - sticky overflow; scan enable of the entries' clock gates

``sram_2p_256x32`` has the ports of the wrapper list in :doc:`plan`. Its
read data registers have no reset and sit directly on the macro's outputs.
It asserts that both ports never address one word in one cycle, and
``lane_taps`` asserts that every word read for adaptation is written back
three cycles later and is not read again before that.

Two-lane derivative
-------------------

The derivative ``demod_chip_2l`` is the chip's RTL with ``DEMOD_CHIP_2L``
defined, which gives ``demod_core`` two FFE lanes. The second lane
(``u_core.g_lane1.u_ffe1``) is a second placement of the same hardened
``ffe_lane`` with its own tap SRAM, so the derivative has seven SRAMs. Lane 0
still takes the new samples from the FIFO. After the ring of its channel has
turned, lane 0 sends its 11th and 12th samples to lane 1 in slot cycles 13
and 14, and lane 1 writes them into its ring positions 0 and 1 before the
channel's next slot. Lane 1 therefore holds samples 12 to 25 of the channel,
and its tap k multiplies sample ``x[2n - 12 - k]``.
Together the lanes form one FFE of 24 T/2 taps, tap ``j = 12 L + k``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - FFE tap j
     - Lane (``LANE`` of ``TAP_SEL``)
     - Index k
     - SRAM word of the lane
   * - 0 to 11
     - FFE lane 0 (0)
     - j
     - ``16c + k``
   * - 12 to 23
     - FFE lane 1 (1)
     - j - 12
     - ``16c + k``
   * - DFE taps 1 to 36
     - DFE lanes 0 to 2 (2 to 4)
     - as in the chip
     - ``16c + k``

The host numbers the lanes as ``TAP_SEL`` does, so the DFE lanes move from
1 to 3 in the chip to 2 to 4 in the derivative, and a channel has 60 taps to
load instead of 48.

The reference tap that the initial writes set to 1.0 is tap 8 of the last
lane, tap 20 of the derivative's FFE. A precursor (a pre-echo, or the
leading half of a dispersive channel) can only be cancelled by FFE taps ahead
of the reference, while the DFE's 36 taps already cover every postcursor, so
we put the whole second lane in front. The FFE then spans 20 T/2 taps of
precursor (10 symbols) and 3 of postcursor, against 8 (4 symbols) and 3 in
the chip. ``eq_ctrl`` sets the 1.0 on the write data of lane
``FFE_LANES - 1`` alone, so the chip's netlist is unchanged. The reference
tap also moves the equalized symbol 6 symbols later, which the decoder and
the host do not see beyond that latency.

Nothing in the slot schedule depends on the lane count. Every lane reads,
updates and multiplies one tap a cycle in the same slot cycles, so a symbol
still takes 12 cycles of its channel's slot, and the lanes' partial sums
arrive together in slot cycle 17. ``eq_sum`` adds them modulo 2^28, the
width of a lane's sum, and takes bits 27:8 as the 20-bit FFE sum, as with one
lane. The wrap of F beyond 128 levels therefore needs a tap set whose
magnitudes add up to more than 4.0 over all 24 taps. The decision-feedback
path does not pass through the FFE lanes, so the tap-1 product is still
registered 8 cycles after ``eq_valid``, within the limit of 10, and the
``loop_delay`` assertion of ``eq_sum`` held in every run of the derivative's
testbench. ``ID`` reads 0x4D23 (0x4D13 in the chip).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Chip
     - Derivative
   * - FFE lanes, T/2 taps
     - 1, 12
     - 2, 24
   * - Reference tap (lane, index)
     - 0, 8
     - 1, 8
   * - Precursor span
     - 4 symbols
     - 10 symbols
   * - Cycles per symbol and channel
     - 12
     - 12
   * - Tap-1 product after ``eq_valid``
     - 8 cycles
     - 8 cycles
   * - FFE partial sums and their total
     - 28 bits, modulo 2^28
     - 28 bits, modulo 2^28
   * - ``ID``
     - 0x4D13
     - 0x4D23

The derivative's testbench runs the chip's twelve runs on its own cases
(``tests/cases_2l``), whose converged taps the model gives at two lanes.
Channel B of ``qam64`` there has a pre-echo 6 symbols early at -20 dB,
beyond one lane's span. The run requires the channel's ``ERR_MEAN`` to be
under ``LOCK_LEVEL`` (2,560) after the decoding window, besides the lock and
the words of every run. The derivative read 1,790, which is an MER of about
30.5 dB for a Gaussian error (run ``test=qam64`` of the derivative's
testbench at commit 87fe73b, where the workload run decoded 5.4441 Msym/s). On the same signal the model with one lane reaches
an MSE of only -19.9 dB, and the chip's RTL never locks channel B.

The derivative's blind case is longer than the chip's (100,000 samples
against 60,500), and its run waits up to 190,000 cycles for both locks. Its
channel A took about 3,700 symbols to lock, where the case's signal runs out
at about 4,400. Blind acquisition has 31 ms in the specification, so this is
a limit of the testbench's record and not of the design. The derivative
acquires differently from the chip because the longer FFE delay shifts every
loop by 6 symbols against the same signal, and blind acquisition on corners
is sensitive to such shifts. The model shows the same spread with one lane, in
which channel A of the chip's blind case stays in blind mode until symbol
3,840.

The derivative's echo case is longer as well (45,000 samples against
30,000). The host streams five lanes a channel before it clears ``FREEZE``,
so the release comes at about sample 15,800 instead of 12,900. Channel A of
that case (256-QAM, +10 kHz) then took 450 to more than 930 symbols to pull
its carrier in and lock, depending on the noise and on the start. With
30,000 samples the bench's decoding margin begins about 910 symbols after
the release, and the warm start of the datapath reset run did not lock
channel A before it. On the 45,000-sample record both starts of that run
lock channel A within 500 symbols of the release, more than 20,000 samples
before the record ends.

Random starts
~~~~~~~~~~~~~

Sign-off runs the derivative's twelve runs on both netlists from all ones
and from three random starts. Three of the 24 items fail, in two ways.

Channel A of the taps run is turned off and on, loaded with the workload
case's taps and released at cycle 82,900. From then on it takes one of two
paths, depending on the start state. On the early path its carrier locks at
cycle 93,000 and the channel locks at 699,950 ns. On the late path the
carrier locks only at about cycle 99,300, after the equalizer has adapted
for 16,000 cycles against a turning carrier, and the channel locks at
770,672 ns after 64-symbol windows that read 2,177 to 2,590. On both paths
the timing loop's integrator, which is held until timing lock, then swings
to about +10,300 (raw, with its three fraction bits) and back to about
-2,300 within 40,000 cycles, although the case has no rate offset. The
swing moves the sampling phase, and ``ERR_MEAN`` rises with it. On the late
path it reaches 3,000, above ``LOCK_LEVEL``, and 8 of 12 words between
906,686 and 908,438 ns are wrong while ``sym_a_lock`` is high. The early
path peaks at 2,290 and sends no wrong word. These figures come from the
RTL of commit 589ba07 built with the clear's edge (below), seeds 1 and 2,
with ``ERR_MEAN`` sampled every 1,024 cycles.

The late path is not an effect of the two-state simulation. A build that
gives the clear its edge at time zero (as ``make
decoder-random-start-edge`` builds it), and so clears the gated-clock flops
as the silicon does, took it from 10 of 14 random starts, and every one of
them failed. A longer lock window does not help. With ``LOCK_WINDOW`` at 8
or 10 instead of the testbench's 6, channel A locked at 794,499 or
888,056 ns and sent the same 8 wrong words.

The swing is not particular to two lanes. The timing loop sits ahead of the
equalizer, and a copy of the one-lane chip's testbench that released
channel A at the same cycle gave exactly the same integrator and correction
values. Its two paths peaked at ``ERR_MEAN`` 2,311 and 2,799, and all 14
random starts passed, so the one-lane chip comes through with little to
spare. Its own taps run releases channel A 11,156 cycles earlier, because
the host writes one lane fewer before it.

Channel B of qam64, the pre-echo channel, failed from 2 of 140 random
starts on the routed netlist (seeds 2 and 15), and from none of the other
starts in the table below. In the failing runs the decoder delivered words
earlier than from the other starts, the channel locked at 231,523 ns instead
of 230,647 ns, and it sent about 80 words that match the sent stream
nowhere, then realigned. While the words were wrong its status showed lock
without trellis sync (0x07 at 270,928 ns, ``ERR_MEAN`` 1,760). This fits a
false trellis sync on a channel whose equalizer had already settled, which
the lock detector takes, because it asks only for sync and a low mean (the
decoder chapter's open points). Whether the two-state start is needed to
reach it is open: the routed netlist built with the clear's edge passed 127
starts, which at a rate of 2 in 140 does not rule it out.

.. list-table::
   :header-rows: 1

   * - Run, from random starts (RTL at 589ba07, the sign-off netlists)
     - Failed
   * - taps, RTL with the clear's edge, seeds 1 to 6, 9, 12, 18, 21, 22, 24,
       28, 30
     - 10 of 14, all on the late path
   * - taps, RTL without the edge, seeds 1 to 30
     - 4 of 20 (10 stopped early on assertions of the random start)
   * - taps, synthesized and routed netlists, seeds 1 to 20
     - 9 and 5 of 20
   * - taps, routed netlist with the clear's edge, seeds 1 to 20
     - 5 of 16 (4 stopped at time zero on lane assertions)
   * - taps, one-lane chip, RTL with the clear's edge, seeds 1 to 12, and
       with channel A released at the derivative's cycle, seeds 1 to 14
     - none
   * - taps, RTL with the edge, ``LOCK_WINDOW`` 8 and 10, 10 seeds
     - 6 of 10 each, the same 8 wrong words
   * - qam64, synthesized netlist, seeds 1 to 20, and routed netlist,
       seeds 1 to 140
     - none, and 2 of 140
   * - qam64, routed netlist with the clear's edge, seeds 1 to 160
     - none of 127 (33 stopped at time zero on lane assertions)
   * - qam64, RTL with the clear's edge (seeds 1 to 160) and without it
       (seeds 1 to 200)
     - none of 160 and of 91 (the others stopped early on assertions)

Settings that the host can change move the failure but do not remove it.
We ran the twelve runs from random starts 1 to 4 (RTL with the clear's
edge) with the derivative's cases at other settings:

.. list-table::
   :header-rows: 1

   * - Cases of the derivative
     - Runs that failed
   * - as committed (``mu_ffe`` 10, ``timing_ki`` 10)
     - taps (seeds 1, 3, 4)
   * - ``mu_ffe`` 11, half the FFE step
     - restart (seeds 1, 3, 4: channel A locked at 833,394 ns and sent
       words that match nowhere); taps passed 10 seeds
   * - ``mu_ffe`` 9
     - taps (the early path never locks)
   * - ``timing_ki`` 11, half the integral gain
     - carrier_echo (seed 2: 22 wrong words of channel B); taps passed 10
       seeds

The testbench's check stays as it is, because a burst of wrong words while
the lock is high is a fault of the chip.

The swing comes from the release, not from the signal. Nothing behind the
timing loop feeds back into it, which is why the one-lane chip gave the same
values. A bench build that printed channel A's loop every 1,024 cycles
(seed 1, clear's edge) shows the cause. Timing lock rose between cycles
81,920 and 82,944, with the channel's release at 82,900, while the
first-order loop was still pulling the phase in. Over the five blocks of 41
symbols that followed, the Gardner error averaged +794 to +2,326 units, where
it averages zero once the phase has settled. The integrator, released at
full gain by that lock, takes this remainder for a rate offset. It reached
+10,223 by cycle 93,184 (peak 10,803), fell back to about zero by cycle
113,664 and to -2,342 by 119,808. The proportional path must hold the
phase against the integrator's excess all that time, which moves the
sampling phase after the channel has locked.

The timing loop therefore loads its integrator with the mean of its
correction over four lock windows, from the third window under timing lock
on, or over eight for a channel started from kept taps, and the sequencer
leaves TIMING two windows after that load, when the loop also halves its
proportional gain and its integrator starts to run. This is the same for every start on
both chips (:doc:`frontend`, Timing loop). An integrator that waits for
carrier lock leaves the rate offset to the proportional path with a phase
offset: a channel started from kept taps 150 ppm or more off then stays in
DD without carrier lock, and a blind 256-QAM channel with a rate offset in
BLIND, since the carrier loop does not lock on the corners with that phase
offset. Released at a later carrier lock, it can still take part of the
pull-in for a rate offset.

Six make targets hold these starts, each writing its cases into the build
folder and holding every word to the sent ones. ``make kept-starts`` brings
both channels up from the model's converged taps, as the integration notes
give it (FREEZE and ``DD_START`` set, taps written in TIMING, FREEZE
cleared), with both channels 256-QAM at 5.360537 Msym/s and rate offsets of
150 to 200 ppm either way, or at 5.45 Msym/s with small offsets, and asks
for lock and 50,000 cycles of right words on each channel. ``make
readback-starts`` makes 120 such bring-ups from the taps that the chip
itself converged in a blind start and the bench read back, half at
5.360537 Msym/s with 150 to 200 ppm either way and half at 5.45 Msym/s
within 50 ppm, each with its own carrier offsets up to 3 kHz and its own
symbol timing, and asks that no lock falls over the 50,000-cycle workload
and both channels decode at the symbol rate. ``make edge-starts`` starts
120 pairs blind at 5.00 and 5.60 Msym/s, channel A 256-QAM at one edge of
the pull-in range and B 64-QAM at the other, and ``make phase-starts`` 100
pairs at 5.60 Msym/s with the symbol timing stepped across a symbol; both
ask for timing lock within 0.5 ms and 50,000 cycles of lock and right words
after both locks. ``make top-starts`` starts both channels blind at the top
of the symbol-rate range. ``make blind-start-2l`` runs the derivative's
blind run with channel B 256-QAM at 5.360537 Msym/s, 126 ppm slow, carrier
134 Hz high, IF 15 MHz. The ``-short`` variants cut the cases to 20,000 ADC
samples, shorter than the locks need, and must fail. Run record
``revision-c-5`` gives the results.

The read-back sets read the taps as soon as both channels lock. Two more
targets follow the host steps of a hand-off with a wait of 30,000 cycles
between the blind locks and the tap reads, and ask that both locks hold
from the blind lock through the last tap read as well. ``make
bringup-cases`` runs six reported bring-ups, each on its own chip, and
``make bringup-starts`` 1,000 bring-ups a chip: a third at 5.360537 Msym/s
with 150 to 200 ppm either way, a third at 5.45 Msym/s within 50 ppm, and a
third at any rate of the range with up to 200 ppm and a carrier offset up to
10 kHz. Run record ``revision-c-9`` gives the results.

Size
----

Cell counts after the flow's synthesis to the kit's cells at the slow corner,
before scan, clock tree and repair, with registers in brackets. The first
column is the first version and the second the present RTL, ``eq_sum`` and
``eq_ctrl`` with one FFE lane.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Module
     - First version
     - Now
   * - ``ffe_lane`` (each)
     - 5,984 (1,150)
     - 6,079 (1,155)
   * - ``dfe_lane`` 0
     - 4,090 (710)
     - 3,659 (645)
   * - ``dfe_lane`` 1
     - 3,550 (586)
     - 3,132 (529)
   * - ``dfe_lane`` 2
     - 3,573 (606)
     - 3,000 (549)
   * - ``eq_sum`` with ``derotator``
     - 5,777 (264)
     - 5,855 (314)
   * - ``eq_ctrl``
     - 593 (119)
     - 585 (118)
   * - ``sample_fifo``
     - 1,018 (447)
     - 786 (345)
   * - outside the lane
     - 18,601
     - 17,017

The DFE lanes gave the most: lines that turn instead of two 12-to-1 read
multiplexers (about 250 and 415 cells in lanes 1 and 2, 290 in lane 0 with
its single multiplexer), sums of products for the complex parts (about 180
cells a lane) and sums in 25 bits. The lane is about 35% above the plan's
4,500 cells: its 672 ring registers and the four 16x12 multipliers alone take
about 3,500, and its split accumulator costs about 100. In ``eq_sum`` the
three derotation products (about 2,850 cells) and the sine table (803) are
used once a slot, but the fixed deadlines leave them a single cycle. The
rings, the decision lines and the FIFO entries run on gated clocks, which
saves a hold multiplexer per register (about 1,250 cells per FFE lane).

Timing
------

No stage can be added on the FFE path (see the schedule), so every stage
holds at most one multiplier or one carry chain of up to 27 bits. The lanes
register their step sizes, so no setting from the register file reaches an
adder, and the lane's ports meet their 60% budgets with more than 2.5 ns to
spare.

The stages are measured with the flow's synthesis script at the slow corner,
with the lane's own constraints and, for the modules inside the core, a clock
of 7.30 ns with 0.22 ns uncertainty, 5% derate and inputs 0.6 ns after the
edge. The synthesis sizes each path until its own layout estimate just meets
the period. That estimate counts neither the constraints' derate nor the
0.18 ns of a scan flop, so report_checks shows every path that can be built
slower at about -0.3 to -0.75 ns, whatever the pipeline. Aimed at 6.7 ns
(the estimate's figures ``derate 0.05`` and ``aim 0.92``), the same RTL
meets with the margins below, for at most 60 cells more a module.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Module
     - Worst slack, first version
     - Now
     - Now, aimed at 6.7 ns
   * - ``ffe_lane``
     - -0.61 ns
     - -0.43 ns
     - 0.62 ns
   * - ``dfe_lane`` 0, 1, 2
     - -0.46, -0.64, -0.33 ns
     - -0.38, -0.31, -0.34 ns
     - 0.67, 0.66, 0.62 ns
   * - ``eq_sum``
     - -0.80 ns
     - -0.75 ns
     - 0.09 ns
   * - ``eq_ctrl``, ``sample_fifo``
     - 2.6, 3.6 ns
     - 3.2, 3.6 ns
     - 2.8, 3.6 ns

Aimed, the worst path is ``eq_sum``'s sum of the three DFE sums, which
starts at its ports and so gets the least from the estimate, followed by the
derotation products (0.4 ns) and the lane's first multiply stage (0.6 ns).
The figures as built move by about 0.1 ns from one build to the next, with
the synthesis's area recovery.

Verification
------------

Every module passes Verilator's lint with ``-Wall``, with two warnings off:
SYNCASYNCNET, because the assertions disable on the asynchronous reset, and
SPECIFYIGN, for the kit's cell models. Two unit benches run in the simulator
in four states and in Verilator:

``tb/unit/eq_lane_tb.sv`` chains two ``ffe_lane`` instances with the kit's
SRAM model, drives slots, samples and errors, and compares every partial sum
with a reference computation. It writes random taps through the access port,
rewrites the taps of channel B while channel A adapts, and reads every tap
back when both are frozen. Its reference rounds the update terms half away
from zero, as the model does. Seeds with ``cfg_mu_ffe`` of 0, 1, 2, 3, 5, 10
and 15 pass in both simulators (about 1,300 partial sums and 480 updates
each), and a lane that rounds halves up fails it.

``tb/unit/eq_top_tb.sv`` joins ``eq_ctrl``, ``sample_fifo``, one FFE lane as
the chip has (``-GFFE_LANES=2`` or ``3`` chains more), three DFE lanes and
``eq_sum``, with a decoder model that slices each sum and
returns decisions (with random rewrites of settled entries) and errors 5
cycles later, a carrier phase that moves after every symbol, and random
sample timing with lost samples. Every equalizer sum is compared with a
reference computation of the formulas above, the wrap of the FFE sum
included (about 900 sums per seed). It
also checks the initial taps, tap accesses and read-back of all five lanes,
the refusals (adapting channel, datapath reset, bad lane or index, a pending
access cut by the datapath reset), the FIFO order and overflow, and the
blind-mode qualification. The check that a normal sample rate never
overflows the FIFO paces each channel at one sample every 11 to 14 cycles, as
timing recovery does, because random draws at that rate can bunch beyond
the FIFO's depth, and with no sample out of step. The bench changes its own
settings between clock edges, so that runs repeat across simulators.
``+mu`` and ``+mu_dfe`` set the steps (3 and 7 by default, so
that DFE terms fall on halves). Six seeds with steps from 0 to 15 pass in
both simulators, and seeds with two and three FFE lanes pass in the
simulator. Its reference starts from 1.0 at tap 8 of the last lane, as
``eq_ctrl`` does. With the reference still at lane 0, seed 1 at two lanes
failed 455 of 880 sums in Verilator. With ``+t1_delay=2`` (gap 10) it
passes; with ``+t1_delay=3`` (gap 11) the loop-delay assertion fails, as it
must, and with ``+dec_delay=6`` the tap-1 assertion fails.

Not yet covered: the top-level bench with the real decoder and carrier loop,
gate-level simulation, scan, layout timing of the present stages, and a
channel restart in mid-traffic.

Known weaknesses
----------------

- The equalizer is larger than the plan's estimate, the lane by about 35%
  and ``eq_sum`` most of all, whose three products and sine table serve one
  cycle in twelve.
- The flow's synthesis builds every path to its own estimate of 7.30 ns,
  which leaves out the derate and the scan flop, unless it is aimed at
  6.7 ns (Timing above).
- The tap-1 product uses tap 1 one update late (above).
- ``err_use`` is combinational from the decoder's and sequencer's registers
  into the lanes.
- A lane keeps a channel's last error through a restart; the first active
  slot after it takes that error if the channel already adapts. A restart
  writes the initial taps, so the effect is one step of one update.
- The FFE sum wraps instead of saturating beyond 128 levels.
- In Verilator, with the kit's latch model in the clock gates, a change that
  the bench's initial block wrote at a clock edge reached the FIFO's pointers
  at that edge but not the latches of its entries, and one write was lost.
  The bench therefore drives ``seq_run`` from a clocked process, as the
  sequencer's flop does.
- The one-lane chip's timing integrator still swings after its release on
  a signal without rate offset, because timing lock comes while the phase
  is still being pulled in, and the equalizer lags the sampling phase that
  moves with it. It passes with ``ERR_MEAN`` up to 2,799, and its netlist
  is frozen, so only the derivative's channels started with ``DD_START``
  wait for carrier lock (Random starts, above).
