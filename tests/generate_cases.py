#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import mendoza_model as model

CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")

BPSK = 0
QPSK = 1


def case(name, mode, k, window, segments, seed, phases, amplitude=100, noise=8.0,
         delays=(0, 0, 0, 0, 0), path_delays=(0, 0, 0, 0, 0), drift=(0, 0, 0, 0, 0),
         shaped=False, independent=(), description=""):
    if not isinstance(amplitude, (list, tuple)):
        amplitude = [amplitude] * model.ANTENNAS
    if not isinstance(noise, (list, tuple)):
        noise = [noise] * model.ANTENNAS
    return {
        "name": name, "mode": mode, "k": k, "window": window, "segments": segments,
        "seed": seed, "phases": list(phases), "amplitude": list(amplitude), "noise": list(noise),
        "delays": list(delays), "path_delays": list(path_delays), "drift": list(drift),
        "shaped": shaped, "independent": list(independent), "description": description,
    }


def random_case(index):
    rng = random.Random(1000 + index)
    mode = rng.randint(0, 1)
    delays = [rng.randint(0, 7) for _ in range(model.ANTENNAS)]
    return case("random_%d" % index, mode, rng.randint(7, 9), rng.randint(1, 6), 4,
                seed=2000 + index,
                phases=[rng.uniform(0, 360) for _ in range(model.ANTENNAS)],
                amplitude=rng.randint(70, 115), noise=rng.uniform(4, 20),
                delays=delays, path_delays=[7 - d for d in delays],
                description="random settings, phases and noise, path delays compensated")


CASES = [
    case("workload", QPSK, 7, 16, 40, 1, [17, 103, 250, 311, 64], noise=12,
         description="sustained QPSK stream with a different carrier phase on every antenna and noise"),
    case("bpsk_180", BPSK, 7, 4, 12, 2, [0, 180, 180, 180, 180], noise=6,
         description="every antenna at 180 degrees to the reference (0x8000)"),
    case("bpsk_ref40", BPSK, 7, 8, 16, 3, [40, 70, 325, 190, 280], noise=8,
         description="reference at 40 degrees, antennas at +30, -75, +150 and -120 degrees"),
    case("bpsk_ref90", BPSK, 7, 4, 12, 4, [90, 270, 90, 90, 90], noise=8,
         description="reference at 90 degrees, antenna 1 inverted (0x8000), antennas 2 to 4 matching"),
    case("qpsk_90", QPSK, 7, 4, 12, 5, [0, 90, 90, 90, 90], noise=6,
         description="every antenna at 90 degrees to the reference (0x4000)"),
    case("fullscale", QPSK, 7, 4, 8, 6, [0, 0, 90, 180, 270], amplitude=200, noise=3,
         description="saturated QPSK corners, (-128,-128) against the decision (-1,-1)"),
    case("k14_small", BPSK, 14, 2, 3, 7, [0, 0, 45, 90, 200], amplitude=42, noise=24,
         description="weak BPSK at k = 14 with correlator means of 0.5 to 0.8 input steps, at the 0.5-step dead band"),
    case("window256", QPSK, 7, 256, 300, 8, [10, 60, 150, 230, 330], noise=10,
         drift=[0, 2e-4, -1.5e-4, 1e-4, 0],
         description="full 256-segment window with slowly drifting antenna phases"),
    case("window1", BPSK, 7, 1, 10, 9, [200, 245, 20, 135, 290], noise=8,
         description="window of one segment"),
    case("delays", QPSK, 8, 4, 8, 10, [30, 120, 75, 300, 210], noise=6,
         delays=[5, 3, 2, 7, 1], path_delays=[2, 3, 6, 0, 5], shaped=True,
         description="shaped QPSK at four samples per symbol, fine delays on every antenna leaving residual delays of -1, +1, 0 and -1 sample"),
    case("short_a", BPSK, 7, 2, 3, 11, [0, 45, 135, 225, 315], noise=8,
         description="short BPSK stream for reset and commit tests"),
    case("short_b", QPSK, 8, 3, 2, 12, [100, 10, 190, 280, 55], noise=8,
         delays=[1, 4, 3, 6, 2], path_delays=[6, 3, 4, 1, 5],
         description="short QPSK stream with compensated path delays for reset and commit tests"),
    case("branch_choice", QPSK, 7, 1, 24, 42, [20, 75, 140, 230, 300],
         amplitude=[100, 100, 100, 2, 100], noise=[8, 8, 8, 1, 8], independent=(3, 4),
         drift=[0, 0.07, 0, 0, 0],
         description="antennas 3 and 4 carry symbols of their own on the common carrier, antenna 3 at an amplitude of 2, and antenna 1 drifts by 25 degrees per segment, so the branch choice rests on small data-aided residuals that every rotation and decision moves"),
    case("restart_traffic", QPSK, 8, 1, 4, 342, [14, 241, 257, 16, 172],
         amplitude=[20, 110, 93, 100, 64], noise=[8, 2, 1, 4, 4], independent=(0, 3),
         description="weak reference (amplitude 20) and antenna 3 with symbols of their own, so that the reference's data-aided state is small and the branch choice follows the first products after a restart, streamed again after every commit applied in mid-traffic"),
    case("k10_short", QPSK, 10, 2, 3, 13, [35, 80, 200, 310, 150],
         amplitude=[100, 100, 100, 3, 100], noise=[8, 8, 8, 1, 8], independent=(3,),
         description="short stream at k = 10 with antenna 3 at an amplitude of 3 and symbols of its own"),
    case("k11_short", BPSK, 11, 2, 2, 14, [300, 10, 95, 170, 250],
         amplitude=[100, 100, 100, 3, 100], noise=[8, 8, 8, 1, 8], independent=(3,),
         description="short stream at k = 11 with antenna 3 at an amplitude of 3 and symbols of its own"),
    case("k12_short", QPSK, 12, 1, 2, 15, [120, 45, 260, 20, 330],
         amplitude=[100, 100, 100, 3, 100], noise=[8, 8, 8, 1, 8], independent=(3,),
         description="short stream at k = 12 with antenna 3 at an amplitude of 3 and symbols of its own"),
    case("k13_short", BPSK, 13, 1, 2, 16, [60, 190, 5, 275, 100],
         amplitude=[100, 100, 100, 3, 100], noise=[8, 8, 8, 1, 8], independent=(3,),
         description="short stream at k = 13 with antenna 3 at an amplitude of 3 and symbols of its own"),
    case("low_snr_bpsk", BPSK, 8, 128, 132, 17, [0, 180, 0, 0, 0], amplitude=18, noise=40,
         description="about -10 dB per antenna with antenna 1 inverted (0x8000), where decisions that include the antenna's own noise choose the wrong branch"),
    case("low_snr_qpsk", QPSK, 8, 128, 132, 18, [0, 90, 0, 0, 0], amplitude=18, noise=40,
         description="about -10 dB per antenna with antenna 1 at a quarter turn (0x4000), where decisions that include the antenna's own noise choose the wrong branch"),
] + [random_case(i) for i in range(4)]


# signal

def symbol_phases(rng, count, mode):
    if mode == QPSK:
        return [math.pi / 4 + rng.randrange(4) * math.pi / 2 for _ in range(count)]
    return [rng.randrange(2) * math.pi for _ in range(count)]


def baseband(rng, count, mode, shaped):
    if not shaped:
        return [complex(math.cos(p), math.sin(p)) for p in symbol_phases(rng, count, mode)]

    # four samples per symbol with raised-cosine transitions, so that the
    # squared envelope carries the symbol timing that the delay profile needs
    period = 4
    symbols = [complex(math.cos(p), math.sin(p)) for p in symbol_phases(rng, count // period + 2, mode)]
    signal = []
    for n in range(count):
        index, phase = divmod(n, period)
        weight = 0.5 - 0.5 * math.cos(math.pi * phase / period)
        signal.append((1 - weight) * symbols[index] + weight * symbols[index + 1])
    return signal


def quantize(value):
    return max(-128, min(127, int(math.floor(value + 0.5))))


def make_samples(spec):
    rng = random.Random(spec["seed"])
    count = spec["segments"] << spec["k"]
    longest = max(spec["path_delays"])
    signal = baseband(rng, count + longest, spec["mode"], spec["shaped"])

    # antennas listed as independent carry their own symbols on the same carrier
    own = {}
    for a in spec["independent"]:
        own[a] = baseband(random.Random(100 * spec["seed"] + a), count + longest, spec["mode"], spec["shaped"])

    samples = []
    for n in range(count):
        sample = []
        for a in range(model.ANTENNAS):
            theta = math.radians(spec["phases"][a]) + 2 * math.pi * spec["drift"][a] * n / 128
            source = own.get(a, signal)
            value = spec["amplitude"][a] * source[n + longest - spec["path_delays"][a]]
            value *= complex(math.cos(theta), math.sin(theta))
            i = quantize(value.real + rng.gauss(0, spec["noise"][a]))
            q = quantize(value.imag + rng.gauss(0, spec["noise"][a]))
            sample.append((i, q))
        samples.append(sample)
    return samples


def settings_of(spec):
    return {"mode": spec["mode"], "k": spec["k"], "window": spec["window"], "delays": spec["delays"]}


# files

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for v in values:
            handle.write("%0*x\n" % (digits, v))


def result_lines(sets, lags):
    lines = []
    for result in sets:
        lines += [r & 0xFFFFFFFF for r in result["readouts"]]
        for b in range(model.BASELINES):
            lines += result["profile"][b][:lags]
        lines.append(result["window_full"])
    return lines


def write_case(spec, lags, root):
    folder = os.path.join(root, spec["name"])
    os.makedirs(folder, exist_ok=True)
    settings = settings_of(spec)
    samples = make_samples(spec)
    sets = model.run_stream(settings, lags, samples)
    control, delay = model.encode_settings(settings)

    write_lines(os.path.join(folder, "settings.hex"), [control, delay, len(samples), len(sets)], 8)
    write_lines(os.path.join(folder, "samples.hex"), [model.pack_sample(s) for s in samples], 20)
    write_lines(os.path.join(folder, "estimates.hex"), [r["estimate_word"] for r in sets], 16)
    write_lines(os.path.join(folder, "results.hex"), result_lines(sets, lags), 8)
    return sets


def write_readme(root, lags):
    lines = [
        "Test cases",
        "==========",
        "",
        "This folder is generated by ``tests/generate_cases.py`` from the reference",
        "model ``model/mendoza_model.py`` and is not edited by hand. Each case holds",
        "one stream: ``settings.hex`` (``CONTROL``, ``DELAY``, the number of samples",
        "and the number of result sets), ``samples.hex`` (one ``fe_sample`` word per",
        "accepted sample), ``estimates.hex`` (one ``fe_estimate`` word per set) and",
        "``results.hex`` (per set the four readouts, the profile and the window-full",
        "bit). ``LAGS`` gives the value of ``LAGS`` that the vectors are made for.",
        "",
        "To regenerate the folder and to check that it is current::",
        "",
        "   python3 tests/generate_cases.py --lags %d" % lags,
        "   python3 tests/check_cases.py",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Settings",
        "     - Content",
    ]
    for spec in CASES:
        lines += [
            "   * - ``%s``" % spec["name"],
            "     - %s, k = %d, W = %d, %d segments" % (
                "QPSK" if spec["mode"] else "BPSK", spec["k"], spec["window"], spec["segments"]),
            "     - %s" % spec["description"],
        ]
    with open(os.path.join(root, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the Mendoza-ACE test cases.")
    parser.add_argument("--lags", type=int, default=3, choices=range(1, 5))
    parser.add_argument("--output", default=CASES_FOLDER)
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    for spec in CASES:
        write_case(spec, args.lags, args.output)
    with open(os.path.join(args.output, "LAGS"), "w") as handle:
        handle.write("%d\n" % args.lags)
    write_readme(args.output, args.lags)
    return 0


if __name__ == "__main__":
    sys.exit(main())
