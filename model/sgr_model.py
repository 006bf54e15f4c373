#!/usr/bin/env python3
# asolo-sgr search model

import argparse
import os
import sys
from collections import namedtuple

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

SAMPLES = 32768
POINTS = 2048
PERIODS = 16
STAGES = 11
BANK_VECTOR = tuple((i % 3) + 1 for i in range(STAGES))
SCALE_ALL = (1 << 22) - 1
SAT_LIMIT = 65535
PEAKS = 4

Result = namedtuple("Result", "sat_count peaks folded output")


def round_away(x):
    x = np.asarray(x, dtype=np.float64)
    return (np.sign(x) * np.floor(np.abs(x) + 0.5)).astype(np.int64)


def bitrev11(a):
    a = np.asarray(a, dtype=np.int64)
    out = np.zeros_like(a)
    for i in range(STAGES):
        out |= ((a >> i) & 1) << (STAGES - 1 - i)
    return out


# Samples and capture words

def sample_value(code):
    code = np.asarray(code, dtype=np.int64)
    sign = (code >> 1) & 1
    magnitude = code & 1
    return (1 + 2 * magnitude) * (1 - 2 * sign)


def sample_code(value):
    value = np.asarray(value, dtype=np.int64)
    if not np.all(np.isin(value, (-3, -1, 1, 3))):
        raise ValueError("sample values must be -3, -1, +1 or +3")
    return ((value < 0).astype(np.int64) << 1) | (np.abs(value) == 3).astype(np.int64)


def pack_capture(i_values, q_values):
    nibbles = (sample_code(i_values) << 2) | sample_code(q_values)
    nibbles = nibbles.reshape(-1, 16).astype(np.uint64)
    shifts = (4 * np.arange(16)).astype(np.uint64)
    return np.bitwise_or.reduce(nibbles << shifts, axis=1)


def unpack_capture(words):
    words = np.asarray(words, dtype=np.uint64)
    shifts = (4 * np.arange(16)).astype(np.uint64)
    nibbles = ((words[:, None] >> shifts) & np.uint64(15)).astype(np.int64).reshape(-1)
    return sample_value(nibbles >> 2), sample_value(nibbles & 3)


def store_location(word):
    word = np.asarray(word, dtype=np.int64)
    return word >> 9, word & 511


# Carrier table and rotation

def sincos_table():
    angle = 2 * np.pi * np.arange(64) / 64
    return round_away(7 * np.cos(angle)), round_away(7 * np.sin(angle))


def nco_index(freq, count=SAMPLES):
    n = np.arange(count, dtype=np.uint64)
    phase = (n * np.uint64(freq & 0xFFFFFFFF)) & np.uint64(0xFFFFFFFF)
    return (phase >> np.uint64(26)).astype(np.int64)


def rotate(i_values, q_values, index):
    cos_t, sin_t = sincos_table()
    c = cos_t[index]
    s = sin_t[index]
    return i_values * c + q_values * s, q_values * c - i_values * s


def fold(i_values, q_values, freq):
    r_i, r_q = rotate(np.asarray(i_values), np.asarray(q_values), nco_index(freq, len(i_values)))
    return r_i.reshape(PERIODS, POINTS).sum(axis=0), r_q.reshape(PERIODS, POINTS).sum(axis=0)


# Period-buffer banks

def bank(a, vector=BANK_VECTOR):
    a = np.asarray(a, dtype=np.int64)
    out = np.zeros_like(a)
    for i, v in enumerate(vector):
        out ^= np.where((a >> i) & 1, v, 0)
    return out


def bank_row(a):
    return np.asarray(a, dtype=np.int64) >> 2


def bank_image(re, im, vector=BANK_VECTOR):
    """Bank words as stored, image[bank][row] = {Q[15:0], I[15:0]}."""
    a = np.arange(POINTS, dtype=np.int64)
    image = np.zeros((4, POINTS // 4), dtype=np.int64)
    words = ((np.asarray(im, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(re, dtype=np.int64) & 0xFFFF)
    image[bank(a, vector), bank_row(a)] = words
    return image


def butterfly_groups(bit):
    """Entries [a, a+2^bit, a+2^t, a+2^bit+2^t] of each cycle of a stage on bit."""
    partner = (bit + 1) % STAGES
    a = np.arange(POINTS, dtype=np.int64)
    a = a[((a >> bit) & 1) == 0]
    a = a[((a >> partner) & 1) == 0]
    return np.stack([a, a | (1 << bit), a | (1 << partner), a | (1 << bit) | (1 << partner)], axis=1)


def forward_groups(f):
    return butterfly_groups(STAGES - 1 - f)


def inverse_groups(i):
    return butterfly_groups(i)


def fold_groups():
    return np.arange(POINTS, dtype=np.int64).reshape(-1, 4)


# Fixed-point helpers

def twiddle_table():
    angle = 2 * np.pi * np.arange(POINTS // 2) / POINTS
    wc = np.clip(round_away(2048 * np.cos(angle)), -2047, 2047)
    ws = np.clip(round_away(2048 * np.sin(angle)), -2047, 2047)
    return wc, ws


def rnd(z):
    return (z + 1024) >> 11


def sat16(re, im):
    over = (re < -32768) | (re > 32767) | (im < -32768) | (im > 32767)
    return np.clip(re, -32768, 32767), np.clip(im, -32768, 32767), int(np.count_nonzero(over))


def mul_conj(xr, xi, yr, yi):
    return xr * yr + xi * yi, xi * yr - xr * yi


def mul(xr, xi, yr, yi):
    return xr * yr - xi * yi, xr * yi + xi * yr


def scale_bit(scale, stage):
    return (scale >> stage) & 1


# Transform stages

def forward_stage(re, im, f, shift, spectrum=None):
    s = STAGES - 1 - f
    idx = np.arange(POINTS, dtype=np.int64)
    a = idx[((idx >> s) & 1) == 0]
    b = a + (1 << s)
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)

    # butterfly
    sr = re[a] + re[b]
    si = im[a] + im[b]
    dr = re[a] - re[b]
    di = im[a] - im[b]
    if shift:
        sr, si, dr, di = sr >> 1, si >> 1, dr >> 1, di >> 1

    # twiddle or spectrum
    if f < STAGES - 1:
        wc, ws = twiddle_table()
        e = (a % (1 << s)) << (STAGES - 1 - s)
        yr, yi = wc[e], ws[e]
    else:
        yr = 16 * np.asarray(spectrum[0], dtype=np.int64)[b]
        yi = 16 * np.asarray(spectrum[1], dtype=np.int64)[b]
    pr, pi = mul_conj(dr, di, yr, yi)

    re[a], im[a], events_a = sat16(sr, si)
    re[b], im[b], events_b = sat16(rnd(pr), rnd(pi))
    return re, im, events_a + events_b


def inverse_stage(re, im, i, shift, spectrum=None):
    idx = np.arange(POINTS, dtype=np.int64)
    a = idx[((idx >> i) & 1) == 0]
    b = a + (1 << i)
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    events = 0

    # spectrum or twiddle
    if i == 0:
        gr = 16 * np.asarray(spectrum[0], dtype=np.int64)[a]
        gi = 16 * np.asarray(spectrum[1], dtype=np.int64)[a]
        pr, pi = mul_conj(re[a], im[a], gr, gi)
        ar, ai, events = sat16(rnd(pr), rnd(pi))
        tr, ti = re[b], im[b]
    else:
        wc, ws = twiddle_table()
        e = (a % (1 << i)) << (STAGES - 1 - i)
        ar, ai = re[a], im[a]
        pr, pi = mul(re[b], im[b], wc[e], ws[e])
        tr, ti = rnd(pr), rnd(pi)

    # butterfly
    xr, xi = ar + tr, ai + ti
    yr, yi = ar - tr, ai - ti
    if shift:
        xr, xi, yr, yi = xr >> 1, xi >> 1, yr >> 1, yi >> 1

    re[a], im[a], events_x = sat16(xr, xi)
    re[b], im[b], events_y = sat16(yr, yi)
    return re, im, events + events_x + events_y


def forward(re, im, spectrum, scale):
    events = 0
    for f in range(STAGES):
        re, im, count = forward_stage(re, im, f, scale_bit(scale, f), spectrum)
        events += count
    return re, im, events


def inverse(re, im, spectrum, scale):
    events = 0
    for i in range(STAGES):
        re, im, count = inverse_stage(re, im, i, scale_bit(scale, STAGES + i), spectrum)
        events += count
    return re, im, events


def transform(re, im, spectrum, scale):
    re, im, forward_events = forward(re, im, spectrum, scale)
    re, im, inverse_events = inverse(re, im, spectrum, scale)
    return re, im, min(forward_events + inverse_events, SAT_LIMIT)


# Peaks

def magnitude(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return re * re + im * im


def better(x, y):
    return x[1] > y[1] or (x[1] == y[1] and x[0] < y[0])


def insert_candidate(kept, candidate):
    kept = list(kept)
    for k, entry in enumerate(kept):
        if entry is None or better(candidate, entry):
            kept.insert(k, candidate)
            break
    return kept[:PEAKS]


def lane_candidates(mags, groups=None):
    """Top four (entry, M) of each lane; lane m sees column m of the last inverse stage."""
    if groups is None:
        groups = inverse_groups(STAGES - 1)
    lanes = []
    for column in range(groups.shape[1]):
        kept = [None] * PEAKS
        for a in groups[:, column]:
            kept = insert_candidate(kept, (int(a), int(mags[a])))
        lanes.append(kept)
    return lanes


def merge_lanes(lanes):
    kept = [None] * PEAKS
    for lane in lanes:
        for candidate in lane:
            if candidate is not None:
                kept = insert_candidate(kept, candidate)
    return kept


def find_peaks(re, im, groups=None):
    return merge_lanes(lane_candidates(magnitude(re, im), groups))


def sorted_peaks(mags, count=PEAKS):
    order = np.lexsort((np.arange(len(mags)), -np.asarray(mags, dtype=np.int64)))
    return [(int(a), int(mags[a])) for a in order[:count]]


# Code spectrum

def code_spectrum(code, limit=127):
    """8-bit spectrum of a local code replica, in entry (bit-reversed) order."""
    bins = np.fft.fft(np.asarray(code, dtype=np.float64))
    gain = limit / max(np.abs(bins.real).max(), np.abs(bins.imag).max())
    entries = bins[bitrev11(np.arange(POINTS))] * gain
    return round_away(entries.real), round_away(entries.imag)


def pack_spectrum(spectrum):
    g_re = np.asarray(spectrum[0], dtype=np.int64)
    g_im = np.asarray(spectrum[1], dtype=np.int64)
    if g_re.min() < -128 or g_re.max() > 127 or g_im.min() < -128 or g_im.max() > 127:
        raise ValueError("spectrum entries must be 8-bit signed")
    return ((g_im & 0xFF) << 8) | (g_re & 0xFF)


def unpack_spectrum(values):
    values = np.asarray(values, dtype=np.int64)
    g_re = values & 0xFF
    g_im = (values >> 8) & 0xFF
    return g_re - ((g_re & 0x80) << 1), g_im - ((g_im & 0x80) << 1)


def code_store_words(spectrum):
    packed = pack_spectrum(spectrum).reshape(-1, 4).astype(np.uint64)
    shifts = (16 * np.arange(4)).astype(np.uint64)
    return np.bitwise_or.reduce(packed << shifts, axis=1)


# Synthetic capture

def code_replica(chips):
    n = np.arange(POINTS)
    return np.asarray(chips, dtype=np.int64)[(n * len(chips)) // POINTS]


def frequency_word(doppler_hz, rate_hz=2.048e6):
    return int(round(doppler_hz / rate_hz * 2**32)) % 2**32


def quantise(values, threshold=1.0):
    level = np.where(np.abs(values) >= threshold, 3, 1)
    return np.where(values < 0, -level, level)


def synthetic_samples(rng, signals, rate_hz=2.048e6):
    """2-bit I and Q of the signals (replica, code_phase, doppler_hz, cn0_dbhz, carrier_phase) in unit noise."""
    n = np.arange(SAMPLES)
    values = rng.normal(size=SAMPLES) + 1j * rng.normal(size=SAMPLES)
    for replica, code_phase, doppler_hz, cn0_dbhz, carrier_phase in signals:
        amplitude = np.sqrt(2 * 10 ** ((cn0_dbhz - 10 * np.log10(rate_hz)) / 10))
        carrier = np.exp(1j * (2 * np.pi * doppler_hz * n / rate_hz + carrier_phase))
        values = values + amplitude * replica[(n - code_phase) % POINTS] * carrier
    return quantise(values.real), quantise(values.imag)


# Whole hypothesis

def run_hypothesis(words, freq, spectrum, scale):
    i_values, q_values = unpack_capture(words)
    folded = fold(i_values, q_values, freq)
    re, im, sat_count = transform(folded[0], folded[1], spectrum, scale)
    return Result(sat_count, find_peaks(re, im), folded, (re, im))


def choose_scale(folded, spectrum, headroom=1 << 14):
    """Shift a stage only when its unshifted outputs would saturate or pass the headroom."""
    scale = 0
    re, im = folded
    for f in range(STAGES):
        trial_re, trial_im, events = forward_stage(re, im, f, 0, spectrum)
        if events or max(np.abs(trial_re).max(), np.abs(trial_im).max()) >= headroom:
            scale |= 1 << f
        re, im, _ = forward_stage(re, im, f, scale_bit(scale, f), spectrum)
    for i in range(STAGES):
        trial_re, trial_im, events = inverse_stage(re, im, i, 0, spectrum)
        if events or max(np.abs(trial_re).max(), np.abs(trial_im).max()) >= headroom:
            scale |= 1 << (STAGES + i)
        re, im, _ = inverse_stage(re, im, i, scale_bit(scale, STAGES + i), spectrum)
    return scale


def cycle_budget(drain=12, merge=30):
    fold_cycles = SAMPLES // 4 + 8
    stage_cycles = POINTS // 4 + drain
    return {
        "fold": fold_cycles,
        "forward": STAGES * stage_cycles,
        "inverse": STAGES * stage_cycles,
        "merge": merge,
        "total": fold_cycles + 2 * STAGES * stage_cycles + merge,
    }


# Hex files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def command_run(args):
    words = np.array(read_hex(args.capture), dtype=np.uint64)
    spectrum = unpack_spectrum(read_hex(args.spectrum))
    result = run_hypothesis(words, int(args.freq, 0), spectrum, int(args.scale, 0))
    print(f"saturation count {result.sat_count}")
    for k, (phase, mag) in enumerate(result.peaks):
        print(f"peak {k}  phase {phase:4d} (0x{phase:03x})  magnitude {mag} (0x{mag:08x})")


def command_tables(args):
    cos_t, sin_t = sincos_table()
    if args.table == "sincos":
        for j in range(64):
            print(f"{j:2d} {cos_t[j]:3d} {sin_t[j]:3d}")
    else:
        wc, ws = twiddle_table()
        for e in range(POINTS // 2):
            print(f"{e:4d} {wc[e]:6d} {ws[e]:6d}  {wc[e] & 0xFFF:03x} {ws[e] & 0xFFF:03x}")


def command_cycles(args):
    for name, cycles in cycle_budget(args.drain).items():
        print(f"{name:8s} {cycles:6d}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="asolo-sgr search model")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="run one hypothesis on hex files")
    run.add_argument("capture", help="capture words, 64-bit hex per line")
    run.add_argument("spectrum", help="spectrum entries, 16-bit hex per line")
    run.add_argument("--freq", required=True, help="frequency word F")
    run.add_argument("--scale", default=hex(SCALE_ALL), help="SCALE register value")
    run.set_defaults(handler=command_run)

    tables = commands.add_parser("tables", help="print the sin/cos or twiddle table")
    tables.add_argument("table", choices=("sincos", "twiddle"))
    tables.set_defaults(handler=command_tables)

    cycles = commands.add_parser("cycles", help="print the cycle budget of one hypothesis")
    cycles.add_argument("--drain", type=int, default=12)
    cycles.set_defaults(handler=command_cycles)

    args = parser.parse_args(argv)
    args.handler(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
