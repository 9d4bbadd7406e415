#!/usr/bin/env python3
import argparse
import importlib.util
import os
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))

AMPLITUDE = 18
NOISE = 40.0
K = 8
WINDOW = 128
SEGMENTS = 132
SEEDS = (1, 2, 3)
TOLERANCE_DEGREES = 20

SCENARIOS = [
    ("bpsk_half_turn", 0, [0, 180, 0, 0, 0]),
    ("qpsk_half_turn", 1, [0, 180, 0, 0, 0]),
    ("qpsk_quarter_turn", 1, [0, 90, 0, 0, 0]),
]


def load_model(folder):
    spec = importlib.util.spec_from_file_location("mendoza_model", os.path.join(folder, "mendoza_model.py"))
    module = importlib.util.module_from_spec(spec)
    sys.modules["mendoza_model"] = module
    spec.loader.exec_module(module)
    return module


def degrees(model, a, b):
    return model.circular_distance(a, b) * 360.0 / 65536


def truth_of(phases):
    return [round((phases[b + 1] - phases[0]) % 360 * 65536 / 360) % 65536 for b in range(4)]


def clip_rate(samples):
    components = [v for sample in samples for z in sample for v in z]
    clipped = sum(1 for v in components if v in (-128, 127))
    return 100.0 * clipped / len(components)


def main():
    parser = argparse.ArgumentParser(description="Check the data-aided branch choice at about -10 dB per antenna.")
    parser.add_argument("--model", default=os.path.join(HERE, "..", "model"),
                        help="folder holding the mendoza_model.py to check")
    args = parser.parse_args()

    model = load_model(os.path.abspath(args.model))
    sys.path.insert(0, HERE)
    import generate_cases as generator

    print("model %s" % os.path.abspath(os.path.join(args.model, "mendoza_model.py")))
    print("amplitude %d, noise sigma %.0f, k %d, W %d, %d segments, data-aided tolerance %d degrees" % (
        AMPLITUDE, NOISE, K, WINDOW, SEGMENTS, TOLERANCE_DEGREES))

    failures = 0
    boundaries = 0
    for name, mode, phases in SCENARIOS:
        m = model.order(mode)
        truth = truth_of(phases)
        for seed in SEEDS:
            spec = generator.case(name, mode, K, WINDOW, SEGMENTS, seed, phases, amplitude=AMPLITUDE, noise=NOISE)
            samples = generator.make_samples(spec)
            sets = model.run_stream(generator.settings_of(spec), 1, samples)
            last = sets[-1]
            if not last["window_full"]:
                print("FAIL %s seed %d: the window is not full after %d segments" % (name, seed, SEGMENTS))
                failures += 1
                continue

            # per baseline: data-aided error, prompt branch error, estimate error
            data_aided_errors = []
            prompt_errors = []
            estimate_errors = []
            wrong = []
            boundary = []
            for b in range(4):
                prompt, data_aided = last["phases"][b]
                nearest = model.choose_branch(prompt, truth[b], m)
                data_aided_errors.append(degrees(model, data_aided, truth[b]))
                prompt_errors.append(degrees(model, nearest, truth[b]))
                estimate_errors.append(degrees(model, last["estimates"][b], truth[b]))
                # a correct choice lies at most twice the data-aided error farther from the truth than the
                # nearest branch, so a prompt that sits that close to a branch boundary may take either side
                if nearest != last["estimates"][b]:
                    if (data_aided_errors[b] <= TOLERANCE_DEGREES and
                            estimate_errors[b] <= prompt_errors[b] + 2 * data_aided_errors[b]):
                        boundary.append("baseline %d at a branch boundary" % b)
                    else:
                        wrong.append("baseline %d takes the wrong branch" % b)
                if data_aided_errors[b] > TOLERANCE_DEGREES:
                    wrong.append("baseline %d data-aided phase %.1f degrees off" % (b, data_aided_errors[b]))

            print("%s seed %d: clip %.2f%%, data-aided error %s, prompt error %s, estimate error %s" % (
                name, seed, clip_rate(samples),
                " ".join("%.1f" % e for e in data_aided_errors),
                " ".join("%.1f" % e for e in prompt_errors),
                " ".join("%.1f" % e for e in estimate_errors)))
            boundaries += len(boundary)
            if wrong:
                failures += 1
                print("FAIL %s seed %d: %s" % (name, seed, ", ".join(wrong + boundary)))
            else:
                print("PASS %s seed %d%s" % (name, seed, "".join(", " + note for note in boundary)))

    runs = len(SCENARIOS) * len(SEEDS)
    if failures:
        print("FAIL low_snr: %d of %d runs failed" % (failures, runs))
        return 1
    print("PASS low_snr: %d runs take the branch nearest the true phase, %d baselines at a branch boundary" % (
        runs, boundaries))
    return 0


if __name__ == "__main__":
    sys.exit(main())
