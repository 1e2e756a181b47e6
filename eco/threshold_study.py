#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ECO_DIR = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(ECO_DIR)

# eb/n0 in dB and frame seed of each point
POINTS = [(2.0, 31), (3.0, 32), (4.0, 33)]
MIN_ITER = 2
MAX_ITER = 8
THRESHOLD = 24


def run_model(model, ebn0, seed, frames, max_iter, min_iter, threshold, early):
    args = [model, "--frames", str(frames), "--seed", str(seed), "--ebn0", str(ebn0), "--max-iter", str(max_iter),
            "--min-iter", str(min_iter), "--threshold", str(threshold), "--early", str(early),
            "--iteration-stats", "--decisions"]
    result = subprocess.run(args, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"threshold_study: {' '.join(args)} failed:\n{result.stdout}{result.stderr}")
    decoded = []
    for line in result.stdout.splitlines():
        if line.startswith("frame "):
            iterations = int(re.search(r" iterations (\d+)", line).group(1))
            decoded.append({"iterations": iterations, "mags": [], "words": []})
        elif re.match(r"\s+iteration \d+ min_mag", line):
            decoded[-1]["mags"].append(int(re.search(r"min_mag (\d+)", line).group(1)))
        elif re.match(r"\s+[0-9a-f]{8}$", line):
            decoded[-1]["words"].append(int(line, 16))
    if len(decoded) != frames or any(len(f["words"]) != 64 or len(f["mags"]) != f["iterations"] for f in decoded):
        sys.exit(f"threshold_study: could not parse the model's output at {ebn0} dB")
    return decoded


# iteration i + 1 is final when the rule held for iteration i
def iterations_used(mags, threshold):
    for i in range(MIN_ITER, MAX_ITER):
        if mags[i - 1] >= threshold:
            return i + 1
    return MAX_ITER


def changed_bits(words, reference):
    return sum(bin(a ^ b).count("1") for a, b in zip(words, reference))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(REPO, "build", "eco"))
    parser.add_argument("--frames", type=int, default=1000)
    parser.add_argument("--threshold", type=int, default=THRESHOLD, help="threshold to check against full decoding")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--table-to", type=int, default=32, help="last threshold printed in the table")
    args = parser.parse_args()

    model = os.path.join(args.build, "sccc_model")
    subprocess.run(["make", "-s", "-C", os.path.join(REPO, "model"), f"BUILD={args.build}"], check=True)

    # decisions of every frame with 3 to 8 iterations, no early stop
    jobs = [(ebn0, seed, stop) for ebn0, seed in POINTS for stop in range(MIN_ITER + 1, MAX_ITER + 1)]
    with ThreadPoolExecutor(args.jobs) as pool:
        fixed = list(pool.map(lambda job: run_model(model, job[0], job[1], args.frames, job[2], 1, 0, 0), jobs))
        checked = list(pool.map(lambda point: run_model(model, point[0], point[1], args.frames, MAX_ITER, MIN_ITER,
                                                        args.threshold, 1), POINTS))
    by_stop = {}
    for (ebn0, _, stop), decoded in zip(jobs, fixed):
        by_stop[(ebn0, stop)] = decoded

    # decision changes against 8 iterations for every threshold, from the statistics of the full runs
    table = {}
    for ebn0, _ in POINTS:
        full = by_stop[(ebn0, MAX_ITER)]
        for threshold in range(256):
            frames = bits = iterations = 0
            for index, frame in enumerate(full):
                used = iterations_used(frame["mags"], threshold)
                iterations += used
                words = by_stop[(ebn0, used)][index]["words"]
                if words != frame["words"]:
                    frames += 1
                    bits += changed_bits(words, frame["words"])
            table[(ebn0, threshold)] = (frames, bits, iterations / len(full))
    safe = [t for t in range(256) if all(table[(e, t)][0] == 0 for e, _ in POINTS)]
    smallest = next(t for t in range(256) if all(s in safe for s in range(t, 256)))

    header = "threshold" + "".join(f"  {e:.1f} dB frames/bits/mean iter" for e, _ in POINTS)
    print(f"{args.frames} frames a point, min_iter {MIN_ITER}, max_iter {MAX_ITER}, seeds "
          + ", ".join(f"{s} at {e:.1f} dB" for e, s in POINTS))
    print(header)
    for threshold in range(args.table_to + 1):
        cells = "".join(f"  {table[(e, threshold)][0]:>12} {table[(e, threshold)][1]:>6} {table[(e, threshold)][2]:>5.2f}"
                        for e, _ in POINTS)
        print(f"{threshold:>9}{cells}")
    print(f"smallest threshold with no decision change at this and every higher threshold: {smallest}")
    if safe[0] != smallest:
        print(f"note: threshold {safe[0]} changes no decision, but a higher one does")

    # the checked threshold decoded with early stop in the model itself
    failed = False
    for (ebn0, _), decoded in zip(POINTS, checked):
        full = by_stop[(ebn0, MAX_ITER)]
        frames = bits = mismatch = 0
        for index, frame in enumerate(decoded):
            if frame["words"] != full[index]["words"]:
                frames += 1
                bits += changed_bits(frame["words"], full[index]["words"])
            used = iterations_used(full[index]["mags"], args.threshold)
            if frame["iterations"] != used or frame["words"] != by_stop[(ebn0, used)][index]["words"]:
                mismatch += 1
        mean = sum(f["iterations"] for f in decoded) / len(decoded)
        print(f"threshold {args.threshold} at {ebn0:.1f} dB with early stop: {frames} frames with changed decisions "
              f"({bits} bits), mean iterations {mean:.3f}")
        if mismatch:
            print(f"FAIL: {mismatch} frames differ from the table in iterations or decisions")
            failed = True
        if frames:
            failed = True
    if failed:
        print(f"FAIL: threshold {args.threshold}")
        return 1
    print(f"PASS: threshold {args.threshold} changes no decision")
    return 0


if __name__ == "__main__":
    sys.exit(main())
