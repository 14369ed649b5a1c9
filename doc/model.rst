Reference model
===============

The reference model in ``model/`` is a Python 3 program (NumPy only) that
plays both ends of the link. Its transmitter makes J.83 Annex B signals as the
two tuners would deliver them to the ADC pair, and its receiver runs the
chip's chain on those codes, in the chip's number formats and with the chip's
timing and carrier loops, far enough to converge the equalizer and decode the
words again. From both it writes the testbench's cases into ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``j83b_signal.py``
     - pulse shaping, echo channel, carrier offset, neighbours, IF, noise
       and ADC codes
   * - ``j83b_tcm.py``
     - trellis-coded modulation and the reference Viterbi decoder (see
       :doc:`decoder`)
   * - ``trellis_decoder.py``
     - the trellis reference: the chip's slicer, Viterbi, trellis sync,
       traceback and word packer, bit-exact (see *Trellis reference*)
   * - ``frontend_coeffs.py``
     - the front end's sine table and filters (see :doc:`frontend`)
   * - ``receiver.py``
     - mixer, half-bands, Farrow, matched filter, timing loop, FFE, DFE,
       carrier loop and slicer
   * - ``converge.py``
     - the bench's start-up timeline and the runs: training, the bench's
       start from loaded taps, and blind acquisition
   * - ``gen_cases.py``
     - the case table, the files and the model's own check

The number of FFE lanes is one setting, ``receiver.FFE_LANES`` (1, as in the
chip), which ``gen_cases.py --ffe-lanes N`` overrides for a chip built with
two or three lanes. The last lane holds the centre tap (its tap 8), as the
chip's ``eq_ctrl`` sets it, so with one lane the FFE spans 8 half-symbol taps
of precursor (4 symbols) and 3 of postcursor, and with two lanes 20 (10
symbols) and 3. ``gen_cases.py --ffe-lanes 2`` writes the two-lane
derivative's cases into ``tests/cases_2l``: the chip's cases, except that
channel B of ``qam64`` has a pre-echo 6 symbols early at -20 dB, the
blind case is 100,000 samples long and the echo case 45,000 (see
:doc:`equalizer`). Such a channel's
``params.txt`` names its pre-echo (``pre_echo_symbols_b``,
``pre_echo_db_b``), and the blind case the testbench's wait for lock
(``blind_cycles``). The derivative's cases are made with the chip's loops,
the one-lane cases with those of commit ``1a2c32c`` (see *Cases*).
Counted from the release of ``FREEZE``, as ``params.txt`` records it, the
model had 30 bit errors on channel B of the derivative's ``workload`` and
230 in 17,252 on channel A of its ``carrier_echo``, whose carrier pulls in
250 to 400 symbols after the release. The model's own check now counts from
the modelled lock, as the testbench does (see *Runs*), and every channel of
both lists passes it.

Transmitter
-----------

Random 7-bit words (one seed per channel and case) go through
``TcmEncoder`` of ``j83b_tcm.py``, which gives one odd level per dimension
(-15 to 15 for 256-QAM, -7 to 7 for 64-QAM). The 64-QAM levels are doubled
to the chip's decision values -14, -10, ..., 14, so that both constellations
have about the same power. The symbols are shaped by a unit-energy
root-raised-cosine pulse (roll-off 0.18 for 64-QAM and 0.12 for 256-QAM,
truncated at 24 symbols either side) that is evaluated at the exact ADC
sampling instants, so a timing offset, a symbol-rate offset in ppm and
echoes at any delay cost no resampling. Each echo is a delayed, complex-scaled
copy of the wanted signal, and negative delays are pre-cursors.

The baseband is then turned by the carrier offset and phase, the two
neighbours are added 6 MHz above and below when the case asks for them
(``adjacent_db`` against the wanted channel, independent random symbols,
random phase and timing), and the sum is put on a real IF carrier. White
Gaussian noise is set from Es/N0 of the wanted channel at the matched filter.
The ADC rounds to 10-bit offset binary and clips at 0 and 1023, and the
generator counts clipped samples (one, on channel B of ``adjacent``, in the
present cases). Both channels are sampled at the same 68.5 MS/s instants with
their own data, IF and impairments.

The front end is scaled for the wanted channel alone at 128 LSB RMS at the
ADC, which is 128 / sqrt(85) = 13.9 codes per symbol level. With both
neighbours present the tuner's gain control would hold the total power at
that level, so the model puts the wanted channel sqrt(3) lower and the FFE
makes up the gain.

The only figures taken from ITU-T J.83, Annex B are the symbol rates
(5.056941 and 5.360537 Msym/s), the roll-offs and the 6 MHz raster. The
workload runs at 5.45 Msym/s, which is not a rate of the standard.

Receiver
--------

The receiver follows the chip's chain per channel:

1. NCO mixer with the chip's sine table, phase counting down by the frequency
   word, ``(code * (cos >> 2) + 64) >> 7`` clamped to 12 bits.
2. Seven-tap half-band at 68.5 MS/s, keeping every second sample.
3. Cubic Lagrange interpolator to 4 samples per symbol, stepped by the
   register's nominal step (unsigned 2.22) plus the timing loop's correction.
4. Seven-tap half-band to 2 samples per symbol and the 12-tap matched filter
   of ``frontend_coeffs.py``, which gives 64 per symbol level at the nominal
   ADC level. Outputs alternate mid and on-time.
5. The chip's timing loop: the Gardner error with the mid sample cut to its
   top eight bits, scaled by 2^4 and shifted right by ``timing_kp`` for the
   proportional path, scaled by 2^5 and shifted right by ``timing_ki`` into an
   integrator with three fraction bits that holds until the timing lock, both
   paths clamped to 131071, the correction added to every interpolator step.
   This is the chip's loop before the settled release: the chip now loads its
   integrator with the settled rate offset, runs it four times slower, holds
   the sequencer in TIMING until the integrator has held still and flips its labels off
   the detector's unstable point, none of which the model follows. The chip
   benches' starts by the hundred (``scripts/start_sets.py``) need no model.
   The boost of a weak channel's error is not modelled. Its lock detector compares the on-time and mid sums of
   the octagon magnitude ``(max + 3/8 min) >> 5`` over windows of 256 symbols
   with a margin of 1/64.
6. FFE of 12 T/2 taps per lane, ``F = sum(c_j x[2n - j]) >> 8`` with the
   centre tap at 1.0 = 16384 after reset, derotation by the carrier phase
   with the 2047-amplitude table, DFE ``D = sum(b_j v[n - j]) >> 2`` for
   j = 1 to 36 in the decision frame, and ``z = rot(F, -phi) + D`` clamped to
   18 bits with the level unit U = 4096.
7. Slicer to the decision values, error ``e = z - U v`` saturated to 16 bits,
   sign-error LMS on every tap from the previous symbol's error, and the
   chip's carrier loop (below).
8. The reference Viterbi of ``j83b_tcm.py`` on ``z / U`` (halved for 64-QAM),
   whose words are compared bit by bit with the transmitted ones.

The carrier loop is the chip's, bit for bit: the detector
``e_q v_i - e_i v_q`` from the error saturated to 8191 and the slicer's
decision, a 20-bit frequency and a 20-bit phase in 2^-4 of the phase word's
LSB, both wrapping, ``f += p >> carrier_ki`` and
``phi += f + (p >> carrier_kp)`` with each shifted term rounded to nearest
(halves up), and the phase word from bits 19:4. The rounding matters: a plain
arithmetic shift adds half an LSB of negative frequency per symbol while the
loop has not caught the carrier, which in the chip ran channels with a
positive offset away. The loop runs in every mode from the first slot, as in
the chip. In blind mode with the carrier locked only corner decisions steer
it, and other symbols advance the phase by ``f``. While a channel is frozen
or blind and its carrier lock is low, the fourth-power detector of the chip
steers the same filter instead,
``((a_i a_q) >> 4) ((a_q^2 - a_i^2) >> 4) << 8`` with ``a = v + (e >> 12)``,
with shifts of 0 for the phase (2 in blind mode) and 8 for the frequency
(10 from the third lock window after a clear on while frozen). The training's frozen stretch on known symbols
keeps the decision-directed detector, since the chip has no such mode. The FFE's error signs come from the error cut
to 10 bits, turned back with the table's sine and cosine cut to 9 bits. The carrier lock detector (windows of 128 symbols, a
dimension clean within a quarter level spacing for 256-QAM and half of one
for 64-QAM, 104 of 256 to lock) is modelled too.

The LMS updates are the chip's:

::

    c_j <- c_j - round((sgn(e_ffe) * conj(x[2n - 2 - j])) / 2^mu_ffe)
    b_j <- b_j - round((sgn(e) * conj(v[n - 1 - j]) * 64) / 2^mu_dfe)

with ``round`` taking halves away from zero and ``mu_ffe`` = ``mu_dfe`` = 10.
The chip's first updates were also run in the model. With the FFE term
floored no case decoded, because the bias of half an LSB per update moved
the taps about 2,400 LSB and took the MSE from -27 to -11 dB within 4,000
symbols. A DFE step of ``v`` LSB per update (a left shift by 0) cost 3 to
6 dB of MSE and left 172 and 22 bit errors in ``workload``.

Runs
----

Each channel of a case with taps is first trained on its own 200,000-sample
record of the same channel (other data, same echoes and offsets). The loops
hold for the first 1,000 symbols while timing recovery settles, the carrier
loop then pulls in on known symbols for 300 symbols with gains of 5 and 10
(6 and 12 after that), and the equalizer adapts on known symbols with steps of 2^-6, 2^-8 and then
2^-10, after which it runs decision-directed to the end of the record (about
15,600 symbols). The taps at the end are the case's converged taps. Training
is the model's own way to the taps. The chip never has known symbols.

The case's own record is then run as the bench starts the chip
(``start_converged`` of ``tb/demod_tb.sv``), from a timeline in
``converge.py`` that follows the bench's SPI frames (50 ns per bit, 75 ns
between frames): the power-on wait, one frame per register field of
``params.txt``, each channel's NCO and timing rate, both channels' modes and
the ``CTRL`` write. The ADC model plays one code per ADC clock from the
release of ``rst_n``, so the datapath sees code 1116 first (1291 in
``adjacent``, which writes two more fields). Until then nothing runs. From its
first slot the channel runs frozen with the initial taps, and its timing and
carrier loops run. Each tap takes its converged value in the slot in which its
SPI write lands: channel A's taps from 21 us to 102 us after the release of
``rst_n``, channel B's from 107 us to 187 us. FREEZE is cleared at 188.5 us on
A and 189.8 us on B (slot 924 of a 5.36 Msym/s channel), and the channel goes
decision-directed in the first slot at which FREEZE is clear and the timing
loop is locked. ``params.txt`` records the words checked from the slot in
which FREEZE is cleared to the end of the record (``model_check_from_*`` to
``model_error_mean_*``), as the committed cases have it. The model's own
check, which decides ``PASS`` or ``FAIL``, counts as the bench does: the bench
starts to watch at the release, takes the first word only when the channel's
lock flag is high (``from_lock`` of ``tb/sym_monitor.sv``), and fails the run
if the flag falls after that. The model therefore runs the chip's lock
detector (``lock_detect.sv``) on its own errors: windows of 64 symbols
(``LOCK_WINDOW`` 6, as the bench writes it) counted from the first slot,
``|e_i| + |e_q|`` of the error saturated to 16 bits, lock at a window's end
with the mean under ``LOCK_LEVEL`` (0x0a00, or the case's own) and the
trellis in sync, from the timing lock on (the sequencer's DD state, entered
with ``DD_START`` while the channel is still frozen), and lost after four
windows in a row over ``UNLOCK_LEVEL`` or out of sync. The sync flag comes
from the trellis reference (``trellis_decoder.py``) fed with the model's sums.
The words are then checked from the first slot at or after the release with
the lock high, less 60 slots, since the word that leaves the pins with the
lock carries symbols 60 to 64 slots older (the traceback's depth of 48
steps), and the check fails when the lock is never gained or falls later.

A Verilator run of the chip with a private copy of the bench (one probe added)
followed this timeline to within one ADC code: the datapath left reset at code
1115, the timing loops locked at the second window as in the model, and the
equalizer sums reached an MSE of -29 to -31 dB (``qam64``) and -33 to -35 dB
(``workload``) with the carrier loops at the cases' offsets, against -30.7 to
-30.8 and -33.0 dB in the model.

The blind case starts as ``test_blind`` does: datapath released at code 1204,
initial taps, frozen until timing lock, then blind on corner decisions until a
window of 256 symbols ends with a mean error magnitude ``|e_i| + |e_q|``
under ``DD_LEVEL`` (3072, its reset value), then decision-directed.
``params.txt`` records the words from the switch to decision-directed mode,
and the model's own check counts from the lock as above, with windows of 256
symbols (``test_blind`` writes ``LOCK_WINDOW`` 8) and the lock detector
enabled from the switch.

Cases
-----

``python3 model/gen_cases.py`` writes every case in about 50 s with three
processes and prints one line per case, ``PASS`` or ``FAIL`` lines and
``N passed, N failed``. It exits with 1 when a channel of a case fails the
model's own check (see *Runs*). Cases can be named on the command line,
``--no-taps`` writes only the signals, ``--output DIR`` writes elsewhere,
``--es-n0 DB`` overrides the noise of every channel, ``--ffe-lanes N`` sets
the lane count, ``--jobs N`` the processes and ``--loops`` the model's
timing and carrier loops. Generation is deterministic: two runs give
byte-identical files.

``--loops chip`` runs the chip's loops as *Receiver* describes them.
``--loops 1a2c32c`` runs those of the model at commit ``1a2c32c``, with which
the one-lane cases were made: the Gardner error from the mid sample cut to
6 bits and scaled by 2^6 on both paths, an integrator without fraction bits
that runs from the first symbol, and the decision-directed carrier detector
in every mode, with no fourth-power acquisition. The chip's loops came into
the model at ``301fd8c`` and ``0c7b8ac`` and the cases were not made again,
so the present loops give other taps and other ``model_*`` figures for every
one-lane case with taps (the signals and words do not depend on the loops).
Without ``--loops`` each list takes the loops it was made with, ``1a2c32c``
for one lane and ``chip`` for two, so that a plain run writes the committed
cases again to the byte (see *Regenerated cases*). With ``--loops chip`` the
one-lane cases pass the model's own check too, but channel A of ``workload``
locks only at slot 1,920 and ``carrier_echo`` channel A has 7 bit errors
between its release and its lock at slot 1,216.

.. list-table::
   :header-rows: 1

   * - Case
     - Channel A
     - Channel B
     - ADC samples
     - Taps
   * - ``workload``
     - 256-QAM 5.45 Msym/s, +3 kHz, echoes at 1 and 4 symbols (-25 and
       -30 dB), 38 dB
     - 256-QAM 5.45 Msym/s, -2.5 kHz, echoes at 2 and -1 symbols, 38 dB
     - 74,000
     - yes
   * - ``qam64``
     - 64-QAM, +10 kHz, +20 ppm, echoes at 1 (-18 dB) and 5 symbols, 32 dB
     - 64-QAM, -8 kHz, -20 ppm, echoes at 2 and -1 symbols, 32 dB
     - 30,000
     - yes
   * - ``blind``
     - 64-QAM, +5 kHz, +10 ppm, echo at 1 symbol (-26 dB), 32 dB
     - 64-QAM, -10 kHz, -15 ppm, echo at 2 symbols (-27 dB), 32 dB
     - 60,500
     - no
   * - ``carrier_echo``
     - 256-QAM, +10 kHz, echoes at 1 symbol (-18.4 dB) and 20 symbols
       (-20 dB), 38 dB
     - 64-QAM, -3 kHz, echoes at 1 symbol (-10.5 dB) and 30 symbols
       (-20 dB), 34 dB
     - 30,000
     - yes
   * - ``adjacent``
     - 64-QAM, +2 kHz, both neighbours at equal level, 34 dB
     - 64-QAM, -4 kHz, both neighbours at equal level, 34 dB
     - 30,500
     - yes
   * - ``plain``
     - 64-QAM, no echo or offset, 36 dB
     - 256-QAM, no echo or offset, 38 dB
     - 60,500
     - yes

Symbol rates are 5.360537 Msym/s for 256-QAM and 5.056941 Msym/s for 64-QAM
except in the workload. Channel A's IF is 16.0 MHz (``nco_freq`` 1003204040)
and channel B's 15.75 MHz (987528977), so a swap of the two NCO words shows.
Every figure of a case, with the register settings that the model ran with,
is in its ``params.txt``.

Three cases changed with the single FFE lane and the chip's loops. The
carrier offsets of ``carrier_echo`` are +10 and -3 kHz instead of +20 and
-20 kHz, and its 256-QAM channel has a first post-cursor of -18.4 dB instead
of -12 dB, because the chip's loops do not acquire the old channels in the
bench's start (see *Carrier pull-in*). Channel A of ``adjacent`` is 64-QAM
instead of 256-QAM, because 256-QAM with equal-level neighbours does not
decode with one FFE lane (see *Known weaknesses*), and the case sets its own
``LOCK_LEVEL`` (0x0e00) and ``UNLOCK_LEVEL`` (0x1100), because the neighbours
put a locked channel's mean error magnitude near 3,000 in one draw, above the
reset ``LOCK_LEVEL`` of 2,560. The blind case is 64-QAM on both channels,
with channel B's echo 6 dB weaker, because 256-QAM and the stronger echo did
not reach ``DD_LEVEL`` in blind mode. Every echo already lay within the 12-tap
FFE's precursor span of 4 symbols and the DFE's 36 symbols, so no echo had to
move. ``plain`` has a carrier phase of 0.7 rad, which the timing lock detector
needed before it judged on the octagon magnitude.

The timing loop's start matters. With its gains of 4 and 10 the loop takes
from 100 to 2,700 symbols to reach an MER of 26 dB, depending on the symbol
timing at the first sample that the datapath sees, and it is slowest when the
first on-time sample falls near a symbol transition. Each channel therefore
states its timing at that sample (``start_phase`` in ``gen_cases.py``,
0.50 to 0.59 of a symbol), and ``timing_offset`` follows from the bench's
timeline. The bench's timeline before the ``CTRL`` write is thereby part of
the cases: every extra SPI frame there moves the datapath's first sample by
about 87 codes, which is 6.8 symbols of a 5.36 Msym/s channel, and the
cases must be generated again after such a change.

Each ADC record covers the longest bench run that uses the case even when
every wait for lock runs to its limit (``wait_lock`` at its cycle limit, the
blind run to its deadline), rounded up to 500 codes, so the stream never
starts over within a run. The runs were measured in the simulator with a
copy of the bench whose waits always run to their limit:

.. list-table::
   :header-rows: 1

   * - Case
     - Runs (ADC codes at the end, limit path)
     - Record
   * - ``workload``
     - taps 73,672, restart 53,041, workload 38,117
     - 74,000
   * - ``qam64``, ``carrier_echo``
     - decode 29,732
     - 30,000
   * - ``adjacent``
     - decode 29,906
     - 30,500
   * - ``blind``
     - blind 60,012
     - 60,500
   * - ``plain``
     - dp_reset 60,200, resets 57,701, registers 50,024
     - 60,500

After its decode the ``carrier_echo`` run restarts both channels on the codes
at which they first started, to check that a lock with ``UNLOCK_LEVEL`` at 0
lasts four windows, and that part ended at code 19,300. Its wait for the
lock's end stops where the record ends.

All twelve runs of the bench take 6.6 s together in Verilator (four at a
time). Before decoding starts, every run from converged taps spends about
25,800 cycles (188 us, ADC code 12,900) in its settings and tap load, of which
the first 2,250 pass before the datapath leaves reset. The chip's timing loops
locked 12,900 to 13,900 cycles after the datapath's release (two windows of
256 symbols), so before the taps were loaded.

Files of a case
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``adc_a.hex``, ``adc_b.hex``
     - one 3-digit hex ADC code per line, offset binary, one line per ADC
       clock (14.6 ns), the same instants for both channels
   * - ``words_a.hex``, ``words_b.hex``
     - the transmitted 7-bit words in order as 2-digit hex, first bit in
       bit 0, covering whole trellis groups
   * - ``taps.hex``
     - 24 lines per lane of ``I << 16 | Q`` as 8 hex digits, in the order
       lane, channel, index 0 to 11 (below)
   * - ``params.txt``
     - ``name value`` lines: per channel (suffix ``_a``, ``_b``) the QAM
       order, ``qam256``, symbol rate, roll-off, ``nco_freq``,
       ``timing_rate`` (unsigned 2.22), the impairments with
       ``timing_offset``, word count and clipped samples; then the register
       fields ``mu_ffe``, ``mu_dfe``, ``timing_kp``, ``timing_ki``,
       ``carrier_kp``, ``carrier_ki`` and any level of the case's own
       (``lock_level``, ``unlock_level``), which the bench writes; then the
       model's results (``model_*``, slots counted from the datapath's
       release)

The lanes of ``taps.hex`` are numbered as the ``LANE`` field of the
``TAP_SEL`` register numbers them: lanes 0 to FFE_LANES-1 are the FFE lanes
and FFE_LANES to FFE_LANES+2 the DFE lanes 0 to 2. Line ``24 L + 12 c + k``
after the comment line is therefore the word that the host writes with
``LANE`` = L, ``CHAN`` = c and ``INDEX`` = k. With one FFE lane the file has
96 lines: lane 0 is the FFE (index k is FFE tap k), and lanes 1 to 3 are DFE
lanes 0 to 2, whose index k is tap ``b(12 (L - 1) + k + 1)``. With two lanes
it has 120: lanes 0 and 1 are the FFE (index k of lane L is FFE tap
12 L + k), and lanes 2 to 4 the DFE lanes.

Every file's first line is a comment that names ``gen_cases.py`` and the
case: ``//`` in the hex files, which ``$readmemh`` skips, and ``#`` in
``params.txt``. A reader that scans codes with ``$fscanf`` must skip that
line first.

The words file starts with the first word of the stream, but the ADC record
starts 24 symbols into it, because the pulses of the first symbols lie
before the record. The first word that the chip can deliver is therefore some
way into the file, and the bench has to find it. For 256-QAM a group carries
38 bits, so the chip's words can start at any bit of the transmitted words
and are to be lined up bit by bit. The group after the decoder's first one is
the first that can be right, because the precoder of the coded pair needs a
reference, and any quarter turn of the carrier lock is absorbed the same way.

Checks
------

In the one-lane cases the model decodes the record of every case without a
bit error even from the release, as their ``params.txt`` records it and as
below (bits compared from the slot in which FREEZE is cleared, or from the
switch to decision-directed mode in the blind case, to the end of the record,
with slots counted from the datapath's release). MSE is the mean squared error of
the equalizer sum against the decisions, relative to the mean symbol power,
and the error mean is the mean of ``|e_i| + |e_q|`` that the lock detector
compares with its levels.

.. list-table::
   :header-rows: 1

   * - Case
     - Channel A: from slot, bits, errors, MSE, error mean
     - Channel B: from slot, bits, errors, MSE, error mean
     - Training A, B (bits, errors)
   * - ``workload``
     - 939, 36,782, 0, -33.7 dB, 1,217
     - 946, 36,740, 0, -33.9 dB, 1,196
     - 48,598, 0 and 48,598, 0
   * - ``qam64``
     - 871, 6,972, 0, -30.6 dB, 1,776
     - 878, 6,944, 0, -30.6 dB, 1,768
     - 29,400, 0 and 29,400, 0
   * - ``blind``
     - 2,304, 11,508, 0, -29.8 dB, 1,920
     - 1,792, 14,392, 0, -29.8 dB, 1,908
     - none
   * - ``carrier_echo``
     - 924, 10,028, 0, -34.5 dB, 1,131
     - 878, 6,944, 0, -32.0 dB, 1,493
     - 46,624, 0 and 29,400, 0
   * - ``adjacent``
     - 871, 7,112, 0, -27.9 dB, 2,391
     - 878, 7,056, 0, -28.7 dB, 2,201
     - 29,400, 0 and 29,400, 0
   * - ``plain``
     - 871, 19,572, 0, -33.5 dB, 1,253
     - 931, 28,116, 0, -34.6 dB, 1,128
     - 29,400, 0 and 46,624, 0

Every timing loop locked at slot 511, the end of its second window, and
the modelled carrier lock detector reported lock between slots 128 and 896
(``model_carrier_lock_*``), before or within a few windows of the release. The check
was seen to fail on a bad input: with ``--es-n0 22`` no channel of ``plain``
and ``workload`` locks, and the script prints ``0 passed, 2 failed`` and exits
with 1.

The model's own check counts from the modelled lock (see *Runs*). It passes
every case of both lists, one lane with the loops of ``1a2c32c`` and two lanes
with the chip's, as below (lock slot; first checked slot, bits and bit errors;
no lock fell in any channel). Where a channel is locked at its release the
words are checked from 60 slots before the release, so over more bits than
from the release.

.. list-table::
   :header-rows: 1

   * - Case
     - One lane, A
     - One lane, B
     - Two lanes, A
     - Two lanes, B
   * - ``workload``
     - 1,024; 964, 36,593, 0
     - 1,088; 1,028, 36,096, 0
     - 1,600; 1,540, 32,218, 0
     - 1,600; 1,540, 32,218, 0
   * - ``qam64``
     - 871; 811, 7,308, 0
     - 878; 818, 7,280, 0
     - 1,083; 1,023, 6,104, 0
     - 1,090; 1,030, 6,076, 0
   * - ``blind``
     - 2,560; 2,500, 10,416, 0
     - 2,304; 2,244, 11,844, 0
     - 2,304; 2,244, 28,168, 0
     - 1,280; 1,220, 33,908, 0
   * - ``carrier_echo``
     - 924; 864, 10,483, 0
     - 896; 836, 7,168, 0
     - 1,344; 1,284, 16,223, 0
     - 1,344; 1,284, 10,864, 0
   * - ``adjacent``
     - 871; 811, 7,448, 0
     - 1,024; 964, 6,580, 0
     - 1,083; 1,023, 6,244, 0
     - 1,090; 1,030, 6,216, 0
   * - ``plain``
     - 871; 811, 19,908, 0
     - 1,216; 1,156, 26,408, 0
     - 1,083; 1,023, 18,732, 0
     - 1,728; 1,668, 22,495, 0

From the release rather than the lock, the derivative misses two channels. On
channel B of ``workload`` the words between the release at slot 1,174 and the
lock at 1,600 do not line up with the transmitted symbols, and channel B of
``plain`` has 277 bit errors between the release at 1,155 and the lock at
1,728. The check was seen to fail on bad inputs: with ``--es-n0 22`` none of
the channels of ``workload`` and ``plain`` (one lane) or of ``workload``,
``carrier_echo`` and ``plain`` (two lanes) locks, and the script exits with 1.
At ``--es-n0 29`` the two-lane cases still pass.

Regenerated cases
~~~~~~~~~~~~~~~~~

``make check-cases`` (``model/cases.mk``, ``scripts/check_cases.py``) writes
every case of both lists again into ``build/model_cases/cases`` and
``build/model_cases/cases_2l``, each list with the loops it was made with,
compares every file of each case folder byte for byte with the committed one
(a file on one side only counts as a difference), requires the model's own
check of every case to pass, and prints ``FAIL <list>/<case>/<file>: line N
differs`` for each difference and ``CHECK-CASES PASS`` or ``CHECK-CASES FAIL``
at the end. It only reads ``tests/``. The reference words in ``decoded/``
come from an RTL run (``scripts/decoder_check.py``) and the scripts beside the
case folders are no cases, so neither is compared. ``make
check-cases-altered`` copies the one-lane echo case, raises channel A's
centre FFE tap by one LSB in the copy and requires the check to fail with
``FAIL cases/carrier_echo/taps.hex: line 10 differs``.

The check covers revision B's longer records as two more lists,
``cases_revb`` (the one-lane chip's 45,000-sample ``qam64`` and
``carrier_echo``) and ``cases_revb_2l`` (the derivative's 45,000-sample
``qam64``). They are written as ``scripts/rev_b_designs.py --cases CHIP``
writes them, each ``qam64`` continuing the released record, with the loops of
its chip's released list, and compared with ``tests/cases_revb`` and
``tests/cases_revb_2l`` in the same way. ``make check-cases-altered-rev-b``
copies the one-lane chip's revision-B ``qam64`` case, raises channel A's ADC
code of sample 39,999, in the part that continues the released record, by
one, and requires the check to fail with ``FAIL
cases_revb/qam64/adc_a.hex: line 40000 differs``.

In a clean clone of ``3febec3``, in CI's steps on six threads (``make ci
CPUS=9-14 THREADS=6``), ``make check-cases`` gave ``CHECK-CASES PASS``: 88
of 88 files of the 15 cases equal the committed ones, and the model's own
check passes 15 of 15 cases, in 61 s. ``make check-cases-altered`` and
``make check-cases-altered-rev-b`` failed their copies as designed, in 18 and
17 s.

In a clean clone of ``d7dbee5``, on three threads (``CPUS=12-14
THREADS=3``), ``make check-cases`` gave ``CHECK-CASES PASS``: 70 of 70 files
of the 12 cases equal the committed ones, and the model's own check passes 12
of 12 cases, in 71 s. ``make check-cases-altered`` failed the copy as
designed, in 17 s. The
one-lane cases need ``1a2c32c``'s loops: with the chip's loops every
one-lane ``taps.hex`` and every one-lane ``params.txt`` differ (the blind
case's too, through its ``model_*`` figures), while the ADC codes and words
of every case and all 35 files of the two-lane list are written again as
they stand.

Carrier pull-in
---------------

The figures of this section were taken before the chip's fourth-power loop
for frozen channels existed, and they have not been run again. At the time
the chip had no frequency acquisition aid, so the model's earlier preset from
the fourth power of the FFE output was gone, and every run acquired the
carrier with the chip's decision-directed loop alone. Two questions were put
to the model.

First, with the timing loop settled (2,500 symbols after the start), converged
taps loaded and frozen, and the loop cleared to zero frequency and phase, then
run frozen for 500 symbols and decision-directed after, which offsets does the
loop pull in? The channels are channel A of ``workload`` (256-QAM at
5.45 Msym/s, echoes at 1 and 4 symbols) and of ``qam64`` (64-QAM, echo at 1
symbol, -18 dB). The table gives the symbols until the loop's frequency,
averaged over 100 symbols, stays within 500 Hz of the offset, or *no* when it
never does within 2,200 symbols. Every channel that pulled in decoded without
error, except 256-QAM at 20 kHz with gains of 4 and 10, which pulled in too
late for the check at the end of the record.

.. list-table::
   :header-rows: 1

   * - ``carrier_kp``, ``carrier_ki``
     - 256-QAM +3 kHz
     - +10 kHz
     - +20 kHz
     - 64-QAM +3 kHz
     - +10 kHz
     - +20 kHz
   * - 6, 12 (reset values)
     - 342
     - no
     - no
     - 343
     - 1,120
     - no
   * - 5, 11
     - 270
     - 1,752
     - no
     - 620
     - 275
     - 1,177
   * - 5, 10
     - 209
     - 1,349
     - no
     - 627
     - 164
     - 234
   * - 4, 10
     - 268
     - 283
     - 2,993
     - 499
     - 300
     - 231
   * - 4, 9
     - 198
     - 198
     - 734
     - 452
     - 221
     - 124

With the reset gains (Kp about 1/16, Ki about 1/1024 per symbol) the loop
pulls in 3 kHz on both constellations and 10 kHz on 64-QAM only. These
figures assume the rounded gain terms. With plain shifts, as the carrier
loop's RTL still has them, the reset gains pulled in only 3 kHz on 64-QAM
(357 symbols) and nothing on 256-QAM, where the loop settled on a false
frequency, and gains of 4 and 10 pulled in 20 kHz on 256-QAM only after
2,126 symbols. Gains of 4
and 9 (Kp about 1/4, Ki about 1/128) pull in 20 kHz on both within 734
symbols, at a cost of about 0.5 dB of MSE on 256-QAM in steady state.

Second, in the bench's start, where the carrier loop runs from the datapath's
release while the timing loop settles and the taps arrive, and the channel is
watched from slot 871 to 946: which gains decode every case? Channel A has its
full taps for about 450 slots before its FREEZE is cleared, channel B only for
its last DFE lanes' load, so channel B acquires less.

.. list-table::
   :header-rows: 1

   * - ``carrier_kp``, ``carrier_ki``
     - Channels that do not decode without error
   * - 6, 12
     - ``plain`` A (64-QAM, 0 Hz), ``qam64`` B (-8 kHz, 105 bit errors),
       ``carrier_echo`` A (256-QAM, +10 kHz), ``adjacent`` A and B
   * - 5, 11
     - ``carrier_echo`` A
   * - 5, 10
     - none
   * - 4, 10
     - ``workload`` A (12 bit errors), ``carrier_echo`` B (66)
   * - 4, 9
     - ``workload`` A (214 bit errors), ``carrier_echo`` B (50)

The cases run with gains of 5 and 10. In the bench's start no gain acquired
20 kHz, nor 15 kHz on either channel, and channel B of ``carrier_echo``
(64-QAM with a -10.5 dB first post-cursor) failed at -5 and -10 kHz but
passed at -3 and -7 kHz, so its outcome there depends on where the loop has
wandered with the initial taps more than on the offset. The chip therefore
needs no frequency acquisition aid for 20 kHz once its taps are loaded and
its timing has settled, if its carrier gains are wider than the reset values
(4 and 9), but a start that runs the carrier loop on the initial taps while
the host loads the taps, as the bench's does, acquires only about 10 kHz
reliably on the channel loaded first, and much less on the other.

Trellis reference
-----------------

``trellis_decoder.py`` is the one part of the model that is bit-exact. It
starts where the chip's decoder starts, at the 18-bit equalizer sum of each
symbol, and gives the words that the chip's packer gives, each in the cycle in
which the packer gives it. It needs the decoder's own input, each sum with its
channel and constellation and each loop clear and datapath reset, with their
cycles, which only a run of the chip's RTL has. So the receiver does not use
it, and its users are the decoder's unit benches (``tb/unit/dec_vectors.py``
writes their expected decisions and words from it) and ``make decoder-check``,
which records the decoder's input in every chip bench run and replays it. A
``Rules`` object holds the metric width, the two tie-breaks, the traceback
depth and the outer far-coset metric, and any other value than the chip's
serves only to show that a check sees the change. :doc:`decoder` gives the
rules and the results.

The reference's words of each chip bench run are kept in
``tests/cases/decoded/RUN_a.hex`` and ``RUN_b.hex``, which
``scripts/decoder_check.py`` writes (``make decoder-reference``) and the chip
bench reads (for every run and channel but channel A of taps, whose words
follow the bench's random taps). Two comment lines name the script and the run, and one 2-digit
hex word per line follows, in order across the run's datapath resets. A
word marked ``?`` left the packer 12 cycles or less before a datapath reset
or the end of the run, so the pins may not show it.

Where the model differs from the chip
-------------------------------------

The model is behavioural and not bit-exact, the trellis reference aside. Its stages round where the RTL
rounds, but the interpolator, the half-bands and the matched filter compute
in floating point before rounding to 12 bits, and the timing loop's
correction takes effect at once, not about one symbol later. The DFE takes
the slicer's hard decisions, not the decoder's tentative decisions and
rewrites. The carrier loop turns the FFE's error back with the sine table,
where the chip uses nine CORDIC steps, so the two can differ in a sign only
for errors within a few units of zero, and it rounds its gain terms, which
the chip's RTL is still to do. There is no AGC loop, no sample FIFO, no lock detector or sequencer
beyond the switches described under *Runs*, and no slot timing. A slot of the
model is a symbol of the channel counted from the datapath's release, onto
which the bench's times are mapped without the pipeline's latency of a few
symbols. Training uses known symbols, which the chip never has.

Known weaknesses
----------------

256-QAM with both neighbours at equal level does not decode with one FFE
lane. The 12-tap matched filter passes the neighbours about 25.6 dB below the
wanted signal, the 12-tap FFE cannot take out much more, and training reached
-25.6 dB with 3,442 bit errors in 46,624 bits. With the neighbours 6 dB down
the case's own record still had 42 bit errors. DR-08 is covered by the
64-QAM channels of ``adjacent``, whose MSE of -29 to -30 dB leaves little
margin (-25.9 dB on channel A in another draw).

The chip's timing loop takes from 100 to 2,700 symbols to settle, depending
on the symbol timing at the datapath's first sample, while its lock detector
reports lock after two windows in either case. The cases pick a good start
(see *Cases*), so a change of the bench's timeline before the ``CTRL`` write
needs the cases generated again.

With the initial taps (centre tap only) the decision-directed carrier loop
ran on an eye that the echoes close, and it often wandered to a false
frequency before the taps arrived. The converged taps then had to pull it
back, which limited the bench's start to about 10 kHz. The chip's
fourth-power loop for frozen channels now does that part of the acquisition.
The one-lane cases were not generated again for it or for the new timing
loop, so their taps and their ``model_*`` figures in ``params.txt`` come from
the former loops, which ``gen_cases.py --loops 1a2c32c`` (the default for one
lane) still runs. The ADC codes and words do not depend on the loops, but
training runs the timing loop, so new cases would bring new taps. A replay of
``carrier_echo`` with the new carrier loop (and the former timing loop) put
channel A's frequency at 9 to 10 kHz by its release but opened its eye only
about 180 symbols later, after the former check window began, so its
decoding check failed there. With both of the chip's loops its taps differ
and channel A has 7 bit errors between its release and its modelled lock,
none after it.

Without leakage the FFE's T/2 taps and the overlap of the FFE's post-cursor
span with the DFE move slowly along directions that the signal does not
constrain. Over 15,000 symbols of training the tail taps reached a few
hundred LSB (about 2%) with no loss of MSE, but a much longer run in the chip
may need tap leakage.
