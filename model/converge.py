"""Converge the receiver model on a case's channel and check it on the case's own signal."""

from dataclasses import dataclass, field

import numpy as np

import j83b_signal as signal
import receiver
import trellis_decoder

TRAINING_SAMPLES = 200000
TIMING_SETTLE = 1000

# carrier loop gains as register shifts: wide for the training's pull-in on
# known symbols, then the chip's reset values
CARRIER_WIDE = (5, 10)
CARRIER_CHIP = (6, 12)


# the blind case's LOCK_WINDOW and the reset value of DD_LEVEL
BLIND_WINDOW = 2**8
DD_LEVEL = 0x0c00

# The chip's lock detector (rtl/lock_detect.sv) as the bench sets it: windows
# of 2^LOCK_WINDOW symbols (the bench writes 6, and 8 in its blind run), the
# reset LOCK_LEVEL and UNLOCK_LEVEL unless the case names its own, and four
# windows in a row over UNLOCK_LEVEL or out of trellis sync to lose a lock.
BENCH_LOCK_WINDOW = 6
BLIND_LOCK_WINDOW = 8
LOCK_LEVEL = 0x0a00
UNLOCK_LEVEL = 0x0d00
LOCK_MISSES = 4
# A word that leaves the pins carries symbols at least this many slots older:
# the traceback hands out a group 60 to 64 symbols after its sums (TRACE_DEPTH
# of 48 steps, four a group), and the packer and the output FIFO add a few
# cycles. The first word that leaves with the lock high therefore starts this
# far before the window that granted the lock.
WORD_LEAD = 5 * (trellis_decoder.TRACE_DEPTH // 4)


@dataclass
class Phase:
    """One stretch of a training run: up to slot `until`, in `mode`, with these steps."""

    until: int
    mode: str
    mu: int = 10
    carrier: tuple = CARRIER_CHIP
    known: bool = False


# Training is the model's own way to converged taps, on known symbols. The
# loops hold until timing recovery has settled, because a carrier loop that
# runs on an unlocked eye can settle on a false frequency.
TRAINING = [
    Phase(TIMING_SETTLE, receiver.HOLD),
    Phase(TIMING_SETTLE + 300, receiver.FROZEN, carrier=CARRIER_WIDE, known=True),
    Phase(TIMING_SETTLE + 2000, receiver.DECISION_DIRECTED, mu=6, known=True),
    Phase(TIMING_SETTLE + 4000, receiver.DECISION_DIRECTED, mu=8, known=True),
    Phase(TIMING_SETTLE + 8000, receiver.DECISION_DIRECTED, known=True),
    Phase(None, receiver.DECISION_DIRECTED),
]


# bench start-up, in ns from the release of rst_n

CORE_PERIOD = 7.3
ADC_PERIOD = 2 * CORE_PERIOD
SPI_BIT = 50.0
FRAME_TAIL = 75.0
REGISTER_BITS = 24
CHANNEL_SETTINGS_BITS = 8 + 4 * 16
# TIMING_GAIN, EQ_STEP, CARRIER_GAIN and LOCK_WINDOW, one frame each, and
# the fields of params.txt that the bench writes as they stand
SETTINGS_WRITES = 4
BENCH_FIELDS = ("agc_ctrl", "lock_level", "unlock_level", "dd_level", "timeout_timing",
                "timeout_blind", "timeout_dd")
STATE_READ_BITS = 32
LANE_BITS = 8 + 24 * 16
TAP_BITS = 32
# the core takes a write a few cycles after its last edge, and a tap in its
# write-back cycle up to 30 cycles later
WRITE_DELAY = 4 * CORE_PERIOD
TAP_DELAY = 20 * CORE_PERIOD


def frame_ns(bits):
    return bits * SPI_BIT + FRAME_TAIL


def last_edge_ns(bits):
    return bits * SPI_BIT - SPI_BIT / 2


@dataclass
class BenchStart:
    """When the bench's start-up reaches the chip: the datapath leaves reset,
    each tap is written, and each channel's FREEZE is cleared."""

    datapath: float
    taps: list = field(default_factory=lambda: [[], []])
    release: list = field(default_factory=lambda: [0.0, 0.0])


# The ADC model plays one code per ADC clock from the release of rst_n, and
# the bench's power-on waits 12 cycles after it.
POWER_ON = 12 * CORE_PERIOD


def settings_ns(registers):
    """The settings as the bench writes them: the register fields of
    params.txt one frame each, then each channel's NCO and timing rate."""
    writes = SETTINGS_WRITES + sum(name in registers for name in BENCH_FIELDS)
    return writes * frame_ns(REGISTER_BITS) + 2 * frame_ns(CHANNEL_SETTINGS_BITS)


def converged_start(lanes, registers):
    """The bench's start from converged taps: the settings, both channels
    frozen with DD_START, the datapath run, each lane's taps streamed channel
    by channel, then FREEZE cleared on A and B."""
    time = POWER_ON + settings_ns(registers)
    time += 2 * frame_ns(REGISTER_BITS)
    start = BenchStart(time + last_edge_ns(REGISTER_BITS) + WRITE_DELAY)
    time += frame_ns(REGISTER_BITS)
    for channel in range(2):
        time += frame_ns(STATE_READ_BITS)
        for lane in range(lanes):
            time += frame_ns(REGISTER_BITS)
            for index in range(receiver.LANE_TAPS):
                written = time + last_edge_ns(8 + TAP_BITS * (index + 1)) + TAP_DELAY
                start.taps[channel].append((written, lane, index))
            time += frame_ns(LANE_BITS)
    for channel in range(2):
        start.release[channel] = time + last_edge_ns(REGISTER_BITS) + WRITE_DELAY
        time += frame_ns(REGISTER_BITS)
    return start


def blind_start(registers):
    """The bench's blind start: interrupt mask, settings, both channels'
    modes, then the datapath run."""
    time = POWER_ON + frame_ns(REGISTER_BITS) + settings_ns(registers)
    time += 2 * frame_ns(REGISTER_BITS)
    return BenchStart(time + last_edge_ns(REGISTER_BITS) + WRITE_DELAY)


def first_sample(start):
    """ADC code that the datapath sees first; the ADC model plays one code
    per ADC clock from the release of rst_n."""
    return int(np.ceil(start.datapath / ADC_PERIOD))


def slot_at(time, start, spec):
    rate = spec.symbol_rate * (1 + spec.rate_offset_ppm * 1e-6)
    return max(0, int(np.ceil((time - start.datapath) * 1e-9 * rate)))


# runs

@dataclass
class Run:
    sums: np.ndarray
    errors: np.ndarray
    equalizer: receiver.Equalizer
    check_from: int
    bits: int = 0
    bit_errors: int = -1
    mse_db: float = 0.0
    timing_lock: int = -1
    decision_directed: int = -1
    carrier_lock: int = -1
    error_mean: int = 0
    frequency_hz: list = field(default_factory=list)
    # the check as the bench makes it: the first slot at or after the release
    # with the modelled lock high (-1 for no lock), the slot of the first
    # symbol of the words checked from there, the bits and bit errors from
    # there, and the slot at which the lock fell (-1 if it held to the end)
    lock_at: int = -1
    lock_from: int = -1
    lock_bits: int = 0
    lock_bit_errors: int = -1
    lock_lost: int = -1


@dataclass
class ChannelOutcome:
    ffe: list
    dfe: list
    training: Run
    case: Run


def mse_db(errors, qam):
    power = signal.mean_symbol_power(qam)
    return float(10 * np.log10(np.mean(np.abs(errors / receiver.LEVEL_UNIT) ** 2) / power))


def settings_for(spec, registers, ffe_lanes):
    return receiver.EqualizerSettings(
        spec.qam, ffe_lanes=ffe_lanes, mu_ffe=registers["mu_ffe"], mu_dfe=registers["mu_dfe"],
        carrier_kp=registers["carrier_kp"], carrier_ki=registers["carrier_ki"])


def check(result, sums, sent, qam, first):
    """The reference Viterbi over the sums from slot first on."""
    result.check_from = first
    outcome = receiver.decode_check(sums, sent.symbols, sent.words, qam, first)
    if outcome is not None:
        result.bits, result.bit_errors = outcome[0], outcome[1]
    result.mse_db = mse_db(result.errors[first:], qam)
    checked = result.errors[first:]
    magnitude = (np.minimum(np.abs(checked.real), 32767) + np.minimum(np.abs(checked.imag), 32767))
    result.error_mean = int(np.mean(magnitude))
    return result


def trellis_sync(sums, qam):
    """The chip's trellis sync flag after each sum, from the bit-exact
    trellis reference fed with the model's sums from the datapath's first
    slot on (the model's sums are not the chip's, so neither are the flags)."""
    decoder = trellis_decoder.Decoder(qam, qam)
    synced = np.zeros(len(sums), dtype=bool)
    for n, total in enumerate(sums):
        synced[n] = decoder.feed(0, int(total.real), int(total.imag))["synced"]
    return synced


def error_magnitudes(errors):
    """|e_i| + |e_q| of each slot as the slicer gives it to the lock detector:
    the errors saturated to 16 bits and their magnitudes added in 16 bits."""
    def part(values):
        return np.abs(np.clip(values, -32768, 32767)).astype(np.int64)
    return (part(errors.real) + part(errors.imag)) & 0xFFFF


def lock_track(errors, synced, enable_from, registers, window_bits):
    """The lock flag in each slot, as lock_detect gives it to the pins: at the
    end of each window from slot 0 the mean error magnitude is compared with
    the levels, lock granted under LOCK_LEVEL in trellis sync from slot
    enable_from on (the sequencer's DD state), lost after LOCK_MISSES windows
    in a row over UNLOCK_LEVEL or out of sync. A window's verdict holds from
    the next slot."""
    lock_level = registers.get("lock_level", LOCK_LEVEL)
    unlock_level = registers.get("unlock_level", UNLOCK_LEVEL)
    magnitudes = error_magnitudes(errors)
    size = 1 << window_bits
    locked = np.zeros(len(errors), dtype=bool)
    lock = False
    misses = 0
    for end in range(size - 1, len(errors), size):
        mean = int(magnitudes[end - size + 1:end + 1].sum()) >> window_bits
        if end < enable_from:
            lock, misses = False, 0
        elif not lock:
            lock = mean < lock_level and bool(synced[end])
        elif mean <= unlock_level and synced[end]:
            misses = 0
        elif misses == LOCK_MISSES - 1:
            lock, misses = False, 0
        else:
            misses += 1
        locked[end + 1:end + 1 + size] = lock
    return locked


def check_from_lock(result, sent, qam, release, enable_from, registers, window_bits):
    """The bench's check: the words that leave the pins from the first slot at
    or after release with the lock high, whose symbols start WORD_LEAD slots
    earlier, and the lock to stay high from there. The lock detector runs from
    slot enable_from, where the sequencer enters DD."""
    synced = trellis_sync(result.sums, qam)
    locked = lock_track(result.errors, synced, min(enable_from, len(result.sums)), registers,
                        window_bits)
    after = np.nonzero(locked[release:])[0]
    if len(after) == 0:
        return result
    lock = release + int(after[0])
    result.lock_at = lock
    fell = np.nonzero(~locked[lock:])[0]
    result.lock_lost = lock + int(fell[0]) if len(fell) else -1
    first = lock - WORD_LEAD
    result.lock_from = first
    if first == result.check_from:
        result.lock_bits, result.lock_bit_errors = result.bits, result.bit_errors
        return result
    outcome = receiver.decode_check(result.sums, sent.symbols, sent.words, qam, first)
    if outcome is not None:
        result.lock_bits, result.lock_bit_errors = outcome[0], outcome[1]
    return result


def train(spec, sent, registers, ffe_lanes):
    """Taps from known symbols over a long record, with the model's own
    rounding and falling steps."""
    qam = spec.qam
    pairs, _ = receiver.front_end(sent.codes, spec, registers["timing_kp"], registers["timing_ki"])
    settings = settings_for(spec, registers, ffe_lanes)
    equalizer = receiver.Equalizer(settings)
    phases = TRAINING
    known = max(phase.until for phase in phases if phase.known)
    references = receiver.training_references(pairs, sent.symbols, qam, known, ffe_lanes)

    sums = np.zeros(len(pairs), dtype=complex)
    errors = np.zeros(len(pairs), dtype=complex)
    stage = 0
    for n, (mid, ontime) in enumerate(pairs):
        while phases[stage].until is not None and n >= phases[stage].until:
            stage += 1
        phase = phases[stage]
        settings.mu_ffe = settings.mu_dfe = phase.mu
        settings.carrier_kp, settings.carrier_ki = phase.carrier
        reference = references[n] if phase.known else None
        sums[n], _, errors[n] = equalizer.step(mid, ontime, phase.mode, reference)

    result = Run(sums, errors, equalizer, 0)
    return check(result, sums, sent, qam, phases[-2].until + 500)


def replay(spec, sent, channel, start, registers, ffe_lanes, ffe, dfe):
    """The chip on the case's own record as the bench starts it: datapath
    from its first sample, the carrier loop running from the first slot,
    initial taps until the host's writes land, frozen until the host has
    cleared FREEZE and timing is locked, then decision-directed. The words
    are checked from the slot in which FREEZE is cleared."""
    qam = spec.qam
    codes = sent.codes[first_sample(start):]
    pairs, locked = receiver.front_end(codes, spec, registers["timing_kp"], registers["timing_ki"])
    equalizer = receiver.Equalizer(settings_for(spec, registers, ffe_lanes))
    writes = {}
    for time, lane, index in start.taps[channel]:
        if lane < ffe_lanes:
            value = ffe[lane * receiver.LANE_TAPS + index]
        else:
            value = dfe[(lane - ffe_lanes) * receiver.LANE_TAPS + index]
        writes.setdefault(slot_at(time, start, spec), []).append((lane, index, value))
    release = slot_at(start.release[channel], start, spec)

    sums = np.zeros(len(pairs), dtype=complex)
    errors = np.zeros(len(pairs), dtype=complex)
    timing_lock = int(np.argmax(locked)) if locked.any() else len(pairs)
    directed = carrier_lock = len(pairs)
    frequency = []
    for n, (mid, ontime) in enumerate(pairs):
        for lane, index, value in writes.get(n, []):
            equalizer.load_tap(lane, index, complex(*value))
        if directed == len(pairs) and n >= release and locked[n - 1]:
            directed = n
        if carrier_lock == len(pairs) and equalizer.carrier_locked:
            carrier_lock = n
        mode = receiver.DECISION_DIRECTED if n >= directed else receiver.FROZEN
        sums[n], _, errors[n] = equalizer.step(mid, ontime, mode)
        frequency.append(equalizer.frequency_hz(spec.symbol_rate))

    # The bench watches the words from the write that clears FREEZE, and
    # checks them from the first that leaves with the lock high. The record
    # in params.txt (model_check_from_* and after) counts from the release,
    # as the committed cases have it; the verdict counts from the lock. The
    # sequencer is in DD from timing lock on (DD_START), so the lock detector
    # may grant lock while the channel is still frozen.
    result = Run(sums, errors, equalizer, release, timing_lock=timing_lock,
                 decision_directed=directed, carrier_lock=carrier_lock, frequency_hz=frequency)
    if release >= len(pairs):
        return result
    check(result, sums, sent, qam, release)
    return check_from_lock(result, sent, qam, release, timing_lock, registers, BENCH_LOCK_WINDOW)


def blind(spec, sent, registers, ffe_lanes):
    """The chip's own acquisition from the initial taps: frozen until timing
    lock, blind on corner decisions until a lock window's mean error magnitude
    is under DD_LEVEL, then decision-directed."""
    qam = spec.qam
    start = blind_start(registers)
    codes = sent.codes[first_sample(start):]
    pairs, locked = receiver.front_end(codes, spec, registers["timing_kp"], registers["timing_ki"])
    equalizer = receiver.Equalizer(settings_for(spec, registers, ffe_lanes))

    sums = np.zeros(len(pairs), dtype=complex)
    errors = np.zeros(len(pairs), dtype=complex)
    frequency = []
    mode = receiver.FROZEN
    timing_lock = directed = len(pairs)
    magnitude = 0
    for n, (mid, ontime) in enumerate(pairs):
        if mode == receiver.FROZEN and locked[n - 1] and n > 0:
            mode = receiver.BLIND
            timing_lock = n - 1
        sums[n], _, errors[n] = equalizer.step(mid, ontime, mode)
        frequency.append(equalizer.frequency_hz(spec.symbol_rate))
        error = errors[n]
        magnitude += (min(abs(int(error.real)), 32767) + min(abs(int(error.imag)), 32767))
        if (n + 1) % BLIND_WINDOW == 0:
            if mode == receiver.BLIND and magnitude // BLIND_WINDOW < registers.get(
                    "dd_level", DD_LEVEL):
                mode = receiver.DECISION_DIRECTED
                directed = n + 1
            magnitude = 0

    result = Run(sums, errors, equalizer, directed, timing_lock=timing_lock,
                 decision_directed=directed, frequency_hz=frequency)
    if directed >= len(pairs):
        return result
    # the bench's blind run watches a channel from its lock on, in windows of
    # 2^8 symbols; the sequencer enables the lock detector in DD
    check(result, sums, sent, qam, directed)
    return check_from_lock(result, sent, qam, directed, directed, registers, BLIND_LOCK_WINDOW)


def converge_channel(spec, sent, training, channel, registers, ffe_lanes):
    """Taps from a long record of the same channel, then the bench's start on
    the case's own record."""
    trained = train(spec, training, registers, ffe_lanes)
    ffe_words, dfe_words = trained.equalizer.tap_words()
    replayed = replay(spec, sent, channel,
                      converged_start(ffe_lanes + receiver.DFE_LANES, registers),
                      registers, ffe_lanes, ffe_words, dfe_words)
    return ChannelOutcome(ffe_words, dfe_words, trained, replayed)


def tap_lines(outcomes, ffe_lanes):
    """Tap words in the order lane, channel, index: FFE lanes, then DFE lanes."""
    lines = []
    for lane in range(ffe_lanes):
        for outcome in outcomes:
            lines += outcome.ffe[lane * receiver.LANE_TAPS:(lane + 1) * receiver.LANE_TAPS]
    for lane in range(receiver.DFE_LANES):
        for outcome in outcomes:
            lines += outcome.dfe[lane * receiver.LANE_TAPS:(lane + 1) * receiver.LANE_TAPS]
    return [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in lines]
