"""Whole-channel model: comparator words and feed slices in, flags, registers and records out.

The model chains the recovery model (loop.py), the aligner model (align.py) and
the compare model (compare.py) one lclk cycle at a time. Its streams of
received bits, half-words, records and register values are exact. Its cycle
timing is that of the three models, without the partition's pin registers, so
a bench compares events in order rather than cycle by cycle.
"""

from typing import List, NamedTuple, Optional, Tuple

import align
from compare import Compare, Record
from loop import LOOP_CFG_RESET, Recovery

# The search width of rtl/cdr_chan.sv
ALIGN_OFFSETS = 43

# Channel register word addresses
CTRL = 0x00
STATUS = 0x01
ALIGN_OFFSET = 0x02
MIN_CARE = 0x03
ALIGN_TIMEOUT = 0x04
PATTERN_WORDS = 0x05
LOOP_CFG = 0x06
FAIL_BITS = 0x07
FAIL_CYCLES = 0x08
COMPARED_BITS = 0x09
PHASE = 0x0A
FREQ = 0x0B
CAP_POST = 0x0C
CAP_STATUS = 0x0D
CAP_ADDR = 0x0E
CAP_DATA = 0x0F
LOST_RECORDS = 0x10
SLIPS = 0x11

WRITABLE = {
    CTRL: 0x1,
    MIN_CARE: 0xFF,
    ALIGN_TIMEOUT: 0xF_FFFF,
    PATTERN_WORDS: 0x7_FFFF,
    LOOP_CFG: 0xFFFF_FFFF,
    CAP_POST: 0xFF,
    CAP_ADDR: 0xFF,
}

RESET_VALUES = {
    CTRL: 0,
    MIN_CARE: 32,
    ALIGN_TIMEOUT: 0x1_0000,
    PATTERN_WORDS: 0,
    LOOP_CFG: LOOP_CFG_RESET,
    CAP_POST: 128,
    CAP_ADDR: 0,
}


class Outputs(NamedTuple):
    feed_ready: bool
    flag_lock: bool
    flag_pass: bool
    flag_fail: bool
    record: Optional[Record]


class Channel:
    """One channel partition with its register slice."""

    def __init__(self):
        self.control = dict(RESET_VALUES)
        self.recovery = Recovery(self.control[LOOP_CFG])
        self.aligner = align.Aligner(ALIGN_OFFSETS)
        self.compare = Compare(self.control[CAP_POST])
        self.run = False
        self.locked = False
        self.align_outputs = None
        self.phase_status = 0
        self.freq_status = 0

    # RESETS
    def lclk_reset(self) -> None:
        """lrst_n: the lclk domain restarts, and an enabled channel starts again."""
        self.recovery.reset_loop()
        self.aligner = align.Aligner(ALIGN_OFFSETS)
        self.compare.start()
        self.run = False
        self.locked = False
        self.align_outputs = None

    def wclk_reset(self) -> None:
        self.recovery.reset_front()

    def hclk_reset(self) -> None:
        """hresetn: control registers return to reset values, so the channel stops."""
        self.control = dict(RESET_VALUES)

    # REGISTER BUS
    def write(self, address: int, value: int) -> bool:
        """Register write. Returns the error response."""
        mask = WRITABLE.get(address)
        if mask is None:
            return True
        self.control[address] = value & mask
        return False

    def read(self, address: int) -> Tuple[int, bool]:
        """Register read as (data, error). A CAP_DATA read advances CAP_ADDR."""
        if address in WRITABLE:
            return self.control[address], False
        if address == CAP_DATA:
            data, error = self.compare.capture.read(self.control[CAP_ADDR])
            if not error:
                self.control[CAP_ADDR] = (self.control[CAP_ADDR] + 1) & 0xFF
            return data, error
        values = self.compare.registers()
        status = self.compare.status(self.locked, self._searching(), self._aligned())
        table = {
            STATUS: status,
            ALIGN_OFFSET: self._align_offset(),
            FAIL_BITS: values["FAIL_BITS"],
            FAIL_CYCLES: values["FAIL_CYCLES"],
            COMPARED_BITS: values["COMPARED_BITS"],
            PHASE: self.phase_status,
            FREQ: self.freq_status | (0xFFFF_0000 if self.freq_status & 0x8000 else 0),
            CAP_STATUS: values["CAP_STATUS"],
            LOST_RECORDS: values["LOST_RECORDS"],
            SLIPS: values["SLIPS"],
        }
        if address not in table:
            return 0, True
        return table[address], False

    # ONE LCLK CYCLE
    def cycle(self, word_early: int, valid_early: int, word_late: int,
              valid_late: int, feed_slice: int = 0, feed_valid: bool = False,
              fail_ready: bool = True) -> Outputs:
        enable = bool(self.control[CTRL] & 1)
        if enable and not self.run:
            self.compare.start()
        self.run = enable
        self.compare.capture.cap_post = self.control[CAP_POST]

        recovered = self.recovery.cycle(word_early, valid_early, word_late,
                                        valid_late, self.control[LOOP_CFG])
        self.locked = bool(recovered.locked)
        self.phase_status = recovered.phase_status
        self.freq_status = recovered.freq_status

        aligned = self._align_cycle(recovered, feed_slice, feed_valid)
        record = None
        if aligned.pair_valid:
            record = self.compare.half_word(aligned.pair_received, aligned.pair_expected,
                                            aligned.pair_care, aligned.pair_index,
                                            fail_ready)
        if self.run:
            self.compare.bit_count(recovered.count)
            self.compare.events(done=aligned.done, timed_out=aligned.timed_out,
                                overflow=aligned.overflow, underflow=aligned.underflow,
                                starve=aligned.starve)

        return Outputs(aligned.feed_ready, self.locked, self.compare.flag_pass,
                       self.compare.flag_fail, record)

    # ALIGNER CALL POINTS
    def _align_cycle(self, recovered, feed_slice: int, feed_valid: bool):
        """One cycle of the aligner model, with the inputs of chan_aligner."""
        cycle_input = align.CycleInput(run=int(self.run), bits=recovered.bits,
                                       bit_count=recovered.count, locked=int(recovered.locked),
                                       feed_valid=int(feed_valid), feed_data=feed_slice)
        settings = align.Settings(min_care=self.control[MIN_CARE],
                                  align_timeout=self.control[ALIGN_TIMEOUT],
                                  pattern_words=self.control[PATTERN_WORDS])
        self.align_outputs = self.aligner.step(cycle_input, settings)
        return self.align_outputs

    def _searching(self) -> bool:
        return bool(self.align_outputs and self.align_outputs.searching)

    def _aligned(self) -> bool:
        return bool(self.align_outputs and self.align_outputs.aligned)

    def _align_offset(self) -> int:
        return self.align_outputs.align_offset if self.align_outputs else 0


def run_channel(words: List[Tuple[int, int, int, int]], slices: List[Tuple[int, bool]],
                writes: List[Tuple[int, int]]) -> Tuple[Channel, List[Record]]:
    """Applies register writes, then one lclk cycle for each word pair and slice."""
    channel = Channel()
    for address, value in writes:
        channel.write(address, value)
    records = []
    for n, pair in enumerate(words):
        feed_slice, feed_valid = slices[n] if n < len(slices) else (0, False)
        out = channel.cycle(*pair, feed_slice=feed_slice, feed_valid=feed_valid)
        if out.record:
            records.append(out.record)
    return channel, records
