from typing import Iterable, List, NamedTuple, Sequence, Tuple

PHASE_FRACTION = 17
PHASE_BITS = PHASE_FRACTION + 2
PHASE_MASK = (1 << PHASE_BITS) - 1
FREQ_BITS = 18
FREQ_MAX = (1 << (FREQ_BITS - 1)) - 1
FREQ_MIN = -(1 << (FREQ_BITS - 1))

LOOP_CFG_RESET = 0x002A_0022


class LoopConfig(NamedTuple):
    prop_shift: int      # Kp = 2^-(5 + prop_shift) samples per vote
    int_shift: int       # Ki = 2^-(10 + int_shift) samples per cycle per vote
    acq_prop_shift: int  # prop_shift while not locked
    acq_int_shift: int   # int_shift while not locked
    lock_rise: int       # score that sets lock: 16 << lock_rise
    lock_fall: int       # score lost per bad pair: 1 << lock_fall
    near_max: int        # near-edge votes that still count as a good pair


def decode_cfg(loop_cfg: int) -> LoopConfig:
    return LoopConfig(
        prop_shift=loop_cfg & 7,
        int_shift=(loop_cfg >> 4) & 7,
        acq_prop_shift=(loop_cfg >> 8) & 7,
        acq_int_shift=(loop_cfg >> 12) & 7,
        lock_rise=(loop_cfg >> 16) & 3,
        lock_fall=(loop_cfg >> 18) & 3,
        near_max=(loop_cfg >> 20) & 7,
    )


def encode_cfg(prop_shift: int, int_shift: int, acq_prop_shift: int,
               acq_int_shift: int, lock_rise: int, lock_fall: int,
               near_max: int) -> int:
    return (prop_shift & 7) | ((int_shift & 7) << 4) \
        | ((acq_prop_shift & 7) << 8) | ((acq_int_shift & 7) << 12) \
        | ((lock_rise & 3) << 16) | ((lock_fall & 3) << 18) \
        | ((near_max & 7) << 20)


def word_votes(word: int, previous_word: int, previous_valid: int) -> List[int]:
    """Edge votes of one word for the four phase classes (0 to 8 each)."""
    samples = (word << 1) | ((previous_word >> 31) & 1)
    edges = (samples ^ (samples >> 1)) & 0xFFFF_FFFF
    if not previous_valid:
        edges &= ~1
    return [bin(edges & (0x1111_1111 << c)).count("1") for c in range(4)]


def adjacent_sums(votes_early: Sequence[int], votes_late: Sequence[int]) -> List[int]:
    """Pair sums of two neighbouring classes: H[c] = S[c] + S[c+1] (0 to 32)."""
    total = [votes_early[c] + votes_late[c] for c in range(4)]
    return [total[c] + total[(c + 1) & 3] for c in range(4)]


def phase_error(adjacent: Sequence[int], sample: int) -> int:
    """Early votes minus late votes for picked sample index ``sample``."""
    return adjacent[(sample - 1) & 3] - adjacent[(sample + 1) & 3]


def pick_bits(pair: int, tail: int, sample: int, wrap: int) -> Tuple[int, int]:
    """Bits of one pair for phase index ``sample`` and phase wrap ``wrap``."""
    picked = 0
    for k in range(16):
        picked |= ((pair >> (sample + 4 * k)) & 1) << k
    if wrap > 0:
        return picked >> 1, 15
    if wrap < 0:
        return (picked << 1) | ((tail >> sample) & 1), 17
    return picked, 16


class Outputs(NamedTuple):
    bits: int
    count: int
    locked: int
    phase_status: int
    freq_status: int


class Recovery:
    """Registers of chan_front, chan_loop and chan_sampler.

    Each call of ``cycle`` takes the two words that the pin register captures in
    one lclk cycle, the early one at the wclk edge between two lclk edges and the
    late one at the lclk edge, and returns the outputs of chan_recovery just
    after that lclk edge.
    """

    def __init__(self, loop_cfg: int = LOOP_CFG_RESET):
        self.loop_cfg = loop_cfg
        self.pin_word = 0
        self.word = 0
        self.word_delayed = 0
        self.votes = [0, 0, 0, 0]
        self.votes_delayed = [0, 0, 0, 0]
        self.pair_data = 0
        self.sample_data = 0
        self.reset_front()
        self.reset_loop()

    # RESETS
    def reset_front(self) -> None:
        self.pin_valid = 0
        self.word_valid = 0
        self.word_delayed_valid = 0

    def reset_loop(self) -> None:
        self.adjacent = [0, 0, 0, 0]
        self.pair_valid = 0
        self.phase = 0
        self.freq = 0
        self.wrap = 0
        self.sample_valid = 0
        self.score = 0
        self.locked = 0
        self.tail = 0
        self.bits = 0
        self.count = 0

    # FRONT END, ONE WCLK EDGE
    def _front_next(self, word: int, valid: int, reset: bool):
        votes = word_votes(self.pin_word, self.word, self.word_valid)
        if reset:
            return (word & 0xFFFF_FFFF, 0, self.pin_word, 0, votes,
                    self.word, 0, list(self.votes))
        return (word & 0xFFFF_FFFF, valid & 1,
                self.pin_word, self.pin_valid, votes,
                self.word, self.word_valid, list(self.votes))

    def _front_load(self, state) -> None:
        (self.pin_word, self.pin_valid, self.word, self.word_valid, self.votes,
         self.word_delayed, self.word_delayed_valid, self.votes_delayed) = state

    # LOOP, ONE LCLK EDGE
    def _loop_next(self, cfg: LoopConfig):
        phase = self.phase
        freq = self.freq
        wrap = 0
        score = self.score
        locked = self.locked
        if self.pair_valid:
            sample = phase >> PHASE_FRACTION
            error = phase_error(self.adjacent, sample)
            prop_shift = cfg.prop_shift if locked else cfg.acq_prop_shift
            int_shift = cfg.int_shift if locked else cfg.acq_int_shift

            total = phase + (error << (12 - prop_shift)) + freq
            if total > PHASE_MASK:
                wrap = 1
            elif total < 0:
                wrap = -1
            phase = total & PHASE_MASK
            freq = min(max(freq + (error << (7 - int_shift)), FREQ_MIN), FREQ_MAX)

            near = self.adjacent[sample]
            far = self.adjacent[(sample + 2) & 3]
            top = 16 << cfg.lock_rise
            if near > cfg.near_max:
                score = max(score - (1 << cfg.lock_fall), 0)
            elif far != 0:
                score = min(score + 1, top)
            if locked:
                locked = int(score != 0)
            else:
                locked = int(score == top)
        return phase, freq, wrap, self.pair_valid, score, locked

    def cycle(self, word_early: int, valid_early: int, word_late: int,
              valid_late: int, loop_cfg: int = None,
              front_reset: Tuple[bool, bool] = (False, False),
              loop_reset: bool = False) -> Outputs:
        """One lclk cycle.

        ``front_reset`` gives wrst_n low at the two wclk edges of the cycle, and
        ``loop_reset`` gives lrst_n low at its lclk edge. ``loop_cfg`` is the
        value that the loop sees at that edge.
        """
        if loop_cfg is not None:
            self.loop_cfg = loop_cfg
        cfg = decode_cfg(self.loop_cfg)

        # wclk edge between lclk edges
        self._front_load(self._front_next(word_early, valid_early, front_reset[0]))

        # lclk edge, also a wclk edge
        front = self._front_next(word_late, valid_late, front_reset[1])
        adjacent = adjacent_sums(self.votes_delayed, self.votes)
        pair_valid = self.word_delayed_valid & self.word_valid
        pair_data = (self.word << 32) | self.word_delayed
        loop = self._loop_next(cfg)
        if self.sample_valid:
            bits, count = pick_bits(self.sample_data, self.tail,
                                    self.phase >> PHASE_FRACTION, self.wrap)
            tail = self.sample_data >> 60
        else:
            bits, count = 0, 0
            tail = self.tail

        self._front_load(front)
        self.adjacent = adjacent
        self.pair_valid = pair_valid
        self.sample_data = self.pair_data
        self.pair_data = pair_data
        (self.phase, self.freq, self.wrap, self.sample_valid, self.score,
         self.locked) = loop
        self.bits = bits
        self.count = count
        self.tail = tail
        if loop_reset:
            self.reset_loop()
            self.adjacent = adjacent
        return self.outputs()

    def outputs(self) -> Outputs:
        return Outputs(self.bits, self.count, self.locked,
                       self.phase >> 3, (self.freq >> 2) & 0xFFFF)


def recover(words: Sequence[int], valids: Sequence[int],
            loop_cfg: int = LOOP_CFG_RESET) -> List[Tuple[int, int, int, int]]:
    """Per-lclk-cycle (bits, count, locked, phase_status) from a reset start.

    Words 2n and 2n+1 are those that the pin register captures in lclk cycle n,
    the earlier at the wclk edge before lclk edge n. The bits of the pair
    captured in cycle n appear in cycle n + 3, lock and phase in cycle n + 2.
    """
    model = Recovery(loop_cfg)
    result = []
    for n in range(len(words) // 2):
        out = model.cycle(words[2 * n], valids[2 * n],
                          words[2 * n + 1], valids[2 * n + 1])
        result.append((out.bits, out.count, out.locked, out.phase_status))
    return result


def recover_pairs(pairs: Iterable[Tuple[int, int, int, int]],
                  loop_cfg: int = LOOP_CFG_RESET) -> List[Outputs]:
    """Same as ``recover`` for (early word, early valid, late word, late valid)."""
    model = Recovery(loop_cfg)
    return [model.cycle(*pair) for pair in pairs]
