#!/usr/bin/env python3
"""Compare chan_aligner in Verilator with model/align.py on generated streams.

Usage: run_compare.py [--build DIR] [--offsets N] [--cycles N] [--only NAME ...]
"""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.align import (Aligner, CycleInput, Settings, SEARCH, COMPARE)  # noqa: E402

RTL = ["sram_2p_512x32.sv", "chan_elastic.sv", "chan_align_search.sv",
       "chan_pattern_buf.sv", "chan_aligner.sv"]
MACROS = ["ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
          "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
FIELDS = ["feed_ready", "pair_valid", "pair_received", "pair_expected", "pair_care",
          "pair_index", "searching", "aligned", "done", "timed_out", "overflow",
          "underflow", "starve", "align_offset"]
PAIR_FIELDS = {"pair_received", "pair_expected", "pair_care", "pair_index"}
FEED_LATENCY = 3


# PATTERNS
def random_pattern(rng, words):
    return [(rng.getrandbits(32), 0xFFFFFFFF) for _ in range(words)]


def masked_field_pattern(rng, words):
    # a 4-bit counter field in bits 11:8 of every word is not compared
    return [(rng.getrandbits(32), 0xFFFFF0FF) for _ in range(words)]


def idle_prefix_pattern(rng, words, idle_words):
    idle = [(0x55555555, 0) for _ in range(idle_words)]
    return idle + random_pattern(rng, words - idle_words)


def expected_bits(pattern):
    bits, care = [], []
    for expected, mask in pattern:
        for b in range(32):
            bits.append((expected >> b) & 1)
            care.append((mask >> b) & 1)
    return bits, care


# EPISODES
class Episode:
    """One run of the channel: a pattern, the device stream and checks."""

    def __init__(self, rng, pattern, pattern_words, offset, repeat=False, prefix=None,
                 junk_device=False, errors=(), pause=None):
        self.pattern = pattern
        self.pattern_words = pattern_words
        self.offset = offset
        self.errors = sorted(errors)
        self.pause = pause
        bits, care = expected_bits(pattern)
        self.period = len(bits)
        stream = prefix[:] if prefix else [rng.getrandbits(1) for _ in range(offset)]
        body = []
        copies = 200 if repeat else 1
        for _ in range(copies):
            for bit, cared in zip(bits, care):
                body.append(bit if cared else rng.getrandbits(1))
        for position in self.errors:
            body[position] ^= 1
        self.repeat = repeat
        self.junk_device = junk_device
        self.stream = stream + body
        self.position = 0
        self.rng = rng

    def next_bits(self, count):
        value = 0
        for b in range(count):
            if self.junk_device or self.position >= len(self.stream):
                bit = self.rng.getrandbits(1)
            else:
                bit = self.stream[self.position]
            self.position += 1
            value |= bit << b
        return value


class RateProfile:
    """Bits per cycle from a phase accumulator, with optional loop dithering."""

    def __init__(self, rng, ppm=0.0, dither=0.0, gaps=0.0):
        self.rng = rng
        self.step = 16.0 * (1.0 + ppm * 1e-6)
        self.phase = rng.random()
        self.dither = dither
        self.gaps = gaps
        self.jitter = 0

    def next_count(self):
        if self.gaps and self.rng.random() < self.gaps:
            return 0
        self.phase += self.step
        whole = int(self.phase)
        self.phase -= whole
        # dithering moves one bit between neighbouring cycles
        if self.jitter == 0 and self.dither and self.rng.random() < self.dither:
            self.jitter = self.rng.choice((-1, 1))
            whole += self.jitter
        elif self.jitter:
            whole -= self.jitter
            self.jitter = 0
        return max(15, min(17, whole))


# STIMULUS
def generate(case, offsets, total_cycles, seed):
    rng = random.Random(seed)
    settings = case["settings"]
    model = Aligner(offsets)
    stimulus, outputs, episodes_log = [], [], []
    ready_history = [0] * FEED_LATENCY
    cycle = 0
    while cycle < total_cycles:
        episode = case["episode"](rng)
        rate = case["rate"](rng)
        feed_gap = case.get("feed_gap", 0.0)
        length = case.get("episode_cycles", 3000)
        lock_delay = rng.randrange(0, 40)
        idle = rng.randrange(2, 12)
        word = 0
        pause_word, pause_left = episode.pause if episode.pause else (-1, 0)
        record = {"episode": episode, "start": cycle, "pairs": [], "aligned": None,
                  "timed_out": 0, "done": 0, "search_started": None}
        for local in range(length + idle):
            run = 1 if local >= idle else 0
            active = run and model.state in (SEARCH, COMPARE)
            count = rate.next_count()
            if active:
                bits = episode.next_bits(count)
                if record["search_started"] is None:
                    record["search_started"] = cycle
            else:
                bits = rng.getrandbits(17)
            bits |= rng.getrandbits(17) << count if count < 17 else 0
            bits &= 0x1FFFF
            locked = 1 if local >= idle + lock_delay else 0
            feed_valid, feed_data = 0, rng.getrandbits(64)
            if run and word == pause_word and pause_left > 0:
                pause_left -= 1
            elif ready_history[-FEED_LATENCY] and rng.random() >= feed_gap:
                if not run:
                    feed_valid = rng.getrandbits(1)
                elif word < len(episode.pattern) or episode.pattern_words == 0:
                    expected, care = episode.pattern[word % len(episode.pattern)]
                    feed_valid, feed_data = 1, (care << 32) | expected
                    word += 1
            cycle_input = CycleInput(run=run, bits=bits, bit_count=count, locked=locked,
                                     feed_valid=feed_valid, feed_data=feed_data)
            out = model.step(cycle_input, settings)
            ready_history.append(out.feed_ready)
            stimulus.append(cycle_input)
            outputs.append(out)
            if out.pair_valid and local > 0:
                record["pairs"].append(out)
            if out.aligned and record["aligned"] is None and local > idle + 1:
                record["aligned"] = out.align_offset
            record["timed_out"] |= out.timed_out
            record["done"] |= out.done
            record["overflow"] = out.overflow
            record["underflow"] = out.underflow
            record["starve"] = out.starve
            cycle += 1
        episodes_log.append(record)
    return stimulus, outputs, episodes_log


# RTL RUN
def build(build_dir, offsets):
    build_dir.mkdir(parents=True, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sources = [str(ROOT / "rtl" / name) for name in RTL]
    sources += [str(Path(pdk) / name) for name in MACROS]
    sources += [str(Path(__file__).with_name("tb_align.sv"))]
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "tb_align",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL",
               f"+define+ALIGN_OFFSETS={offsets}", "--Mdir", str(build_dir / "obj"),
               "-o", "tb_align"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return build_dir / "obj" / "tb_align"


def run_rtl(binary, work, stimulus, settings):
    stimulus_file = work / "stimulus.txt"
    log_file = work / "log.txt"
    with open(stimulus_file, "w") as handle:
        for c in stimulus:
            handle.write(f"{c.run:x} {c.bits:x} {c.bit_count:x} {c.locked:x} "
                         f"{c.feed_valid:x} {c.feed_data:x}\n")
    subprocess.run([str(binary), f"+stimulus={stimulus_file}", f"+log={log_file}",
                    f"+min_care={settings.min_care}",
                    f"+align_timeout={settings.align_timeout}",
                    f"+pattern_words={settings.pattern_words}"],
                   check=True, stdout=subprocess.DEVNULL, cwd=work)
    rows = []
    with open(log_file) as handle:
        for line in handle:
            rows.append([int(v, 16) for v in line.split()])
    return rows


def compare(outputs, rows):
    if len(rows) != len(outputs):
        return [f"length: rtl {len(rows)} model {len(outputs)}"]
    errors = []
    for cycle, (model_out, row) in enumerate(zip(outputs, rows)):
        for name, value in zip(FIELDS, row):
            if name in PAIR_FIELDS and not model_out.pair_valid:
                continue
            if getattr(model_out, name) != value:
                errors.append(f"cycle {cycle}: {name} rtl {value:x} "
                              f"model {getattr(model_out, name):x}")
        if len(errors) > 10:
            break
    return errors


# SPECIFICATION CHECKS ON THE MODEL
def check_episodes(case, episodes):
    problems = []
    for record in episodes:
        episode = record["episode"]
        want = case.get("expect")
        if want == "align":
            got = record["aligned"]
            if got is None and episode.repeat and record["timed_out"]:
                # a block restart may skip every recurrence of the offset
                continue
            if got is None:
                problems.append(f"episode at {record['start']}: no alignment")
                continue
            if episode.repeat:
                good = got >= episode.offset and (got - episode.offset) % episode.period == 0
            else:
                good = got == episode.offset
            if not good:
                problems.append(f"episode at {record['start']}: aligned at {got}, "
                                f"offset {episode.offset}")
            fails = sum(1 for p in record["pairs"]
                        if (p.pair_received ^ p.pair_expected) & p.pair_care)
            if fails and not record["starve"] and not record["overflow"]:
                problems.append(f"episode at {record['start']}: {fails} failing half-words")
            indexes = [p.pair_index for p in record["pairs"]]
            if any(b - a != 16 for a, b in zip(indexes, indexes[1:])):
                problems.append(f"episode at {record['start']}: index gap")
            if case["settings"].pattern_words and record["pairs"]:
                last = 32 * case["settings"].pattern_words - 16
                if indexes[-1] != last or not record["done"]:
                    problems.append(f"episode at {record['start']}: ends at {indexes[-1]}")
            if episode.errors:
                problems += check_planted(record)
        elif want == "timeout" and not record["timed_out"]:
            problems.append(f"episode at {record['start']}: no time-out")
        for flag in case.get("flags", ()):
            if not record[flag]:
                problems.append(f"episode at {record['start']}: {flag} not set")
        for flag in case.get("clean", ()):
            if record[flag]:
                problems.append(f"episode at {record['start']}: {flag} set")
    return problems


def check_planted(record):
    """Planted errors must be seen wherever real expected data was compared,
    and every half-word after the last starved one must carry real data."""
    episode = record["episode"]
    start = record["start"]
    problems = []
    pairs = {p.pair_index: p for p in record["pairs"]}
    starved = [p.pair_index for p in record["pairs"] if p.pair_care == 0]
    if not starved:
        problems.append(f"episode at {start}: the feed pause caused no starve")
        return problems
    resumed = [i for i in pairs if i > starved[-1]]
    if not resumed:
        problems.append(f"episode at {start}: no real compare after the starve")
    planted = {}
    for position in episode.errors:
        planted.setdefault(position & ~15, 0)
        planted[position & ~15] |= 1 << (position & 15)
    seen = 0
    for index, pair in pairs.items():
        mismatch = (pair.pair_received ^ pair.pair_expected) & pair.pair_care
        want = planted.get(index, 0) & pair.pair_care
        if mismatch != want:
            problems.append(f"episode at {start}: half-word {index} mismatch {mismatch:04x}, "
                            f"planted {want:04x}")
        if want:
            seen += 1
    missed = [i for i in planted if i > starved[-1] and i not in pairs]
    if missed:
        problems.append(f"episode at {start}: planted half-words {missed[:4]} never compared")
    late = [i for i in planted if i > starved[-1]]
    if not late:
        problems.append(f"episode at {start}: no planted error after the starve")
    record["planted_seen"] = seen
    return problems


# CASES
def make_cases():
    def flat(rng):
        return RateProfile(rng, ppm=0.0, dither=0.2)

    def slow(rng):
        return RateProfile(rng, ppm=-5000.0, dither=0.2)

    cases = {}

    def offset_case(name, offsets, pattern_maker, words=96, min_care=32, repeat=False,
                    rate=flat, clean=("overflow", "underflow", "starve", "timed_out"), **extra):
        def episode(rng):
            return Episode(rng, pattern_maker(rng, words), 0 if repeat else words,
                           rng.choice(offsets), repeat=repeat)
        cases[name] = dict(settings=Settings(min_care=min_care, align_timeout=4000,
                                             pattern_words=0 if repeat else words),
                           episode=episode, rate=rate, expect="align",
                           clean=clean, **extra)

    offset_case("random_inside", list(range(0, 32)), random_pattern)
    offset_case("offset_13", [13], random_pattern, rate=slow)
    offset_case("masked_field_13", [13], masked_field_pattern)
    offset_case("idle_prefix_13", [13], lambda rng, w: idle_prefix_pattern(rng, w, 12))
    offset_case("edges", [0, 1, 15, 16, 17, 30, 31], random_pattern, min_care=8)
    offset_case("outside", [47, 60, 100, 333], random_pattern, words=12,
                repeat=True, episode_cycles=4200, clean=("overflow", "underflow", "starve"))
    offset_case("short_pattern", [0, 5, 13, 31], random_pattern, words=3, min_care=40,
                episode_cycles=600)
    offset_case("min_care_zero", [0, 7, 13, 29], random_pattern, words=40, min_care=0)

    def random_device(rng):
        return Episode(rng, random_pattern(rng, 64), 64, 0, junk_device=True)
    cases["random_timeout"] = dict(settings=Settings(min_care=32, align_timeout=700,
                                                     pattern_words=64),
                                   episode=random_device, rate=flat, expect="timeout",
                                   episode_cycles=1000, clean=("overflow", "starve"))

    def starve_episode(rng):
        return Episode(rng, random_pattern(rng, 300), 300, 13)
    cases["starve"] = dict(settings=Settings(min_care=32, align_timeout=4000,
                                             pattern_words=300),
                           episode=starve_episode, rate=flat, feed_gap=0.7,
                           episode_cycles=1500, flags=("starve",))

    # the feed pauses before a word near 30, the compare starves and must
    # resume in place; errors planted in words 40 to 280 and in the last ones
    def pause_episode(rng):
        words = 300
        planted = sorted(rng.sample(range(40, 281), 14)) + sorted(rng.sample(range(285, 300), 4))
        errors = [32 * w + rng.randrange(32) for w in planted]
        pause = (rng.randrange(24, 40), rng.randrange(60, 240))
        return Episode(rng, random_pattern(rng, words), words, rng.randrange(0, 32),
                       errors=errors, pause=pause)
    for name, rate in (("starve_resume", flat), ("starve_resume_slow", slow)):
        cases[name] = dict(settings=Settings(min_care=32, align_timeout=4000,
                                             pattern_words=300),
                           episode=pause_episode, rate=rate, expect="align",
                           episode_cycles=1400, flags=("starve", "done"),
                           clean=("overflow", "underflow", "timed_out"))

    # words sent beyond a short pattern match the device, but carry no care in
    # the search, so no candidate reaches MIN_CARE
    def beyond_episode(rng):
        return Episode(rng, random_pattern(rng, 41), 41, rng.randrange(0, 32))
    for words in (1, 2, 3):
        cases[f"beyond_end_{words}"] = dict(settings=Settings(min_care=32 * words + 20,
                                                              align_timeout=300,
                                                              pattern_words=words),
                                            episode=beyond_episode, rate=flat, expect="timeout",
                                            episode_cycles=500, clean=("overflow", "starve"))

    def fast(rng):
        return RateProfile(rng, ppm=2000.0, dither=0.1)
    cases["overflow"] = dict(settings=Settings(min_care=32, align_timeout=4000,
                                               pattern_words=0),
                             episode=lambda rng: Episode(rng, random_pattern(rng, 20), 0, 13,
                                                         repeat=True),
                             rate=fast, episode_cycles=2500, flags=("overflow",))

    def gappy(rng):
        return RateProfile(rng, ppm=-300.0, dither=0.2, gaps=0.02)
    cases["gaps_underflow"] = dict(settings=Settings(min_care=16, align_timeout=3000,
                                                     pattern_words=0),
                                   episode=lambda rng: Episode(rng, random_pattern(rng, 24), 0,
                                                               rng.randrange(48), repeat=True),
                                   rate=gappy, episode_cycles=2000)
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="/var/cache/hamamelis/align2/unit")
    parser.add_argument("--offsets", type=int, default=32)
    parser.add_argument("--cycles", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    build_dir = Path(args.build) / f"offsets{args.offsets}"
    binary = build(build_dir, args.offsets)
    failed = passed = 0
    for number, (name, case) in enumerate(make_cases().items()):
        if args.only and name not in args.only:
            continue
        stimulus, outputs, episodes = generate(case, args.offsets, args.cycles,
                                               args.seed * 1000 + number)
        work = build_dir / name
        work.mkdir(exist_ok=True)
        rows = run_rtl(binary, work, stimulus, case["settings"])
        errors = compare(outputs, rows)
        problems = check_episodes(case, episodes)
        aligned = [r["aligned"] for r in episodes]
        summary = (f"{name}: {len(stimulus)} cycles, {len(episodes)} episodes, "
                   f"aligned {aligned[:8]}, rtl/model mismatches {len(errors)}, "
                   f"model checks {len(problems)}")
        if any("planted_seen" in r for r in episodes):
            seen = sum(r.get("planted_seen", 0) for r in episodes)
            planted = sum(len(r["episode"].errors) for r in episodes)
            summary += f", planted errors seen {seen} of {planted}"
        print(summary)
        for line in (errors + problems)[:8]:
            print("   ", line)
        if errors or problems:
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
