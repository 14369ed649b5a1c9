#!/usr/bin/env python3
"""Vectors, bit-exact model and checks for the front-end chain unit bench.

  fe_chain.py vectors CASE DIR    write DIR/CASE.codes and DIR/CASE.cfg
  fe_chain.py check CASE DIR      read DIR/CASE.out from the bench and judge it
  fe_chain.py run all|CASE[,CASE] DIR
                                  build the bench with Verilator in DIR, then
                                  write, simulate and check each case

The signal is random 64- or 256-QAM with root-raised-cosine shaping at an IF
of 16 MHz, sampled at 68.5 MS/s by a 10-bit ADC, one case per channel pair.
"""

import concurrent.futures
import contextlib
import io
import math
import os
import re
import subprocess
import sys

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 3)[0] + "/model")
from frontend_coeffs import matched_integer, rrc_pulse, sine_quarter  # noqa: E402

ADC_RATE = 68.5e6
IF_FREQ = 16e6
NOMINAL_RMS = 128

# The top of the symbol-rate range
TOP_RATE = 5.60e6

# Each case gives per channel: symbol rate, QAM order, clock error in ppm,
# neighbour offsets in Hz, and the number of ADC samples. "open" cases run
# with the timing loop cut and are compared bit for bit with the model.
CASES = {
    "open": dict(samples=12000, open_loop=True,
                 a=(5.360537e6, 256, 0, ()), b=(5.056941e6, 64, 0, ())),
    "rates": dict(samples=70000, open_loop=False,
                  a=(5.360537e6, 256, 60, ()), b=(5.056941e6, 64, -80, ())),
    "fast": dict(samples=70000, open_loop=False,
                 a=(5.45e6, 256, -60, ()), b=(5.45e6, 64, 100, ())),
    "adjacent": dict(samples=70000, open_loop=False,
                     a=(5.360537e6, 256, 40, (6e6,)), b=(5.45e6, 256, -40, (-6e6,))),
    "restart": dict(samples=90000, open_loop=False, clear_at=60000,
                    a=(5.360537e6, 256, 60, ()), b=(5.056941e6, 64, 30, ())),
    # both edges of the specified pull-in range, +-200 ppm
    "range_pos": dict(samples=70000, open_loop=False, lock_limit=True,
                      a=(5.360537e6, 256, 200, ()), b=(5.056941e6, 64, 200, ())),
    "range_neg": dict(samples=70000, open_loop=False, lock_limit=True,
                      a=(5.360537e6, 256, -200, ()), b=(5.056941e6, 64, -200, ())),
    # above the top of the symbol-rate range, where the step nears 1.5
    "top_rate": dict(samples=70000, open_loop=False,
                     a=(5.70e6, 256, 0, ()), b=(5.70e6, 256, 0, ())),
    # The top of the symbol-rate range (front-end chapter) at both edges of
    # the pull-in range, three starts each way, twice as long as the others
    # so that a lock must also hold for 1.5 ms
    **{f"top_{sign}_{start}": dict(samples=140000, open_loop=False, lock_limit=True,
                                   a=(TOP_RATE, 256, ppm, ()), b=(TOP_RATE, 64, -ppm, ()))
       for sign, ppm in (("pos", 200), ("neg", -200)) for start in (1, 2, 3)},
    # The same starts at 5.70 Msym/s, above the top, for the check to be seen
    # failing; "all" leaves them out.
    **{f"above_top_{sign}_{start}": dict(samples=140000, open_loop=False, lock_limit=True, beyond=True,
                                         a=(5.70e6, 256, ppm, ()), b=(5.70e6, 64, -ppm, ()))
       for sign, ppm in (("pos", 200), ("neg", -200)) for start in (1, 2, 3)},
    # Beyond the pull-in range, for the check to be seen failing; "all"
    # leaves it out.
    "range_beyond": dict(samples=70000, open_loop=False, lock_limit=True, beyond=True,
                         a=(5.360537e6, 256, 2000, ()), b=(5.056941e6, 64, -2000, ())),
}
REGULAR = [name for name, spec in CASES.items() if not spec.get("beyond")]


def sweep_case(name):
    """edge_RATE_pos_N and edge_RATE_neg_N: start N at RATE Msym/s with channel A
    256-QAM and channel B 64-QAM at opposite edges of the pull-in range, as the
    top cases, for sweeps of the symbol-rate range; "all" leaves them out."""
    match = re.fullmatch(r"edge_(\d+\.\d+)_(pos|neg)_(\d+)", name)
    if match:
        rate, ppm = float(match[1]) * 1e6, 200 if match[2] == "pos" else -200
        CASES[name] = dict(samples=140000, open_loop=False, lock_limit=True, beyond=True,
                           a=(rate, 256, ppm, ()), b=(rate, 64, -ppm, ()))
    # phase_RATE_pos_K, phase_RATE_neg_K and phase_RATE_zero_K: the same edges,
    # or no rate offset, with the symbol timing of both signals set to K/4000
    # of a symbol at the first sample, for sweeps of the start phase
    match = re.fullmatch(r"phase_(\d+\.\d+)_(pos|neg|zero)_(\d+)", name)
    if match:
        rate, ppm = float(match[1]) * 1e6, {"pos": 200, "neg": -200, "zero": 0}[match[2]]
        CASES[name] = dict(samples=80000, open_loop=False, lock_limit=True, beyond=True,
                           delay=int(match[3]) / PHASE_STEPS, a=(rate, 256, ppm, ()), b=(rate, 64, -ppm, ()))
    # weak_K: both channels at 5.60 Msym/s without rate offset, the symbol
    # timing at K/4000 of a symbol and the proportional gain a quarter of
    # the usual, so that a start near the detector's unstable point stays
    # there long enough to show
    match = re.fullmatch(r"weak_(\d+)", name)
    if match:
        CASES[name] = dict(samples=80000, open_loop=False, lock_limit=True, beyond=True, kp=KP + 2, lock_only=True,
                           delay=int(match[1]) / PHASE_STEPS, a=(5.60e6, 256, 0, ()), b=(5.60e6, 64, 0, ()))
    return name in CASES


PHASE_STEPS = 4000

KP = 4
KI = 10
AGC_TARGET = 204

# Timing lock within 0.5 ms of the reset release, held to the end
LOCK_LIMIT = 68500


# signal generation

def qam_levels(order):
    side = int(math.isqrt(order))
    levels = np.arange(-(side - 1), side, 2)
    return levels if order == 256 else 2 * levels


def baseband(samples, rate, order, rng, delay, span=24):
    period = 1 / rate
    t = np.arange(samples) / ADC_RATE
    count = int(t[-1] / period) + 2 * span + 2
    levels = qam_levels(order)
    symbols = rng.choice(levels, count) + 1j * rng.choice(levels, count)
    out = np.zeros(samples, complex)
    nearest = np.floor((t - delay) / period).astype(int) + span
    for d in range(-span, span + 1):
        k = nearest + d
        out += symbols[k] * rrc_pulse((t - delay) / period - (k - span), 0.12 if order == 256 else 0.18)
    return out


def adc_codes(samples, rate, order, ppm, neighbours, rng, delay=None):
    true_rate = rate * (1 + ppm * 1e-6)
    start = rng.uniform(0, 1 / rate)
    wanted = baseband(samples, true_rate, order, rng, start if delay is None else delay / true_rate)
    total = wanted.copy()
    n = np.arange(samples)
    for offset in neighbours:
        other = baseband(samples, true_rate, order, rng, rng.uniform(0, 1 / rate))
        total += other * np.exp(2j * math.pi * offset * n / ADC_RATE)
    gain = NOMINAL_RMS / math.sqrt(np.mean(np.abs(wanted) ** 2) / 2)
    phase = rng.uniform(0, 2 * math.pi)
    real = np.real(total * gain * np.exp(1j * (2 * math.pi * IF_FREQ * n / ADC_RATE + phase)))
    return np.clip(np.round(real + 511.5), 0, 1023).astype(int)


def settings(case):
    spec = CASES[case]
    nco = round(IF_FREQ / ADC_RATE * 2 ** 32)
    words = []
    for chan in ("a", "b"):
        rate, order = spec[chan][0], spec[chan][1]
        words.append(round(34.25e6 / (4 * rate) * 2 ** 22))
    qam = [int(spec[chan][1] == 256) for chan in ("a", "b")]
    return dict(nco=nco, rate_a=words[0], rate_b=words[1], qam_a=qam[0], qam_b=qam[1],
                kp=spec.get("kp", KP), ki=KI, target=AGC_TARGET, open_loop=int(spec["open_loop"]),
                clear_at=spec.get("clear_at", 0))


def write_vectors(case, folder):
    spec = CASES[case]
    rng = np.random.default_rng(sum(map(ord, case)))
    codes = [adc_codes(spec["samples"], *spec[chan][:2], spec[chan][2], spec[chan][3], rng, spec.get("delay"))
             for chan in ("a", "b")]
    with open(f"{folder}/{case}.codes", "w") as out:
        for a, b in zip(*codes):
            out.write(f"{a:03x} {b:03x}\n")
    s = settings(case)
    with open(f"{folder}/{case}.cfg", "w") as out:
        out.write(" ".join(str(s[k]) for k in ("nco", "rate_a", "rate_b", "qam_a", "qam_b", "kp", "ki",
                                                "target", "open_loop", "clear_at")) + "\n")


# bit-exact model of the open-loop chain

def clamp(value, bits=12):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sincos(phase16):
    quarter = sine_quarter()
    quadrant = phase16 >> 14
    step = (phase16 >> 6) & 255
    sin_index = 255 - step if quadrant & 1 else step
    cos_index = step if quadrant & 1 else 255 - step
    s = quarter[sin_index]
    c = quarter[cos_index]
    if quadrant & 2:
        s = -s
    if (quadrant >> 1) ^ (quadrant & 1):
        c = -c
    return c, s


def mixer(codes, freq):
    phase = 0
    out = []
    table = {}
    for code in codes:
        x = code - 512
        key = phase >> 16
        if key not in table:
            table[key] = sincos(key)
        c, s = table[key]
        out.append((clamp((x * (c >> 2) + 64) >> 7), clamp((x * (s >> 2) + 64) >> 7)))
        phase = (phase - freq) & 0xFFFFFFFF
    return out


def halfband(samples):
    history = [(0, 0)] * 7
    out = []
    for n, value in enumerate(samples):
        history = [value] + history[:6]
        if n & 1:
            out.append(tuple(clamp((128 * (2 * history[3][k] + history[2][k] + history[4][k] + 2)
                                    + 17 * (history[2][k] + history[4][k] - history[0][k] - history[6][k])) >> 9)
                             for k in range(2)))
    return out


def farrow_point(xm1, x0, x1, x2, mu):
    third = ((mu + 128) * 171) >> 7
    slope = x1 - x0
    second = x1 + xm1 - 2 * x0
    third_diff = (x2 - xm1) - 3 * slope
    inner = (third_diff * third + (second << 9)) >> 9
    middle = (inner * (mu - 128) + (slope << 8)) >> 7
    return clamp((middle * mu + (x0 << 8) + 128) >> 8)


def farrow(samples, step):
    one = 1 << 22
    position = one
    line = [(0, 0)] * 4
    out = []
    for value in samples:
        line = [value] + line[:3]
        less = position - one
        if less < one:
            mu = (less >> 15) & 127
            out.append(tuple(farrow_point(line[3][k], line[2][k], line[1][k], line[0][k], mu) for k in range(2)))
            position = less + step
        else:
            position = less
    return out


def matched(samples, qam256):
    taps, _ = matched_integer(0.12 if qam256 else 0.18)
    history = [(0, 0)] * 7
    shape = [(0, 0)] * 12
    out = []
    for n, value in enumerate(samples):
        history = [value] + history[:6]
        if n & 1:
            half = tuple(clamp((32 * (2 * history[3][k] + history[2][k] + history[4][k] + 2)
                                + 7 * (history[2][k] + history[4][k] - history[0][k] - history[6][k])) >> 7)
                         for k in range(2))
            shape = [half] + shape[:11]
            out.append(tuple(clamp((sum((shape[j][k] + shape[11 - j][k]) * taps[j] for j in range(6)) + 128) >> 8)
                             for k in range(2)))
    return out


# reading the bench output

def read_output(path):
    streams = {}
    status = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("M", "H", "F", "T", "P"):
            streams.setdefault(fields[0], {0: [], 1: []})
            chan = int(fields[1])
            streams[fields[0]][chan].append(tuple(int(v) for v in fields[2:]))
        elif fields[0] == "L":
            status.append(tuple(int(v) for v in fields[1:]))
        elif fields[0] == "D":
            streams["D"] = tuple(int(v) for v in fields[1:])
        elif fields[0] == "K":
            streams.setdefault("K", []).append(tuple(int(v) for v in fields[1:]))
    return streams, status


def compare(name, got, want):
    count = min(len(got), len(want))
    if count == 0:
        print(f"  {name}: no samples")
        return False
    bad = [i for i in range(count) if tuple(got[i]) != tuple(want[i])]
    short = len(got) < len(want) - 8
    print(f"  {name}: {count} compared, {len(bad)} differ" + (f", first at {bad[0]}: {got[bad[0]]} vs {want[bad[0]]}"
                                                              if bad else "") + (" (too few)" if short else ""))
    return not bad and not short


def agc_power(codes):
    out = []
    total = 0
    for n, code in enumerate(codes):
        x = code - 512
        total += (~x & 511) if x < 0 else x
        if n % 512 == 511:
            out.append((total >> 8,))
            total = 0
    return out


def constellation(samples, order):
    """MER and level unit of on-time samples after a common rotation."""
    y = np.array([complex(i, q) for i, q in samples])
    rotation = np.angle(-np.mean(y ** 4)) / 4
    y = y * np.exp(-1j * rotation)
    step = 1 if order == 256 else 2
    limit = 15 if order == 256 else 14
    best = None
    for unit in np.linspace(56, 72, 33):
        grid = y / unit
        if order == 256:
            d = (np.clip(2 * np.round((grid.real - 1) / 2) + 1, -limit, limit)
                 + 1j * np.clip(2 * np.round((grid.imag - 1) / 2) + 1, -limit, limit))
        else:
            d = (np.clip(4 * np.round((grid.real - 2) / 4) + 2, -limit, limit)
                 + 1j * np.clip(4 * np.round((grid.imag - 2) / 4) + 2, -limit, limit))
        error = np.mean(np.abs(grid - d) ** 2)
        if best is None or error < best[0]:
            best = (error, unit, d)
    error, unit, d = best
    mer = 10 * math.log10(np.mean(np.abs(d) ** 2) / error)
    del step
    return mer, unit


def check_lock_time(edges, status, s, spec):
    """Timing lock within LOCK_LIMIT cycles and never lost after it."""
    ok = True
    for chan, key in ((0, "a"), (1, "b")):
        rises = [row[0] for row in edges if row[1 + chan] == 1]
        first = rises[0] if rises else None
        drops = [row[0] for row in edges if first is not None and row[0] > first and row[1 + chan] == 0]
        # The mean step over the interpolator outputs of the last 40% gives
        # the rate error that the loop tracks, shown but not judged.
        start, end = status[len(status) * 3 // 5], status[-1]
        mean = (end[5 + 2 * chan] - start[5 + 2 * chan]) / max(1, end[6 + 2 * chan] - start[6 + 2 * chan])
        tracked = (s[f"rate_{key}"] / (s[f"rate_{key}"] + mean) - 1) * 1e6
        good = first is not None and first <= LOCK_LIMIT and not drops
        print(f"  channel {key} timing lock: first at cycle {first} (limit {LOCK_LIMIT}), "
              f"lost {len(drops)} times after it, tracking {tracked:+.0f} ppm, {'ok' if good else 'FAIL'}")
        ok &= good
    return ok


def check(case, folder):
    spec = CASES[case]
    s = settings(case)
    streams, status = read_output(f"{folder}/{case}.out")
    codes = np.loadtxt(f"{folder}/{case}.codes", converters={0: lambda v: int(v, 16), 1: lambda v: int(v, 16)},
                       dtype=int)
    ok = True
    print(f"case {case}")
    # The capture may take the idle mid-scale code once or twice before the
    # first vector; find how many and feed the model the same.
    for lead in range(5):
        padded = np.concatenate([np.full(lead, 512), codes[:60, 0]])
        if [tuple(v) for v in streams["M"][0][:60]] == mixer(padded, s["nco"])[:60]:
            break
    print(f"  {lead} idle samples before the first vector")
    codes = np.concatenate([np.full((lead, 2), 512), codes])
    for chan, key in ((0, "a"), (1, "b")):
        power = agc_power(codes[:, chan])
        ok &= compare(f"channel {key} power", streams.get("P", {0: [], 1: []})[chan], power)
    # The AGC bit runs at one per ADC sample, held for two cycles; its density
    # must fall below one half while the measured power is above the target.
    cycles, ones_a, ones_b = streams["D"]
    for chan, key, ones in ((0, "a", ones_a), (1, "b", ones_b)):
        measured = [v[0] for v in streams["P"][chan]]
        above = np.mean(measured) > AGC_TARGET
        density = ones / cycles
        good = density < 0.5 if above else density > 0.45
        print(f"  channel {key} AGC: mean power {np.mean(measured):.0f} against target {AGC_TARGET}, "
              f"density {density:.3f}, {'ok' if good else 'FAIL'}")
        ok &= good
    if spec["open_loop"]:
        for chan, key in ((0, "a"), (1, "b")):
            mix = mixer(codes[:, chan], s["nco"])
            ok &= compare(f"channel {key} mixer", streams["M"][chan], mix)
            half = halfband(mix)
            ok &= compare(f"channel {key} half-band", streams["H"][chan], half)
            inter = farrow(half, s[f"rate_{key}"])
            ok &= compare(f"channel {key} interpolator", streams["F"][chan], inter)
            shaped = matched(inter, s[f"qam_{key}"])
            got = [(i, q) for ontime, i, q in streams["T"][chan]]
            ok &= compare(f"channel {key} matched filter", got, shaped)
            labels = [ontime for ontime, i, q in streams["T"][chan]]
            alternate = all(labels[n] == (n & 1) for n in range(len(labels)))
            print(f"  channel {key} labels alternate from mid: {alternate}")
            ok &= alternate
    else:
        for chan, key in ((0, "a"), (1, "b")):
            rate, order = spec[key][0], spec[key][1]
            ontime = [(i, q) for flag, i, q in streams["T"][chan] if flag]
            tail = ontime[len(ontime) * 3 // 5:]
            mer, unit = constellation(tail, order)
            locks = [row[1 + chan] for row in status]
            lock_end = locks[-1] if locks else 0
            expected = rate * (1 + spec[key][2] * 1e-6) / 1e6
            measured = len(ontime) / (spec["samples"] / ADC_RATE) / 1e6
            floor = 22.0 if spec[key][3] else 26.0
            good = mer >= floor and abs(unit - 64) <= 4 and lock_end == 1 and abs(measured - expected) < 0.02
            # at a quarter of the proportional gain only the lock is judged
            if spec.get("lock_only"):
                good = lock_end == 1
            print(f"  channel {key}: {order}-QAM at {rate / 1e6:.6f} Msym/s {spec[key][2]:+d} ppm, "
                  f"neighbours {list(spec[key][3])}: MER {mer:.1f} dB (floor {floor}), level unit {unit:.1f}, "
                  f"lock {lock_end}, {measured:.4f} Msym/s out, {'ok' if good else 'FAIL'}")
            ok &= good
        first = {chan: next((row[0] for row in status if row[1 + chan]), None) for chan in (0, 1)}
        print(f"  first lock at cycle A {first[0]}, B {first[1]}")
        if spec.get("lock_limit"):
            ok &= check_lock_time(streams.get("K", []), status, s, spec)
        if spec.get("clear_at"):
            after = [row for row in status if row[0] > spec["clear_at"]]
            dropped = any(row[1] == 0 for row in after[:2])
            relocked = any(row[1] == 1 for row in after)
            steady = all(row[2] == 1 for row in after)
            print(f"  restart of A at cycle {spec['clear_at']}: lock dropped {dropped}, relocked {relocked}, "
                  f"B undisturbed {steady}")
            ok &= dropped and relocked and steady
    print("UNIT PASS" if ok else "UNIT FAIL")
    return ok


def run(names, folder):
    root = __file__.rsplit("/", 3)[0]
    os.makedirs(folder, exist_ok=True)
    files = [f"{root}/tb/unit/fe_lint.vlt"]
    for line in open(f"{root}/tb/unit/fe_chain.f"):
        words = os.path.expandvars(line).split()
        if words and words[0][0] in "+-":
            files += words
        elif words:
            files.append(f"{root}/{words[0]}")
    build = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", "1ns/1ps", "--top", "fe_chain_tb", "-Mdir", f"{folder}/obj_chain", "-o", "sim"]
    subprocess.run(build + files, check=True, stdout=subprocess.DEVNULL)
    jobs = int(os.environ.get("FE_JOBS", "1"))
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        outcomes = list(pool.map(run_case, names, [folder] * len(names)))
    results = {}
    for name, (ok, text) in zip(names, outcomes):
        print(text, end="")
        results[name] = ok
    print("summary: " + ", ".join(f"{n} {'pass' if ok else 'FAIL'}" for n, ok in results.items()))
    return all(results.values())


def run_case(name, folder):
    """One case written, simulated and judged, with its report as text."""
    sweep_case(name)
    report = io.StringIO()
    with contextlib.redirect_stdout(report):
        write_vectors(name, folder)
        sim = subprocess.run([f"{folder}/obj_chain/sim", f"+vectors={folder}/{name}"], capture_output=True, text=True)
        print(sim.stdout.strip().splitlines()[0] if sim.stdout.strip() else "no output")
        ok = sim.returncode == 0 and "UNIT FAIL" not in sim.stdout and check(name, folder)
    return ok, report.getvalue()


def main():
    usage = len(sys.argv) != 4 or sys.argv[1] not in ("vectors", "check", "run")
    names = [] if usage else REGULAR if sys.argv[2] == "all" else sys.argv[2].split(",")
    if usage or not all(sweep_case(name) for name in names) or (sys.argv[1] != "run" and len(names) != 1):
        print(__doc__)
        sys.exit(2)
    if sys.argv[1] == "vectors":
        write_vectors(sys.argv[2], sys.argv[3])
    elif sys.argv[1] == "check":
        sys.exit(0 if check(sys.argv[2], sys.argv[3]) else 1)
    else:
        sys.exit(0 if run(names, sys.argv[3]) else 1)


if __name__ == "__main__":
    main()
