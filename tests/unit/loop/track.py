import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.dirname(__file__))

from model.loop import LOOP_CFG_RESET, Recovery  # noqa: E402
from stimulus import make_words  # noqa: E402


def run_case(pairs, offset_ppm, ssc_hz, seed, loop_cfg, jitter_ui, max_run):
    words, sent, position = make_words(pairs, offset_ppm, ssc_hz, seed=seed,
                                       jitter_ui=jitter_ui, max_run=max_run)
    model = Recovery(loop_cfg)
    lock_cycle = None
    drops = 0
    stream = []
    where = []
    counts = {15: 0, 16: 0, 17: 0}
    delivered = []
    sample = 0
    for n in range(pairs):
        out = model.cycle(words[2 * n], 1, words[2 * n + 1], 1)
        if out.locked and lock_cycle is None:
            lock_cycle = n
        if lock_cycle is not None and not out.locked:
            drops += 1
        if lock_cycle is not None and n > lock_cycle + 1 and out.count:
            counts[out.count] += 1
            delivered.append(out.count)
            first = 64 * (n - 3) + sample + 4 * (16 - out.count)
            for k in range(out.count):
                stream.append((out.bits >> k) & 1)
                where.append(first + 4 * k)
        sample = out.phase_status >> 14
    if lock_cycle is None:
        return None, 0, 0, 0, counts, 0.0, 0

    stream = np.array(stream, dtype=np.uint8)
    place = position[np.array(where)]
    start = int(np.floor(place[0]))
    length = min(len(stream), len(sent) - start)
    errors = int(np.count_nonzero(stream[:length] != sent[start:start + length]))
    fraction = place - np.floor(place)
    margin = float(np.min(np.minimum(fraction, 1.0 - fraction)))
    return lock_cycle, errors, length, drops, counts, margin, excess(delivered)


def excess(delivered):
    """Largest surplus of delivered bits over 16 a cycle in any window."""
    level = np.concatenate(([0], np.cumsum(np.array(delivered) - 16)))
    return int(np.max(level - np.minimum.accumulate(level)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pairs", type=int, default=12000)
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--ssc-hz", type=float, nargs="+", default=[30e3, 33e3])
    parser.add_argument("--offset-ppm", type=float, nargs="+", default=[300, -300])
    parser.add_argument("--jitter-ui", type=float, default=0.05)
    parser.add_argument("--max-run", type=int, default=0)
    parser.add_argument("--loop-cfg", type=lambda text: int(text, 0), default=LOOP_CFG_RESET)
    args = parser.parse_args()

    worst_lock = 0
    worst_margin = 1.0
    worst_surplus = 0
    failed = 0
    print(f"loop_cfg 0x{args.loop_cfg:08x}, {args.pairs} pairs, jitter {args.jitter_ui} UI rms")
    print("ssc_hz  offset  seed  lock  bits     errors  drops  15s  17s  margin_ui  surplus")
    for ssc_hz in args.ssc_hz:
        for offset in args.offset_ppm:
            for seed in range(1, args.seeds + 1):
                lock, errors, length, drops, counts, margin, surplus = run_case(
                    args.pairs, offset, ssc_hz, seed, args.loop_cfg,
                    args.jitter_ui, args.max_run)
                if lock is None:
                    print(f"{ssc_hz:6.0f}  {offset:+5.0f}  {seed:4d}  never locked")
                    failed += 1
                    continue
                worst_lock = max(worst_lock, lock)
                worst_margin = min(worst_margin, margin)
                worst_surplus = max(worst_surplus, surplus)
                if errors or drops:
                    failed += 1
                print(f"{ssc_hz:6.0f}  {offset:+5.0f}  {seed:4d}  {lock:4d}  {length:7d}  "
                      f"{errors:6d}  {drops:5d}  {counts[15]:4d} {counts[17]:4d}  {margin:.3f}  {surplus}")
    rng = np.random.default_rng(1)
    for name, words in (("random words", rng.integers(0, 1 << 32, size=2 * args.pairs)),
                        ("constant words", np.zeros(2 * args.pairs, dtype=np.int64))):
        model = Recovery(args.loop_cfg)
        locked = sum(model.cycle(int(words[2 * n]), 1, int(words[2 * n + 1]), 1).locked
                     for n in range(args.pairs))
        print(f"{name}: locked in {locked} of {args.pairs} cycles")
        if locked:
            failed += 1
    print(f"worst lock {worst_lock} lclk cycles, smallest margin {worst_margin:.3f} UI, "
          f"largest surplus {worst_surplus} bits, {failed} failing runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
