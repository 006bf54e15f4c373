#!/usr/bin/env python3
# asolo-sgr test vectors
#
# Every file is plain hex for $readmemh, one value per line after a comment line:
#   capture.hex, capture_sat.hex        2,048 x 16 digits, store word w, sample 16w+k in [4k+3:4k]
#   spectrum_a.hex .. spectrum_d.hex    2,048 x 4 digits, entry b as {Q[7:0], I[7:0]}
#   hypotheses.hex, hypotheses_sat.hex  64 digits per row, each row after its own comment line:
#     [255:248] spectrum (0 = a .. 3 = d)  [247:224] SCALE  [223:192] F  [191:176] saturation count
#     [175:0] peaks, peak k at [44k+43:44k] = {1'b0, phase[10:0], M[31:0]}, peak 0 lowest

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import sgr_model as model

SEED = 20480
BIN_HZ = 62.5
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SPECTRA = "abcd"

# name: code phase (samples), Doppler (Hz), C/N0 (dB-Hz); d is absent from the capture
SATELLITES = {
    "a": (777, -2750.0, 45.0),
    "b": (1500, 1375.0, 42.0),
    "c": (123, 3625.0, 43.0),
}


def write_hex(name, digits, values, comments=None):
    path = os.path.join(OUTPUT, name)
    with open(path, "w") as handle:
        handle.write(f"// {name} from model/gen_vectors.py, seed {SEED}\n")
        for k, value in enumerate(values):
            if comments:
                handle.write(f"// {comments[k]}\n")
            handle.write(f"{int(value):0{digits}x}\n")
    print(f"wrote {os.path.relpath(path)} ({os.path.getsize(path):,} bytes)")


def pack_row(spectrum_index, scale, freq, result):
    row = (spectrum_index << 248) | (scale << 224) | (freq << 192) | (result.sat_count << 176)
    for k, (phase, mag) in enumerate(result.peaks):
        row |= ((phase << 32) | mag) << (44 * k)
    return row


def unpack_row(row):
    peaks = [(((row >> (44 * k)) >> 32) & 0x7FF, (row >> (44 * k)) & 0xFFFFFFFF) for k in range(4)]
    return (row >> 248) & 0xFF, (row >> 224) & 0xFFFFFF, (row >> 192) & 0xFFFFFFFF, (row >> 176) & 0xFFFF, peaks


def describe(result):
    mags = model.magnitude(*result.output)
    top = model.sorted_peaks(mags, 5)
    values = [m for _, m in top]
    tie = " tie in top five" if len(set(values)) < 5 else ""
    distance = np.abs((np.arange(model.POINTS) - top[0][0] + 1024) % 2048 - 1024)
    floor = int(mags[distance > 2].max())
    ratio = top[0][1] / top[1][1] if top[1][1] else float("inf")
    ratio_floor = top[0][1] / floor if floor else float("inf")
    return f"peak {top[0][0]} M {top[0][1]}, peak/next {ratio:.2f}, peak/floor {ratio_floor:.1f}{tie}"


def run_rows(words, spectra, rows):
    packed = []
    comments = []
    for label, spectrum_index, freq, scale in rows:
        result = model.run_hypothesis(words, freq, spectra[spectrum_index], scale)
        note = f"{label}, spectrum {SPECTRA[spectrum_index]}, F 0x{freq:08x}, SCALE 0x{scale:06x}: " \
               f"saturation {result.sat_count}, {describe(result)}"
        print(f"  row {len(packed)}: {note}")
        packed.append(pack_row(spectrum_index, scale, freq, result))
        comments.append(f"row {len(packed) - 1}: {note}")
    return packed, comments


def shared_scale(words, spectra, rows):
    scale = 0
    for _, spectrum_index, freq, _ in rows:
        i_values, q_values = model.unpack_capture(words)
        scale |= model.choose_scale(model.fold(i_values, q_values, freq), spectra[spectrum_index])
    return scale


def drop_shifts(scale, count):
    for _ in range(count):
        scale &= scale - 1
    return scale


def read_back(capture_name, hypotheses_name):
    words = np.array(model.read_hex(os.path.join(OUTPUT, capture_name)), dtype=np.uint64)
    spectra = [model.unpack_spectrum(model.read_hex(os.path.join(OUTPUT, f"spectrum_{s}.hex"))) for s in SPECTRA]
    rows = model.read_hex(os.path.join(OUTPUT, hypotheses_name))
    for k, row in enumerate(rows):
        spectrum_index, scale, freq, sat_count, peaks = unpack_row(row)
        result = model.run_hypothesis(words, freq, spectra[spectrum_index], scale)
        if result.sat_count != sat_count or [tuple(p) for p in result.peaks] != peaks:
            raise SystemExit(f"{hypotheses_name} row {k} does not match its files")
    print(f"read back {capture_name} and {hypotheses_name}: {len(rows)} rows match")


def main():
    os.makedirs(OUTPUT, exist_ok=True)
    rng = np.random.default_rng(SEED)

    # draw codes and spectra
    replicas = {name: model.code_replica(rng.choice((-1, 1), 1023)) for name in SPECTRA}
    spectra = [model.code_spectrum(replicas[name]) for name in SPECTRA]
    for name, spectrum in zip(SPECTRA, spectra):
        write_hex(f"spectrum_{name}.hex", 4, model.pack_spectrum(spectrum))

    # synthesise the capture
    signals = [(replicas[name], phase, doppler, cn0, rng.uniform(0, 2 * np.pi))
               for name, (phase, doppler, cn0) in SATELLITES.items()]
    i_values, q_values = model.synthetic_samples(rng, signals)
    words = model.pack_capture(i_values, q_values)
    write_hex("capture.hex", 16, words)

    # pick schedules and run the main rows
    freq = {name: model.frequency_word(doppler) for name, (_, doppler, _) in SATELLITES.items()}
    wrong_b = model.frequency_word(SATELLITES["b"][1] + 1000.0)
    one_bin = model.frequency_word(SATELLITES["a"][1] + BIN_HZ)
    c_one_bin = model.frequency_word(SATELLITES["c"][1] + BIN_HZ)
    half_bin = model.frequency_word(SATELLITES["a"][1] + BIN_HZ / 2)
    rows = [("a true Doppler", 0, freq["a"], 0),
            ("b true Doppler", 1, freq["b"], 0),
            ("c true Doppler", 2, freq["c"], 0),
            ("b Doppler + 1000 Hz", 1, wrong_b, 0),
            ("a Doppler + one bin", 0, one_bin, 0)]
    scale = shared_scale(words, spectra, rows)
    i_c, q_c = model.unpack_capture(words)
    scale_c = model.choose_scale(model.fold(i_c, q_c, freq["c"]), spectra[2], headroom=1 << 15)
    rows = [(label, index, f, scale) for label, index, f, _ in rows]
    rows += [("a true Doppler, no shifts", 0, freq["a"], 0),
             ("a true Doppler, reset schedule", 0, freq["a"], model.SCALE_ALL),
             ("c true Doppler, own schedule", 2, freq["c"], scale_c),
             ("a Doppler + half bin", 0, half_bin, scale),
             ("d absent, a Doppler", 3, freq["a"], scale),
             ("b true Doppler, first shift dropped", 1, freq["b"], drop_shifts(scale, 1)),
             ("d absent, c Doppler + one bin, first three shifts dropped", 3, c_one_bin, drop_shifts(scale, 3)),
             ("d absent, +2,226.5625 Hz", 3, model.frequency_word(2226.5625), scale),
             ("d absent, -1,656.25 Hz", 3, model.frequency_word(-1656.25), scale)]
    print("hypotheses on capture.hex")
    packed, comments = run_rows(words, spectra, rows)
    for k in (0, 1, 2, 3, 4, 7, 8, 9, 10, 11, 12, 13):
        if (packed[k] >> 176) & 0xFFFF:
            raise SystemExit(f"row {k} saturates")
    if not (packed[5] >> 176) & 0xFFFF:
        raise SystemExit("row 5 does not saturate")

    # check that rows 10 and 11 rank close peaks of one lane, all at or above 2^23
    lane = set(int(a) for a in model.inverse_groups(model.STAGES - 1)[:, 3])
    for k, count in ((10, 2), (11, 4)):
        _, _, _, _, peaks = unpack_row(packed[k])
        large = sorted(mag for phase, mag in peaks if phase in lane and mag >= 1 << 23)
        if len(large) < count or large[-1] - large[0] >= 1 << 23:
            raise SystemExit(f"row {k} has no {count} close peaks of lane 3 at or above 2^23")

    # check that row 12's four peaks all come from lane 1, and that row 13's largest entry lies in the last group
    lane_one = set(int(a) for a in model.inverse_groups(model.STAGES - 1)[:, 1])
    _, _, _, _, peaks = unpack_row(packed[12])
    if any(phase not in lane_one for phase, _ in peaks):
        raise SystemExit("row 12 has a peak outside lane 1")
    last_group = model.inverse_groups(model.STAGES - 1)[-1]
    _, _, _, _, peaks = unpack_row(packed[13])
    if peaks[0][0] != int(last_group[2]):
        raise SystemExit(f"row 13's largest entry is not {int(last_group[2])}")
    write_hex("hypotheses.hex", 64, packed, comments)

    # build the saturation case from a constant +3+3j capture
    constant = np.full(model.SAMPLES, 3)
    words_sat = model.pack_capture(constant, constant)
    write_hex("capture_sat.hex", 16, words_sat)
    rows_sat = [("constant, F 0, no shifts", 0, 0, 0),
                ("constant, F 2^21, no shifts", 0, 1 << 21, 0),
                ("constant, F 2^21, reset schedule", 0, 1 << 21, model.SCALE_ALL),
                ("constant, F 2^22, no shifts", 0, 1 << 22, 0)]
    print("hypotheses on capture_sat.hex")
    packed_sat, comments_sat = run_rows(words_sat, spectra, rows_sat)
    write_hex("hypotheses_sat.hex", 64, packed_sat, comments_sat)

    read_back("capture.hex", "hypotheses.hex")
    read_back("capture_sat.hex", "hypotheses_sat.hex")
    return 0


if __name__ == "__main__":
    sys.exit(main())
