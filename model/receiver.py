"""Behavioural model of one channel of the receiver, in the chip's number formats."""

from dataclasses import dataclass

import numpy as np

import frontend_coeffs
import j83b_signal as signal
import j83b_tcm as tcm


HALFBAND_RATE = signal.ADC_RATE / 2
SAMPLE_UNIT = 64
LEVEL_UNIT = 4096
TAP_ONE = 16384
FFE_LANES = 1
DFE_LANES = 3
LANE_TAPS = 12
DFE_TAPS = DFE_LANES * LANE_TAPS
CENTRE_TAP = 8
PHASE_BITS = 16
CARRIER_BITS = 20
CARRIER_FRACTION_BITS = 4
TIMING_FRACTION_BITS = 22
TIMING_LIMIT = 131071
TIMING_PROPORTIONAL_SCALE = 4
TIMING_INTEGRAL_SCALE = 5
TIMING_INTEGRAL_FRACTION = 3
# The step stays at or above 1.5 (2.22 format), the correction within the headroom
TIMING_STEP_MIN = 3 << 21
TIMING_REACH_MAX = 262143
TIMING_WINDOW = 256
CARRIER_LOCK_WINDOW = 128
CARRIER_LOCK_ON = 104
CARRIER_LOCK_OFF = 84
CARRIER_ACQUIRE_KP = 0
CARRIER_BLIND_KP = 2
CARRIER_ACQUIRE_KI = 8
CARRIER_SETTLED_KI = 10
CARRIER_SETTLE_WINDOWS = 3

BLIND, DECISION_DIRECTED, FROZEN, HOLD = "blind", "decision-directed", "frozen", "hold"

# The loops that the model runs. "chip" is the chip's: the timing loop of
# 0c7b8ac (mid sample cut to 8 bits, integrator with 3 fraction bits held
# until timing lock) and the fourth-power carrier acquisition of frozen or
# blind, unlocked channels. "1a2c32c" is the model of
# that commit, with which the one-lane cases in tests/cases were made: the
# Gardner error from the mid sample cut to 6 bits and scaled by 2^6 for both
# paths, an integrator without fraction bits that runs from the first symbol,
# and the decision-directed carrier detector in every mode. Only those
# writes of the committed cases need it; it is not the chip.
LOOPS_CHIP = "chip"
LOOPS_1A2C32C = "1a2c32c"
LOOP_CHOICES = (LOOPS_CHIP, LOOPS_1A2C32C)
LOOPS = LOOPS_CHIP


def use_loops(loops):
    """Select the model's loops for this process (see LOOPS)."""
    global LOOPS
    if loops not in LOOP_CHOICES:
        raise ValueError(f"unknown loops {loops!r}, choose from {', '.join(LOOP_CHOICES)}")
    LOOPS = loops


# helpers

def saturate(value, bits):
    limit = 2 ** (bits - 1)
    return np.clip(value, -limit, limit - 1)


def sign_bit(value):
    """+1 or -1; zero counts as positive, as a sign bit does."""
    return np.where(value < 0, -1, 1)


def wrap(value, bits):
    """Two's complement wrap of an integer to bits."""
    half = 1 << (bits - 1)
    return ((int(value) + half) & ((1 << bits) - 1)) - half


def symmetric_limit(value, limit):
    return max(-limit, min(limit, int(value)))


def rounded_shift(value, shift):
    """Arithmetic shift right, rounded to nearest with halves up, as the
    carrier loop adds the last dropped bit through its adder's carry."""
    if shift == 0:
        return value
    return (value >> shift) + ((value >> (shift - 1)) & 1)


def sine_table():
    """Full-circle sine of the 1024 phase steps of the chip's table."""
    quarter = np.array(frontend_coeffs.sine_quarter())
    return np.concatenate([quarter, quarter[::-1], -quarter, -quarter[::-1]]).astype(np.int64)


SINE = sine_table()


def sin_cos(phase):
    """Sine and cosine of a 16-bit phase (full circle 2^16), amplitude 2047."""
    index = (np.asarray(phase) >> 6) & 1023
    return SINE[index], SINE[(index + 256) & 1023]


FRONT_HALFBAND = frontend_coeffs.halfband_taps(*frontend_coeffs.FRONT_HALFBAND)
DECIMATING_HALFBAND = frontend_coeffs.halfband_taps(*frontend_coeffs.TR_HALFBAND)


def matched_taps(qam):
    """The 12 symmetric taps of the matched filter at 2 samples per symbol."""
    half, _ = frontend_coeffs.matched_integer(signal.ROLLOFF[qam])
    return np.array(half + half[::-1], dtype=float) / 2**frontend_coeffs.MATCHED_FRACTION_BITS


def slice_levels(value, qam):
    """Nearest decision value: odd -15..15, or -14, -10, ..., 14 for 64-QAM."""
    if qam == 256:
        return np.clip(2 * np.floor(value / 2) + 1, -15, 15).astype(np.int64)
    return np.clip(4 * np.floor(value / 4) + 2, -14, 14).astype(np.int64)


def outer_level(qam):
    return 15 if qam == 256 else 14


# front end

@dataclass
class FrontEndSettings:
    qam: int
    symbol_rate: float
    nco_word: int
    timing_kp: int = 4
    timing_ki: int = 10


def mix_down(codes, nco_word):
    """NCO mixer: the phase counts down by the frequency word per sample, and
    the 10-bit cosine and sine scale the signed code by 2^-7."""
    count = len(codes)
    accumulator = (-np.arange(count, dtype=np.int64) * nco_word) % 2**32
    phase = accumulator >> 16
    sine, cosine = sin_cos(phase)
    samples = codes.astype(np.int64) - 2 ** (signal.ADC_BITS - 1)
    mixed_i = (samples * (cosine >> 2) + 64) >> 7
    mixed_q = (samples * (sine >> 2) + 64) >> 7
    return saturate(mixed_i, 12) + 1j * saturate(mixed_q, 12)


def halfband_decimate(baseband):
    taps = FRONT_HALFBAND
    filtered = np.convolve(baseband, taps)[len(taps) // 2:][:len(baseband)]
    kept = filtered[::2]
    return saturate(np.floor(kept.real), 12) + 1j * saturate(np.floor(kept.imag), 12)


def farrow_cubic(samples, base, mu):
    """Cubic Lagrange interpolation between samples[base] and samples[base + 1]."""
    xm1, x0, x1, x2 = samples[base - 1], samples[base], samples[base + 1], samples[base + 2]
    c3 = (x2 - xm1) / 6 + (x0 - x1) / 2
    c2 = (x1 + xm1) / 2 - x0
    c1 = x1 - x0 / 2 - xm1 / 3 - x2 / 6
    return ((c3 * mu + c2) * mu + c1) * mu + x0


def quantize_complex(value, bits):
    return complex(saturate(round(value.real), bits), saturate(round(value.imag), bits))


class TimingRecovery:
    """Farrow interpolator to 4 samples per symbol, a half-band to 2, the
    matched filter, and the chip's Gardner loop and lock detector, which
    steer the interpolator's step from the register's nominal step."""

    def __init__(self, settings):
        self.settings = settings
        rate_word = signal.timing_rate_word(settings.symbol_rate)
        self.step = rate_word / 2**TIMING_FRACTION_BITS
        self.reach = min(TIMING_REACH_MAX, max(0, rate_word - TIMING_STEP_MIN))
        self.matched = matched_taps(settings.qam)
        self.integrator = 0
        self.errors = []
        self.locked = []

    def run(self, halfband):
        decimating = DECIMATING_HALFBAND
        matched = self.matched
        kp, ki = self.settings.timing_kp, self.settings.timing_ki
        position = 2.0
        last = len(halfband) - 3
        capacity = int(len(halfband) / self.step * 1.1) + 8
        quarter = np.zeros(capacity, dtype=complex)
        half = np.zeros(capacity // 2 + 1, dtype=complex)
        pairs = []
        count = 0
        kept = 0
        label = 0
        mid = 0j
        previous = 0j
        adjust = 0.0
        sum_ontime = sum_mid = 0
        window_count = 0
        last_pass = locked = False
        former = LOOPS == LOOPS_1A2C32C
        while position < last:
            base = int(position)
            value = farrow_cubic(halfband, base, position - base)
            quarter[count] = quantize_complex(value, 12)
            count += 1
            position += self.step + adjust

            # every other quarter-symbol sample leaves the half-band
            if count < len(decimating) or count % 2:
                continue
            window = quarter[count - len(decimating):count]
            value = np.dot(decimating, window[::-1])
            half[kept] = complex(saturate(np.floor(value.real), 12), saturate(np.floor(value.imag), 12))
            kept += 1
            if kept < len(matched):
                continue
            window = half[kept - len(matched):kept]
            output = quantize_complex(np.dot(matched, window[::-1]), 12)
            if label == 0:
                mid = output
                sum_mid += magnitude_units(mid)
                label = 1
                continue
            label = 0

            if former:
                # the loop of 1a2c32c: mid sample cut to its top six bits, both
                # paths scaled by 2^6, the integrator running from the start
                error = ((int(mid.real) >> 6) * int(previous.real - output.real)
                         + (int(mid.imag) >> 6) * int(previous.imag - output.imag))
                scaled = error << 6
                self.integrator = symmetric_limit(self.integrator + (scaled >> ki), TIMING_LIMIT)
                correction = symmetric_limit(scaled >> kp, TIMING_LIMIT) + self.integrator
            else:
                # Gardner detector with the mid sample cut to its top eight bits;
                # the integrator, with its fraction bits, holds until lock
                error = ((int(mid.real) >> 4) * int(previous.real - output.real)
                         + (int(mid.imag) >> 4) * int(previous.imag - output.imag))
                if locked:
                    self.integrator = symmetric_limit(
                        self.integrator + ((error << TIMING_INTEGRAL_SCALE) >> ki),
                        TIMING_LIMIT << TIMING_INTEGRAL_FRACTION)
                correction = (symmetric_limit((error << TIMING_PROPORTIONAL_SCALE) >> kp, TIMING_LIMIT)
                              + (self.integrator >> TIMING_INTEGRAL_FRACTION))
            adjust = symmetric_limit(correction, self.reach) / 2**TIMING_FRACTION_BITS
            self.errors.append(error)
            previous = output
            pairs.append((mid, output))

            # lock: on-time magnitudes above the mid ones by 1/64 of both,
            # two windows in a row to lock and two to unlock
            sum_ontime += magnitude_units(output)
            window_count += 1
            if window_count == TIMING_WINDOW:
                passed = 64 * (sum_ontime - sum_mid) > sum_ontime + sum_mid
                if passed and last_pass:
                    locked = True
                elif not passed and not last_pass:
                    locked = False
                last_pass = passed
                sum_ontime = sum_mid = window_count = 0
            self.locked.append(locked)
        return pairs


def magnitude_units(sample):
    """The lock detector's octagon magnitude, max + 3/8 min of the one's
    complement magnitudes, in units of 32 LSB."""
    def ones(part):
        part = int(part)
        return part if part >= 0 else -part - 1
    larger = max(ones(sample.real), ones(sample.imag))
    smaller = min(ones(sample.real), ones(sample.imag))
    return (larger + (smaller >> 2) + (smaller >> 3)) >> 5


# equalizer, carrier loop and slicer

@dataclass
class EqualizerSettings:
    """Steps and gains as the chip's register fields."""

    qam: int
    ffe_lanes: int = FFE_LANES
    mu_ffe: int = 10
    mu_dfe: int = 10
    carrier_kp: int = 6
    carrier_ki: int = 12


def centre_tap(ffe_lanes):
    """Index of the FFE's reference tap: tap 8 of the last lane, so that every
    lane before it adds precursor span."""
    return (ffe_lanes - 1) * LANE_TAPS + CENTRE_TAP


def lms_step(gradient, shift):
    """Gradient shifted right and rounded half away from zero, per part.

    A bare arithmetic shift rounds towards minus infinity and a rounding
    constant alone rounds halves up. Either biases every update, which drags
    the taps away over a few thousand symbols, so halves go away from zero.
    """
    half = 2 ** (shift - 1) if shift > 0 else 0

    def rounded(part):
        return np.sign(part) * np.floor((np.abs(part) + half) / 2**shift)

    return rounded(gradient.real) + 1j * rounded(gradient.imag)


class Equalizer:
    """FFE of 12 T/2 taps per lane, derotation, DFE of 36 symbol taps,
    sign-error LMS and the chip's carrier loop, with integer taps and sums."""

    def __init__(self, settings):
        self.settings = settings
        self.ffe_taps = settings.ffe_lanes * LANE_TAPS
        self.ffe = np.zeros(self.ffe_taps, dtype=np.complex128)
        self.ffe[centre_tap(settings.ffe_lanes)] = TAP_ONE
        self.dfe = np.zeros(DFE_TAPS + 1, dtype=np.complex128)
        self.window = np.zeros(self.ffe_taps, dtype=np.complex128)
        self.decisions = np.zeros(DFE_TAPS + 1, dtype=np.complex128)
        self.phase = 0
        self.frequency = 0
        self.last = None
        self.carrier_locked = False
        self.clean = 0
        self.lock_symbols = 0
        self.lock_windows = 0

    def load_tap(self, lane, index, value):
        """One tap as the host writes it: lanes 0 to ffe_lanes-1 are the FFE
        lanes, the next three the DFE lanes."""
        if lane < self.settings.ffe_lanes:
            self.ffe[lane * LANE_TAPS + index] = value
        else:
            self.dfe[(lane - self.settings.ffe_lanes) * LANE_TAPS + index + 1] = value

    def phase_word(self):
        return (self.phase >> CARRIER_FRACTION_BITS) & (2**PHASE_BITS - 1)

    def update_taps(self):
        settings = self.settings
        error_sign, ffe_sign, window, decisions, _ = self.last
        ffe_gradient = ffe_sign * np.conj(window)
        dfe_gradient = error_sign * np.conj(decisions[1:])
        self.ffe -= lms_step(ffe_gradient, settings.mu_ffe)
        self.dfe[1:] -= lms_step(dfe_gradient * SAMPLE_UNIT, settings.mu_dfe)
        self.ffe = saturate(self.ffe.real, 16) + 1j * saturate(self.ffe.imag, 16)
        self.dfe = saturate(self.dfe.real, 16) + 1j * saturate(self.dfe.imag, 16)

    def step(self, mid, ontime, mode, reference=None):
        qam = self.settings.qam
        outer = outer_level(qam)

        # the previous symbol's error updates every tap first; blind mode
        # takes corner decisions only
        if self.last is not None and mode not in (FROZEN, HOLD):
            if mode == DECISION_DIRECTED or self.last[4]:
                self.update_taps()

        # two new samples per slot, the on-time one at index 0
        self.window = np.concatenate([[ontime, mid], self.window[:-2]])
        self.decisions = np.concatenate([[0], self.decisions[:-1]])

        # FFE sum, derotation, DFE sum in the decision frame
        product = np.dot(self.ffe, self.window)
        ffe_sum = complex(np.floor(product.real / 2**8), np.floor(product.imag / 2**8))
        sine, cosine = sin_cos(self.phase_word())
        rotated = ffe_sum * complex(cosine, -sine)
        rotated = complex(np.floor(rotated.real / 2**11), np.floor(rotated.imag / 2**11))
        feedback = np.dot(self.dfe[1:], self.decisions[1:])
        feedback = complex(np.floor(feedback.real / 4), np.floor(feedback.imag / 4))
        total = rotated + feedback
        total = complex(saturate(total.real, 18), saturate(total.imag, 18))

        # slicer and error
        decision = complex(slice_levels(total.real / LEVEL_UNIT, qam),
                           slice_levels(total.imag / LEVEL_UNIT, qam))
        if reference is not None:
            decision = reference
        self.decisions[0] = decision
        error = total - LEVEL_UNIT * decision
        error_i = symmetric_limit(error.real, 32767)
        error_q = symmetric_limit(error.imag, 32767)
        error_sign = complex(sign_bit(error_i), sign_bit(error_q))
        corner = abs(decision.real) == outer and abs(decision.imag) == outer
        ffe_sign = self.turned_sign(error_i, error_q, sine, cosine)
        self.last = (error_sign, ffe_sign, self.window.copy(), self.decisions.copy(), corner)

        if mode != HOLD:
            if (mode in (FROZEN, BLIND) and not self.carrier_locked and reference is None
                    and LOOPS != LOOPS_1A2C32C):
                self.carrier_acquire_step(error_i, error_q, decision, blind=mode == BLIND)
            else:
                self.carrier_step(error_i, error_q, decision, mode != BLIND or corner)
        self.carrier_lock_step(error_i, error_q)
        return total, decision, error

    def carrier_lock_step(self, error_i, error_q):
        """The chip's carrier lock: a dimension is clean when its error lies
        within a quarter level spacing, counted over windows of 128 symbols."""
        bound = LEVEL_UNIT // 4 if self.settings.qam == 256 else LEVEL_UNIT // 2
        self.clean += int(-bound <= error_i < bound) + int(-bound <= error_q < bound)
        self.lock_symbols += 1
        if self.lock_symbols == CARRIER_LOCK_WINDOW:
            self.lock_windows = min(self.lock_windows + 1, CARRIER_SETTLE_WINDOWS)
            if self.clean >= CARRIER_LOCK_ON:
                self.carrier_locked = True
            elif self.clean < CARRIER_LOCK_OFF:
                self.carrier_locked = False
            self.clean = 0
            self.lock_symbols = 0

    def turned_sign(self, error_i, error_q, sine, cosine):
        """Signs of the error turned back by +phi, from the error cut to 10
        bits and the sine and cosine cut to 9, as the carrier loop forms them."""
        shift = 4 if self.settings.qam == 256 else 5
        short_i = symmetric_limit(error_i >> shift, 511)
        short_q = symmetric_limit(error_q >> shift, 511)
        cos_short = int(cosine) >> 3
        sin_short = int(sine) >> 3
        turned_i = short_i * cos_short - short_q * sin_short
        turned_q = short_i * sin_short + short_q * cos_short
        return complex(sign_bit(turned_i), sign_bit(turned_q))

    def carrier_step(self, error_i, error_q, decision, steer):
        """The chip's carrier loop: detector e_q v_i - e_i v_q from the error
        saturated to 8191, 20-bit frequency and phase in 2^-4 of the phase
        word's LSB, both wrapping, each gain term rounded to nearest."""
        settings = self.settings
        detector = (symmetric_limit(error_q, 8191) * int(decision.real)
                    - symmetric_limit(error_i, 8191) * int(decision.imag))
        if steer:
            self.frequency = wrap(self.frequency + rounded_shift(detector, settings.carrier_ki),
                                  CARRIER_BITS)
            self.phase = wrap(self.phase + self.frequency
                              + rounded_shift(detector, settings.carrier_kp), CARRIER_BITS)
        else:
            self.phase = wrap(self.phase + self.frequency, CARRIER_BITS)

    def carrier_acquire_step(self, error_i, error_q, decision, blind):
        """The chip's loop while frozen or blind and unlocked, where the eye
        may be closed: the detector -Im(z^4) / 4 of the sum cut to whole
        levels, a_i a_q (a_q^2 - a_i^2) with each factor floored to 2^-4 and
        the product scaled back by 2^8, into the same PI filter with shifts of
        8 for the frequency and 0 for the phase. While frozen the frequency
        shift is 10 from the third lock window on, and in blind mode the
        phase shift is 2. Training on known symbols keeps the
        decision-directed detector, since the chip has no such mode."""
        level_i = int(decision.real) + (int(error_i) >> 12)
        level_q = int(decision.imag) + (int(error_q) >> 12)
        cross = (level_i * level_q) >> 4
        square = ((level_q + level_i) * (level_q - level_i)) >> 4
        detector = (cross * square) << 8
        gain = (CARRIER_SETTLED_KI if not blind and self.lock_windows == CARRIER_SETTLE_WINDOWS
                else CARRIER_ACQUIRE_KI)
        phase_gain = CARRIER_BLIND_KP if blind else CARRIER_ACQUIRE_KP
        self.frequency = wrap(self.frequency + rounded_shift(detector, gain), CARRIER_BITS)
        self.phase = wrap(self.phase + self.frequency + rounded_shift(detector, phase_gain),
                          CARRIER_BITS)

    def frequency_hz(self, symbol_rate):
        turns = self.frequency / 2**(PHASE_BITS + CARRIER_FRACTION_BITS)
        return turns * symbol_rate

    def tap_words(self):
        """FFE taps then DFE taps b1..b36 as 16-bit I and Q pairs."""
        ffe = [(int(tap.real), int(tap.imag)) for tap in self.ffe]
        dfe = [(int(tap.real), int(tap.imag)) for tap in self.dfe[1:]]
        return ffe, dfe


# whole channel

def front_end(codes, spec, timing_kp=4, timing_ki=10):
    """Sample pairs (mid, on-time) per symbol and the timing lock after each."""
    settings = FrontEndSettings(spec.qam, spec.symbol_rate, spec.nco_word, timing_kp, timing_ki)
    baseband = mix_down(codes, settings.nco_word)
    halfband = halfband_decimate(baseband)
    timing = TimingRecovery(settings)
    return timing.run(halfband), np.array(timing.locked)


def symbol_delay(pairs, symbols, qam, search=80, block=32):
    """Slot delay of the on-time samples against the transmitted symbols:
    on-time sample n carries symbol n - delay. Short blocks are correlated
    and their magnitudes added, so a carrier offset does not matter."""
    ontime = np.array([pair[1] for pair in pairs])
    sent = symbols * (2 if qam == 64 else 1)
    start = min(1000, len(ontime) // 4)
    stop = min(len(ontime), start + 2048)
    stop -= (stop - start) % block
    best = (0, 0.0)
    for delay in range(-search, search):
        if start - delay < 0 or stop - delay > len(sent):
            continue
        received = ontime[start:stop].reshape(-1, block)
        reference = sent[start - delay:stop - delay].reshape(-1, block)
        score = np.sum(np.abs(np.sum(received * np.conj(reference), axis=1)))
        if score > best[1]:
            best = (delay, score)
    return best[0]


def training_references(pairs, symbols, qam, count, ffe_lanes=FFE_LANES):
    """Known symbols as decisions for the first count slots, lined up with the
    FFE's centre tap."""
    delay = symbol_delay(pairs, symbols, qam) + centre_tap(ffe_lanes) // 2
    sent = symbols * (2 if qam == 64 else 1)
    references = [None] * len(pairs)
    for n in range(min(count, len(pairs))):
        if 0 <= n - delay < len(sent):
            references[n] = sent[n - delay]
    return references


def align(decisions, symbols, qam, search=200, start=1000):
    """Delay and quarter turn that map the transmitted symbols onto decisions.

    Returns (delay, turn, agreement): decision n carries symbol n - delay
    turned by turn quarters.
    """
    scale = 2 if qam == 64 else 1
    sent = symbols * scale
    stop = min(len(decisions), start + 1000)
    best = (0, 0, 0.0)
    for delay in range(-search, search):
        first = max(start, delay)
        last = min(stop, len(sent) + delay)
        if last - first < 100:
            continue
        window = sent[first - delay:last - delay]
        for turn in range(4):
            agreement = np.mean(decisions[first:last] == window * 1j**turn)
            if agreement > best[2]:
                best = (delay, turn, agreement)
    return best


def decode_check(sums, symbols, words, qam, first):
    """Decode the equalizer sums from slot first on with the reference Viterbi
    and count bit errors against the transmitted words.

    Returns (bits compared, bit errors, symbol decisions wrong) or None when
    the decisions do not line up with the transmitted symbols.
    """
    decisions = np.array([complex(slice_levels(z.real / LEVEL_UNIT, qam),
                                  slice_levels(z.imag / LEVEL_UNIT, qam)) for z in sums])
    delay, turn, agreement = align(decisions, symbols, qam, start=first)
    if agreement < 0.9:
        return None

    # start the decoder on a group boundary of the transmitted stream
    group = tcm.SYMBOLS_PER_GROUP
    start = first + (-(first - delay)) % group
    received = sums[start:] * (1j ** -turn) / LEVEL_UNIT
    if qam == 64:
        received = received / 2
    count = (len(received) // group) * group
    received = received[:count]
    decoded = tcm.decode(received.real, received.imag, qam)
    decoded_bits = np.array(tcm.words_to_bits(decoded))

    # the first group is lost to the differential precoder's reference
    sent_bits = np.array(tcm.words_to_bits(words))
    group_index = (start - delay) // group
    offset = group_index * tcm.GROUP_BITS[qam]
    skip = tcm.GROUP_BITS[qam]
    length = min(len(decoded_bits), len(sent_bits) - offset) - skip
    compared_sent = sent_bits[offset + skip:offset + skip + length]
    compared_decoded = decoded_bits[skip:skip + length]
    bit_errors = int(np.count_nonzero(compared_sent != compared_decoded))

    scale = 2 if qam == 64 else 1
    sent = symbols[start - delay:start - delay + count] * scale * 1j**turn
    symbol_errors = int(np.count_nonzero(decisions[start:start + len(sent)] != sent))
    return length, bit_errors, symbol_errors
