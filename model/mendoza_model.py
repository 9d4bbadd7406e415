#!/usr/bin/env python3
import argparse
import os
import sys

ANTENNAS = 5
BASELINES = 4

CORRELATOR_SHIFT = 15
DATA_AIDED_SHIFT = 14

ROTATOR_COS = [128, 118, 91, 49, 0, -49, -91, -118, -128, -118, -91, -49, 0, 49, 91, 118]
ROTATOR_SIN = [0, 49, 91, 118, 128, 118, 91, 49, 0, -49, -91, -118, -128, -118, -91, -49]

CORDIC_ANGLES = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5]
CORDIC_WIDTH = 26


def saturate(value, low, high):
    return max(low, min(high, value))


def saturate_signed(value, bits):
    return saturate(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate(a):
    return (a[0], -a[1])


# settings and lags

def order(mode):
    return 4 if mode else 2


def lag_offsets(lags):
    base = (lags - 1) // 2
    return [j - base for j in range(lags)]


def decode_settings(control, delay):
    return {
        "mode": control & 1,
        "k": 7 + ((control >> 4) & 7),
        "window": ((control >> 8) & 0xFF) + 1,
        "delays": [(delay >> (4 * a)) & 7 for a in range(ANTENNAS)],
    }


def encode_settings(settings):
    control = settings["mode"] | ((settings["k"] - 7) << 4) | ((settings["window"] - 1) << 8)
    delay = 0
    for a, d in enumerate(settings["delays"]):
        delay |= d << (4 * a)
    return control, delay


def pack_sample(sample):
    word = 0
    for a, (i, q) in enumerate(sample):
        word |= (((i & 0xFF) << 8) | (q & 0xFF)) << (16 * a)
    return word


def unpack_sample(word):
    sample = []
    for a in range(ANTENNAS):
        field = (word >> (16 * a)) & 0xFFFF
        i = field >> 8
        q = field & 0xFF
        sample.append((i - 256 if i > 127 else i, q - 256 if q > 127 else q))
    return sample


# modulation removal

def round8(v):
    return saturate((v + 64) >> 7, -128, 127)


def round4(v):
    return saturate((v + 1024) >> 11, -8, 7)


def square(z):
    return (z[0] * z[0] - z[1] * z[1], 2 * z[0] * z[1])


def remove_modulation(z, mode):
    if mode:
        u = square(z)
        z = (round8(u[0]), round8(u[1]))
    v = square(z)
    return (round4(v[0]), round4(v[1]))


# averages

def average_update(state, x, shift, k):
    return saturate_signed(state + (((x << shift) - state) >> k), 24)


# data-aided check

def rotator_step(estimate):
    return ((estimate + 2048) >> 12) % 16


def rotate(z, step):
    c = ROTATOR_COS[step]
    s = ROTATOR_SIN[step]
    return (z[0] * c + z[1] * s, z[1] * c - z[0] * s)


def decide(total):
    return (1 if total[0] >= 0 else -1, 1 if total[1] >= 0 else -1)


def data_aided_product(z, decision):
    return (z[0] * decision[0] + z[1] * decision[1], z[1] * decision[0] - z[0] * decision[1])


# snapshot fields

def reduce16(state):
    return (saturate_signed(state[0] >> 7, 16), saturate_signed(state[1] >> 7, 16))


def normalized_product(antenna, reference):
    v = complex_multiply(antenna, conjugate(reference))
    n0 = max(abs(reference[0]), abs(reference[1])).bit_length()
    return (saturate_signed(v[0] >> n0, 16), saturate_signed(v[1] >> n0, 16))


def profile_value(state):
    return (abs(state[0]) + abs(state[1])) >> 8


def readout_value(profile, offsets):
    if len(offsets) == 1:
        return 0
    early = offsets.index(-1) if -1 in offsets else offsets.index(0)
    late = offsets.index(1)
    return profile[early] - profile[late]


# cordic and branch choice

def check_width(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError("value %d exceeds %d bits" % (value, bits))
    return value


def cordic_phase(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        check_width(x, CORDIC_WIDTH)
        check_width(y, CORDIC_WIDTH)
        z %= 1 << 20
    return ((z + 8) >> 4) % (1 << 16)


def circular_distance(a, b):
    return abs(((a - b + (1 << 15)) % (1 << 16)) - (1 << 15))


def choose_branch(prompt_phase, data_aided_phase, m):
    base = prompt_phase // m
    candidates = [base + n * (1 << 16) // m for n in range(m)]
    return min(candidates, key=lambda c: circular_distance(c, data_aided_phase))


def estimate_word(estimates):
    word = 0
    for b, e in enumerate(estimates):
        word |= e << (16 * b)
    return word


# stream

def delayed(history, n, delay):
    return history[n - delay] if n >= delay else (0, 0)


def run_stream(settings, lags, samples):
    mode = settings["mode"]
    k = settings["k"]
    window = settings["window"]
    delays = settings["delays"]
    m = order(mode)
    offsets = lag_offsets(lags)
    o_max = offsets[-1]
    prompt = offsets.index(0)
    segment_length = 1 << k

    inputs = [[s[a] for s in samples] for a in range(ANTENNAS)]
    fine = [[delayed(inputs[a], n, delays[a]) for n in range(len(samples))] for a in range(ANTENNAS)]
    removed = [[remove_modulation(z, mode) for z in fine[a]] for a in range(ANTENNAS)]

    correlator_state = [[[0, 0] for _ in range(lags)] for _ in range(BASELINES)]
    data_aided_state = [[[0, 0], [0, 0]] for _ in range(BASELINES)]
    words = []
    sums = [[0, 0, 0, 0] for _ in range(BASELINES)]
    sets = []

    for n in range(len(samples)):
        segment = n >> k
        in_force = sets[segment - 2]["estimates"] if segment >= 2 else [0] * BASELINES

        # correlator
        reference = delayed(removed[0], n, o_max)
        for b in range(BASELINES):
            for j, offset in enumerate(offsets):
                antenna = delayed(removed[b + 1], n, o_max - offset)
                p = complex_multiply(antenna, conjugate(reference))
                state = correlator_state[b][j]
                state[0] = average_update(state[0], p[0], CORRELATOR_SHIFT, k)
                state[1] = average_update(state[1], p[1], CORRELATOR_SHIFT, k)

        # data-aided decisions per baseline
        aligned = [delayed(fine[a], n, o_max) for a in range(ANTENNAS)]
        rotated = [rotate(aligned[b + 1], rotator_step(in_force[b])) for b in range(BASELINES)]
        for b in range(BASELINES):
            others = [rotated[c] for c in range(BASELINES) if c != b]
            decision = decide((sum(r[0] for r in others), sum(r[1] for r in others)))
            for side, a in enumerate((0, b + 1)):
                p = data_aided_product(aligned[a], decision)
                state = data_aided_state[b][side]
                state[0] = average_update(state[0], p[0], DATA_AIDED_SHIFT, k)
                state[1] = average_update(state[1], p[1], DATA_AIDED_SHIFT, k)

        if (n + 1) % segment_length == 0:
            sets.append(segment_end(correlator_state, data_aided_state, words, sums,
                                    window, m, offsets, prompt))
    return sets


def segment_end(correlator_state, data_aided_state, words, sums, window, m, offsets, prompt):
    # snapshot
    da = [[reduce16(s) for s in pair] for pair in data_aided_state]
    word = []
    profile = []
    readouts = []
    for b in range(BASELINES):
        p = reduce16(correlator_state[b][prompt])
        a = normalized_product(da[b][1], da[b][0])
        word.append((p[0], p[1], a[0], a[1]))
        profile.append([profile_value(s) for s in correlator_state[b]])
        readouts.append(readout_value(profile[b], offsets))

    # window
    g = len(words)
    for b in range(BASELINES):
        for f in range(4):
            sums[b][f] += word[b][f]
            if g >= window:
                sums[b][f] -= words[g - window][b][f]
            check_width(sums[b][f], 24)
    words.append(word)

    # estimator
    estimates = []
    phases = []
    for b in range(BASELINES):
        p = cordic_phase(sums[b][0], sums[b][1])
        q = cordic_phase(sums[b][2], sums[b][3])
        phases.append((p, q))
        estimates.append(choose_branch(p, q, m))

    return {
        "estimates": estimates,
        "estimate_word": estimate_word(estimates),
        "readouts": readouts,
        "profile": profile,
        "window_full": 1 if g + 1 >= window else 0,
        "words": word,
        "sums": [list(s) for s in sums],
        "phases": phases,
        "data_aided": da,
    }


# case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(folder):
    control, delay, count, _ = read_hex(os.path.join(folder, "settings.hex"))
    samples = [unpack_sample(w) for w in read_hex(os.path.join(folder, "samples.hex"))]
    if len(samples) != count:
        raise ValueError("%s: settings give %d samples, file has %d" % (folder, count, len(samples)))
    return decode_settings(control, delay), samples


def main():
    parser = argparse.ArgumentParser(description="Run the Mendoza-ACE model on one case folder.")
    parser.add_argument("case", help="folder holding settings.hex and samples.hex")
    parser.add_argument("--lags", type=int, default=3, choices=range(1, 5))
    args = parser.parse_args()

    settings, samples = read_case(args.case)
    sets = run_stream(settings, args.lags, samples)
    print("mode %s  k %d  W %d  delays %s  samples %d" % (
        "QPSK" if settings["mode"] else "BPSK", settings["k"], settings["window"],
        settings["delays"], len(samples)))
    for g, result in enumerate(sets):
        print("%4d  %016x  readouts %s  full %d" % (
            g, result["estimate_word"], result["readouts"], result["window_full"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
