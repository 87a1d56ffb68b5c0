"""Cycle model of the channel aligner (elastic buffer, alignment search,
pattern buffer and compare feed), bit for bit as the RTL behaves."""

from dataclasses import dataclass, field

ELASTIC_DEPTH = 48
BUFFER_WORDS = 512
WORD_MASK = (1 << 19) - 1
HALF_MASK = (1 << 20) - 1
OFFSET_MASK = (1 << 24) - 1

IDLE, WAIT, SEARCH, COMPARE, FINISHED = range(5)


def _is_behind(a, b):
    return ((a - b) & WORD_MASK) >= 0x40000


def _signed(value):
    value &= WORD_MASK
    return value - (1 << 19) if value & 0x40000 else value


def _ones(value):
    return bin(value).count("1")


@dataclass
class Settings:
    min_care: int = 32
    align_timeout: int = 0x10000
    pattern_words: int = 0


@dataclass
class CycleInput:
    run: int = 1
    bits: int = 0
    bit_count: int = 0
    locked: int = 1
    feed_valid: int = 0
    feed_data: int = 0


@dataclass
class CycleOutput:
    feed_ready: int = 0
    pair_valid: int = 0
    pair_received: int = 0
    pair_expected: int = 0
    pair_care: int = 0
    pair_index: int = 0
    searching: int = 0
    aligned: int = 0
    done: int = 0
    timed_out: int = 0
    overflow: int = 0
    underflow: int = 0
    starve: int = 0
    align_offset: int = 0


@dataclass
class _Elastic:
    buffer: int = 0
    level: int = 0
    skip: int = 0


@dataclass
class _PatternBuffer:
    expected_mem: list = field(default_factory=lambda: [0] * BUFFER_WORDS)
    care_mem: list = field(default_factory=lambda: [0] * BUFFER_WORDS)
    macro_expected: int = 0
    macro_care: int = 0
    read_expected: int = 0
    read_care: int = 0
    feed_ready: int = 0
    written: int = 0
    lead: int = 0
    half_index: int = 0
    read_word: int = 0
    issued: int = 0
    issued_word: int = 0
    slot_valid: int = 0
    slot_word: int = 0
    current_valid: int = 0
    current_word: int = 0
    current_expected: int = 0
    current_care: int = 0


class Aligner:
    """One channel aligner. Call step() once per lclk cycle."""

    def __init__(self, align_offsets=32):
        self.offsets = align_offsets
        self.halves = (align_offsets + 14) // 16 + 1
        self.width = 16 * self.halves
        self.reset()

    def reset(self):
        n = self.offsets
        self.state = IDLE
        self.run_q = 0
        self.elastic = _Elastic()
        self.pattern = _PatternBuffer()
        self.restart_pending = 0
        self.block_base = 0
        self.since = 0
        self.search_cycles = 0
        self.tap = 0
        self.align_drop_valid = 0
        self.align_drop = 0
        self.armed = 0
        self.missed = 0
        self.window_expected = 0
        self.window_care = 0
        self.window_valid = 0
        self.window_within = 0
        self.valid1 = 0
        self.group1 = 0
        self.valid2 = 0
        self.mismatch2 = [0] * n
        self.cared2 = [0] * n
        self.alive = [1] * n
        self.count = [0] * n
        self.valid3 = 0
        self.survivor3 = [0] * n
        self.reached3 = [0] * n
        self.out = CycleOutput()

    # ELASTIC BUFFER
    def _elastic(self, enable, bits, count, drop_request):
        e = self.elastic
        drop_total = e.skip + drop_request
        out_valid = enable and drop_total < 16 and e.level >= drop_total + 16
        drop_only = enable and not out_valid and drop_total != 0
        out_bits = (e.buffer >> (drop_total & 15)) & 0xFFFF
        miss = enable and drop_total == 0 and e.level < 16
        consumed, skip_next = 0, 0
        if out_valid:
            consumed = drop_total + 16
        elif drop_only:
            if drop_total > e.level:
                consumed, skip_next = e.level, drop_total - e.level
            else:
                consumed = drop_total
        remaining = e.level - consumed
        space = ELASTIC_DEPTH - remaining
        overflow = enable and count > space
        accepted = space if overflow else count
        buffer = (e.buffer >> consumed) & ((1 << remaining) - 1)
        buffer |= (bits & ((1 << accepted) - 1)) << remaining
        if enable:
            nxt = _Elastic(buffer, remaining + accepted, skip_next)
        else:
            nxt = _Elastic(0, 0, 0)
        return out_valid, out_bits, miss, overflow, nxt

    # PATTERN BUFFER
    def _head(self):
        p = self.pattern
        valid = p.current_valid and p.current_word == (p.half_index >> 1)
        shift = 16 if p.half_index & 1 else 0
        expected = (p.current_expected >> shift) & 0xFFFF
        care = (p.current_care >> shift) & 0xFFFF
        return valid, expected, care, p.half_index

    def _start_ready(self, settings):
        p = self.pattern
        enough = p.written >= 8 or (settings.pattern_words != 0 and p.written >= settings.pattern_words)
        return enough and self._head()[0]

    def _pattern_step(self, running, free_enable, restart, consume, settings, feed_valid, feed_data):
        p = self.pattern
        n = _PatternBuffer(**vars(p))
        head_valid = self._head()[0]

        # occupancy and throttle, from the lead of the write count over the head word
        lead = _signed(p.lead)
        held = lead if free_enable else _signed(p.written)
        full = held >= BUFFER_WORDS
        write = int(running and feed_valid and not full)
        passed = int(consume and (p.half_index & 1))
        change = write - passed if free_enable else write
        n.feed_ready = int((not running) or held <= BUFFER_WORDS - 5 - change)

        # prefetch
        half_next = (p.half_index + consume) & HALF_MASK
        word_next = half_next >> 1
        current_keep = p.current_valid and not _is_behind(p.current_word, word_next)
        slot_usable = p.slot_valid and not _is_behind(p.slot_word, word_next)
        slot_moves = slot_usable and not current_keep
        slot_free = (not p.slot_valid) or slot_moves or (not slot_usable)
        target = p.read_word
        available = _is_behind(target, p.written)
        read_enable = running and not restart and not p.issued and slot_free and available
        missed = consume and not head_valid
        chase = ((p.half_index >> 1) + 3) & WORD_MASK
        read_next = (p.read_word + 1) & WORD_MASK if read_enable else p.read_word
        if missed and _is_behind(read_next, chase):
            read_next = chase

        # memories and the first flops after them
        n.read_expected = p.macro_expected
        n.read_care = p.macro_care
        if read_enable:
            n.macro_expected = p.expected_mem[target & 511]
            n.macro_care = p.care_mem[target & 511]
        if write:
            n.expected_mem = list(p.expected_mem)
            n.care_mem = list(p.care_mem)
            n.expected_mem[p.written & 511] = feed_data & 0xFFFFFFFF
            n.care_mem[p.written & 511] = (feed_data >> 32) & 0xFFFFFFFF

        if not running:
            n.written = 0
            n.lead = 0
        elif restart:
            n.written = (p.written + write) & WORD_MASK
            n.lead = n.written
        else:
            n.written = (p.written + write) & WORD_MASK
            n.lead = (p.lead + write - passed) & WORD_MASK
        if (not running) or restart:
            n.half_index = 0
            n.read_word = 0
            n.issued = 0
            n.slot_valid = 0
            n.current_valid = 0
        else:
            n.half_index = half_next
            n.read_word = read_next
            n.issued = int(read_enable)
            n.slot_valid = int(p.issued or (p.slot_valid and not slot_moves and slot_usable))
            n.current_valid = int(current_keep or slot_moves)
        if read_enable:
            n.issued_word = target
        if p.issued:
            n.slot_word = p.issued_word
        if slot_moves:
            n.current_word = p.slot_word
            n.current_expected = p.read_expected
            n.current_care = p.read_care
        return n

    # SEARCH
    def _search_outputs(self):
        if not self.valid3:
            return 0, 0, 0
        lowest = next((k for k in range(self.offsets) if self.survivor3[k]), None)
        if lowest is None:
            return 0, 0, 1
        return int(self.reached3[lowest]), lowest, 0

    def _search_step(self, flush, block_start, min_care, group_valid, group):
        n_off = self.offsets
        top = 16 * (self.halves - 1)
        min_effective = min_care if min_care else 1
        next_valid1 = 0 if flush else int(group_valid)
        next_group1 = group if group_valid else self.group1
        next_valid2 = 0 if flush else self.valid1
        mismatch2, cared2 = self.mismatch2, self.cared2
        search_care = 0
        for j in range(self.halves):
            if (self.window_within >> j) & 1:
                search_care |= self.window_care & (0xFFFF << (16 * j))
        if self.valid1:
            mismatch2, cared2 = [], []
            for k in range(n_off):
                expected = (self.window_expected >> (top - k)) & 0xFFFF
                care = (search_care >> (top - k)) & 0xFFFF
                mismatch2.append(int(((self.group1 ^ expected) & care) != 0))
                cared2.append(_ones(care))
        survivor, reached, count_next = [], [], []
        for k in range(n_off):
            total = min(self.count[k] + self.cared2[k], 255)
            count_next.append(total)
            survivor.append(int(self.alive[k] and not self.mismatch2[k]))
            reached.append(int(total >= min_effective))
        if block_start:
            alive, count = [1] * n_off, [0] * n_off
        elif self.valid2:
            alive, count = survivor, count_next
        else:
            alive, count = self.alive, self.count
        next_valid3 = 0 if flush else self.valid2
        survivor3, reached3 = self.survivor3, self.reached3
        if self.valid2:
            survivor3, reached3 = survivor, reached
        self.valid1, self.group1 = next_valid1, next_group1
        self.valid2, self.mismatch2, self.cared2 = next_valid2, mismatch2, cared2
        self.alive, self.count = alive, count
        self.valid3, self.survivor3, self.reached3 = next_valid3, survivor3, reached3

    # ONE CYCLE
    def step(self, cycle_input, settings):
        """Return the outputs seen during this cycle, then clock the edge."""
        i = cycle_input
        out = self._outputs()
        offsets = self.offsets
        start = i.run and not self.run_q
        in_search = i.run and self.state == SEARCH
        in_compare = i.run and self.state == COMPARE
        active = in_search or in_compare

        found, found_candidate, eliminated = self._search_outputs()
        decide = in_search and not self.restart_pending and (found or eliminated)
        restart = decide and eliminated and not found
        head_valid, head_expected, head_care, head_index = self._head()
        start_ready = self._start_ready(settings)

        block_start = in_search and self.restart_pending and head_valid
        drop_request = 0
        if self.align_drop_valid:
            drop_request = self.align_drop
        elif block_start and self.since < offsets:
            drop_request = offsets - self.since
        out_valid, out_bits, miss, elastic_overflow, elastic_next = self._elastic(
            active, i.bits & 0x1FFFF, i.bit_count, drop_request)
        search_group = out_valid and in_search and ((not self.restart_pending) or block_start)
        consume = search_group or (out_valid and in_compare)

        # compare feed
        tap = self.tap
        compare_half = (head_index - tap) & HALF_MASK
        last_half = ((((settings.pattern_words - 1) & WORD_MASK) << 1) | 1) & HALF_MASK
        ends = settings.pattern_words != 0
        pair_beyond = ends and compare_half > last_half
        pair_last = out_valid and in_compare and ends and compare_half >= last_half
        if tap == 0:
            tap_valid, tap_expected, tap_care = head_valid, head_expected, head_care
        else:
            position = 16 * (self.halves - tap)
            tap_valid = (self.window_valid >> (self.halves - tap)) & 1
            tap_expected = (self.window_expected >> position) & 0xFFFF
            tap_care = (self.window_care >> position) & 0xFFFF

        running = start or (i.run and self.state == WAIT) or active
        pattern_next = self._pattern_step(running, in_compare, restart, consume, settings,
                                          i.feed_valid, i.feed_data)

        # window, with the search's bound on PATTERN_WORDS taken with each half-word
        clear_window = start or (decide and not found)
        head_within = settings.pattern_words == 0 or (head_index >> 1) < settings.pattern_words
        window_expected, window_care, window_valid = self.window_expected, self.window_care, self.window_valid
        window_within = self.window_within
        if consume:
            window_expected = (head_expected << (self.width - 16)) | (self.window_expected >> 16)
        if clear_window:
            window_care, window_valid, window_within = 0, 0, 0
        elif consume:
            window_care = ((head_care if head_valid else 0) << (self.width - 16)) | (self.window_care >> 16)
            window_valid = (int(head_valid) << (self.halves - 1)) | (self.window_valid >> 1)
            window_within = (int(head_within) << (self.halves - 1)) | (self.window_within >> 1)

        self._search_step(start or decide, start or block_start, settings.min_care, search_group, out_bits)

        # sequence
        o = self.out
        timeout_hit = self.search_cycles == settings.align_timeout
        state = self.state
        if not i.run:
            state = IDLE
        elif start:
            state = WAIT
        elif self.state == WAIT:
            if i.locked and start_ready:
                state = SEARCH
        elif self.state == SEARCH:
            if decide and found:
                state = COMPARE
            elif timeout_hit:
                state = FINISHED
        elif self.state == COMPARE:
            if pair_last:
                state = FINISHED

        if start:
            self.restart_pending, self.block_base, self.since, self.search_cycles = 0, 0, 0, 0
        elif in_search:
            self.search_cycles = (self.search_cycles + 1) & 0xFFFFF
            if decide and not found:
                self.restart_pending = 1
            if block_start:
                self.restart_pending = 0
                step = offsets if self.since < offsets else self.since
                self.block_base = (self.block_base + step) & OFFSET_MASK
                self.since = 16 if out_valid else 0
            elif out_valid:
                self.since = (self.since + 16) & OFFSET_MASK

        if start:
            o.aligned, o.align_offset = 0, 0
            self.tap, self.align_drop_valid, self.align_drop = 0, 0, 0
        elif decide and found:
            o.aligned = 1
            o.align_offset = (self.block_base + found_candidate) & OFFSET_MASK
            self.tap = found_candidate >> 4
            self.align_drop_valid = 1
            self.align_drop = found_candidate & 15
        else:
            self.align_drop_valid = 0

        pair = out_valid and in_compare and not pair_beyond
        o.pair_valid = int(pair)
        if pair:
            o.pair_received = out_bits
            o.pair_expected = tap_expected
            o.pair_care = tap_care if tap_valid else 0
            o.pair_index = (compare_half << 4) & OFFSET_MASK

        if start:
            o.done = o.timed_out = o.overflow = o.underflow = o.starve = 0
            self.armed = self.missed = 0
        else:
            if pair_last:
                o.done = 1
            if in_search and not (decide and found) and timeout_hit:
                o.timed_out = 1
            if elastic_overflow:
                o.overflow = 1
            missed_now = int(self.armed and miss)
            if missed_now and self.missed:
                o.underflow = 1
            if out_valid:
                self.armed = 1
            self.missed = missed_now
            if pair and not tap_valid:
                o.starve = 1

        o.feed_ready = pattern_next.feed_ready
        self.state = state
        self.run_q = int(i.run)
        self.elastic = elastic_next
        self.pattern = pattern_next
        self.window_expected = window_expected & ((1 << self.width) - 1)
        self.window_care = window_care
        self.window_valid = window_valid
        self.window_within = window_within
        return out

    def _outputs(self):
        o = CycleOutput(**vars(self.out))
        o.searching = int(self.state == SEARCH)
        return o


def run(stream, settings, align_offsets=32):
    """Run a list of CycleInput and return the list of CycleOutput."""
    aligner = Aligner(align_offsets)
    return [aligner.step(cycle, settings) for cycle in stream]
