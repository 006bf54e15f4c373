#!/usr/bin/env python3
# asolo-sgr model checks

import math
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import sgr_model as model

SEED = 20481023
CODE_PHASE = 777
DOPPLER_HZ = -2750.0
CN0_DBHZ = 42.0


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


# Independent scalar reference

def round_half_away(x):
    return int(math.copysign(math.floor(abs(x) + 0.5), x))


def clamp(x, low, high):
    return max(low, min(high, x))


def reference_twiddles():
    table = []
    for e in range(1024):
        angle = 2 * math.pi * e / 2048
        table.append((clamp(round_half_away(2048 * math.cos(angle)), -2047, 2047),
                      clamp(round_half_away(2048 * math.sin(angle)), -2047, 2047)))
    return table


def reference_transform(re, im, spectrum, scale):
    x = [(int(r), int(i)) for r, i in zip(re, im)]
    g = [(16 * int(r), 16 * int(i)) for r, i in zip(spectrum[0], spectrum[1])]
    twiddles = reference_twiddles()
    events = 0

    def sat(value):
        nonlocal events
        low, high = -32768, 32767
        if not (low <= value[0] <= high and low <= value[1] <= high):
            events += 1
        return clamp(value[0], low, high), clamp(value[1], low, high)

    def rnd(value):
        return (value + 1024) >> 11

    # forward, decimation in frequency
    for f in range(11):
        s = 10 - f
        for a in range(2048):
            if (a >> s) & 1:
                continue
            b = a + (1 << s)
            (ar, ai), (br, bi) = x[a], x[b]
            sr, si, dr, di = ar + br, ai + bi, ar - br, ai - bi
            if (scale >> f) & 1:
                sr, si, dr, di = sr >> 1, si >> 1, dr >> 1, di >> 1
            x[a] = sat((sr, si))
            yr, yi = twiddles[(a % (1 << s)) << (10 - s)] if f < 10 else g[b]
            x[b] = sat((rnd(dr * yr + di * yi), rnd(di * yr - dr * yi)))

    # inverse, decimation in time
    for i in range(11):
        for a in range(2048):
            if (a >> i) & 1:
                continue
            b = a + (1 << i)
            (ar, ai), (br, bi) = x[a], x[b]
            if i == 0:
                gr, gi = g[a]
                ar, ai = sat((rnd(ar * gr + ai * gi), rnd(ai * gr - ar * gi)))
                tr, ti = br, bi
            else:
                wr, wi = twiddles[(a % (1 << i)) << (10 - i)]
                tr, ti = rnd(br * wr - bi * wi), rnd(br * wi + bi * wr)
            xr, xi, yr, yi = ar + tr, ai + ti, ar - tr, ai - ti
            if (scale >> (11 + i)) & 1:
                xr, xi, yr, yi = xr >> 1, xi >> 1, yr >> 1, yi >> 1
            x[a] = sat((xr, xi))
            x[b] = sat((yr, yi))

    return [v[0] for v in x], [v[1] for v in x], min(events, 65535)


def reference_fold(i_values, q_values, freq):
    cos_t = [round_half_away(7 * math.cos(2 * math.pi * j / 64)) for j in range(64)]
    sin_t = [round_half_away(7 * math.sin(2 * math.pi * j / 64)) for j in range(64)]
    acc_i = [0] * 2048
    acc_q = [0] * 2048
    for n in range(len(i_values)):
        j = ((n * freq) % (1 << 32)) >> 26
        i, q = int(i_values[n]), int(q_values[n])
        acc_i[n % 2048] += i * cos_t[j] + q * sin_t[j]
        acc_q[n % 2048] += q * cos_t[j] - i * sin_t[j]
    return acc_i, acc_q


# Shared realistic case

def realistic_case():
    rng = np.random.default_rng(SEED)
    replica = model.code_replica(rng.choice((-1, 1), 1023))
    other = model.code_replica(rng.choice((-1, 1), 1023))
    i_values, q_values = model.synthetic_samples(rng, [(replica, CODE_PHASE, DOPPLER_HZ, CN0_DBHZ, 0.4)])
    return i_values, q_values, replica, other


def natural_spectrum(spectrum):
    entries = spectrum[0] + 1j * spectrum[1]
    return entries[model.bitrev11(np.arange(model.POINTS))]


# Checks

def check_sample_packing():
    codes = [int(model.sample_code(v)) for v in (1, 3, -1, -3)]
    expect(codes == [0b00, 0b01, 0b10, 0b11], f"sample codes {codes}")
    expect(list(model.sample_value([0, 1, 2, 3])) == [1, 3, -1, -3], "sample values")

    i_values = np.ones(model.SAMPLES, dtype=np.int64)
    q_values = np.ones(model.SAMPLES, dtype=np.int64)
    i_values[0] = 3
    q_values[15] = -3
    q_values[16] = -1
    words = model.pack_capture(i_values, q_values)
    expect(int(words[0]) == 0x3000000000000004, f"word 0 is {int(words[0]):016x}")
    expect(int(words[1]) == 0x0000000000000002, f"word 1 is {int(words[1]):016x}")

    rng = np.random.default_rng(1)
    i_values = rng.choice((-3, -1, 1, 3), model.SAMPLES)
    q_values = rng.choice((-3, -1, 1, 3), model.SAMPLES)
    back_i, back_q = model.unpack_capture(model.pack_capture(i_values, q_values))
    expect(np.array_equal(back_i, i_values) and np.array_equal(back_q, q_values), "round trip")
    macro, row = model.store_location([0, 511, 512, 2047])
    expect(list(macro) == [0, 0, 1, 3] and list(row) == [0, 511, 0, 511], "store location")
    return "hand-packed words 0 and 1, 32,768-sample round trip"


def check_sincos_table():
    cos_t, sin_t = model.sincos_table()
    angle = 2 * np.pi * np.arange(64) / 64
    for name, table, exact in (("cos", cos_t, 7 * np.cos(angle)), ("sin", sin_t, 7 * np.sin(angle))):
        expect(np.all(np.abs(table) <= 7), f"{name} table outside -7..7")
        expect(np.all(np.abs(np.abs(exact - np.floor(exact)) - 0.5) > 1e-6), f"{name} table has a tie")
        expect(np.all(np.abs(table - exact) <= 0.5), f"{name} table is not rounded")
    expect(cos_t[0] == 7 and sin_t[16] == 7 and cos_t[32] == -7, "table corners")

    worst = 0
    for j in range(64):
        for i in (-3, -1, 1, 3):
            for q in (-3, -1, 1, 3):
                r_i, r_q = model.rotate(np.array([i]), np.array([q]), np.array([j]))
                worst = max(worst, abs(int(r_i[0])), abs(int(r_q[0])))
    expect(worst <= 42, f"rotated component reaches {worst}")
    return f"64 entries, largest rotated component {worst} (bound 42)"


def check_twiddle_table():
    wc, ws = model.twiddle_table()
    reference = reference_twiddles()
    expect(all((int(wc[e]), int(ws[e])) == reference[e] for e in range(1024)), "table differs from scalar reference")
    expect(np.abs(wc).max() <= 2047 and np.abs(ws).max() <= 2047, "twiddle outside 12 bits")
    expect(wc[0] == 2047 and ws[0] == 0 and wc[512] == 0 and ws[512] == 2047, "clamped corners")
    return "1,024 entries, 12-bit, clamped at e = 0 and 512"


def check_fold_scalar():
    rng = np.random.default_rng(2)
    i_values = rng.choice((-3, -1, 1, 3), model.SAMPLES)
    q_values = rng.choice((-3, -1, 1, 3), model.SAMPLES)
    freq = 0x9E3779B9
    folded = model.fold(i_values, q_values, freq)
    acc_i, acc_q = reference_fold(i_values, q_values, freq)
    expect(list(folded[0]) == acc_i and list(folded[1]) == acc_q, "fold differs from scalar reference")

    j = model.nco_index(0x80000001, 3)
    expect(list(j) == [0, 32, 0], f"NCO indices {list(j)}")
    return "32,768 random samples, F = 0x9e3779b9"


def check_fold_worst_case():
    # F = 2^21 gives every period of entry a the same table index, (a >> 5) mod 64.
    freq = 1 << 21
    index = model.nco_index(freq)
    levels = np.array((-3, -1, 1, 3))
    best = 0
    i_values = np.zeros(model.SAMPLES, dtype=np.int64)
    q_values = np.zeros(model.SAMPLES, dtype=np.int64)
    for j in range(64):
        choices = [(abs(int(model.rotate(np.array([i]), np.array([q]), np.array([j]))[0][0])), i, q)
                   for i in levels for q in levels]
        value, i_best, q_best = max(choices)
        best = max(best, value)
        i_values[index == j] = i_best
        q_values[index == j] = q_best
    folded = model.fold(i_values, q_values, freq)
    reached = int(np.abs(folded[0]).max())
    expect(reached == 16 * best, f"fold reached {reached}, expected {16 * best}")
    expect(reached <= 672, f"fold sum {reached} above 672")
    return f"largest fold sum {reached}, bound 672, 16-bit limit 32,767"


def check_bank_fold():
    vector = model.BANK_VECTOR
    groups = model.fold_groups()
    banks = model.bank(groups, vector)
    expect(np.all(np.sort(banks, axis=1) == np.arange(4)), "aligned fold group shares a bank")
    expect(np.array_equal(np.sort(groups.reshape(-1)), np.arange(model.POINTS)), "fold entries not once each")
    expect(np.all(model.bank_row(groups) == model.bank_row(groups[:, :1])), "fold group spans rows")
    expect(np.all(banks == banks[:, :1] ^ np.arange(4)), "fold lane is not bank XOR m")
    image = model.bank_image(np.arange(model.POINTS), np.zeros(model.POINTS, dtype=np.int64), vector)
    expect(np.array_equal(np.sort(image.reshape(-1)), np.arange(model.POINTS)), "bank image slots not once each")
    unaligned = [int(b) for b in model.bank(np.arange(3, 7), vector)]
    expect(unaligned == [3, 3, 2, 1], f"entries 3..6 in banks {unaligned}")
    return "512 aligned groups, four banks each (entries 3..6 would use banks 3, 3, 2, 1)"


def check_bank_transform(groups_of, name):
    vector = model.BANK_VECTOR
    for stage in range(model.STAGES):
        groups = groups_of(stage)
        bit = model.STAGES - 1 - stage if name == "forward" else stage
        expect(groups.shape == (512, 4), f"{name} stage {stage} has {groups.shape[0]} cycles")
        expect(np.array_equal(np.sort(groups.reshape(-1)), np.arange(model.POINTS)),
               f"{name} stage {stage} does not touch every entry once")
        expect(np.all(groups[:, 1] - groups[:, 0] == 1 << bit) and np.all(groups[:, 3] - groups[:, 2] == 1 << bit),
               f"{name} stage {stage} pairs are not butterflies")
        banks = np.sort(model.bank(groups, vector), axis=1)
        bad = np.nonzero(np.any(banks != np.arange(4), axis=1))[0]
        expect(len(bad) == 0, f"{name} stage {stage} cycle {bad[0] if len(bad) else 0} repeats a bank")
    return "11 stages x 512 cycles, four banks per cycle"


def check_bank_forward():
    return check_bank_transform(model.forward_groups, "forward")


def check_bank_inverse():
    return check_bank_transform(model.inverse_groups, "inverse")


def check_spectrum_words():
    for groups, columns, offsets, name in ((model.forward_groups(10), (1, 3), (1, 3), "forward stage 10"),
                                           (model.inverse_groups(0), (0, 2), (0, 2), "inverse stage 0")):
        used = groups[:, columns]
        words = used >> 2
        expect(np.all(words[:, 0] == words[:, 1]), f"{name} reads two code-store words in a cycle")
        expect(np.array_equal(np.sort(words[:, 0]), np.arange(512)), f"{name} reads a word twice")
        expect(np.all(used & 3 == np.array(offsets)), f"{name} uses entries {sorted(set((used & 3).reshape(-1)))}")

    # pack entries 4k..4k+3 into code-store word k
    rng = np.random.default_rng(3)
    spectrum = (rng.integers(-128, 128, model.POINTS), rng.integers(-128, 128, model.POINTS))
    words = model.code_store_words(spectrum)
    entries = model.pack_spectrum(spectrum)
    for k in (0, 1, 300, 511):
        fields = [(int(words[k]) >> (16 * m)) & 0xFFFF for m in range(4)]
        expect(fields == [int(v) for v in entries[4 * k:4 * k + 4]], f"code-store word {k} is {int(words[k]):016x}")
    back = model.unpack_spectrum(entries)
    expect(np.array_equal(back[0], spectrum[0]) and np.array_equal(back[1], spectrum[1]), "spectrum round trip")

    # zero spectrum clears exactly the entries that stage multiplies
    re = rng.integers(1, 1000, model.POINTS)
    im = rng.integers(1, 1000, model.POINTS)
    zero = (np.zeros(model.POINTS, dtype=np.int64), np.zeros(model.POINTS, dtype=np.int64))
    out_re, out_im, _ = model.forward_stage(re, im, 10, 0, zero)
    expect(np.all(out_re[1::2] == 0) and np.all(out_re[0::2] == re[0::2] + re[1::2]), "forward stage 10 multiplies")
    out_re, out_im, _ = model.inverse_stage(re, im, 0, 0, zero)
    expect(np.all(out_re[0::2] == re[1::2]) and np.all(out_re[1::2] == -re[1::2]), "inverse stage 0 multiplies")
    return "word k once per stage, odd entries in forward stage 10, even in inverse stage 0"


def check_transform_float():
    i_values, q_values, replica, _ = realistic_case()
    spectrum = model.code_spectrum(replica)
    freq = model.frequency_word(DOPPLER_HZ)
    folded = model.fold(i_values, q_values, freq)
    scale = model.choose_scale(folded, spectrum)
    re, im, sat_count = model.transform(folded[0], folded[1], spectrum, scale)
    expect(sat_count == 0, f"{sat_count} saturations")

    # model the fixed-point gains: 16 G / 2048 per multiply, no 1/N, one halving per set scale bit
    period = folded[0] + 1j * folded[1]
    code_bins = natural_spectrum(spectrum)
    reference = model.POINTS * np.fft.ifft(np.fft.fft(period) * np.conj(code_bins)) / 128
    reference /= 2 ** bin(scale).count("1")
    output = re + 1j * im
    error = np.linalg.norm(output - reference) / np.linalg.norm(reference)
    expect(error < 1e-2, f"relative error {error:.2e}")
    expect(int(np.argmax(np.abs(reference))) == CODE_PHASE, "floating-point peak misplaced")
    expect(int(np.argmax(np.abs(output))) == CODE_PHASE, "fixed-point peak misplaced")

    exact = np.fft.ifft(np.fft.fft(period) * np.conj(np.fft.fft(replica)))
    gain = np.vdot(exact, output) / np.vdot(exact, exact)
    code_error = np.linalg.norm(output - gain * exact) / np.linalg.norm(gain * exact)
    return (f"SCALE 0x{scale:06x}, relative error {error:.2e} against the 8-bit spectrum, "
            f"{code_error:.2e} against the exact code (gain fitted)")


def check_transform_scalar():
    rng = np.random.default_rng(4)
    spectrum = (rng.integers(-128, 128, model.POINTS), rng.integers(-128, 128, model.POINTS))
    cases = (("quiet", rng.integers(-400, 401, model.POINTS), rng.integers(-400, 401, model.POINTS), 0x3E807F),
             ("loud", rng.integers(-600, 601, model.POINTS), rng.integers(-600, 601, model.POINTS), 0x000000),
             ("mixed", rng.integers(-32768, 32768, model.POINTS), rng.integers(-32768, 32768, model.POINTS), 0x2AAAAA))
    detail = []
    for name, re, im, scale in cases:
        out_re, out_im, sat_count = model.transform(re, im, spectrum, scale)
        ref_re, ref_im, ref_count = reference_transform(re, im, spectrum, scale)
        expect(list(out_re) == ref_re and list(out_im) == ref_im, f"{name} case differs from scalar reference")
        expect(sat_count == ref_count, f"{name} case counts {sat_count}, reference {ref_count}")
        detail.append(f"{name} {sat_count}")
    expect(int(detail[1].split()[1]) > 0, "loud case does not saturate")
    return "bit-exact on three cases, saturation counts " + ", ".join(detail)


def check_saturation():
    # all samples +3+3j at F = 0 fold to 336+336j; stages 6 to 10 then saturate 16+8+4+2+1 entries
    i_values = np.full(model.SAMPLES, 3)
    q_values = np.full(model.SAMPLES, 3)
    words = model.pack_capture(i_values, q_values)
    spectrum = (np.full(model.POINTS, 127), np.zeros(model.POINTS, dtype=np.int64))
    folded = model.fold(i_values, q_values, 0)
    expect(np.all(folded[0] == 336) and np.all(folded[1] == 336), "constant fold")

    re, im, events = model.forward(folded[0], folded[1], spectrum, 0)
    expect(events == 31, f"forward transform counts {events}, expected 31")
    expect(re[0] == 32767 and im[0] == 32767 and np.count_nonzero(re) == 1, "saturated value")

    result = model.run_hypothesis(words, 0, spectrum, 0)
    expect(result.sat_count == 31, f"hypothesis counts {result.sat_count}, expected 31")
    expect(model.run_hypothesis(words, 0, spectrum, model.SCALE_ALL).sat_count == 0, "shifted schedule saturates")
    result = model.run_hypothesis(words, 0, spectrum, 0x3FFFC0)
    expect(result.sat_count == 0, "shifts in forward stages 6 to 10 saturate")
    return "constant input, SCALE 0 counts 31; 0x3fffc0 and 0x3fffff count 0"


def check_peaks():
    # ties across lanes and inside one lane, lower entry first
    mags = np.zeros(model.POINTS, dtype=np.int64)
    for a, m in ((1500, 900), (5, 900), (1025, 900), (3, 900), (7, 899), (2047, 901), (1, 899)):
        mags[a] = m
    expected = [(2047, 901), (3, 900), (5, 900), (1025, 900)]
    got = model.merge_lanes(model.lane_candidates(mags))
    expect(got == expected, f"hand case gives {got}")

    # random values with many ties, lanes by write column and by bank
    rng = np.random.default_rng(5)
    last = model.inverse_groups(10)
    by_bank = np.array([sorted(row, key=lambda a: int(model.bank(a))) for row in last])
    for trial in range(100):
        mags = rng.integers(0, 6, model.POINTS)
        expected = model.sorted_peaks(mags)
        expect(expected == sorted(expected, key=lambda p: (-p[1], p[0])), "reference order")
        for groups in (last, by_bank):
            got = model.merge_lanes(model.lane_candidates(mags, groups))
            expect(got == expected, f"trial {trial} gives {got}, expected {expected}")

    re = np.array([3, 0, -3, 0] + [0] * 2044)
    im = np.array([0, 3, 0, -3] + [0] * 2044)
    expect(model.find_peaks(re, im) == [(0, 9), (1, 9), (2, 9), (3, 9)], "equal magnitudes")
    return "hand case, 100 random cases with ties, two lane assignments"


def check_hypotheses():
    i_values, q_values, replica, other = realistic_case()
    words = model.pack_capture(i_values, q_values)
    spectrum = model.code_spectrum(replica)
    other_spectrum = model.code_spectrum(other)
    right = model.frequency_word(DOPPLER_HZ)
    wrong = model.frequency_word(DOPPLER_HZ + 1000)
    scale = model.choose_scale(model.fold(i_values, q_values, right), spectrum)

    hit = model.run_hypothesis(words, right, spectrum, scale)
    expect(hit.peaks[0][0] == CODE_PHASE, f"right hypothesis peaks at {hit.peaks[0][0]}")
    mags = model.magnitude(*hit.output)
    distance = np.abs((np.arange(model.POINTS) - CODE_PHASE + 1024) % 2048 - 1024)
    floor = int(mags[distance > 2].max())
    ratio = hit.peaks[0][1] / floor
    expect(ratio > 10, f"peak to floor {ratio:.1f}")

    misses = []
    for name, freq, spec in (("wrong Doppler", wrong, spectrum), ("other code", right, other_spectrum)):
        miss = model.run_hypothesis(words, freq, spec, scale)
        expect(miss.peaks[0][1] * 10 < hit.peaks[0][1], f"{name} peak {miss.peaks[0][1]} too strong")
        misses.append(hit.peaks[0][1] / miss.peaks[0][1])
    return (f"phase {CODE_PHASE}, peak to next {hit.peaks[0][1] / hit.peaks[1][1]:.2f}, "
            f"peak to floor {ratio:.1f}, against wrong Doppler {misses[0]:.1f}, other code {misses[1]:.1f}")


CHECKS = (
    ("sample packing", check_sample_packing),
    ("sin/cos table", check_sincos_table),
    ("twiddle table", check_twiddle_table),
    ("fold against scalar", check_fold_scalar),
    ("fold worst case", check_fold_worst_case),
    ("bank map, fold", check_bank_fold),
    ("bank map, forward", check_bank_forward),
    ("bank map, inverse", check_bank_inverse),
    ("spectrum words", check_spectrum_words),
    ("transform against floating point", check_transform_float),
    ("transform against scalar", check_transform_scalar),
    ("saturation count", check_saturation),
    ("peak order", check_peaks),
    ("hypotheses", check_hypotheses),
)


def run(checks=CHECKS):
    passed = failed = 0
    for name, check in checks:
        start = time.time()
        print(f"check {name} ...", flush=True)
        try:
            detail = check()
        except Exception as error:
            failed += 1
            print(f"  FAIL {type(error).__name__}: {error}", flush=True)
        else:
            passed += 1
            print(f"  ok   {detail} ({time.time() - start:.1f} s)", flush=True)
    print(f"{passed} passed, {failed} failed")
    return failed


if __name__ == "__main__":
    sys.exit(1 if run() else 0)
