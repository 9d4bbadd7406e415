#!/usr/bin/env python3
import argparse
import filecmp
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))


def listing(root):
    files = set()
    for folder, _, names in os.walk(root):
        for name in names:
            files.add(os.path.relpath(os.path.join(folder, name), root))
    return files


def first_difference(path_a, path_b):
    with open(path_a) as a, open(path_b) as b:
        lines_a = a.read().splitlines()
        lines_b = b.read().splitlines()
    for number, (x, y) in enumerate(zip(lines_a, lines_b), 1):
        if x != y:
            return "line %d: %s, expected %s" % (number, x, y)
    return "%d lines, expected %d" % (len(lines_a), len(lines_b))


def main():
    parser = argparse.ArgumentParser(description="Check that the test cases match their generator.")
    parser.add_argument("--cases", default=os.path.join(HERE, "cases"))
    args = parser.parse_args()

    lags_file = os.path.join(args.cases, "LAGS")
    if not os.path.isfile(lags_file):
        print("FAIL %s is missing" % lags_file)
        return 1
    with open(lags_file) as handle:
        lags = handle.read().strip()

    with tempfile.TemporaryDirectory() as fresh:
        subprocess.run([sys.executable, os.path.join(HERE, "generate_cases.py"),
                        "--lags", lags, "--output", fresh], check=True)
        stored = listing(args.cases)
        expected = listing(fresh)
        problems = ["missing %s" % name for name in sorted(expected - stored)]
        problems += ["not generated %s" % name for name in sorted(stored - expected)]
        for name in sorted(stored & expected):
            stored_path = os.path.join(args.cases, name)
            fresh_path = os.path.join(fresh, name)
            if not filecmp.cmp(stored_path, fresh_path, shallow=False):
                problems.append("differs %s, %s" % (name, first_difference(stored_path, fresh_path)))

    for problem in problems:
        print("FAIL " + problem)
    if problems:
        print("FAIL %d problems; regenerate with tests/generate_cases.py --lags %s" % (len(problems), lags))
        return 1
    print("PASS %d files in %s match the generator at LAGS = %s" % (len(expected), args.cases, lags))
    return 0


if __name__ == "__main__":
    sys.exit(main())
