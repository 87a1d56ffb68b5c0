#!/usr/bin/env python3
"""Whole-channel model on a repeating pattern: it must lock, align, compare the
pattern to its end and pass, and fail with one planted device error."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import channel  # noqa: E402

PERIOD_BITS = 256
PATTERN_WORDS = 1200


def comparator_words(bits, sample_shift=1):
    samples = [bit for bit in bits for _ in range(4)][sample_shift:]
    words = []
    for start in range(0, len(samples) - 64, 64):
        early = sum(samples[start + k] << k for k in range(32))
        late = sum(samples[start + 32 + k] << k for k in range(32))
        words.append((early, 1, late, 1))
    return words


def run(flip_bit=None):
    random.seed(1)
    base = [random.getrandbits(1) for _ in range(PERIOD_BITS)]
    bits = [base[i % PERIOD_BITS] for i in range(60000)]
    expected = list(bits)
    if flip_bit is not None:
        bits[flip_bit] ^= 1
    slices = [(0xFFFF_FFFF << 32) | sum(expected[32 * w + k] << k for k in range(32))
              for w in range(PATTERN_WORDS)]

    model = channel.Channel()
    model.write(channel.PATTERN_WORDS, PATTERN_WORDS)
    model.write(channel.CTRL, 1)
    sent = 0
    ready = False
    for pair in comparator_words(bits)[:3000]:
        valid = ready and sent < len(slices)
        outputs = model.cycle(*pair, feed_slice=slices[sent] if valid else 0, feed_valid=valid)
        sent += valid
        ready = outputs.feed_ready
    return model, outputs


def main():
    failures = 0

    model, outputs = run()
    status = model.read(channel.STATUS)[0]
    fail_bits = model.read(channel.FAIL_BITS)[0]
    print(f"clean: STATUS {status:#x}, FAIL_BITS {fail_bits}, pass {outputs.flag_pass}")
    if not outputs.flag_pass or fail_bits != 0:
        failures += 1

    # a device error well inside the compared part of the pattern
    model, outputs = run(flip_bit=20000)
    fail_bits = model.read(channel.FAIL_BITS)[0]
    print(f"one error: FAIL_BITS {fail_bits}, fail {outputs.flag_fail}, pass {outputs.flag_pass}")
    if fail_bits != 1 or not outputs.flag_fail or outputs.flag_pass:
        failures += 1

    print(f"{2 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
