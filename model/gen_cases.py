#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import gen_dither

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(MODEL_DIR)
BUILD = os.path.join(REPO, "build", "model")
MODEL = os.path.join(BUILD, "sccc_model")


def run(args):
    result = subprocess.run(args, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"gen_cases: {' '.join(args)} failed:\n{result.stdout}{result.stderr}")
    return result.stdout


def check_dither():
    package = os.path.join(REPO, "rtl", "common", "sccc_dither_pkg.sv")
    table = gen_dither.dither_table()
    with open(package) as text:
        if text.read() != gen_dither.package_text(table, gen_dither.bank_table(table)):
            sys.exit("gen_cases: sccc_dither_pkg.sv differs from what gen_dither.py writes")
    model = [tuple(map(int, line.split())) for line in run([MODEL, "--dump-dither"]).splitlines()]
    if model != list(zip(table, gen_dither.bank_table(table))):
        sys.exit("gen_cases: the model's dither or bank table differs from gen_dither.py")


def iteration_min_mags(seed, ebn0, frames):
    out = run([MODEL, "--frames", str(frames), "--seed", str(seed), "--ebn0", str(ebn0), "--max-iter", "8",
               "--min-iter", "1", "--threshold", "0", "--early", "0", "--iteration-stats"])
    mags = []
    for line in out.splitlines():
        if line.startswith("frame "):
            mags.append([])
        match = re.match(r"\s+iteration (\d+) min_mag (\d+)", line)
        if match:
            mags[-1].append(int(match.group(2)))
    if len(mags) != frames or any(len(m) != 8 for m in mags):
        sys.exit("gen_cases: could not parse the iteration statistics")
    return mags


def iterations_used(mags, max_iter, min_iter, threshold):
    for i in range(1, max_iter):
        if i >= min_iter and mags[i - 1] >= threshold:
            return i + 1
    return max_iter


def pick_threshold(mags, min_iter, wanted):
    for target in wanted:
        for threshold in range(255, 0, -1):
            if iterations_used(mags, 8, min_iter, threshold) == target:
                return threshold, target
    sys.exit(f"gen_cases: no threshold stops at any of {wanted}")


def early_settings(seed, ebn0):
    mags = iteration_min_mags(seed, ebn0, 4)
    first, first_iter = pick_threshold(mags[0], 1, [4, 5, 6, 3])
    second, _ = pick_threshold(mags[2], 1, [i for i in [7, 6, 5] if i != first_iter])
    return [
        (8, 1, first, 1),
        (8, 2, 0, 1),
        (8, 1, second, 1),
        (6, 2, 255, 1),
    ]


CASES = [
    ("workload", 1, 3.0, 4, "four 8-iteration frames back to back, no early stop"),
    ("early", 2, 4.0, 4, "early stop at different iterations, min_iter 1 and 2, one frame never stops"),
    ("short", 3, 3.0, 0, "six 1-iteration frames and one 2-iteration frame"),
    ("noisy", 4, 0.0, 2, "two 8-iteration frames at 0 dB, errors remain"),
    ("reset_ctrl", 7, 4.0, 4, "four frames at the CTRL values after reset, early stop with min_iter 2 and threshold 24"),
]

# CTRL after reset: max_iter, min_iter, threshold, early_en
RESET_SETTINGS = (8, 2, 24, 1)


def case_settings(name, seed, ebn0):
    if name == "early":
        return early_settings(seed, ebn0)
    if name == "reset_ctrl":
        return [RESET_SETTINGS] * 4
    if name == "short":
        return [(1, 1, 0, 0)] * 5 + [(1, 1, 0, 1), (2, 1, 0, 0)]
    frames = next(c[3] for c in CASES if c[0] == name)
    return [(8, 1, 0, 0)] * frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(REPO, "tests", "cases"))
    parser.add_argument("--depth", type=int, default=5, help="COLLISION_DEPTH of the cases (the bench's top uses 5)")
    parser.add_argument("--case", action="append", choices=[c[0] for c in CASES], help="write only this case (repeatable)")
    parser.add_argument("--ebn0", type=float, help="Eb/N0 in dB in place of each case's own")
    args = parser.parse_args()

    run(["make", "-s", "-C", MODEL_DIR, f"BUILD={BUILD}"])
    check_dither()

    for name, seed, ebn0, _, title in CASES:
        if args.case and name not in args.case:
            continue
        if args.ebn0 is not None:
            ebn0 = args.ebn0
        settings = case_settings(name, seed, ebn0)
        depth = args.depth
        directory = os.path.join(args.out, name)
        os.makedirs(directory, exist_ok=True)
        settings_file = os.path.join(BUILD, f"{name}.settings")
        with open(settings_file, "w") as out:
            for line in settings:
                out.write(" ".join(map(str, line)) + "\n")
        summary = run([MODEL, "--frames", str(len(settings)), "--seed", str(seed), "--ebn0", str(ebn0), "--depth", str(depth),
                       "--settings", settings_file, "--case", directory, "--title", title])
        replay = run([MODEL, "--depth", str(depth), "--replay", directory])
        print(f"{name}:")
        for line in summary.splitlines():
            if line.startswith("frame "):
                print("  " + line)
        print("  " + replay.splitlines()[-1])


if __name__ == "__main__":
    main()
