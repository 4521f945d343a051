# ============================================================================
# rcb_model.py              Frame-level reference model of rcb
# ============================================================================

import operator
import re
from dataclasses import dataclass, field
from pathlib import Path

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CHIPS        = 2048
PERIOD       = 512
PERIODS      = 4
SEGMENT      = 64
RECEIVERS    = 4
TRANSMITTERS = 4

SAMPLE_BITS = 6
LANE_BITS   = 13
WORD_BITS   = 16
RESULT_BITS = 18

STROBE       = 0x01
CTRL         = 0x02
READY        = 0x03
CORE_RESET   = 0x04
APB_RESET    = 0x05
STATUS       = 0x06
STATUS_CLEAR = 0x07
END          = 0xFF

EVENT_NAMES = {
    STROBE:       "STROBE",
    CTRL:         "CTRL",
    READY:        "READY",
    CORE_RESET:   "CORE_RESET",
    APB_RESET:    "APB_RESET",
    STATUS:       "STATUS",
    STATUS_CLEAR: "STATUS_CLEAR",
    END:          "END",
}

READY_HIGH = 0
READY_HALF = 1
READY_LOW  = 2

OVERRUN   = 0x001
FRAME_ERR = 0x002
BUSY      = 0x100

# Allowances in clk cycles. An APB access lands somewhere inside
# REGISTER_WINDOW after its event cycle, so any register effect is uncertain
# over that span. CTRL_GUARD is the distance kept between CTRL writes and
# strobes. FIFO_ALLOWANCE bounds how far the drain can read ahead of the
# port, and DRAIN_SLACK covers pipeline delay in the drain estimate.
#
# DRAIN_DELAY is the part of the first result's delay that does not grow with
# G: the first result of a frame leaves G + DRAIN_DELAY cycles after the
# frame's last sample at the latest (two input stages, the stagger of the last
# lane, the last read-modify-write read and at most eight cycles to the first
# result). The drain is taken to start SEGMENT cycles after the last sample, or
# at that bound where it is later, so that the results counted as transferred
# before a cut are never more than the block can have sent.
#
# READ_AHEAD is the number of results the drain is taken to have read from
# the bank ahead of the port. A frame with no more than this left at the port
# when frame f + 2 starts writing is treated as read in full, so it is not
# cut. The ports give no lower bound for it, so the overrun case reads OVERRUN
# after such a stall to confirm that nothing was cut.
REGISTER_WINDOW = 40
CTRL_GUARD      = 64
STROBE_GUARD    = 8
DRAIN_LATENCY   = 1100
DRAIN_DELAY     = 10
DRAIN_SLACK     = 150
FIFO_ALLOWANCE  = 512
READ_AHEAD      = 32

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------


def read_gates(package_path):
    text = Path(package_path).read_text()
    match = re.search(r"localparam\s+int\s+GATES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"GATES not found in {package_path}")
    return int(match.group(1))


def check_range(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{what} {value} does not fit {bits} bits")
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def chips_from_seq(words):
    if len(words) != 16:
        raise ValueError("SEQ needs 16 words")
    return [(words[k // 32] >> (k % 32)) & 1 for k in range(PERIOD)]


def seq_from_chips(chips):
    words = [0] * 16
    for k, chip in enumerate(chips):
        words[k // 32] |= (chip & 1) << (k % 32)
    return words


def hadamard(t, p):
    return -1 if bin(t & p).count("1") % 2 else 1


def pack_sample(values):
    word = 0
    for index, value in enumerate(values):
        check_range(value, SAMPLE_BITS, "sample")
        word |= to_unsigned(value, SAMPLE_BITS) << (SAMPLE_BITS * index)
    return word


def unpack_sample(word):
    values = []
    for index in range(2 * RECEIVERS):
        raw = (word >> (SAMPLE_BITS * index)) & 0x3F
        values.append(raw - 64 if raw & 0x20 else raw)
    return tuple(values)


# ----------------------------------------------------------------------------
# Datapath
# ----------------------------------------------------------------------------


def sample_columns(samples, length):
    # One list per (receiver, component), index 2 * rx + component, padded
    # with zeros because the stream is zero after its last cycle.
    columns = [[0] * length for _ in range(2 * RECEIVERS)]
    for n, values in enumerate(samples[:length]):
        for index, value in enumerate(values):
            columns[index][n] = value
    return columns


def lane_sums(signs, column, start, gate):
    sums = []
    for segment in range(CHIPS // SEGMENT):
        first = segment * SEGMENT
        code = signs[first % PERIOD:first % PERIOD + SEGMENT]
        base = start + first + gate
        total = sum(map(operator.mul, code, column[base:base + SEGMENT]))
        sums.append(check_range(total, LANE_BITS, "lane sum"))
    return sums


def period_words(signs, column, start, gate):
    lanes = lane_sums(signs, column, start, gate)
    per_period = CHIPS // SEGMENT // PERIODS
    words = []
    for p in range(PERIODS):
        total = sum(lanes[p * per_period:(p + 1) * per_period])
        words.append(check_range(total, WORD_BITS, "period word"))
    return words


def walsh(words):
    results = []
    for t in range(TRANSMITTERS):
        total = sum(hadamard(t, p) * words[p] for p in range(PERIODS))
        results.append(check_range(total, RESULT_BITS, "result"))
    return results


def frame_results(chips, columns, start, rx_en, gates):
    # Stream order, one (gate, rx, tx, i, q) per result
    signs = [1 - 2 * chip for chip in chips]
    needed = start + CHIPS + gates
    if any(len(column) < needed for column in columns):
        raise ValueError("sample columns too short for the frame")
    results = []
    for gate in range(gates):
        for rx in range(RECEIVERS):
            if (rx_en >> rx) & 1:
                y_i = walsh(period_words(signs, columns[2 * rx], start, gate))
                y_q = walsh(period_words(signs, columns[2 * rx + 1], start, gate))
            else:
                y_i = [0] * TRANSMITTERS
                y_q = [0] * TRANSMITTERS
            for tx in range(TRANSMITTERS):
                results.append((gate, rx, tx, y_i[tx], y_q[tx]))
    return results


# ----------------------------------------------------------------------------
# Frame control
# ----------------------------------------------------------------------------


@dataclass
class Event:
    cycle: int
    kind: int
    arg: int = 0


@dataclass
class Frame:
    start: int
    bank: int
    rx_en: int
    outcome: str = "running"
    stop: int = None
    number: int = None
    may_cut: bool = False
    cut_reason: str = ""
    drain_start: int = None
    drain_done: int = None
    busy_until: int = None
    results: list = field(default_factory=list)

    @property
    def last_chip(self):
        return self.start + CHIPS - 1


@dataclass
class BitChange:
    low: int
    high: int
    operation: str


class ReadyPattern:
    def __init__(self, events):
        self.changes = [(0, READY_HIGH)]
        for event in events:
            if event.kind == READY:
                if event.arg not in (READY_HIGH, READY_HALF, READY_LOW):
                    raise ValueError(f"bad READY mode {event.arg}")
                self.changes.append((event.cycle, event.arg))

    def mode_at(self, n):
        mode = READY_HIGH
        for cycle, value in self.changes:
            if cycle <= n:
                mode = value
        return mode

    def low_between(self, first, last):
        return any(self.mode_at(n) == READY_LOW for n in self.boundaries(first, last))

    def boundaries(self, first, last):
        points = {first}
        points.update(cycle for cycle, _ in self.changes if first <= cycle <= last)
        return sorted(points)

    def transfers(self, first, last):
        # Half duty counts as one transfer per two cycles, rounded down.
        count = 0
        if last <= first:
            return 0
        points = self.boundaries(first, last) + [last]
        for low, high in zip(points, points[1:]):
            mode = self.mode_at(low)
            if mode == READY_HIGH:
                count += high - low
            elif mode == READY_HALF:
                count += (high - low) // 2
        return count

    def finish(self, first, count):
        n = first
        while count > 0:
            mode = self.mode_at(n)
            if mode == READY_HIGH:
                count -= 1
            elif mode == READY_HALF and (n - first) % 2 == 1:
                count -= 1
            n += 1
            if n - first > 1_000_000:
                raise ValueError("drain never finishes")
        return n


class Model:
    def __init__(self, seq_words, samples, events, gates, results=True):
        self.gates = gates
        self.chips = chips_from_seq(seq_words)
        self.samples = samples
        self.events = sorted(events, key=lambda event: event.cycle)
        self.ready = ReadyPattern(self.events)
        self.frames = []
        self.resets = []
        self.bit_changes = {OVERRUN: [], FRAME_ERR: []}
        self.check_spacing()
        self.run_control()
        self.run_drain()
        if results:
            self.compute_results()

    # Event spacing
    def check_spacing(self):
        strobes = [event.cycle for event in self.events if event.kind == STROBE]
        register_events = [event for event in self.events
                           if event.kind in (CTRL, STATUS, STATUS_CLEAR)]
        for event in register_events:
            if event.kind != CTRL:
                continue
            for strobe in strobes:
                if abs(event.cycle - strobe) < CTRL_GUARD:
                    raise ValueError(f"CTRL at {event.cycle} too close to strobe at {strobe}")
        for first, second in zip(register_events, register_events[1:]):
            if second.cycle - first.cycle < REGISTER_WINDOW:
                raise ValueError(f"APB accesses at {first.cycle} and {second.cycle} overlap")
        for event in self.events:
            if event.kind not in (CORE_RESET, APB_RESET):
                continue
            quiet = event.cycle + 2 * event.arg + REGISTER_WINDOW
            for other in register_events:
                if event.cycle - REGISTER_WINDOW <= other.cycle <= quiet:
                    raise ValueError(f"APB access at {other.cycle} inside reset at {event.cycle}")

    # Strobes, CTRL and core resets
    def run_control(self):
        enable = 0
        rx_en = 0
        bank = 0
        current = None

        for event in self.events:
            c = event.cycle

            if current is not None and current.last_chip < c:
                current.outcome = "completed"
                current.stop = current.last_chip
                bank ^= 1
                current = None

            if event.kind == STROBE:
                if not enable:
                    continue
                if current is not None:
                    if c > current.last_chip - STROBE_GUARD:
                        raise ValueError(f"strobe at {c} too close to chip 2047 of frame at {current.start}")
                    current.outcome = "abandoned"
                    current.stop = c
                    self.bit_changes[FRAME_ERR].append(BitChange(c, c + 8, "set"))
                current = Frame(c, bank, rx_en)
                self.frames.append(current)

            elif event.kind == CTRL:
                if event.arg & ~0xF1:
                    raise ValueError(f"CTRL value {event.arg:#x} sets undefined bits")
                enable = event.arg & 1
                rx_en = (event.arg >> 4) & 0xF
                if not enable and current is not None:
                    if current.last_chip < c + REGISTER_WINDOW:
                        raise ValueError(f"ENABLE clear at {c} too close to chip 2047 of frame at {current.start}")
                    current.outcome = "abandoned"
                    current.stop = c
                    current = None

            elif event.kind == CORE_RESET:
                self.resets.append(c)
                if current is not None:
                    if abs(current.last_chip - c) < STROBE_GUARD:
                        raise ValueError(f"core reset at {c} too close to chip 2047")
                    current.outcome = "lost"
                    current.stop = c
                    current = None
                enable = 0
                rx_en = 0
                bank = 0
                for bit in self.bit_changes:
                    self.bit_changes[bit].append(BitChange(c, c + 2, "clear"))

            elif event.kind == STATUS_CLEAR:
                for bit in self.bit_changes:
                    if event.arg & bit:
                        self.bit_changes[bit].append(BitChange(c, c + REGISTER_WINDOW, "clear"))

        if current is not None:
            current.outcome = "completed"
            current.stop = current.last_chip

    # Drain and overrun estimate
    def run_drain(self):
        previous_done = 0
        number = 0
        results_per_frame = 16 * self.gates

        for index, frame in enumerate(self.frames):
            if frame.outcome != "completed":
                continue
            frame.number = number
            number += 1

            first = max(frame.last_chip + max(SEGMENT, self.gates + DRAIN_DELAY), previous_done)
            frame.drain_start = first
            finish = self.ready.finish(first, results_per_frame)
            frame.drain_done = finish

            # BUSY stays high at least until the port has taken every result,
            # one per cycle at most. Two cycles cover the half-duty phase.
            frame.busy_until = max(frame.last_chip + 8 * self.gates,
                                   self.ready.finish(frame.last_chip + 1, results_per_frame) - 2)

            # First later frame writing the same bank for long enough
            threat = None
            for later in self.frames[index + 1:]:
                if later.start <= frame.last_chip or later.bank != frame.bank:
                    continue
                if later.stop - later.start >= SEGMENT + STROBE_GUARD:
                    threat = later.start + SEGMENT - 1
                    break

            reset = next((r for r in self.resets if r > frame.last_chip), None)

            if reset is not None and reset <= finish + DRAIN_SLACK and (threat is None or reset <= threat):
                frame.may_cut = True
                frame.cut_reason = "core reset"
                frame.drain_done = reset
            elif (threat is not None and finish + DRAIN_SLACK > threat
                  and self.ready.low_between(frame.last_chip, threat)
                  and results_per_frame - self.ready.transfers(first, threat) > READ_AHEAD):
                frame.may_cut = True
                frame.cut_reason = "overrun"
                frame.drain_done = threat + self.gates
                read = self.ready.transfers(first, threat + self.gates) + FIFO_ALLOWANCE
                operation = "set" if read < results_per_frame else "maybe_set"
                self.bit_changes[OVERRUN].append(BitChange(threat - SEGMENT, threat + self.gates + 16, operation))

            previous_done = max(previous_done, frame.drain_done)

    def compute_results(self):
        length = max([len(self.samples)] + [frame.start + CHIPS + self.gates for frame in self.frames])
        columns = sample_columns(self.samples, length)
        for frame in self.frames:
            if frame.number is not None:
                frame.results = frame_results(self.chips, columns, frame.start, frame.rx_en, self.gates)

    # Outputs
    def drained(self):
        return [frame for frame in self.frames if frame.number is not None]

    def expected_words(self):
        words = []
        for frame in self.drained():
            count = len(frame.results)
            for position, (gate, rx, tx, y_i, y_q) in enumerate(frame.results):
                last = position == count - 1
                word = frame.number << 56
                word |= int(frame.may_cut) << 55
                word |= frame.bank << 54
                word |= int(last) << 53
                word |= gate << 47
                word |= rx << 45
                word |= tx << 43
                word |= to_unsigned(y_i, RESULT_BITS) << 18
                word |= to_unsigned(y_q, RESULT_BITS)
                words.append(word)
        return words

    def last_activity(self):
        cycles = [frame.drain_done for frame in self.frames if frame.drain_done is not None]
        cycles += [frame.stop for frame in self.frames if frame.stop is not None]
        return max(cycles, default=0)

    # Status prediction
    def bit_value(self, bit, n):
        value = 0
        for change in sorted(self.bit_changes[bit], key=lambda change: change.low):
            if change.low <= n <= change.high:
                if change.operation == "clear" and value == 0:
                    continue
                if change.operation != "clear" and value == 1:
                    continue
                return None
            if change.high < n:
                if change.operation == "set":
                    value = 1
                elif change.operation == "clear":
                    value = 0
                elif value == 0:
                    value = None
        return value

    def busy_value(self, n):
        unknown = False
        for frame in self.frames:
            if n < frame.start:
                continue
            if n <= frame.start + STROBE_GUARD:
                unknown = True
                continue
            if frame.outcome == "completed":
                # An overrun can drop results early, so a cut frame keeps
                # BUSY surely high only for half a frame after chip 2047.
                sure_until = frame.busy_until
                done_after = frame.drain_done + DRAIN_SLACK
                if frame.cut_reason == "overrun":
                    sure_until = frame.last_chip + 8 * self.gates
                elif frame.cut_reason == "core reset":
                    sure_until = min(sure_until, frame.drain_done - 1)
                    done_after = frame.drain_done + 2
            else:
                sure_until = frame.stop - 1
                done_after = frame.stop + REGISTER_WINDOW
            if n <= sure_until:
                return 1
            if n <= done_after:
                unknown = True
        return None if unknown else 0

    def status_at(self, cycle, mask):
        # The read may land anywhere in the register window, so every masked
        # bit must be known and steady over it.
        value = 0
        for n in range(cycle, cycle + REGISTER_WINDOW + 1):
            sample = 0
            for bit in (OVERRUN, FRAME_ERR, BUSY):
                if not mask & bit:
                    continue
                state = self.busy_value(n) if bit == BUSY else self.bit_value(bit, n)
                if state is None:
                    raise ValueError(f"STATUS bit {bit:#x} unknown at {n}")
                sample |= bit if state else 0
            if n > cycle and sample != value:
                raise ValueError(f"STATUS changes inside the read at {cycle}")
            value = sample
        if mask & ~(OVERRUN | FRAME_ERR | BUSY):
            raise ValueError(f"STATUS mask {mask:#x} covers bits the model does not predict")
        return value

