Front end and timing recovery
=============================

The front end takes the two 10-bit ADC codes, mixes each channel to complex
baseband with its own NCO, drives one AGC bit per tuner, and halves the rate
to 34.25 MS/s. Timing recovery then resamples each channel to four samples
per symbol, applies the matched filter that leaves two samples per symbol,
and closes a Gardner loop on those samples. Its output goes to the sample
FIFO, mid sample first and on-time sample second for every symbol.

One pipeline serves both channels. Up to the half-band, channel A is in the
even cycles and B in the odd ones, so every stage takes one sample per cycle.
After the half-band each channel has one complex sample every four cycles,
and the interpolator and matched filter share their multipliers over those
cycles.

.. list-table::
   :header-rows: 1

   * - Module
     - Input rate per channel
     - Output
     - Multipliers
   * - ``adc_capture``
     - 68.5 MS/s, both codes on one edge
     - one code per cycle, A then B
     - none
   * - ``nco_mixer``
     - 68.5 MS/s real
     - 68.5 MS/s complex, one per cycle
     - two 10 x 10
   * - ``agc``
     - 68.5 MS/s real
     - one AGC bit per ADC sample, power every 512 samples
     - none
   * - ``halfband``
     - 68.5 MS/s complex
     - 34.25 MS/s complex, A and B in two adjacent cycles of four
     - none (constant coefficients)
   * - ``farrow_interp``
     - 34.25 MS/s complex
     - 4 samples per symbol
     - three, one component per cycle
   * - ``rrc_filter``
     - 4 samples per symbol
     - 2 samples per symbol, labelled mid or on-time
     - one multiply-add per channel
   * - ``timing_loop``
     - 2 samples per symbol
     - interpolator step per channel
     - two 8 x 13

The symbol rate may lie between 5.00 and 5.60 Msym/s, which holds the rates
of ITU-T J.83 Annex B, 5.056941 Msym/s for 64-QAM and 5.360537 Msym/s for
256-QAM. The matched filter's multiply-add needs 12 cycles per output of a
channel, so the interpolator step must never fall under 1.5, which is
137 MHz / 24 = 5.7083 Msym/s, the equalizer's slot capacity. The top of the
range leaves the timing loop room below that for the pull-in range and its
own noise (Timing loop). At the bottom, the loop's gain per symbol falls as
the step grows, and below 5.0 Msym/s timing lock came later than Pull-in
range allows, and the MER fell short, ever more often (Verification).

Capture
-------

``adc_capture`` loads both codes into its port registers at the end of every
cycle with ``div_phase[0] == 0``, 7.3 ns after the ADC clock rose. The enable
is decoded from the divider state alone, which only ``rst_n`` clears, so a
datapath reset never moves the capture off the ADC clock. The port registers
load straight from the ADC pins, with the enable as their only logic. The next
two cycles send channel A and then channel B on ``cap_code``, converted from
offset binary to two's complement by inverting the top bit. ``cap_valid``
rises with the first channel A code after reset and then stays high, and
``cap_chan`` is 0 for A. An assertion checks that the capture enable
alternates every cycle, which the one-cycle hold exception on the ADC data
relies on.

Mixer and AGC
-------------

``nco_mixer`` keeps a 32-bit phase per channel. The two phase registers swap
every cycle, so the register on the adder always belongs to the channel of the
current sample, and one adder and one ``sincos_table`` serve both channels.
The phase counts down by ``cfg_nco_freq_x`` per sample, which moves a signal
at ``+cfg_nco_freq_x / 2^32`` of the ADC rate to zero frequency. For an IF of
16 MHz the word is ``round(16 / 68.5 x 2^32)`` = 1003204040. The table's top
ten bits of cosine and sine multiply the sample, and the product is rounded
and scaled by 2^-7, so the mixer gain is 511.75 / 128 = 4.0 and a full-scale
ADC sample gives a full-scale 12-bit product. Because mixing halves the
wanted band, a real input of RMS ``R`` becomes a complex baseband signal with
an RMS of about ``2 R`` in each dimension.

``sincos_table`` returns cosine and sine of the top ten phase bits with an
amplitude of 2047, one cycle after the phase. It holds a quarter wave of 256
entries taken at the centre of each phase step,
``round(2047 sin(2 pi (k + 0.5) / 1024))``, so every quadrant is the same
table read forwards or backwards. The derotator and the carrier loop use the
same module.

``agc`` sums the magnitude of each channel's codes over windows of 512
samples (7.5 us) and publishes the sum over 256 as ``sts_agc_power_x``, which
is twice the mean magnitude in ADC steps. A negative code counts one step low.
At the start of the next window the 16-bit control word moves by
``cfg_agc_target - sts_agc_power_x`` and saturates at 0 and 65535. A
first-order sigma-delta modulator adds the control word to a 16-bit
accumulator once per ADC sample and sends the carry to ``agc_x``, so the
density of ones is the control word over 2^16. The density rises while the
measured power is below the target, which suits a tuner whose gain rises with
its AGC voltage. The bit changes once per ADC sample and goes to its pad as
it is, for the board's RC filter. With ``cfg_agc_enable`` low the control
word holds its value, and after reset it is 0x8000 (a density of one half).

A QAM signal of 128 LSB RMS alone at the ADC reads about 210. That is the
level at which the matched filter delivers the specified symbol unit of 64,
so 210 is the value ``cfg_agc_target`` should have. Neighbouring channels
raise the reading, and the AGC then lowers the wanted level accordingly.

Half-band decimator
-------------------

``halfband`` filters each channel with the 7-tap half-band
``[-17 0 145 256 145 0 -17] / 512`` and keeps every second sample. The input
alternates between A and B every cycle, so one shift register holds both
channels, and the even positions always belong to the channel of the newest
sample. The filter is computed as
``(128 (2 x3 + s1 + 2) + 17 (s1 - s3)) / 512`` with ``s1 = x2 + x4`` and
``s3 = x0 + x6``, three stages of adders and no multiplier. One set of adders
takes A I, B I, A Q and B Q in four consecutive cycles; the Q line is two
entries longer, so that the Q samples are read two places further on. The
line shifts every cycle, and the mixer sends zeros until its first sample.
The output is clamped to 12 bits.

The filter is flat to 0.004 dB up to 3.5 MHz and rejects 67 dB from
30.75 MHz to 34.25 MHz, the band that folds onto the wanted channel. That
band also holds the image of the wanted channel when the IF is near 16 MHz.
Neighbouring channels up to about 15 MHz pass, since the matched filter
removes them later, at four samples per symbol, where they cannot fold into
the band.

Interpolator
------------

``farrow_interp`` holds the last four samples of each channel
(``x[-1]`` to ``x[2]``) and a position register per channel, in input samples
with 22 fraction bits. Every input sample lowers the position by one. When the
position falls into [0, 1), its top seven fraction bits are the interval
``mu``, the channel gives an output between ``x[0]`` and ``x[1]``, and the
step is added to the position. The step is ``cfg_timing_rate_x`` plus the
correction from ``timing_loop``. The nominal step ``cfg_timing_rate_x`` is the
number of input samples per output sample, 34.25 MHz / (4 x symbol rate), in
unsigned 2.22 format:

.. list-table::
   :header-rows: 1

   * - Symbol rate (Msym/s)
     - Step
     - ``cfg_timing_rate_x``
   * - 5.056941
     - 1.69322
     - 7101868 (0x6C5DAC)
   * - 5.360537
     - 1.59732
     - 6699651 (0x663A83)
   * - 5.45
     - 1.57110
     - 6589675 (0x648CEB)

The cubic Lagrange polynomial through the four samples is evaluated in Newton
form,
``y = x0 + mu (a + (mu - 1) (d2 / 2 + (mu + 1) d3 / 6))``, where
``a = x1 - x0``, ``d2 = x1 - 2 x0 + x-1`` and ``d3 = x2 - 3 x1 + 3 x0 - x-1``.
The factor ``(mu + 1) / 6`` is formed once per output with 1/6 rounded to
171/1024, which changes the cubic term by 0.2%. Each component passes through
two stages of differences and three multiply-add stages, and the four
components of one four-cycle frame (A I, A Q, B I, B Q) follow each other, so
the three multipliers are shared by everything. Seven bits of ``mu`` give
steps of 1/800 of a symbol or less, and the error they cause lies about 60 dB
below the signal.

The timing loop keeps the step at 1.5 or more (Timing loop), so a channel
gives at most one output per input and never two in consecutive inputs.
Outputs of one channel are therefore at least four cycles apart, and two
outputs in a row are at least 12 cycles apart, which the matched filter
relies on. ``rrc_filter`` asserts it (``line_still``).

Matched filter
--------------

``rrc_filter`` works in two stages per channel. A fixed half-band,
``[-7 0 39 64 39 0 -7] / 128``, keeps every second interpolated sample and
removes the band from 1.41 to 2 times the symbol rate (by at least 30 dB),
which would otherwise fold onto the wanted band at two samples per symbol. Its
adders take the I pairs as the sample arrives and the Q pairs in the next
cycle. A 12-tap symmetric filter at two samples per symbol then shapes the response.
Its six coefficient pairs are multiplied one per cycle by the channel's own
multiply-add, I pairs first and Q pairs second, so an output takes 12 cycles,
and only the kept outputs are ever computed.

The cascade of the transmitter's root-raised cosine, the half-band and this
filter is designed for zero intersymbol interference at the on-time samples,
with a penalty on the stopband energy from 0.08 of the symbol rate above the
band edge. The total span is about 7.5 symbols (1.5 for the half-band, 6 for
the 12 taps). Eight symbols at four samples per symbol would need two
multiply-adds per channel, twice the flip-flops for the line, and folding
reads from 16 positions, for about 4 dB less interference. The shorter
filter leaves interference 31 dB (256-QAM) and 37 dB (64-QAM) below the
symbol, which the equalizer removes. ``cfg_qam256_x`` selects the set, and
``model/frontend_coeffs.py rrc`` derives it. Coefficients are in units of
2^-8, from the outer pair to the centre pair:

.. list-table::
   :header-rows: 1

   * - Set
     - Roll-off
     - Pair 0
     - Pair 1
     - Pair 2
     - Pair 3
     - Pair 4
     - Pair 5
   * - 64-QAM
     - 0.18
     - -2
     - 22
     - -6
     - -55
     - 61
     - 280
   * - 256-QAM
     - 0.12
     - -1
     - 26
     - -9
     - -58
     - 64
     - 280

The gain is set so that one symbol level is 64 LSB at the on-time samples when
the wanted channel alone has an RMS of 128 LSB at the ADC (an AGC reading of
about 210). A 256-QAM outer level of 15 units is then 960, and a 64-QAM outer
level of 14 units is 896. The outputs are clamped to 12 bits.

Outputs of a channel alternate between mid (``tr_ontime`` low) and on-time,
starting with mid after reset or ``loop_clear``. The timing loop settles with
the on-time samples at the symbol centres. When both channels have an output
in the same cycle, A goes first and B follows in the next cycle.

Timing loop
-----------

At every on-time sample of a channel, ``timing_loop`` forms the Gardner error

``e = m_I (p_I - y_I) + m_Q (p_Q - y_Q)``

where ``y`` is the on-time sample, ``p`` the previous on-time sample and ``m``
the mid sample between them cut to its top eight bits, which turns the
products into 8 x 13 multipliers. The error is scaled by 2^4 and shifted
right by ``cfg_timing_kp`` for the proportional path, one place further once
the channel is ready (below), and scaled by 2^3 and shifted right by
``cfg_timing_ki`` for the increment of the integrator (each scale doubled or
quadrupled with the boost below). The integrator keeps five fraction bits
below the correction's LSB, so that its small increments are not rounded
away. Both paths are clamped to +-131071, about 2% of the step.
Their sum is the correction that the interpolator adds to
``cfg_timing_rate_x`` at its next outputs.

The sum is limited once more, to plus or minus the headroom
``cfg_timing_rate_x - 6291456`` (the nominal step less 1.5, in units of
2^-22), and to +-262143 where the headroom is larger. The step therefore
never falls under 1.5, whatever the loop does. Up to 5.48 Msym/s the
headroom exceeds 262143 and the limit never acts. At the top of the range,
5.60 Msym/s (``cfg_timing_rate_x`` 6413166), it is +-121,710.

The limit must be symmetric. The proportional path carries the detector's
self-noise, which in a locked 256-QAM channel of the unit bench has a spread
of about 30,000 per symbol (0.7% of the step), so the clamps of the two paths
alone would let the step fall under 1.5 above about 5.59 Msym/s. A floor at
1.5 alone clips that noise on one side only, and its mean then biases the
step upwards. Clipping both sides keeps the mean but lowers the loop's gain
wherever the limit is near the noise's spread, and that sets the top of the
range. At 5.60 Msym/s the limit is four times the spread, and a signal
200 ppm fast needs a correction of -1,283. At 5.70 Msym/s the limit is
+-9,198, a third of the spread, and the loop no longer pulls in and holds a
signal at the edges of the pull-in range within the time that Pull-in range
gives (Verification). Above 5.7083 Msym/s the limit is zero.

Handing the rate offset to the integrator
-----------------------------------------

Until the integrator is released the loop is of first order: the
correction is the proportional path alone, and a rate offset is held at a
phase offset of the offset over 0.0029 (below), about 0.07 of a symbol at
200 ppm. That offset must be gone before the equalizer adapts, because with
it the carrier did not lock a 256-QAM channel in BLIND, nor one started from
kept taps. An integrator released from zero takes the offset over as a
loop of damping below one does, with an overshoot that swings the sampling
phase for about a natural period, and one released while the phase is
still being pulled in takes the rest of the pull-in for a rate offset.

``timing_loop`` therefore loads the offset in one step. Until the release
the integrator's register sums each channel's correction over every lock
window of 256 symbols, from half a unit of the mean at each window's start,
so that the mean is rounded. The mean of a window is the rate offset less
the phase's change over the window. The first two windows under lock still
carry the end of the pull-in, and in a locked 256-QAM channel the
detector's self-noise moves a single window's mean by about 3 units of 64
either way. At the end of the sixth window under lock the integrator is
therefore loaded with the mean of the third to the sixth and released, which
takes about 0.3 ms from timing lock. The sums take the correction as the
interpolator took it, after the headroom limit, so that the mean is right at
the top of the range too.

The released integrator then holds its value for two windows. In them the
proportional path, whose time constant is about 350 symbols, moves the
phase from the offset that it held to the balance of the loaded integrator.
An integrator that ran during that move would take it for a rate offset: at
four times the tracking rate below it climbed to twice the load and came
back only over some 30 windows, with the channel decision-directed and the
phase moving under its taps (run record ``revision-c-7``).

The loop raises ``timing_ready_x`` at the end of the second window under lock
after the release. Only then does the sequencer leave TIMING for BLIND or DD
(:doc:`control`), so neither blind nor decision-directed adaptation starts
on a phase that is still moving. From the same cycle the integrator runs and
the proportional path is shifted one place further, which halves the loop's
noise bandwidth. At the acquisition gain the detector's self-noise moves the
sampling phase by about a hundredth of a symbol from one window to the next.
A channel started from kept taps depends on this most: the taps that the
chip converged assume the phase that the loop holds, and neither frozen taps
nor decision-directed adaptation from them follow a step of that size in
256-QAM at a roll-off of 0.12. The release, ``timing_ready_x`` and the
narrower gain hold until ``loop_clear``, and the integrator holds its value
while the timing lock is low.

The loaded mean is not the offset exactly. Over the four windows the same
self-noise leaves it off by up to about 45 ppm, and at the edges of the
pull-in range, where the phase still settles, by up to half the offset. The
running integrator removes that rest over some 20 to 30 windows, and the
halved proportional path holds the phase off by the rest over its gain
meanwhile.

At the nominal level of a 256-QAM channel the detector gives about 18,800
error units per symbol of timing offset, so with the gains of 4 and 10 the
proportional path corrects 0.0029 of the offset per symbol until ready, and
from then 0.00145, with the integrator at 7e-7: a natural period of about
7,500 symbols, a damping of about 0.87 and a noise bandwidth of 0.0005 of
the symbol rate. The first design cut the mid sample to six bits and ran
its integrator 64 times as fast as this one from the start: a period of 940
symbols, a damping of 0.2 and a noise bandwidth of 0.0046. That loop raised
the detector's low-frequency noise near its natural period, and the sampling
phase wandered by up to 0.08 of a symbol within 480 symbols, more than the
equalizer followed (see the open points).

The detector's unstable point
-----------------------------

Half a symbol from the best phase the Gardner detector gives no pull, and a
channel whose phase starts near that point can stay there for several
windows before noise moves it off. There the mid samples fall on the symbol
centres, so a lock window's mid sum exceeds its on-time sum by as much as a
locked channel's on-time sum exceeds its mid sum. Until a channel's first
timing lock after ``loop_clear``, two such windows in a row (the mid sum
ahead by more than 1/64 of both together) make ``timing_loop`` pulse
``label_flip`` for the channel, and ``rrc_filter`` swaps its mid and on-time
labels from its next output on. That moves the sampling phase by exactly
half a symbol, near the best one, and the loop locks two windows later. The
equalizer is still frozen at this point, so the one irregular pair of labels
does no harm. After the first lock no flip comes, so a channel in BLIND or DD
never sees one.

Until lock the loop is of first order, so pulling in the sampling phase
leaves nothing in the integrator. With the integrator running during
acquisition, it took up the phase error that the proportional path was still
removing and swung by up to 1,900 ppm on a signal without rate offset. A
symbol-rate error is then held by the proportional path alone until lock, at
a phase offset of the error over 0.0029, about 0.035 of a symbol at 100 ppm,
which limits the pull-in range. Copies of the unit bench's range cases, each
of 70,000 ADC samples with its own seed, locked and met the MER limits on
both channels at +-400, +-600, +-800 and +-1,000 ppm, and failed on both
channels at +-1,200 and +-1,500 ppm. The first loop pulled in +-2,000 ppm
within 0.7 ms.

The detector's gain grows with the square of the signal level. With
equal-level neighbours the AGC holds the total power, so the wanted channel
arrives about sqrt(3) lower and the loop would run at a third of its gain. The
lock detector's on-time sum of each window therefore sets a boost for the
next window: the error is doubled when the sum is below 4,608 (0.7 of the
nominal level, whose sum is about 6,400) and quadrupled below 3,200. Without
it, the adjacent case's 64-QAM channel A (window sums 3,400 to 3,700) let its
integrator swing by +-4,400 (about 600 ppm) over some 40,000 cycles and never
decoded with the gains of 4 and 10; with it, it locks at 260 us in every
start tried. The boost starts at zero after a reset or ``loop_clear``.

From an on-time sample to the new correction takes four cycles, and the whole
loop, from an interpolator output to the step that it causes, about 30
cycles, or just over one symbol.

With ``cfg_timing_kp`` = 4 and ``cfg_timing_ki`` = 10 the loop locked in all
the unit bench's cases below.

The lock detector compares, over windows of 256 symbols, the summed
magnitude of the on-time samples with that of the mid samples. The magnitude
is ``max(|I|, |Q|) + 3/8 min(|I|, |Q|)`` of the one's complement parts, in
units of 32 LSB. A window passes when the on-time sum exceeds the mid sum by
more than 1/64 of both together. ``sts_timing_lock_x`` rises after two
passing windows in a row and falls after two failing ones.

The carrier is not yet recovered at this point, so the constellation sits at
any angle. The first design used ``|I| + |Q|``, whose contrast between on-time
and mid samples falls from about 0.045 for an upright square constellation to
about 0.01 at 45 degrees, and a threshold of 1/32. In the chip bench a 64-QAM
channel at 45 degrees then took over 2,000 symbols to show lock, and a
256-QAM channel with equal-level neighbours none at all. The octagon
magnitude keeps the contrast near 0.03 at every angle. With the model's cases
the window ratio at the best sampling phase lay between 0.019 and 0.069 (means
0.037 to 0.050 for 64-QAM and 256-QAM, with and without neighbours), and a
quarter of a symbol off the mean was below 0.01, so the lock marks a sampling
phase within about 0.15 symbols of the best one.

Pull-in range
-------------

Timing recovery must pull in a symbol-rate error of +-200 ppm and then hold
lock. The error is counted between the received symbol rate and the rate that
``cfg_timing_rate_x`` is set for, and it has two sources. ITU-T
Recommendation J.83, Digital multi-programme systems for television, sound
and data services for cable distribution, Annex B, allows the modulator
5 ppm either way on its symbol rate (in the table of modulation
characteristics). The ADC samples at half of ``clk``, whose tolerance the
chip requires to be 100 ppm either way (:doc:`interface`, Ports), and a
sample clock error looks to the loop like a symbol-rate error of the same
size. The tuners' reference clocks move only the carrier, which the carrier
loop takes out, so they do not count here. The worst case is therefore
105 ppm, and we double it and round up, so that the range does not rest on
the clock tolerance alone.

At either edge of the range a channel must raise ``sts_timing_lock_x`` within
0.5 ms (68,500 clk_core cycles) of its first ADC sample and keep it. Its
on-time samples must then meet the unit bench's MER and level limits
(Verification). The 0.5 ms is about a quarter of the sequencer's timing
timeout at its reset value, so a channel at the edge of the range never times
out, and it ends before the last 40% of the bench's 70,000-sample run (from
0.61 ms on), over which MER is measured.

For example, a 256-QAM signal at +200 ppm arrives at 5.361609 Msym/s. The
interpolator then needs a step of 1.59700 instead of 1.59732, a correction
of -1,340 in units of 2^-22, which the proportional path carries until lock
and the integrator afterwards.

Settings and status
-------------------

Every setting is held stable while the channel runs. The reset values are
those the register file should give.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Reset value
     - Meaning
   * - ``cfg_nco_freq_a``, ``_b``
     - 32
     - 1003204040
     - mixer frequency as a fraction of 2^32 of 68.5 MHz (16 MHz here)
   * - ``cfg_agc_target``
     - 10
     - 210
     - target of ``sts_agc_power_x`` for both AGC loops
   * - ``cfg_agc_enable``
     - 1
     - 1
     - control words follow the power; when 0 they hold
   * - ``cfg_timing_rate_a``, ``_b``
     - 24
     - 6699651
     - nominal interpolator step, 34.25 MHz / (4 x symbol rate), unsigned
       2.22; 1.529 to 1.713 (6413166 to 7182746) for the range of 5.00 to
       5.60 Msym/s
   * - ``cfg_timing_kp``
     - 4
     - 4
     - right shift of the proportional path
   * - ``cfg_timing_ki``
     - 4
     - 10
     - right shift of the integrator increment
   * - ``cfg_qam256_a``, ``_b``
     - 1
     - 0
     - matched filter for 256-QAM (roll-off 0.12) when 1, 64-QAM (0.18) when 0
   * - ``sts_agc_power_a``, ``_b``
     - 10
     - 0
     - twice the mean ADC magnitude over the last 512 samples, in ADC steps
   * - ``sts_timing_lock_a``, ``_b``
     - 1
     - 0
     - timing loop locked
   * - ``timing_ready_a``, ``_b``
     - 1
     - 0
     - rate offset handed to the integrator; the sequencer may leave TIMING

A step of 0 is allowed but makes no sense; the interpolator then gives one
sample per eight inputs until the register is written. Below 6291456 the
timing loop has no headroom, so its correction stays at zero and the matched
filter's runs can overlap.

Resets and restart
------------------

A datapath reset clears every register of these units. Afterwards the
capture waits for the next capture edge of the divider, which keeps running,
and the first sample sent is channel A. Every delay line starts from zero, so
the first outputs of each filter are its response to the step into the
signal. The AGC control words return to one half, the power readings to 0,
the first window is measured before the control moves, and the timing loop
starts from the nominal step without lock.

``loop_clear`` for a channel clears that channel's integrator, its release
and ``timing_ready_x``, the proportional term and step correction, the
detector's stored samples, the lock detector's sums, window count, lock,
boost and the record of a first lock that allows a label flip, and makes the
channel's next matched filter output a mid sample. The NCO phase, the AGC, the delay lines and the
interpolator position carry on, since they hold no loop state that a restart
must forget. The other channel is not touched.

Interfaces inside the unit
--------------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Timing
   * - ``adc_capture``
     - ``nco_mixer``, ``agc``
     - ``cap_valid``, ``cap_chan``, ``cap_code[9:0]``
     - A in the cycles with ``div_phase[0] == 0``, B in the others
   * - ``nco_mixer``
     - ``halfband``
     - ``mix_valid``, ``mix_chan``, ``mix_i[11:0]``, ``mix_q[11:0]``
     - two cycles after ``cap_*``, A and B alternating
   * - ``halfband``
     - ``farrow_interp``
     - ``hb_valid``, ``hb_chan``, ``hb_i[11:0]``, ``hb_q[11:0]``
     - five cycles after the kept ``mix_*``; A, then B in the next cycle,
       every four cycles
   * - ``farrow_interp``
     - ``rrc_filter``
     - ``fa_valid``, ``fa_chan``, ``fa_i[11:0]``, ``fa_q[11:0]``
     - 7 cycles after ``hb_*`` for A and 8 for B
   * - ``rrc_filter``
     - sample FIFO, ``timing_loop``
     - ``tr_valid``, ``tr_chan``, ``tr_ontime``, ``tr_i[11:0]``,
       ``tr_q[11:0]``
     - 20 cycles after the kept ``fa_*``, or 21 when the other channel's
       output goes first
   * - ``timing_loop``
     - ``farrow_interp``
     - ``timing_correction_a[18:0]``, ``timing_correction_b[18:0]`` (signed,
       units of 2^-22 input samples)
     - four cycles after the on-time ``tr_*``
   * - ``timing_loop``
     - ``rrc_filter``
     - ``label_flip[1:0]``, one bit per channel
     - a one-cycle pulse two cycles after a window's last on-time ``tr_*``
   * - ``timing_loop``
     - ``acq_seq`` of each channel
     - ``timing_ready_a``, ``timing_ready_b``
     - with ``sts_timing_lock_x``, two cycles after a window's last
       on-time ``tr_*``

The delay lines of ``farrow_interp`` and ``rrc_filter`` sit on clocks gated
by their own channel's input through ``clock_gate``, so those two modules take
``scan_en``, which opens the gates in scan shift. Every other register is on
``clk``.

Size and timing
---------------

The figures below come from synthesis of each module alone against the slow
corner (1.08 V, 125 C) with a clock of 7.12 ns, which leaves room for the
scan flops. Every module met that clock by the synthesis estimate of the
layout; the least margins were in the interpolator's position update
(0.01 ns), the matched filter's multiply-add (0.01 ns) and the mixer
(0.05 ns). The last column is the count of generic gates from the open
synthesis (``synth``), where a flip-flop with an enable counts as one.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Registers
     - Generic gates
   * - ``adc_capture``
     - 102
     - 33
     - 52
   * - ``nco_mixer`` with ``sincos_table``
     - 2,002
     - 122
     - 2,605
   * - ``agc``
     - 726
     - 132
     - 546
   * - ``halfband``
     - 828
     - 425
     - 1,001
   * - ``farrow_interp``
     - 3,171
     - 529
     - 4,543
   * - ``rrc_filter``
     - 3,930
     - 1,175
     - 4,742
   * - ``timing_loop``
     - 2,704
     - 357
     - 2,850
   * - Total
     - 13,463
     - 2,773
     - 16,339

The multipliers (two in the mixer, three in the interpolator, two
multiply-adds in the matched filter and two small ones in the timing loop)
take about half of the cells, and the delay lines most of the registers.

The table predates the 8-bit mid sample and the integrator's fraction bits.
They added 384 cells and 20 flip-flops to ``timing_loop`` (3,297 cells and
382 flip-flops against 2,913 and 362, by the team's synthesis of the module
alone at 7.30 ns). In the chip's synthesis, timed without wires at the slow
corner with the specified 0.22 ns of uncertainty, the worst path into the
changed registers keeps 1.85 ns (into the integrator, 2.06 ns before), and
the module's worst path, in the unchanged lock detector, 1.65 ns.

Verification
------------

``tb/unit/fe_chain_tb.sv`` connects every module from capture to timing loop,
reads ADC codes that ``tb/unit/fe_chain.py`` writes, and writes the samples
of each stage back for the script to judge
(``python3 tb/unit/fe_chain.py run all build/fe/run``). The signal is random
64- or 256-QAM, root-raised-cosine shaped, at an IF of 16 MHz with a random
carrier phase, 128 LSB RMS at the ADC, with symbol-rate errors in ppm. The
open-loop case runs with fixed steps and compares the mixer, half-band,
interpolator and matched filter outputs bit for bit with the script's model,
and the AGC power readings in every case. The closed-loop cases measure the
constellation of the last 40% of the on-time samples after one common
rotation, which takes out the unknown carrier phase; there is no carrier loop
and no equalizer in the bench. ``tb/unit/fe_sincos_tb.sv`` checks every entry
of the sine table. The open and rates cases were also run in the four-state
simulator with the same results, so no unknown value reaches the outputs.

.. list-table::
   :header-rows: 1

   * - Case
     - Channel A
     - Channel B
     - Result
   * - open
     - 256-QAM, 5.360537 Msym/s, fixed step
     - 64-QAM, 5.056941 Msym/s, fixed step
     - every sample equal to the model
   * - rates
     - 256-QAM, 5.360537, +60 ppm
     - 64-QAM, 5.056941, -80 ppm
     - MER 29.8 and 36.2 dB, level unit 64.0 and 64.5
   * - fast
     - 256-QAM, 5.45, -60 ppm
     - 64-QAM, 5.45, +100 ppm
     - MER 30.1 and 32.7 dB, level unit 64.0 and 65.5
   * - adjacent
     - 256-QAM, 5.360537, +40 ppm, equal-level channel 6 MHz above
     - 256-QAM, 5.45, -40 ppm, equal-level channel 6 MHz below
     - MER 26.3 and 24.5 dB, both locked
   * - restart
     - 256-QAM, ``loop_clear`` in mid-traffic
     - 64-QAM, running on
     - A unlocks and locks again, B stays locked
   * - range_pos
     - 256-QAM, 5.360537, +200 ppm
     - 64-QAM, 5.056941, +200 ppm
     - lock at 96 and 101 us, MER 30.9 and 36.0 dB, level unit 64.0 and 64.0
   * - range_neg
     - 256-QAM, 5.360537, -200 ppm
     - 64-QAM, 5.056941, -200 ppm
     - lock at 143 and 152 us, MER 29.7 and 36.4 dB, level unit 64.5 and 64.5
   * - top_rate
     - 256-QAM, 5.70 Msym/s
     - 256-QAM, 5.70 Msym/s
     - MER 30.0 and 28.5 dB, level unit 64.0 and 64.0, both locked
   * - top_pos_1 to _3
     - 256-QAM, 5.60 Msym/s, +200 ppm
     - 64-QAM, 5.60 Msym/s, -200 ppm
     - lock at 229 to 366 us and 137 to 229 us, MER 29.6 to 30.7 and 33.1
       to 35.1 dB
   * - top_neg_1 to _3
     - 256-QAM, 5.60 Msym/s, -200 ppm
     - 64-QAM, 5.60 Msym/s, +200 ppm
     - lock at 92 to 275 us and 92 us, MER 29.7 to 30.3 and 34.4 to
       35.5 dB

A case passes when every channel is locked at the end, its MER is at least
26 dB (22 dB with a neighbour), its level unit is within 4 of 64, and the AGC
density lies below one half when the power is above the target. The script
was seen to fail when the wrong roll-off was selected and when the nominal
step was 0.4% off with a slow integrator.

The two range cases sit at the edges of the pull-in range, and they must
also lock within the time that Pull-in range gives and never lose lock after
it. The bench writes every lock edge, and the sum of the step corrections
over the interpolator outputs, from which the script prints the rate error
that the loop tracks over the last 40% (shown, not judged: +176 and +201 ppm
in range_pos, -231 and -192 ppm in range_neg). ``make unit-frontend`` runs
every case and ``make unit-timing-range`` the two range cases. ``make
unit-timing-range-beyond`` runs a case at +2,000 ppm on channel A and
-2,000 ppm on channel B and passes only if the range check fails on both
channels, which it does (no lock, MER 21.2 and 16.4 dB). The range cases
were also run in the four-state simulator at ``f8d3814``, whose output was
identical to the two-state run's; they were not run there again.

The top cases hold the top of the symbol-rate range to the same limits and
lock time, three starts each way, each 140,000 ADC samples (2 ms) long, so
that a lock must also hold for 1.5 ms. ``make unit-top-range`` runs them.
``make unit-top-range-above`` runs the same starts at 5.70 Msym/s and
passes only if the range check fails there, which it does in three of the
six cases: two channels locked at 184,642 and 190,792 cycles, with MER 20.8
and 22.5 dB, and one lost its lock once. The top_rate case holds the step's
lower limit above the range: without the headroom limit of the timing loop
its step falls under 1.5 within 10 us, and ``line_still`` of ``rrc_filter``
stops the bench.

Two sweeps hold timing lock from every start phase. ``make
unit-phase-sweep`` runs the edge starts (A 256-QAM and B 64-QAM at opposite
edges of the pull-in range) at 5.00 and 5.60 Msym/s with the symbol timing
of both signals at 40 points of a symbol, 160 cases of 80,000 ADC samples.
``make unit-unstable-point`` runs both channels at 5.60 Msym/s without rate
offset and with ``cfg_timing_kp`` = 6, a quarter of the usual proportional
gain, at 20 points of a symbol, so that a start near the unstable point
stays there unless the loop leaves it. Every channel must raise timing lock
within 0.5 ms and keep it, and in the first sweep also meet the MER and
level limits; at a quarter of the gain MER is not judged. Every channel
locks in time and every case meets its limits, the first sweep's smallest
MER 0.2 dB above its floor (see the open points).

``make unit-rate-sweep`` (not a check) runs eight starts each way at
+-200 ppm, as the top cases, at rates across and below the range:

.. list-table::
   :header-rows: 1

   * - Msym/s
     - Channels locked within 0.5 ms
     - Latest lock (cycles)
     - Channels short of the MER or level limits
   * - 2.15
     - 22 of 32
     - 228,392
     - 13
   * - 3.00
     - 24 of 32
     - 163,736
     - 3
   * - 4.00
     - 29 of 32
     - 122,816
     - 0
   * - 4.50
     - 31 of 32
     - 70,152
     - 0
   * - 5.00
     - 32 of 32
     - 56,142
     - 0
   * - 5.36
     - 32 of 32
     - 52,396
     - 0
   * - 5.60
     - 32 of 32
     - 50,152
     - 0

In the two late locks that were traced, both exploratory starts at 4.75
and 5.00 Msym/s with the loop before the label flip, the sampling phase
stayed near the detector's unstable point, half a symbol from the best, for
several windows. The figures of this section are from run record
``revision-c-4``.
``make unit-timing-range``, ``unit-timing-range-beyond``, ``unit-top-rate``,
``unit-top-range``, ``unit-top-range-above``, ``unit-phase-sweep`` and
``unit-unstable-point`` run in CI.

Open points
-----------

* ``make unit-phase-sweep`` passes with little margin at the edges of the
  pull-in range: the smallest MER of channel A over its 160 cases is 26.2 dB
  (phase_5.000_pos_1800), and four more cases stay under 27 dB, against the
  floor of 26 dB (run record ``revision-c-7``). There the loaded mean leaves
  up to half the offset to the integrator, which at its tracking rate removes
  it over some 20 to 30 windows while the halved proportional path holds the
  phase off. A loop whose integrator ran at four times that rate until its
  value held still gave 26.6 dB at the least, but kept channels in TIMING up
  to six windows longer, and one-lane bring-ups from kept taps still sent
  wrong words under lock.
* The units take about 13,500 cells, far above the 8,000 planned for them.
  The multipliers and the delay lines dominate, and no further saving of
  that size is possible without a cheaper interpolator or a shorter matched
  filter.
* The matched filter alone leaves 28 to 30 dB MER for 256-QAM at a roll-off
  of 0.12, and an equal-level neighbour 6 MHz away lowers that to 24 to 26 dB.
  The equalizer has to recover the rest, which no bench has shown yet.
* The lock detector has not been tried with noise; a noisy signal lowers the
  ratio of on-time to mid magnitudes.
* The first timing loop (6-bit mid sample, integrator four times as fast
  and running from the start) wandered on the workload case (256-QAM,
  roll-off 0.12, Es/N0 38 dB, no rate offset). Its integrator walked to 200
  to 300 ppm within some 5,000 cycles, the on-time samples drifted by 0.05 to
  0.08 of a symbol, which the equalizer did not follow, and the decoder then
  sent wrong words with lock high (the chip bench's taps run). The loop
  described above replaced it. The causes, with their figures, are below.

  The first loop was badly damped. At the nominal level of a 256-QAM channel
  its detector gave about 4,700 error units per symbol of timing offset (the
  same in the RTL, swept open loop, and in the model), so with gains of 4 and
  10 the proportional path corrected 0.0029 of the offset per symbol and the
  integrator 4.5e-5. That is a natural period of about 940 symbols (23,600
  cycles at 5.45 Msym/s) and a damping factor of about 0.2. Such a loop
  raises the detector noise near its natural period, and the drifts seen in
  the chip (0.055 to 0.075 of a symbol within 12,000 cycles) are half periods
  of it. Acquisition overshoots for the same reason: on signals without rate
  offset the integrator swings to +-12,000 (1,900 ppm) in the first 16,000
  cycles, and lock is often declared with it still several hundred ppm off.

  The 6-bit cut of the mid sample set the detector's noise at low
  frequencies. Per symbol the error has a spread of about 7,100 units either
  way, but the Gardner self-noise falls towards zero frequency, while the
  cut's quantization noise does not. Averaged over 1,024 and 4,096 symbols the
  error's spread (scaled back to one symbol) is 358 and 336 with six bits, 211
  and 162 with eight, and 184 and 120 at full width. The cut's truncation bias
  does no harm, since it multiplies ``p - y``, whose sum over a run is only
  the difference of its first and last samples; rounding to six bits gave the
  same wander. In the model, over five records of 23,800 symbols, the range of
  40-symbol means of the timing phase was 0.039 to 0.054 of a symbol with six
  bits, 0.019 to 0.027 with eight, and 0.008 to 0.022 with eight bits and an
  integrator eight times slower after lock.

  The RTL's loop is the model's loop with a delay. Its detector output matched
  the model's formula on all 5,727 on-time samples of a run, and a bit-true
  copy of the unit bench's chain, closed with the correction taking effect 8
  half-band samples (1.3 symbols) after the on-time sample's last input,
  reproduced the RTL's on-time samples exactly. With that delay the timing
  phase on one record wandered over 0.059 of a symbol against 0.025 with a
  delay of one sample, so ``model/receiver.py``, which applies the correction
  at once, shows about half of the RTL's wander.

  Eleven changes of the loop were run through the chip bench while the
  carrier loop still steered decision-directed on a closed eye (the first
  seven rows with the sign-off bench check, the others with a copy of the
  same bench). Most of them cured the taps run, but every one failed other
  runs:

  .. list-table::
     :header-rows: 1

     * - Change (mid sample cut to 8 bits in every row but the first)
       - Runs that failed
     * - none
       - taps
     * - 8-bit mid sample alone
       - carrier_echo, restart
     * - and 3 fraction bits in the integrator
       - resets
     * - and an integrator 8 times slower after lock
       - workload, adjacent, resets, dp_reset, restart, taps
     * - and twice the proportional gain before lock, integrator 8 times slower
         after it
       - workload, carrier_echo, restart
     * - and twice the proportional gain before lock
       - carrier_echo, restart
     * - and twice the proportional gain before lock, integrator 2 times slower
         after it
       - carrier_echo, restart
     * - and twice the proportional gain throughout
       - carrier_echo, taps
     * - and twice the proportional gain, integrator 2 times slower
       - carrier_echo, taps
     * - and the integrator held until lock
       - blind, carrier_echo
     * - and the integrator held until lock, 4 times slower after it
       - blind

  Where a run failed after such a change, a channel's carrier did not pull in
  while its equalizer was frozen: channel A of carrier_echo (+10 kHz) and
  channel B of blind (-10 kHz) stayed within about 5 kHz of zero, and
  channel B of plain (0 Hz, in the resets run) ran to about -14 kHz. The
  change with 3 fraction bits in the integrator was also started from four
  other points of the workload record (ADC codes 1,000, 2,000, 5,000 and
  9,000, 100,000 cycles each): all four failed.

  With the fourth-power carrier loop (see the decoder's carrier loop) the
  twelve runs passed with the first timing loop, and the changes were run
  again, now also from other points of the workload record. We judged each
  by the runs that failed and by the wander of the sampling phase, which a
  copy of the bench integrates from the corrections that the interpolator
  takes: the largest spread of 40-symbol means within any 480 symbols, from
  500 symbols after lock to the end. Every row has the 8-bit mid sample and
  the 3 fraction bits except the first, and the starts are the eight ADC codes
  0, 1,000, 2,000, 3,000, 5,000, 8,000, 9,000 and 14,000 (100,000 cycles
  each):

  .. list-table::
     :header-rows: 1

     * - Timing loop, with the fourth-power carrier loop
       - Runs that failed
       - Starts that failed
       - Wander (symbols)
     * - first loop
       - none
       - 6 of 8 (2 to 927 wrong words, or a late lock)
       - 0.054 to 0.127
     * - twice the proportional gain, integrator 2 times slower
       - taps, blind
       - 5 of 8
       - 0.095 to 0.195
     * - integrator 8 times slower
       - taps, blind
       - none
       - 0.035 to 0.067
     * - integrator 4 times slower
       - qam64, adjacent
       - none
       - 0.031 to 0.083
     * - integrator held until lock, 8 times slower after it
       - blind
       - none
       - 0.028 to 0.071
     * - the same with twice the proportional gain
       - restart
       - 7 of 8
       - 0.108 to 0.164
     * - integrator held until lock, 4 times slower after it (the loop
         above)
       - taps, with the carrier's first gains; none with its narrower
         frequency gain after 384 symbols
       - none
       - 0.031 to 0.084

  More proportional gain widens the loop and raised the wander in the chip
  every time, against the model, which showed less wander with it. A slower
  integrator lowered it. Holding the integrator until lock avoids the
  acquisition swing above. With the integrator 8 times slower, or twice the
  proportional gain and an integrator 2 times slower, both running from the
  start, channel A of taps, turned off and on, took its integrator to 475 and
  960 ppm before its timing locked. In the first case the integrator was
  still 360 ppm off at lock, the proportional path then held the sampling
  phase about 0.13 of a symbol off, and the carrier ran off before the eye
  opened. Of the two held variants only the faster integrator passed blind.

  The loop above passed the twelve runs with the sign-off bench check, and
  with the bench's seeds 2 and 3 as well, and the workload test from 16
  points of its record (the eight above and 500, 4,000, 6,000, 7,000,
  10,000, 11,000, 12,000 and 13,000), each with the sampling phase within
  0.031 to 0.084 of a symbol over any 480 symbols. Its damping was 0.43:
  the integrator 8 times slower gave 0.61 but failed blind (channel A stayed
  in BLIND until cycle 108,000), and more proportional gain raised the
  wander. The present loop instead loads its integrator with the mean of
  four lock windows, runs it 16 times slower than that loop, and halves its
  proportional gain once the channel is ready (Handing the rate offset to
  the integrator), which none of the variants above did.
* A second line of changes kept acquisition exactly as it was and changed
  only the tracking of a locked channel. At lock the integrator restarted
  from its running mean over about 1,024 symbols and then ran four times
  slower, and four times the proportional term went into the step of the
  next interpolator output only. With the first carrier loop it passed the
  twelve runs (5.4438 Msym/s), and every start at +-1,000 ppm locked, as the
  held integrator above also does in the unit bench. The synthesized
  netlist then failed carrier_echo and blind from some random starts, and
  with the fourth-power carrier loop adjacent, blind and carrier_echo, so it
  is not in the RTL. Its traces showed a weakness that the present loop
  shares: each correction holds for 3 to 5 interpolator outputs, depending on
  a one-cycle jitter in the pipeline (14% of the updates hold for 3 and 14%
  for 5). That turns the proportional term's noise into a random walk of the
  sampling phase and pulls the rate by about 18 ppm. A loop that applies
  each correction to a fixed number of outputs is left open. The pull-in
  range, which was open here as well, is now specified (Pull-in range), and
  both of its edges pass in run ``demod_chip-timing-range-1`` at commit
  ``f8d3814``.
* The AGC polarity is fixed (more ones for more gain) and its loop gain is
  fixed.
* The timing figures are synthesis estimates of each module alone, without
  the layout or the scan chains.
