import numpy as np

SAMPLE_RATE = 5.6e9
FULL_RATE_UI = 0.25


def rate_profile(samples, offset_ppm, ssc_hz, ssc_ppm, ssc_start):
    """Data rate in unit intervals per sample, never above 0.25 for +300 ppm."""
    time = np.arange(samples) / SAMPLE_RATE
    base = FULL_RATE_UI / (1.0 + 300e-6)
    if ssc_hz:
        position = (time * ssc_hz + ssc_start) % 1.0
        triangle = 1.0 - np.abs(2.0 * position - 1.0)
        spread = ssc_ppm * 1e-6 * triangle
    else:
        spread = np.zeros(samples)
    return base * (1.0 + offset_ppm * 1e-6) * (1.0 - spread)


def make_words(pairs, offset_ppm=300, ssc_hz=33e3, ssc_ppm=5000, seed=1,
               jitter_ui=0.05, max_run=0, rate=None):
    """Words (two a pair), the sent bits and the bit position of every sample."""
    rng = np.random.default_rng(seed)
    samples = 64 * pairs
    if rate is None:
        rate = rate_profile(samples, offset_ppm, ssc_hz, ssc_ppm, rng.random())
    position = rng.random() * 4 + np.concatenate(([0.0], np.cumsum(rate)[:-1]))
    count = int(position[-1]) + 4
    if max_run:
        runs = rng.integers(1, max_run + 1, size=count)
        levels = np.repeat(np.arange(count) & 1, runs)[:count]
        sent = levels.astype(np.uint8)
    else:
        sent = rng.integers(0, 2, size=count, dtype=np.uint8)
    shift = np.clip(rng.normal(0.0, jitter_ui, size=count + 1), -0.45, 0.45)

    index = np.floor(position).astype(np.int64)
    fraction = position - index
    index = index - (fraction < shift[index]) + (fraction >= 1.0 + shift[index + 1])
    values = sent[index].astype(np.uint64)

    weights = np.uint64(1) << np.arange(32, dtype=np.uint64)
    words = (values.reshape(-1, 32) * weights).sum(axis=1).astype(np.uint64)
    return [int(w) for w in words], sent, position
