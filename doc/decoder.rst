Carrier loop, slicer and trellis decoder
========================================

The decoder takes the equalizer sum of each symbol, slices it, runs one
16-state Viterbi trellis per dimension and channel, and hands the equalizer a
tentative decision five cycles later. Survivors and slicer candidates go to one
SRAM per channel, a traceback 48 steps deep recovers the coded and uncoded
bits, and the word packer rebuilds the 7-bit words in transmission order. The carrier loop works on the same
slicer error and sets the phase that ``eq_sum`` derotates with.

Both channels share the slicer, the Viterbi, the trellis sync, the carrier
loop and the packer, which see each channel's symbols 12 cycles apart. Inside
the Viterbi one set of eight add-compare-select units serves both channels and
both dimensions. Each
channel has its own traceback (``traceback`` with ``CHANNEL`` 0 or 1) beside its
own survivor SRAM.

The code
--------

The code is the trellis-coded modulation of ITU-T J.83, Annex B, clause
B.5.5. ``model/j83b_tcm.py`` and the RTL implement exactly what this section
states. The 64-QAM example at the end is a known answer of the model, and the
256-QAM part is our reading, which the open points qualify.

The 7-bit words form one bit stream, in which bit b of word w is stream bit
7w + b, so bit 0 of each word is sent first. A trellis group is five symbols
and takes 28 bits (64-QAM, exactly four words) or 38 bits (256-QAM, words run
on across groups). The first half of the group's bits forms the pair A and the
second half the pair B, each numbered from bit 0, the first sent. For 64-QAM
that is ``A = word0 | word1 << 7`` and ``B = word2 | word3 << 7``. The last
four bits of A and of B feed the coded path, and the rest are uncoded:

.. list-table::
   :header-rows: 1

   * - Symbol
     - 64-QAM: A bits (C5, C4), B bits (C2, C1)
     - 256-QAM: A bits (C7, C6, C5), B bits (C3, C2, C1)
     - Coded bits: 64-QAM C3 (I) and C0 (Q), 256-QAM C4 (I) and C0 (Q)
   * - 1
     - 1, 0
     - 2, 1, 0
     - g2 of step 1
   * - 2
     - 3, 2
     - 5, 4, 3
     - g2 of step 2
   * - 3
     - 5, 4
     - 8, 7, 6
     - g2 of step 3
   * - 4
     - 7, 6
     - 11, 10, 9
     - g1 of step 4
   * - 5
     - 9, 8
     - 14, 13, 12
     - g2 of step 4

Steps 1 to 4 take W from A bits 10 to 13 (15 to 18 for 256-QAM) and Z from
the same bits of B. Only this pair is precoded, once a step, against the last
outputs X' and Y' (0 after reset)::

    X = W ^ X' ^ (Z & (X' ^ Y'))
    Y = Z ^ W ^ Y' ^ (Z & (X' ^ Y'))

X enters the I encoder and Y the Q encoder. Both are the same rate-1/2
16-state code with generators G1 = 25 and G2 = 37 (octal), whose state holds
the last four inputs. g1 is the input xor the inputs two and four steps back,
and g2 the xor of all five. Puncturing to rate 4/5 sends the coded bits of the
table, so step 4 closes only with the fifth symbol.

Each dimension has a level index of 3 bits (64-QAM) or 4 bits (256-QAM) in
natural binary, and the level is ``2 * index - 7`` or ``2 * index - 15``. The
coded bit is the index's least significant bit, so the two cosets of a
dimension are the levels whose indices are even and odd, four level units
apart. The decision value that the equalizer uses is the level for 256-QAM and
twice the level for 64-QAM.

The uncoded bits give the place of the point in the first quadrant. They are
interleaved from the top, A and B in turn (C5 C2 C4 C1 for 64-QAM, C7 C3 C6
C2 C5 C1 for 256-QAM). The first half of them is the row, counted from the I
axis, and the second half the column, counted from the Q axis, so the
first-quadrant point is ``(I1, Q1) = (2 * column + 1, 2 * row + 1)``. The point
sent is the turn of it by 0, 90, 180 or 270 degrees, ``(I1, Q1)``,
``(-Q1, I1)``, ``(-I1, -Q1)`` or ``(Q1, -I1)``, whose index LSBs equal the
coded bits, (C3, C0) for 64-QAM and (C4, C0) for 256-QAM. Exactly one turn
does.

The receiver turns the decided point back into the first quadrant by its own
quadrant, so the uncoded bits do not change with a 90-degree turn of the
carrier. Such a turn maps the decoded X and Y streams to not Y and X, because
both generators have an odd number of taps. The inverse precoder
``Z = X ^ Y ^ X' ^ Y'``, ``W = X ^ X' ^ (Z & (X' ^ Y'))`` gives the same W and Z
for both, and only the first coded pair after a turn or a sync is lost. The
design resolves the 90-degree ambiguity this way alone, and trellis sync only
has to find the group phase.

As an example, the words 0x55, 0x2A, 0x7F, 0x00 from a fresh encoder give the
64-QAM symbols (7, 3), (-7, -3), (-7, -3), (-1, 7), (5, 1) as (I, Q) levels.
The first symbol takes C5 C4 = 0 1 and C2 C1 = 1 1, so row 1 and column 3,
the point (7, 3), whose index LSBs (1, 1) are the coded bits unturned. The
model's self-test holds these five symbols and the next five, and the first
ten symbols of the same words in 256-QAM, as known answers.

Slicer
------

The slicer finds per dimension the nearest level index (clamped to the
constellation), whether the neighbouring level of the other coset lies above or
below (``up``), the error ``e = z - U * v`` and the branch metric of the far
coset. The near coset's metric is 0. The far coset's metric falls linearly from
16 with the sum exactly on a level to 0 on the decision boundary, and it is 16
when the sum lies outside the outer level. With the half level spacing ``h``
(U for 256-QAM, 2U for 64-QAM) that is ``(h - |e|) >> 8`` or ``>> 9``. Inside the
constellation this difference of linear distances orders paths exactly as the
squared distances would.

``err_corner`` is set when both dimensions decide an outer level.
``sts_err_mag`` is ``|e_i| + |e_q|`` in sum units, after each error is
saturated to plus or minus 32767.

Viterbi decoder
---------------

Each channel holds, per dimension, 16 path metrics of 8 bits, 6 input bits of
register exchange per state, the two class minima and the minimum flags of the
last step, the far-coset metric of a fourth symbol, and the candidates and
cosets of its last 16 symbols. Metrics start at zero and wrap. Their spread
never exceeds 80 (four steps of at most 16 + 16 + 16 + 32), so a metric is the
smaller of two when their 8-bit difference is negative. Ties go to the even
predecessor in add-compare-select and to the lower state in the best-state
search.

The group position of a symbol (0 to 4, or 5 for a slip) comes from
``tcm_sync`` and decides the step:

.. list-table::
   :header-rows: 1

   * - Position
     - Step
     - Tentative decision of the symbol
   * - 0, 1, 2
     - steps 1 to 3 on g2 with the symbol's metrics
     - along the best path
   * - 3
     - none; the far-coset metric is held
     - the nearer coset (the best state plus its own branch)
   * - 4
     - step 4 on g1 of the held metrics plus g2 of the symbol's
     - along the best path; entry 0 of the fix rewrites symbol 4
   * - 5
     - none (a slip); the metrics are cleared after it
     - the nearer coset

At position 3 every state has one branch into each coset of g1, so the best
state with its own branch metric added always takes the nearer coset, and no
search is needed. The full step at position 4 then settles symbol 4 with symbol 5.

The decisions of the newest symbol and the 15 before it follow the best state's
path: its four state bits and six exchanged bits reach back six trellis steps,
about seven symbols (ages 0 to 8 can lie on it). A symbol further back keeps
the coset of its last decision. The decision value is the level of that coset
next to the slicer's nearest level.

This holds while the channel is in trellis sync. Out of sync the best path
belongs to a guessed group phase, and its cosets would put wrong decisions
into the DFE line, whose error then spoils every sum. So out of sync the
newest symbol takes the nearer coset (the slicer's decision), every older one
keeps its last decision, and the DFE line changes only by its new entry. The
sync state is the one before the symbol's own window verdict, taken with the
symbol in cycle 1, because a verdict in cycle 3 would otherwise fall between
the I and the Q decisions. In a whole-chip run of the plain case (the chip
bench's decoding test, 25,000 cycles after the taps), channel B (256-QAM),
whose search had passed the right phase without taking it while the DFE line
was wrong, now syncs at cycle 35,457 instead of 45,825 and locks at 36,731
instead of 46,547, so that it delivers its 400 words. The workload, qam64,
carrier_echo and blind tests gave the same sync and lock cycles with and
without the rule.

Best state without the full step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tentative decision needs only the best state after the step, and we find it
from what the last step left behind, so the full add-compare-select can run
later on shared units.

A state ``s`` has class ``s[3] ^ s[1]``, which is g1 xor g2 of both its
branches. A step's branch metric is the far metric of symbol A (the symbol
itself) when the branch's g2 is A's far coset, plus the far metric of symbol B
(the held fourth symbol at position 4, nothing otherwise) when its g1 is B's
far coset. When the class of ``s`` equals the parity of A's and B's nearer cosets,
one branch of ``s`` costs 0 and the other both far metrics. Otherwise its two
branches cost A's far metric and B's far metric. So the new smallest metric is
the smaller of the zero class's minimum and the other class's minimum plus the
smaller far metric, and a target reaches it exactly when one of its two
predecessors holds its class minimum, that class wins, and the branch costs
what the class needs. The best state is the lowest such target, and it chose
its odd predecessor exactly when the even one does not reach the minimum. With
no step, the same logic with all inputs zero marks the states that hold the
smallest metric now.

After each step the units find each class's minimum and flag every state that
holds it. A loop clear writes no metric. It marks the channel's banks so that
they read as zero until the next step writes them, and it waits until the
channel has no symbol in flight. The symbol of a slip (position 5) clears the
metrics in the same way once it has left, so that the trellis sync judges the
new group phase from zero metrics.

Candidates
~~~~~~~~~~

A symbol's candidates are kept as the lower of the two levels around its sum,
``index`` when the neighbour lies above and ``index - 1`` otherwise (4 bits),
and the level of coset ``c`` is that one when its LSB is ``c`` and the next one
up otherwise. Ages 0 to 8 keep the lower level and the last decided coset, and
a symbol moving to age 9 keeps only its decided level. The traceback stores
every symbol's slicer candidates in its SRAM.

Schedule per symbol
~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which ``eq_valid`` is high. The same schedule serves
both channels, whose symbols are 12 cycles apart. One set of eight
add-compare-select units and one fast path serve both channels and both
dimensions, and every stage reads the slicer's outputs, which hold until the
next symbol, so symbols must be at least eight cycles apart. An assertion
checks it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Fast path (decisions)
     - Add-compare-select and search
     - Carrier loop, sync and traceback
   * - 1
     - slicer outputs registered; I: targets that reach the new minimum,
       best state
     - I targets 0 to 7, held a cycle; history shifted
     - rotation steps 0 to 2; first detector product; whole levels
   * - 2
     - Q: best state; I: lineage through the predecessor's path
     - I targets 8 to 15, I metrics and paths written
     - rotation steps 3 to 5; detector; fourth-power factors; ``sts_err_*``
       out; candidates written (port B)
   * - 3
     - Q: lineage; I: decisions and cosets; ``best_*`` out
     - Q targets 0 to 7
     - rotation steps 6 to 8; fourth-power detector; sync window updated,
       slip if any
   * - 4
     - Q: decisions and cosets
     - Q targets 8 to 15, Q metrics and paths written
     - ``err_*`` out; frequency updated
   * - 5
     - ``dec_valid``, ``dec_new_*``, ``dec_fix_*`` out
     - I pair minima; ``surv_*`` out
     - phase takes the new frequency
   * - 6
     -
     - I class minima written; Q pair minima; ``trace_start`` out, survivors
       written (port B)
     - phase takes the proportional term; trace started at position 4
   * - 7
     -
     - I flags written; Q class minima written
     - first trace read
   * - 8
     -
     - Q flags written
     -

An assertion in ``viterbi`` checks that every symbol's decision leaves four
cycles after the slicer's output, and the chain bench checks five cycles after
``eq_valid``.

Trellis sync
------------

``tcm_sync`` counts each channel's group position and judges it over windows
of whole groups. In a window it adds up the growth of the I and Q best metrics
at every step, and the far-coset metrics of both dimensions of every symbol
(the clean sum). The growth of a step is the sum of its I and Q best metrics
less the same sum of the step before, modulo 256. Each best metric grows by
0 to 32 a step, so this is the two growths added. At the right phase the growth stays small, because the code
lets the best path take the near coset of nearly every symbol, and at a wrong
phase it grows with the far-coset metrics. A window is good when its growth
stays under the growth limit and its clean sum reaches the clean limit.
Otherwise it is a miss.

.. list-table::
   :header-rows: 1

   * - State
     - Window
     - Growth limit
     - Clean limit
   * - searching (out of sync)
     - 16 groups (80 symbols)
     - 16
     - 1,600
   * - in sync
     - 64 groups (320 symbols)
     - 80
     - 6,400

While searching, a good window gains sync, and a miss slips: the next symbol
gets position 5 (no step, nearer-coset decision), the grouping moves one
symbol later, and the metrics and the growth restart from zero. In sync a good
window clears the miss count, and the fourth miss in a row loses sync and
slips. The first long window after a search must be good, or sync is lost at
once, so a false sync costs one long window instead of four. The sums stop at
127 and 8,191, above their limits.

At most four slips find the phase. Sync therefore comes at the latest five
search windows (404 symbols) after the first search window that is wholly
clean, which is about 10,900 cycles at 5.06 Msym/s, and that window begins at
most 80 symbols after the signal turns clean. The chain bench holds sync to
486 symbols (six windows) after the end of the echo. The former search with
64-group windows took up to 1,605 symbols (about 43,000 cycles).

The clean sum keeps a noisy signal from gaining sync. On sums that lie far
from their levels the far-coset metrics are small, so every phase stays under
the growth limit. A clean limit is a mean far-coset metric of 10 a dimension,
which a noise of about 0.47 (256-QAM) to 0.52 (64-QAM) level units gives. An unequalized signal (the
equalizer's initial taps with an echo of 0.15 one symbol late and 0.35 level
units of noise) gives a mean of 8.0 and 64-group growths of 36 to 75 at every
phase, so the former rule synced it at a random phase.

The limits come from the bit-true model, from 500 right-phase and 2,000
wrong-phase windows of 16 groups at each noise level:

.. list-table::
   :header-rows: 1

   * - Noise (level units)
     - Right phase good, 64-QAM / 256-QAM
     - Wrong phase good, limit 16
     - Wrong phase good, limit 20
   * - 0.35
     - 100% / 100%
     - none
     - none
   * - 0.40
     - 99.6% / 99.6%
     - none
     - none / 0.05%
   * - 0.45
     - 91% / 70%
     - none
     - 0.1% / 0.1%
   * - 0.50
     - 41% / 13%
     - 0.05% / none
     - 0.75% / 0.05%

A limit of 16 rather than the scaled 20 keeps false syncs rarer, which cost a
long window each, where a missed right phase costs one search round (405
symbols). A partly converged equalizer (echoes of 0.03 to 0.15) gave at most
0.07% good wrong-phase windows with the limit of 16 and 0.27% with 20. In sync
the 64-group growth at the right phase stayed under 45 at 0.42 level units.

Without the restart at a slip the first window at the new phase carries the
spread that the old phase left in the metrics: the growth averaged about 20
over the first seven groups after the slip, which fails a 16-group window.

Traceback
---------

Every trellis step writes one survivor word on port B into the lower half of
the channel's SRAM, at a step address that counts up from 0 after reset. Bit
``16 + s`` is the I survivor of state ``s`` and bit ``s`` the Q survivor. The
survivor is the oldest input bit of the chosen predecessor, so the predecessor
of state ``s`` is ``{s[2:0], bit}``, and the input of that step was ``s[3]``.
Every symbol also writes its slicer candidates (I index and ``up`` in bits 9:5,
Q in bits 4:0) into the upper half at a symbol address, in cycle 2. Port B
takes both straight from their source registers in ``viterbi`` and ``slicer``,
which hold them for at least eight cycles.

At the fifth symbol of each group the trace starts in cycle 6 from the best I
and Q states of that step, reads 52 survivor words on port A, newest first, one
a cycle, and follows the states back. The oldest four steps (48 to 51 back) are
the group that it delivers, 12 groups behind the newest. Their states give the
four input bits (``grp_coded_i/q``) and the five coset bits per dimension: g2
of steps 1 to 3, then g1 and g2 of step 4. The trace then reads the five
candidate words of that group (65 to 61 symbols before the next free symbol
address, taken at the start), and each coset picks its symbol's level index
(``grp_point_i/q``). The group leaves in cycle 66, 60 cycles after the start.

A trace runs only when the 52 steps that it reads were written since the last
restart: the first step after reset, a loop clear or a slip carries
``surv_first``, and the count of written steps restarts there. Those steps
span at least 65 symbols, so no word is read before it is written after reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Survivor write and traceback read of the same word
     - Cannot happen. A trace reads the 52 survivor words up to the newest
       written one, and the at most two steps written during a trace go to the
       words after it, at least 75 words away from any read. Candidate reads
       stay at least 60 words from the candidate writes. ``sram_2p_256x32``
       asserts it.
   * - Survivor or candidate write and traceback read of different words in
       one cycle
     - Both are served; the ports are independent. A symbol's candidates and
       a step's survivors are written four cycles apart.
   * - Group end while a trace runs
     - Cannot happen: groups end at least 120 cycles apart and a trace takes
       60. An assertion checks it.
   * - Loop clear in the cycle in which a symbol of the same channel has
       ``eq_valid``
     - The clear lands before the symbol, which takes group position 0 and
       the cleared metrics.
   * - Loop clear one to eight cycles after that cycle
     - The sync state clears at once. The Viterbi finishes the symbol's step
       and decision and clears the metrics after it (at most 8 cycles later),
       and the survivor write of that step is not traced, because the restart
       begins at the next group. A clear one or two cycles after ``eq_valid``
       comes before the step's ``best_*`` reach the sync in cycle 3, so that
       step opens the new window: its best sum becomes the last one, its
       growth from zero the window's sum, and a group that it ends the
       window's first group.
   * - Loop clear between a group's fifth symbol and the group's delivery
     - The group arrives at the packer out of sync and is dropped. The chain
       bench clears after a second or third symbol.
   * - Group at the packer while a group is read out
     - Cannot happen: a readout takes at most 38 cycles. An assertion checks
       it.

Word packer
-----------

The packer reads each traced group from the traceback's output registers, which
hold it until the next group of that channel, one bit a cycle in stream order
from the cycle after the group arrives: A from bit 0 to its last bit, then B.
An uncoded bit comes from its symbol's point. The sign bits of the I and Q
indices tell the quadrant, and a point in the second or fourth quadrant swaps
its row and column when it is turned back. A coded bit is W (in A) or Z (in B)
of the inverse precoder, against the previous step of the group or, at step 1,
against the last pair of the channel's previous group. The bits shift into a
7-bit word from the top, so the first bit ends in bit 0, and the word leaves
when it is full. So words leave at most one in 7 cycles, and a group takes 28
or 38 cycles. A 256-QAM group gives five or six words, and up to six bits wait
for the next group.

A group that arrives while the channel is out of trellis sync is dropped and
clears the waiting bits and the last coded pair, so after sync the word stream
starts at the first traced group, and the first coded pair may be wrong. For
256-QAM the words then start at that group boundary, and finding the FEC frame
(and with it the word boundary) is left to the host. A readout in progress
always ends. A datapath reset drops a group on its way to the packer, the
waiting bits and every word that has not left the packer, and the output FIFO
loses the words that it holds.

The decoded latency of a symbol is about 13 groups (65 symbols) plus the
packing: the trace that delivers its group starts with the fifth symbol of the
group 12 groups later, the group leaves in cycle 66 after that symbol's sum,
the first word of the group in cycle 74 and the last by cycle 105.

Carrier loop
------------

The phase detector is ``p = e_q * v_i - e_i * v_q``, from the slicer's error
(saturated to plus or minus 8191) and decision value, without normalization,
formed on one multiplier in cycles 1 and 2. For a small phase error ``d`` (in
units of 2^-16 of a turn) it averages about ``66 * d`` for both
constellations. Each channel has a 20-bit phase accumulator and a 20-bit
frequency, both in 2^-4 of the phase output's LSB, and per symbol::

    f   <- f + (p >>> cfg_carrier_ki)
    phi <- phi + f + (p >>> cfg_carrier_kp)

Both shifts round to nearest (half up), through the adder's carry-in. A plain
shift rounds down, and while the loop has not caught the carrier, so that the
detector averages zero, that half LSB a symbol walked the frequency negative:
in the chip bench to about -60 phase LSB a symbol (-5 kHz) after 2,000
symbols, which lost every channel with a positive offset. One shifter and one
adder do this in three cycles: the frequency in cycle 4,
the phase takes the new frequency in cycle 5 and the proportional term in
cycle 6. The channel's next symbol is derotated about 18 cycles after
``eq_valid``, so the phase is ready long before. ``phase_x`` is bits 19:4 of
the accumulator. In blind mode (``seq_adapt_x`` = 01) with the carrier locked
only corner decisions steer the loop, and other symbols only advance the
phase by ``f``. The
effective gains are ``Kp = 66 / 2^(kp + 4)`` and ``Ki = 66 / 2^(ki + 4)`` per
symbol, so the reset values kp = 6 and ki = 12 give about 1/16 and 1/1024, a
damping of about 1. Static phase is left to the FFE's complex taps, and the
loop tracks the residual frequency and phase noise. A loop clear writes zero
through the same adder, so it waits while an update runs, at most 3 cycles.

While a channel is frozen or blind (``seq_adapt_x`` = 00 or 01) and its
carrier is not locked, the eye may be closed: the taps are the initial ones,
half loaded or still adapting on the corners, and timing may not have
settled. Decision-directed steering then runs off on wrong decisions. So in
that state the same PI filter takes a fourth-power detector instead, which
needs no decisions and steers on every symbol. Each sum is cut to whole levels,
``a = v + (e >>> 12)`` (6 bits, -23 to 22, for both constellations), and::

    p4 = ((a_i a_q) >>> 4) ((a_q^2 - a_i^2) >>> 4) << 8

which is ``-Im(z^4) / 4`` to within the dropped bits. For a square
constellation ``z^4`` averages a negative real number, so ``p4`` averages
zero when the constellation stands upright at any multiple of 90 degrees and
grows with the angle away from it, about ``17,500 d`` for a phase error of
``d`` radians with 256-QAM. The gains are fixed shifts, 0 for the phase and 8
for the frequency, which give a loop that corrects about a tenth of the phase
error a symbol, with a damping of about 2.6 (64-QAM, whose decision values
are twice its levels, gives the same ``z^4``). It pulls in the full range of
+-10 kHz from zero within a few hundred symbols. While the channel is
frozen, the frequency shift is 10 instead of 8 from the third lock window
after the loop clear on (384 symbols). A channel that is turned off and on
again can stay frozen with its timing unlocked for over 1,000 symbols, and
with the wide gain its frequency then walked on the noise of the closed eye
(in the taps test to -5 kHz against +3 kHz by the release). In blind mode
the frequency shift stays 8 until the carrier locks, and the phase shift is
2 instead of 0. The sequencer starts blind adaptation once the timing loop is ready, and at
a carrier offset of 10 kHz the frozen stretch can end with the frequency
4 kHz short. The corner decisions alone did not pull that in within the
blind test's record, while the fourth-power detector on every symbol does.
At the full phase gain its self-noise jitters the phase, so that the corners
adapted no 256-QAM channel (``make blind-start-2l`` did not lock channel B
in 300,000 cycles); with a quarter of it that channel locks at 507 us. Two
flip-flops per channel count the windows. The factors take cycles 1 and
2 on two 6 x 6 and 7 x 7 multipliers, their product cycle 3 on a 7 x 7
multiplier, and the frequency update starts in cycle 4 for both detectors.
The rest of the PI filter is shared. The flooring of the factors adds only a
constant 64 to ``p4``, about 0.2 degrees of static phase. Once the
carrier lock is found, or the channel goes decision-directed, the
decision-directed detector steers again, starting from the frequency and
phase that the fourth-power loop found. The phase is then at a multiple of 90 degrees, which
the precoding resolves. Note that the model's training on known symbols keeps
the decision-directed detector in its frozen stretch, because the chip has no
such mode.

We chose the fourth-power phase-locked loop over a frequency detector on block
sums of ``z^4`` because it needs no normalization and no block memory, and it
also brings the phase to where the loaded taps expect it. On the chip's own
FFE sums of the frozen stretches of nine of the bench's tests (25 stretches of
228 to 1,669 symbols, with the DFE sums of the chip added back), run through
a copy of the loop from four random carrier phases each, the frequency ended
within 1.4 kHz rms of the true offset (worst 4.8 kHz) and the phase within
2.0 degrees rms of a multiple of 90 degrees (worst 7.6 degrees).

The FFE lanes get the signs of the error turned back by the phase that
derotated the symbol, ``e * exp(+j phi)``. We reduce the error to 10 bits
(shifted right by 4 for 256-QAM and 5 for 64-QAM, saturated), turn it by the
phase's quarter (negating by inversion, one LSB off) and then by the rest of the
phase in nine CORDIC steps of ``atan(2^-k)``, three a cycle in cycles 1 to 3,
on 12-bit x and y and a 15-bit angle. The signs of x and y are the signs
wanted, since the CORDIC gain of 1.65 does not change them. The last step
leaves at most 0.22 degrees, and over random errors and phases the signs
differ from an exact rotation only where the turned error is within 50 sum
units of zero, as those of the former sine table and multipliers did. All
``err_*`` signals leave together in cycle 4, before the channel's next slot.

``sts_carrier_lock_x`` is judged over windows of 128 symbols. A dimension is
clean when its error lies in [-U/4, U/4) for 256-QAM or [-U/2, U/2) for
64-QAM, about half of them at the operating signal-to-noise ratios and a
quarter when the loop is not locked. A window with 104 or more clean
dimensions of 256 sets lock, and one with fewer than 84 clears it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Inputs
     - Outputs
   * - ``slicer``
     - ``eq_valid``, ``eq_chan``, ``eq_i[17:0]``, ``eq_q[17:0]``,
       ``cfg_qam256_a``, ``cfg_qam256_b``
     - ``slc_valid``, ``slc_chan``, ``slc_qam256``, ``slc_index_i/q[3:0]``,
       ``slc_up_i/q``, ``slc_metric_i/q[4:0]``, ``slc_value_i/q[4:0]``,
       ``slc_err_i/q[15:0]``, ``slc_corner``, ``sts_err_valid``,
       ``sts_err_chan``, ``sts_err_mag[15:0]``
   * - ``viterbi``
     - ``scan_en``, ``loop_clear[1:0]``, the ``slc_*`` index, up and metric
       signals, ``sync_pos_a/b[2:0]``, ``sync_fresh_a/b``, ``tcm_sync_a/b``
       (``sts_tcm_sync_a/b``)
     - ``dec_valid``, ``dec_chan``, ``dec_new_i/q[4:0]``,
       ``dec_fix_i/q[14:0][4:0]`` (entry 0 the newest), ``best_valid``,
       ``best_chan``, ``best_step``, ``best_group_end``,
       ``best_metric_i/q[7:0]``, ``surv_valid``, ``surv_chan``, ``surv_first``,
       ``surv_bits[31:0]``, ``trace_start``, ``trace_chan``,
       ``trace_state_i/q[3:0]``, ``hist_valid``, ``hist_chan``,
       ``hist_i/q[4:0]``
   * - ``tcm_sync``
     - ``loop_clear[1:0]``, ``slc_valid``, ``slc_chan``,
       ``slc_metric_i/q[4:0]``, the ``best_*`` signals
     - ``sync_pos_a/b[2:0]``, ``sync_fresh_a/b``, ``sts_tcm_sync_a/b``
   * - ``traceback``
     - ``scan_en``, the ``surv_*``, ``trace_*`` and ``hist_*`` signals
     - ``grp_valid``, ``grp_coded_i/q[3:0]`` (bit 3 is step 1),
       ``grp_point_i/q[19:0]`` (level index, symbol 1 in bits 19:16)
   * - ``word_packer``
     - ``cfg_qam256_a/b``, ``sts_tcm_sync_a/b``, ``grp_a_*``, ``grp_b_*``
     - ``word_a_valid``, ``word_a[6:0]``, ``word_b_valid``, ``word_b[6:0]``
   * - ``carrier_loop``
     - ``loop_clear[1:0]``, ``seq_adapt_a/b[1:0]``, ``cfg_carrier_kp[3:0]``,
       ``cfg_carrier_ki[3:0]``, the ``slc_*`` value, error and corner signals
     - ``phase_a[15:0]``, ``phase_b[15:0]``, ``err_valid``, ``err_chan``,
       ``err_sign_i/q``, ``err_ffe_sign_i/q``, ``err_corner``,
       ``sts_carrier_lock_a/b``

``viterbi`` and ``traceback`` keep each channel's banks on clocks gated by
``clock_gate``, so they take ``scan_en``.

Settings and status
-------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Reset
     - Meaning
   * - ``cfg_qam256_a``, ``cfg_qam256_b``
     - 1
     - 0
     - 256-QAM when 1, 64-QAM when 0
   * - ``cfg_carrier_kp``
     - 4
     - 6
     - proportional gain of both carrier loops as a right shift
   * - ``cfg_carrier_ki``
     - 4
     - 12
     - integral gain as a right shift
   * - ``sts_err_valid``, ``sts_err_chan``
     - 1
     - 0
     - one pulse per symbol, two cycles after ``eq_valid``, with its channel
   * - ``sts_err_mag``
     - 16
     - 0
     - ``|e_i| + |e_q|`` of that symbol in sum units (U = 4096)
   * - ``sts_tcm_sync_a``, ``sts_tcm_sync_b``
     - 1
     - 0
     - the channel is in trellis sync
   * - ``sts_carrier_lock_a``, ``sts_carrier_lock_b``
     - 1
     - 0
     - the channel's carrier loop is locked

``hist_valid``, ``hist_chan`` and ``hist_i/q`` are the slicer's own registers
passed through ``viterbi`` (the symbol's nearest index above its ``up`` bit), so
the traceback stores each symbol's candidates in cycle 2. ``best_*`` leave in
cycle 3, ``surv_*`` in cycle 5 and ``trace_start`` in cycle 6. The carrier loop
needs no sine table.

``loop_clear`` clears a channel's path metrics, sync state, carrier phase and
frequency and lock. It leaves the exchanged path bits and the slicer candidates
as they are: they only feed decisions until the metrics have run a few steps
again. The held far-coset metric is left too, because the next fourth symbol
after a clear always writes it before a step reads it.

Verification
------------

``model/trellis_decoder.py``, the model's trellis reference (below), is a
bit-exact model of the slicer, Viterbi, sync, traceback and packer, and
``tb/unit/dec_vectors.py`` writes the chain bench's
vectors from random words, the encoder of ``model/j83b_tcm.py`` and Gaussian
noise (0.35 level units by default). The chain bench
(``tb/unit/dec_chain_tb.sv``, file list ``dec_chain.f``) compares every
decision vector with its channel's sync flag, every word and every error
magnitude with the model and checks the five-cycle decision latency. For
every symbol decided out of sync it also checks, apart from the model, that
the new decision is the slicer's and that the 15 older ones are the channel's
previous decisions moved on by one. In a case
with an unequalized start it also fails on any sync before the signal is clean
and on no sync by the bound of the trellis sync section. The carrier bench (``dec_carrier_tb.sv``)
closes the loop through a model of the derotation and checks every FFE sign
whose turned error is 100 sum units or more from zero. ``tb/unit/dec_run.sh``
writes the cases below into ``build/dec/run`` (or the folder that ``DEC_OUT``
names) and runs both benches in
Verilator; it fails unless every case passes and the case with a flipped word
fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``python3 model/j83b_tcm.py``
     - pass: known answers, round trips with and without noise, a 90-degree
       turn, and a corrupted symbol that must show
   * - chain, 64-QAM on A and 256-QAM on B, group phases 0 to 4 on A and 2,
       3, 4, 0, 1 on B
     - pass: 2,600 decisions and sync flags per channel equal, 1,760 to 2,741
       words per channel equal, sync at symbol 79 plus 81 for each slip (at
       most 403)
   * - chain, 256-QAM on A and 64-QAM on B, phases 2 and 4, loop clear of A
       after symbol 1,500
     - pass
   * - chain, loop clear of A one cycle (``clear1``, 256-QAM) and two cycles
       (``clear2``, 64-QAM) after the sum of a fifth symbol, so that the new
       window starts at the right phase with that step's growth
     - pass. Without the rule for such a clear the model syncs one window
       early, and both fail (symbols 1,582 and 1,281)
   * - chain, 256-QAM on both at 0.40 level units of noise, and 64-QAM on both
       at 0.45 (49 and 1, 1 and 81 bit errors against the sent words)
     - pass
   * - chain, 64-QAM on A and 256-QAM on B, phases 2 and 3, 3,600 symbols, an
       echo of 0.15 one symbol late before symbol 1,600 and again from 2,100
     - pass: no sync with the echo, sync at the right phase at symbols 1,942
       and 1,861 (342 and 261 symbols after the echo ended), A loses it after
       its first long window (symbol 2,262) and B after four misses (3,461)
   * - the same case with the former sync (64-group windows, no clean sum),
       without the clean sum, without the confirming long window, and without
       the metric restart at a slip
     - fail, as they must: the first two sync both channels at the wrong phase
       at symbols 319 and 79, the third keeps A's sync, the fourth finds no
       sync by symbol 2,086 and fails every other case too
   * - every chain case with the former decisions out of sync (along the
       guessed path)
     - fail, as they must (227 errors in the first case, each of the 320 to
       5,278 symbols decided out of sync checked)
   * - chain with one expected word flipped
     - fails, as it must
   * - every chain case in the four-state simulator
     - the same results
   * - carrier, 256-QAM at 300 Hz and 64-QAM at -150 Hz (blind for 1,500
       symbols), 4,000 symbols
     - pass: residual phase error 0.12 and 0.18 degrees (0.10 and 0.22 in the
       four-state simulator), both locked, no FFE sign wrong among 14,694
       checked, loop clear returns phase 0
   * - carrier, both channels at a random carrier phase every symbol for 4,000
       symbols with ``cfg_carrier_ki`` = 15, frequency within 400 units of
       2^-20 turn a symbol
     - pass: frequencies 21 and 110 (71 and 50 in the four-state simulator).
       With the former rounding down they reach -2,050 and -1,765, and the
       case fails
   * - carrier, both channels frozen at +10 and -10 kHz with noise of 0.5
       level units, which keeps the carrier unlocked, 1,500 symbols
     - pass: frequencies 1,939 and -1,791 against +-1,956 (1,883 and -1,718
       in the four-state simulator), residual phase error 6.2 and 8.8
       degrees (6.7 and 5.3), within the limits of 2 kHz and 10 degrees. The
       former loop reaches 629 and 362 with 22 and 24 degrees, and fails
   * - carrier with the rotation off by 1.6 degrees, and chain with the error
       magnitude off by one for negative errors
     - fail, as they must

Against the sent bits the model's words had 0 to 2 bit errors per channel at
the default noise, most of them in the first coded pair after the sync. The
loop clear cases restart channel A's words at a group boundary, so its count
against one offset is meaningless after the clear. The unequalized case counts the
garbled words of the second echo.

The code bench (``tb/unit/dec_code_tb.sv``, file list ``dec_code.f``) holds
the decoder to the code itself rather than to the model. ``make
unit-tcm-code`` has ``tb/unit/dec_code.py`` code random words with the encoder
of ``model/j83b_tcm.py`` (channel A's stream opens with the example's four
words), add 0.35 level units of noise and write the sums, and runs the bench
in the simulator. At that noise the path corrects some slicer decisions, so
the candidate that a coset picks is not always the nearest level. The slicer, Viterbi, trellis sync, traceback and packer
decode both channels. The bench skips the words of the first group after the
sync, lines the next ten words up with the sent stream at any bit offset and
then compares every later word. It fails without sync at the end, with fewer
than 1,000 words checked on a channel, or on any word that differs. ``make
unit-tcm-code-altered`` flips one sent word and must see the bench fail.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ``clause``: 64-QAM on A from symbol 1, 256-QAM on B from symbol 3,
       2,600 symbols each
     - pass: 1,756 and 2,556 words checked, none wrong
   * - ``turned``: 256-QAM on A turned by 90 degrees from symbol 4, 64-QAM on
       B turned by 270 degrees from symbol 2
     - pass: 2,643 and 1,820 words checked, none wrong
   * - ``altered``: ``clause`` with bit 0 of sent word 1,500 of A flipped
     - fails, as it must (channel A, word 1,228 of the packer)
   * - ``clause`` on a copy of ``traceback`` whose upward candidate has bit 2
       stuck at 0
     - fails, as it must (4 and 5 words wrong)

Reference in the chip bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/trellis_decoder.py`` follows the RTL bit for bit from the equalizer
sum to the words, with the choices of the sections above: metrics of 8 bits
that wrap and are never normalized, compared by the sign of their 8-bit
difference, ties to the even predecessor and to the lower state, a traceback
of 48 steps (52 survivor reads), window sums that stop at 127 and 8,191, and
the packer's bit order and timing. It takes the decoder's own input, which
is each symbol's ``eq_i`` and ``eq_q`` with its channel and constellation,
each loop clear and each datapath reset, all with their cycles. It gives each
word with the cycle in which the packer hands it out, which is 68 cycles plus
the position in the group of the word's last bit after the fifth symbol's sum.

The chip bench drives the pins alone, because sign-off also runs it on the
netlists and lets no bench reach inside the chip or write files. So the
comparison from the decoder's own input runs beside it. ``make
decoder-check`` (``scripts/decoder_check.py``) builds the chip bench in
Verilator, as sign-off does, with ``tb/decoder_probe.sv`` bound into
``demod_core``, runs all twelve runs and replays each run's record through
the reference. Every word of the packer must match in value and cycle. The
reference's words of each run and channel are kept in
``tests/cases/decoded/``, and the check fails when these files differ from
what it finds. ``make decoder-reference`` writes them again, but only for a
channel whose words the chip and the reference share. ``make signoff`` runs
``decoder-check`` and ``decoder-check-flipped`` with the project's other own
checks.

The chip bench loads the files of its run, and ``sym_monitor`` compares every
word at the pins with them, in order from the first reset on, whatever the
lock and the alignment with the sent words. A word that the pins show and the
reference does not, a different word, or a reference word that never leaves
fails the run. The exception is a word that left the packer 12 cycles or less
before a datapath reset or the end of the run, which the output FIFO may
still hold then. The file marks it with ``?``, and the pins may skip it. So a
mutant that changes a decoded word anywhere is seen. Note that the files hold
the reference's answer to what the unchanged chip gave its decoder, so a
change ahead of the decoder needs them written again.

Channel A of the taps run is left out. It decodes after its loops ran on the
bench's random taps, so its words follow the bench's seed (with seed 7 it
gave 2,029 words against 1,683), and it keeps only the check against the sent
words. No other run's words depend on a random value, and all twelve runs
pass with the bench's seeds 1 to 8.

The check also holds only from the start state of the recorded runs. From
all zeros and from all ones the chip takes the same path, but from random
flop values it often does not. In sign-off's gate simulation from random
starts 18 of 24 items then failed on the reference words alone, so a run from
random values (which the bench sees in ``+verilator+rand+reset+2``) keeps only
the check against the sent words and says so. The runs from all ones, on both
netlists, hold every word to the reference, as sign-off's mutant runs do.

The difference comes from the two-state simulation, not from a flop without
reset. Verilator runs ``always_ff @(posedge clk or negedge rst_n)`` on events,
so a flop whose clock is gated off during the reset is cleared only by the
falling edge of its clear. When the random start puts ``dp_hold_n`` in
``demod_core`` (and so ``dp_rst_n``) at 0, that edge never comes, and such
flops keep their random values through the whole reset. The same happens to
``spi_slave`` (see the control chapter's open points). We traced it in qam64
with ``+verilator+seed+7`` on the RTL of ``0c7b8ac``:

.. list-table::
   :header-rows: 1

   * - Signal, first cycles after the reset
     - Start of all zeros
     - Random start
   * - ``u_core.u_farrow.g_line[0].store_i`` while ``dp_rst_n`` is low
     - 0
     - -1599 (all four places)
   * - first ``fa_i``, ``fa_q`` of channel A
     - 0, 0
     - -1599, -936
   * - first samples of channel A into the FFE lane
     - 0x000, 0x000
     - 0xC94, 0x800
   * - first FFE partial sum of channel A (``psum_i``)
     - 0
     - 12,238,848

The gated-clock flops with this exposure are the interpolator's input lines
(``farrow_interp``, ``g_line[c].store_i`` and ``store_q``, lines 128 to 141),
the sample rings of ``ffe_lane`` (``g_ring[c].head`` and ``tail``, lines 156
to 180), the entries of ``sample_fifo`` and the other clock-gated registers
of ``rrc_filter``, ``dfe_lane``, ``viterbi`` and ``traceback``. The first
FFE sum reads ring places 2 to 13, which are still the reset's, in the
channel's first slot, 18 cycles after its first slot starts. From all zeros
the clear does not fall either, but every flop already holds its reset value,
and from all ones it falls at the reset, so both starts hide it. The random
values leave the lines within a few samples, but the equalizer has adapted
on them by then, so the lock times and the words differ for the rest of the
run. Every run still decodes the sent words.

In the silicon the clear acts on its level, so these flops are cleared by
every reset, as the interface chapter's table of resets requires, and the
RTL meets it. A build of the same bench with Verilator's ``--x-initial-edge``,
which gives a net that starts low a falling edge at time zero, cleared the
lines: seeds 7 and 9 from random values then gave every sample, partial sum
and equalizer sum of the start of all zeros, one cycle later because the
clock's first rise is also counted. Seed 9 also no longer stops on the
``spi_miso`` assertion of the bench's SPI host. Two starts still differ for
other reasons. With seed 4 the ADC model's codes reach the capture flops one
code earlier, because the divider's random start gives the ADC clock one
more edge before the reset, and the input record is then one sample
earlier. With seed 6 that build stopped at time zero on the
``pairs_apart`` assertion of ``rrc_filter``, which runs on that first edge
before any reset. Neither the gate simulation nor the reference check from
random starts was run again with that option.
A copy of the RTL whose gates in ``farrow_interp``, ``rrc_filter``,
``sample_fifo``, ``ffe_lane`` and ``dfe_lane`` also open while their clear is
low (``enable || !rst_n``) gave the same without the option: seed 7 from
random values matched the start of all zeros in every probed value and cycle,
and seed 6 differed only by the ADC alignment above. Seeds 4 and 9 still stop
on the ``spi_miso`` assertion there, because ``spi_slave`` was left as it is.
The RTL keeps its gates, since the chip needs no change.

``make decoder-random-start`` holds this to a check. It runs qam64 with seed 7
from all zeros and from random values and compares every equalizer sum that
the decoder takes, in value and cycle. It fails on the present RTL, a known
miss, at the first sum (channel A, 48,019 and 80,012 instead of 0 and 0). It
is not among the checks that ``make signoff`` runs. On the RTL copy with the
gates open during the reset it passes, with 4,448 sums equal.

``make decoder-random-start-edge`` gives the clear its edge instead. It
builds the bench with the probe and ``--x-initial-edge``, so that the clear
falls at time zero and clears the gated-clock flops as the silicon's level
does, runs all twelve runs from random values with seeds 1 to 3, and holds
every word of each run to the trellis reference on that run's own record,
which is the comparison of ``make decoder-check``. The RTL's assertions are
held off until the first reset acts, and nothing recorded in the first two
cycles is judged, because the time-zero edge clocks random state. Without
that, seeds 1, 2, 5 and 6 of qam64 stopped at time zero on assertions of
``farrow_interp``, ``rrc_filter`` and ``traceback``, and three seeds let a
word leave in the first cycle. At ``7598af2`` the check passes with 81,896
words of 36 runs, and with one word of qam64 flipped it fails
(``make decoder-random-start-edge-flipped``). Both are among the checks of
``make signoff``. They take under a minute after a build of about four
minutes, which keeps them out of CI.

The check holds each run to the reference on its own input, not to the words
of the start of all zeros, and these can differ. In qam64, seeds 1 and 3 gave
540 words of channel A and 860 of channel B against 1,068 and 744 from
zeros, and we did not trace why. The chip bench still keeps random starts to
the check against the sent words, and sign-off's gate simulation from random
starts has no edge. Its 18 failing items of 24 on the reference words were
not run again, with or without the edge.

The table below is of the records and the code before clause B.5.5 was
followed. On the present records (run record "Trellis code of clause B.5.5"),
``make decoder-check-2l`` passes with every word of the twelve runs equal to
the reference, and ``make decoder-check`` passes with every word of thirteen
runs equal to it: the twelve and the derivative's blind record (Longer records
below). ``make
decoder-random-start-edge`` holds 106,258 words of 36 runs to the reference on
the derivative and 100,444 words of 36 runs on the one-lane chip (at
``249751b``). Before the carrier loop steered blind channels with the
fourth-power detector, the one-lane chip's blind run failed from seeds 1 and
3 (the carrier loop's section).

.. list-table::
   :header-rows: 1

   * - Run (at ``9f8e609``, the RTL copies at ``98de756``)
     - Result
   * - ``make decoder-check``
     - pass: 29,593 words of the twelve runs equal in value and cycle (resets
       and dp_reset deliver words in two stretches between datapath resets)
   * - ``make decoder-check-flipped``: one recorded word of qam64 flipped
     - fails, as it must (channel A, word 534)
   * - ``make decoder-random-start-edge`` (``7598af2``): twelve runs from
       random values, seeds 1 to 3, the clear given its edge at time zero
     - pass: 81,896 words of 36 runs equal the reference on their own records
   * - ``make decoder-random-start-edge-flipped``: one word of qam64 flipped
     - fails, as it must (seed 1, channel A, word 270)
   * - the reference with 7-bit metrics, with ties to the odd predecessor,
       and with a traceback of 44 or 52 steps, on the same records
     - 2, 113, 29,318 and 29,312 words differ (qam64 after channel A's
       signal loss, qam64 and adjacent, every run)
   * - the reference with ties to the higher state in the best-state search,
       and with an outer far-coset metric of 15 instead of 16
     - no word differs: no record holds a case that shows them
   * - chip bench, twelve runs, seeds 1 to 8
     - pass, every pin word equal to the reference's (96 of 96 runs,
       channel A of taps aside)
   * - chip bench with one reference word of qam64 flipped
     - fails, as it must
   * - sign-off's gate simulation (``b72582e``), both netlists, twelve runs
       from all ones and from three random starts
     - pass, 24 of 24 items; the reference held in the 24 runs from all ones
   * - chip bench on copies of the RTL: the metric compare on 7 bits, ties
       in add-compare-select to the odd predecessor, a traceback of 44 steps
       (``DEPTH`` 44, ``GROUP_BACK`` 60)
     - fail, as they must: the first in qam64, where the sent words also
       show it, the second in qam64 and adjacent and the third in every run
       with words, both by the reference alone

The records hold one loop clear two cycles after ``eq_valid`` (restart), on a
best sum of 0, where the rule of the requests table and a plain clear agree.
The chain cases ``clear1`` and ``clear2`` check the rule instead (table
above). Neither the records nor the new bench check were run in the
four-state simulator.

Longer records
~~~~~~~~~~~~~~

The decoder checks hold the words to the bench's references in
``tests/cases_revb/decoded`` and ``tests/cases_revb_2l/decoded``, which
``make decoder-reference`` and ``make decoder-reference-2l`` write. The lock
confirmation changes nothing ahead of the lock. In qam64, from zeros and from
random starts, the trellis sync comes in the same cycle as without it and
the lock up to one long window of ``tcm_sync`` later, so the bench's timeline
moves from the first lock on.

The qam64 run of both chips reads a 45,000-sample record
(``tests/cases_revb/qam64``, ``tests/cases_revb_2l/qam64``, written by
``scripts/rev_b_designs.py --cases CHIP``). Its first 30,000 ADC codes and
its first 1,820 words per channel are the released record's, and the rest
comes from a second generator, so the converged taps stay the released ones.
The 30,000 released samples were too short for the later lock. On the
derivative from all zeros, the signal-loss part ended 7 us after the codes
started over, and channel B's last 32 words came from the restarted record.
From the random starts of seeds 1 and 3 in ``make
decoder-random-start-edge`` it failed outright. Their trellis sync comes
10,969 cycles later than from zeros, in both releases (cycles 33,092 and
39,728 against 22,123 and 28,759 for the first words of channels A and B).
Revision B's lock of channel B then came at 359 us, 351.7 symbols after its
sync and within the bound of 385, so the signal-loss part ran until 535 us,
97 us past the restart of the codes at 438 us. Channel B lost its lock on the
restarted codes there, and the run stopped on ``interrupt causes 0x0022
after channel a lost its signal``. Release 1.1 ran 35 us past the restart in
the same runs and passed only because channel B's lock outlasted it.

Since a channel leaves TIMING only once its timing loop holds the rate offset
in the integrator (:doc:`frontend`, Timing loop), channels lock up to a few
lock windows later, and four more records are longer for it, each a new
record of the released case's settings from ``scripts/rev_b_designs.py``:
adjacent (45,000 samples) and plain (90,000, dp_reset's) on both chips, and
carrier_echo on the one-lane chip (60,000, was 45,000) and on the derivative
(60,000). On the former records adjacent locked about 20 us before its
samples ended, and dp_reset's channel A did not lock again after its resets
before the codes ran out. A channel leaves TIMING eight lock windows after
timing lock, so the one-lane chip's blind record is the derivative's
(100,000 samples, with a lock wait of 190,000 cycles), and the derivative's
qam64 record has 60,000 samples, since from the random starts of seeds 1
and 3 its 45,000 ended in the signal-loss step.

The check must see the reference with 7-bit metrics differ on some run, and
that rests on single compares of two costs that are 64 or more apart, where
the wrong choice changes a word. None of the bench's records written from
the code of clause B.5.5 holds such a compare with the present timing loop. The check of each chip therefore
also plays the blind start of seed 1002 of the edge set of
``scripts/start_sets.py`` (run ``edges_1002``: 5.00 Msym/s, channel A
256-QAM 200 ppm slow and channel B 64-QAM 200 ppm fast, the words at the
pins held to the sent words alone), which the script writes into the
check's folder, and holds every word of it to the reference. The reference
with 7-bit metrics differs from it on five words on each chip. The
derivative's blind record held such a compare with the timing loop of
``27594e6``, and the earlier records in qam64's channel A about 310 us in.

Size and timing
---------------

The table gives a quick synthesis of each module with the kit's slow library
(Yosys, delay-driven mapping at 7.30 ns), before and after the present design,
and the team's synthesis for comparison. The decoder's area went from about
347,000 to 189,000 square microns in the quick synthesis. The clean sums and
the two window lengths of the trellis sync then added 196 cells and 26
flip-flops, the metric restart at a slip 24 cells and the carrier loop's
rounding 44 cells. Holding the decisions out of sync added 69 cells, 24 of
them coset flip-flops that the path-based decisions had left unread.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells before
     - Cells
     - Flip-flops
     - Team synthesis, cells
   * - ``slicer``
     - 597
     - 535
     - 82
     - 515
   * - ``viterbi``
     - 10,458
     - 4,845
     - 1,681
     - 5,168
   * - ``tcm_sync``
     - 552
     - 556
     - 82
     - 547
   * - ``traceback`` (each of two)
     - 1,274
     - 470
     - 133
     - 507
   * - ``word_packer``
     - 1,542
     - 389
     - 52
     - 359
   * - ``carrier_loop`` (before with its ``sincos_table``, 688 cells)
     - 3,963
     - 2,496
     - 205
     - 2,430
   * - decoder
     - 19,660
     - 9,761
     - 2,368
     - 10,033

The team's synthesis meets 7.30 ns with 0.40 ns of uncertainty (setup and the
scan flop) on every module by its layout estimate (by 0.01 ns in
``carrier_loop``, 0.05 ns in ``viterbi`` and 0.63 ns in ``tcm_sync``).
Without wires its netlists leave at least 0.93 ns in ``carrier_loop`` (the
detector's multiplier), 1.03 ns in ``viterbi`` and more elsewhere
(``tcm_sync`` 1.80 ns).

The code of clause B.5.5 changed three modules, and the table predates it. In
the team's synthesis of each module alone at the slow corner, with 7.30 ns and
0.22 ns of uncertainty, the former and the present RTL give these figures by
the layout estimate:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells, former
     - Cells
     - Flip-flops, former
     - Flip-flops
     - Slack, former and present
   * - ``viterbi``
     - 5,173
     - 5,144
     - 1,681
     - 1,681
     - 0.05 ns
   * - ``traceback``
     - 508
     - 521
     - 133
     - 143
     - 1.55 ns (SRAM read data)
   * - ``word_packer``
     - 350
     - 371
     - 52
     - 40
     - 3.75 and 3.46 ns

Open points
-----------

* The text of clause B.5.5 for 256-QAM was not at hand, so its part of the
  code section is our reading, which carries the 64-QAM structure over: the
  parsing of the 38-bit group into A and B, and the row and column labels of
  the constellation from the interleaved uncoded bits. Neither was held to
  the clause. The clause also places sync bits in the coded path of the last
  five groups of each FEC frame. The chip decodes those bits as data, and
  finding the FEC frame and removing them stays with the host.
* A loop clear in the 60 cycles between a group's fifth symbol and the group's
  delivery drops that group. The chip bench's runs clear there nine times
  (in qam64, carrier_echo, restart and registers), and the trellis reference,
  which drops the group too, agrees with the chip's words each time.
* The decoded words depend on the start state in the two-state simulator,
  because flops on gated clocks keep their random values when the datapath
  clear starts low and never falls (the reference check above). The chip
  clears them on the level of the reset. ``make decoder-random-start-edge``
  gives the clear its edge and holds random starts to the reference, but
  the chip bench and sign-off's gate simulation still leave random starts
  out of it, and ``make decoder-random-start`` stays a listed miss.
* In releases 1.0 and 1.1 the lock detector takes a false trellis sync. It
  asks only for sync and a mean error under ``LOCK_LEVEL``, and both hold on a
  settled equalizer at a wrong group phase. Channel B of the derivative's
  qam64 run (its pre-echo channel) locked so from 2 of 140 random starts on
  the routed netlist and then sent about 80 wrong words before the sync was
  lost and found again (the equalizer chapter, two-lane derivative).
  Revision B closes it with a confirmed flag per channel
  (``sts_tcm_confirmed_x`` of ``tcm_sync``), set when a long window passes
  with sync held at the same group phase and cleared by every slip, loss of
  sync and loop clear: ``lock_detect`` grants lock only at the end of a window
  that ends with the flag high. This costs at most one long window and one
  lock window before each lock (the interface chapter, decoded words). The
  directed test ``tb/unit/dec_false_sync_tb.sv`` drives ``tcm_sync`` and both
  lock detectors so that, on a settled signal, a search window passes at a
  wrong phase and the first long window drops the sync. At commit 45e221e
  ``make unit-false-sync-released`` saw the released RTL fail it as it must:
  with lock windows of 64 symbols lock rose at the wrong phase on both
  channels, 48 and 31 symbols after the false sync, and stayed high for 272
  and 289 symbols until the long window dropped the sync.
  ``make unit-false-sync`` passed on revision B: no lock at a wrong phase,
  the flag high only at the true phase and cleared by a loop clear and by a
  loss of sync, and every lock 326 to 381 symbols after the sync at windows
  of 64 symbols (bound 385) and 462 and 1,324 symbols after it at 1,024
  (bound 1,345).
* The flip-flops, about 2,300, are now most of the decoder's area. Further cuts
  would have to shorten the path history, which changes the decisions.
* A false sync from a search window holds for one long window (321 symbols,
  about 8,700 cycles at 5.06 Msym/s) before the search goes on. In the model
  a wrong phase passed at most 0.07% of the search windows, on a partly
  converged signal.
* Above a noise of about 0.47 to 0.52 level units the clean sum keeps every
  window from being good, so sync is neither found nor kept there, although
  the Viterbi would still decode at a high error rate.
* The decision-directed loop alone had no frequency acquisition that worked
  on a closed eye. It steered on every symbol while the equalizer was frozen
  (state TIMING, and while the host loads a channel's taps), so its frequency
  could run far off: in the chip bench's taps test channel A (256-QAM,
  +3 kHz) ran to -5 to -9 kHz in TIMING after it was turned off and on, and
  its carrier lock came at cycle 123,335, 32,000 cycles after
  decision-directed mode began. These changes were tried in whole-chip runs
  before the fourth-power loop above:

  .. list-table::
     :header-rows: 1

     * - Change while frozen and unlocked
       - Runs that failed
     * - no integral term
       - carrier_echo, blind
     * - the integral term on corner symbols only
       - carrier_echo, blind, taps
     * - a frequency restart when adaptation begins without carrier lock
       - carrier_echo (its 256-QAM channel at +10 kHz does not pull in from
         zero in decision-directed mode with the equalizer adapting)
     * - wider gains until lock, alone or with the restart
       - taps, or carrier_echo
     * - a frequency detector on blocks of 32 fourth powers,
         ``Im(m * conj(m_last))`` of the block sums cut to 6-bit mantissas,
         with steps of a half, a quarter and an eighth of the error, the phase
         turning freely
       - carrier_echo (released at a random phase, channel A was pulled from
         10.1 kHz to 1 to 7.5 kHz and never locked), blind
     * - the same, and the fourth-power phase detector ``-Im(z^4)``
       - taps (as the loop without it); 5,063 cells in a quick synthesis of
         ``carrier_loop`` (373 flip-flops) against 2,464 (203)
     * - the present loop: the fourth-power phase detector alone in the PI
         filter, on factors cut to 7 bits
       - none; 3,263 cells (253 flip-flops) with the narrower gain below,
         against 2,492 (206) for the former loop, by the team's synthesis of
         the module alone at 7.30 ns

  In the chip's synthesis, timed without wires at the slow corner with the
  specified 0.22 ns of uncertainty, the loop's worst path now runs from the
  cycle flags through the gain selection and the shared adder into the
  frequency and phase, and keeps 1.48 ns (2.12 ns before). The fourth-power
  factors keep 3.13 ns and the detector 1.76 ns. The table of the size
  section predates the change.

  With the fourth-power loop and the first timing loop, channel A of the taps
  test was at 2.8 kHz (+3 kHz) when it was released, and every run of the
  chip bench passed. Taps passed then only because channel A locked at
  842 us, so that the run ended at cycle 153,613, before the stretch of the
  record in which its timing wandered. The timing loop of the front end's
  chapter cured that wander. With it the wide frequency gain let channel A of
  taps, turned off and on and then frozen with its timing unlocked for some
  1,100 symbols, walk to -5 kHz by its release, so the frequency gain narrows
  after 384 symbols. These variants were run with that timing loop:

  .. list-table::
     :header-rows: 1

     * - Frequency shift of the fourth-power loop
       - Runs that failed
     * - 8 throughout
       - taps
     * - 9 throughout
       - blind, resets
     * - 10 throughout
       - blind (channel B reached only -1.2 kHz of its -10 kHz in TIMING)
     * - 8, and the fourth-power detector also in blind mode while unlocked
       - taps, blind
     * - 10, and the same in blind mode
       - blind
     * - 8, the frequency held while the channel's timing is unlocked
       - blind
     * - 8, then 10 from the second lock window
       - blind
     * - 8, then 10 from the third lock window
       - none from zeros; blind from random starts (seeds 1 and 3)
     * - the same while frozen, and in blind mode while unlocked the
         fourth-power detector at 8 and a phase shift of 0
       - blind-start-2l (channel B, 256-QAM, never locks)
     * - the same with a phase shift of 2 in blind mode (the present loop)
       - none, from zeros and from random starts

  With the frozen stretch alone, about 400 symbols, the blind test's channel
  B (10 kHz off) came out of TIMING 2.5 to 4 kHz short, and the corner
  decisions pulled it in within the record from some starts only. The
  present loop keeps pulling in blind until the carrier locks. ``make
  blind-offsets`` runs the blind test from random starts (seeds 1 and 2) with
  the record started 0 to 15 codes in, which moves the signals against the
  chip's start. On the one-lane chip 19 of these 32 runs failed with the
  former loop (``carrier_loop.sv`` of ``ccfc59f`` in the bench of
  ``249751b``). With the present loop all 32 pass on both chips, since the
  bench reads the channels' state every 200 cycles in the blind run: a lock
  wait counts from the start of the last read that found the channel in
  BLIND, and with reads 1,500 cycles apart the bench overstated the wait
  enough to put channel B of 6 to 9 runs past the bound of 577 symbols
  (582.0 and 582.8, where a probe of the sequencer's state put DD 512
  symbols before the lock). With the 200-cycle reads the same run of seed 1
  reads 519.2 symbols.
* While a frozen channel's timing is still unlocked, its sums carry no
  usable fourth-power line, and the loop walks. Channel B of plain (256-QAM,
  0 Hz) in the resets run stays in TIMING for about 1,850 symbols, and its
  frequency settles at about +7 kHz there under the narrow gain, although the
  line at 0 Hz stands clear in its sums once its timing has settled. The
  decision-directed loop pulls it back after the release and the run passes,
  but a loop that followed the timing lock would be sounder. Holding the
  frequency until timing lock failed blind (table above).
* Before these changes the taps test failed with 34 wrong words of channel A
  from cycle 154,212 (1,125.7 us) while its lock was high. Channel A's error
  magnitude rose from about 1,300 to 3,000 between cycles 148,030 and
  155,000 while its frequency held at 2.6 to 3.2 kHz and its timing
  integrator moved from about 0 to -1,500. Channel B played no part: in
  copies of the bench that held channel B's ADC codes at mid-scale from their
  wrap on, kept channel B enabled, or left out its tap traffic, channel A's
  words, timing integrator, carrier frequency, error magnitude and taps stayed
  the same to the last bit. The equalizer state was not the difference
  either: at the same point of the record the taps of taps and of the passing
  workload run differed by less than 0.5% of the centre tap. The workload
  test failed the same way from four other points of its record (ADC codes
  1,000, 2,000, 5,000 and 9,000), with the on-time samples drifting by up to
  0.075 of a symbol over 12,000 cycles. The front end's open points give the
  cause, the timing loop's damping and its 6-bit mid sample, and the changes
  that cured it.
* The unit benches build with Verilator's lint and style warnings off. The
  RTL modules are lint clean with ``-Wall``, the benches are not.
* No static timing with wires, gate-level simulation, scan, coverage or mutant
  run has been done on these units.
