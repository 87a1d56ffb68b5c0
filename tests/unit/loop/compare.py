import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.dirname(__file__))

from model.loop import LOOP_CFG_RESET, Recovery  # noqa: E402
from stimulus import make_words  # noqa: E402

RTL = ["chan_front.sv", "chan_loop.sv", "chan_sampler.sv", "chan_recovery.sv"]


def segment(rng, pairs, kind):
    """Lines of (word, valid, wrst_n, lrst_n, loop_cfg), two a pair."""
    cfg = LOOP_CFG_RESET
    if kind == "noise":
        words = [int(w) for w in rng.integers(0, 1 << 32, size=2 * pairs)]
    elif kind == "fast":
        rate = np.full(64 * pairs, 0.25 * 1.02)
        words = make_words(pairs, rate=rate, seed=int(rng.integers(1 << 30)))[0]
    elif kind == "slow":
        rate = 0.25 * np.linspace(0.997, 0.983, 64 * pairs)
        words = make_words(pairs, rate=rate, seed=int(rng.integers(1 << 30)))[0]
    elif kind == "sparse":
        words = make_words(pairs, offset_ppm=-300, ssc_hz=30e3, jitter_ui=0.1,
                           max_run=8, seed=int(rng.integers(1 << 30)))[0]
    else:
        offset = float(rng.choice([300, -300]))
        ssc_hz = float(rng.choice([30e3, 33e3]))
        words = make_words(pairs, offset_ppm=offset, ssc_hz=ssc_hz,
                           seed=int(rng.integers(1 << 30)))[0]
    lines = []
    for word in words:
        lines.append([word, 1, 1, 1, cfg])
    if kind in ("noise", "slow", "fast", "randomcfg"):
        for line in lines:
            if rng.random() < 0.02:
                line[1] = 0
    if kind == "randomcfg":
        for start in range(0, len(lines), 1000):
            value = int(rng.integers(0, 1 << 32))
            for line in lines[start:start + 1000]:
                line[4] = value
    return lines


def stimulus(seed, pairs):
    rng = np.random.default_rng(seed)
    plan = ["ssc", "noise", "ssc", "randomcfg", "fast", "sparse", "slow",
            "noise", "ssc", "randomcfg"]
    share = pairs // len(plan)
    lines = []
    for kind in plan:
        lines += segment(rng, share, kind)

    # gaps of invalid words, and resets of each domain alone
    for start in rng.integers(0, len(lines) - 40, size=20):
        for line in lines[start:start + int(rng.integers(1, 12))]:
            line[1] = 0
    for start in rng.integers(0, len(lines) - 40, size=4):
        for line in lines[start:start + int(rng.integers(1, 9))]:
            line[2] = 0
    for start in rng.integers(0, len(lines) - 40, size=4):
        for line in lines[start:start + int(rng.integers(1, 9))]:
            line[3] = 0
    return lines


def model_outputs(lines):
    model = Recovery(lines[1][4])
    result = []
    for n in range(len(lines) // 2):
        early, late = lines[2 * n], lines[2 * n + 1]
        out = model.cycle(early[0], early[1], late[0], late[1], loop_cfg=late[4],
                          front_reset=(not early[2], not late[2]),
                          loop_reset=not late[3])
        result.append(tuple(out))
    return result


def build(build_dir):
    sources = [os.path.join(ROOT, "rtl", name) for name in RTL]
    command = ["verilator", "--cc", "--exe", "--build", "-j", "2",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "chan_recovery", "-Mdir", build_dir,
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "harness.cpp")]
    subprocess.run(command + sources, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(build_dir, "Vchan_recovery")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pairs", type=int, default=24000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-dir", default="/var/cache/hamamelis/loop/compare")
    args = parser.parse_args()

    os.makedirs(args.build_dir, exist_ok=True)
    binary = build(args.build_dir)
    lines = stimulus(args.seed, args.pairs)
    stimulus_file = os.path.join(args.build_dir, f"stimulus_{args.seed}.txt")
    output_file = os.path.join(args.build_dir, f"rtl_{args.seed}.txt")
    with open(stimulus_file, "w") as handle:
        for line in lines:
            handle.write("%08x %x %x %x %08x\n" % tuple(line))
    subprocess.run([binary, stimulus_file, output_file, "+verilator+rand+reset+2",
                    f"+verilator+seed+{args.seed}"], check=True)

    expected = model_outputs(lines)
    with open(output_file) as handle:
        actual = [tuple(int(field, 16) for field in row.split()) for row in handle]
    if len(actual) != len(expected):
        print(f"FAIL: {len(actual)} RTL cycles, {len(expected)} model cycles")
        return 1

    mismatches = [n for n in range(len(expected)) if actual[n] != expected[n]]
    locked = sum(row[2] for row in expected)
    delivered = sum(row[1] for row in expected)
    slips = sum(1 for row in expected if row[1] in (15, 17))
    rises = sum(1 for n in range(1, len(expected)) if expected[n][2] > expected[n - 1][2])
    falls = sum(1 for n in range(1, len(expected)) if expected[n][2] < expected[n - 1][2])
    freq = [row[4] - ((row[4] & 0x8000) << 1) for row in expected]
    print(f"seed {args.seed}: {len(expected)} lclk cycles, {delivered} bits, "
          f"{slips} cycles with 15 or 17 bits, {locked} cycles locked, "
          f"lock rose {rises} and fell {falls} times, freq_status {min(freq)} to {max(freq)}")
    for n in mismatches[:10]:
        print(f"cycle {n}: rtl {actual[n]} model {expected[n]}")
    if mismatches:
        print(f"FAIL: {len(mismatches)} cycles differ")
        return 1
    print("PASS: RTL equals model in every cycle (bits, count, locked, phase, freq)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
