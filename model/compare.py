"""Bit-accurate model of the channel compare, fail records and capture buffer.

One call of ``Compare.half_word`` stands for one compared half-word (one cycle
of ``pair_valid`` at chan_compare). Counters, records and capture entries are
exact; the model keeps no cycle timing beyond the order of events.
"""

from typing import List, NamedTuple, Optional, Tuple

COUNTER_MAX = 0xFFFF_FFFF
SLIP_MAX = 0xFFFF
CAPTURE_ENTRIES = 256

# STATUS bits
LOCK = 1 << 0
SEARCHING = 1 << 1
ALIGNED = 1 << 2
DONE = 1 << 3
PASS = 1 << 4
FAIL = 1 << 5
TIMEOUT = 1 << 6
OVERFLOW = 1 << 7
UNDERFLOW = 1 << 8
STARVE = 1 << 9
LOST = 1 << 10
CAP_STOPPED = 1 << 11


def popcount(value: int) -> int:
    return bin(value).count("1")


def mismatch(received: int, expected: int, care: int) -> int:
    return (received ^ expected) & care & 0xFFFF


class Record(NamedTuple):
    index: int
    received: int
    expected: int
    care: int

    def pack(self) -> int:
        """The 72-bit ``fail_data`` word."""
        return ((self.care & 0xFFFF) << 56) | ((self.expected & 0xFFFF) << 40) \
            | ((self.received & 0xFFFF) << 24) | (self.index & 0xFF_FFFF)

    @staticmethod
    def unpack(data: int) -> "Record":
        return Record(data & 0xFF_FFFF, (data >> 24) & 0xFFFF,
                      (data >> 40) & 0xFFFF, (data >> 56) & 0xFFFF)


class Capture:
    """Ring of 256 entries that stops CAP_POST entries after the first fail."""

    def __init__(self, cap_post: int = 128):
        self.cap_post = cap_post & 0xFF
        self.memory: List[Optional[int]] = [None] * CAPTURE_ENTRIES
        self.start()

    def start(self) -> None:
        self.next = 0
        self.first = 0
        self.armed = False
        self.post_left = 0
        self.stopped = False

    def done(self) -> None:
        """The end of the pattern also stops the capture."""
        self.stopped = True

    def write(self, received: int, expected: int, failed: bool) -> None:
        if self.stopped:
            return
        address = self.next
        self.memory[address] = ((expected & 0xFFFF) << 16) | (received & 0xFFFF)
        self.next = (address + 1) % CAPTURE_ENTRIES
        if not self.armed and failed:
            self.armed = True
            self.first = address
            self.post_left = self.cap_post
            self.stopped = self.cap_post == 0
        elif self.armed:
            self.post_left -= 1
            self.stopped = self.post_left == 0

    def cap_status(self) -> int:
        return (self.next << 16) | (self.first << 8) | int(self.stopped)

    def read(self, address: int) -> Tuple[int, bool]:
        """(data, error) of a CAP_DATA read at ``address``."""
        if not self.stopped:
            return 0, True
        return self.memory[address & 0xFF] or 0, False


class Compare:
    """Counters, sticky status, flags and records of one channel run."""

    def __init__(self, cap_post: int = 128):
        self.capture = Capture(cap_post)
        self.start()

    def start(self) -> None:
        """Channel start or lrst_n: clears status, counters and capture."""
        self.fail_bits = 0
        self.fail_cycles = 0
        self.compared_bits = 0
        self.lost_records = 0
        self.slips_short = 0
        self.slips_long = 0
        self.sticky = 0
        self.records: List[Record] = []
        self.capture.start()

    # COMPARE
    def half_word(self, received: int, expected: int, care: int, index: int,
                  fail_ready: bool = True) -> Optional[Record]:
        """Compares one half-word and returns the record sent, if any."""
        bits = mismatch(received, expected, care)
        failed = bits != 0
        self.compared_bits = min(self.compared_bits + 16, COUNTER_MAX)
        self.fail_bits = min(self.fail_bits + popcount(bits), COUNTER_MAX)
        self.capture.write(received, expected, failed)
        if not failed:
            return None
        self.sticky |= FAIL
        self.fail_cycles = min(self.fail_cycles + 1, COUNTER_MAX)
        if not fail_ready:
            self.sticky |= LOST
            self.lost_records = min(self.lost_records + 1, COUNTER_MAX)
            return None
        record = Record(index & 0xFF_FFFF, received & 0xFFFF, expected & 0xFFFF,
                        care & 0xFFFF)
        self.records.append(record)
        return record

    def bit_count(self, count: int) -> None:
        """One lclk cycle of the loop's bit count while the channel runs."""
        if count == 15:
            self.slips_short = min(self.slips_short + 1, SLIP_MAX)
        elif count == 17:
            self.slips_long = min(self.slips_long + 1, SLIP_MAX)

    def events(self, done: bool = False, timed_out: bool = False,
               overflow: bool = False, underflow: bool = False,
               starve: bool = False) -> None:
        """Aligner events, latched until the next start."""
        if done:
            self.capture.done()
        self.sticky |= (DONE if done else 0) | (TIMEOUT if timed_out else 0) \
            | (OVERFLOW if overflow else 0) | (UNDERFLOW if underflow else 0) \
            | (STARVE if starve else 0)

    # FLAGS AND REGISTERS
    @property
    def flag_fail(self) -> bool:
        return bool(self.sticky & (FAIL | LOST | TIMEOUT | OVERFLOW | UNDERFLOW | STARVE))

    @property
    def flag_pass(self) -> bool:
        return bool(self.sticky & DONE) and self.compared_bits > 0 and not self.flag_fail

    def status(self, locked: bool = False, searching: bool = False,
               aligned: bool = False) -> int:
        value = self.sticky & (DONE | TIMEOUT | OVERFLOW | UNDERFLOW | STARVE | LOST)
        value |= (LOCK if locked else 0) | (SEARCHING if searching else 0) \
            | (ALIGNED if aligned else 0)
        value |= (FAIL if self.flag_fail else 0) | (PASS if self.flag_pass else 0)
        value |= CAP_STOPPED if self.capture.stopped else 0
        return value

    @property
    def slips(self) -> int:
        return (self.slips_long << 16) | self.slips_short

    def registers(self) -> dict:
        """Counter registers by name."""
        return {
            "FAIL_BITS": self.fail_bits,
            "FAIL_CYCLES": self.fail_cycles,
            "COMPARED_BITS": self.compared_bits,
            "CAP_STATUS": self.capture.cap_status(),
            "LOST_RECORDS": self.lost_records,
            "SLIPS": self.slips,
        }
