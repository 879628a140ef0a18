from collections import deque
from dataclasses import dataclass, field

from .decoder import (CHANNELS, KIND_GAP, KIND_MESSAGE, KIND_REPLACEMENT, KIND_WITHDRAW,
                      MASK32, record, record_fields, with_line)

LINE_A = 0
LINE_B = 1
CREDIT_MAX = 255


def after(a, b):
    return 0 < ((a - b) & MASK32) < 0x80000000


def before(a, b):
    return after(b, a)


def distance(first, last):
    return (last - first) & MASK32


@dataclass
class Held:
    number: int
    data: int
    frame: object
    in_flight: bool = False


@dataclass
class Frame:
    channel: int
    committed: list = field(default_factory=list)
    held: list = field(default_factory=list)
    synchronized: bool = False
    expected_before_gap: object = None


@dataclass
class ChannelState:
    synchronized: bool = False
    expected: int = 0
    held: list = field(default_factory=lambda: [{}, {}])
    beyond: list = field(default_factory=lambda: [None, None])
    silent: list = field(default_factory=lambda: [False, False])
    wait_start: object = None
    wait_expected: object = None
    pending: list = field(default_factory=list)


class Arbiter:
    def __init__(self, depth=4, channel_wait=4096, line_timeout=65536, auto_drain=True):
        self.depth = depth
        self.channel_wait = channel_wait
        self.line_timeout = line_timeout
        self.auto_drain = auto_drain
        self.channels = [ChannelState() for _ in range(CHANNELS)]
        self.enabled = [True, True]
        self.locked = [True, True]
        self.last_report = [0, 0]
        self.now = 0
        self.credits = 0
        self.frames = [None, None]
        self.replace = [None, None]
        self.drains = deque()
        self.pending_order = deque()
        self.link = []
        self.counters = dict.fromkeys(
            ("COMMITS", "SQUASHES", "HOLDS", "DROPS", "GAPS", "OVERLOADS", "REPLACEMENTS", "WITHDRAWS"), 0)

    # lines and time

    def up(self, line):
        if not (self.enabled[line] and self.locked[line]):
            return False
        return self.now - self.last_report[line] < self.line_timeout

    def set_enable(self, line, value):
        self.enabled[line] = bool(value)
        self.resolve_all()

    def set_lock(self, line, value):
        self.locked[line] = bool(value)
        self.resolve_all()

    def tick(self, cycles=1):
        self.now += cycles
        for state in self.channels:
            if state.wait_start is None:
                continue
            if self.now - state.wait_start < self.channel_wait:
                continue
            passed = self.passed(state)
            if len(passed) == 1:
                # the other line is up but silent on this channel
                state.silent[1 - passed[0]] = True
        self.resolve_all()

    def credit(self, count=1):
        self.credits = min(CREDIT_MAX, self.credits + count)
        self.flush_pending()

    # records from the decoders

    def offer(self, line, data, drained=False):
        fields = record_fields(data)
        channel = fields["channel"]
        number = fields["sequence"]
        state = self.channels[channel]
        frame = None
        if not drained:
            state.silent[line] = False
            frame = self.current_frame(line, channel)
        self.decide(line, state, channel, number, data, frame, drained)
        self.resolve(channel)
        if self.auto_drain:
            self.settle()

    def current_frame(self, line, channel):
        frame = self.frames[line]
        if frame is None:
            frame = Frame(channel)
            self.frames[line] = frame
        return frame

    def decide(self, line, state, channel, number, data, frame, drained):
        if not state.synchronized:
            state.synchronized = True
            state.expected = number
            if frame is not None:
                frame.synchronized = True
            self.commit(line, state, channel, number, data, frame, drained)
            return

        while after(number, state.expected) and not drained:
            other = 1 - line
            expected_held = self.held_entry(state, state.expected)[1] is not None
            if expected_held or not (self.gone(state, other) or other in self.passed(state)):
                break
            self.declare_gap(state, channel, self.gap_end(state, number), line, frame)

        if number == state.expected:
            self.commit(line, state, channel, number, data, frame, drained)
            return

        if before(number, state.expected):
            replace = self.replace[1 - line]
            if (replace is not None and replace[0] == channel and not before(number, replace[1])
                    and not before(replace[2], number) and self.credits and not state.pending):
                self.counters["REPLACEMENTS"] += 1
                self.credits -= 1
                self.link.append(with_line(data, KIND_REPLACEMENT, line, drained))
                self.other_output(channel, line)
            else:
                self.counters["SQUASHES"] += 1
            return

        offset = distance(state.expected, number)
        slot = number % self.depth
        if offset <= self.depth and slot not in state.held[line]:
            entry = Held(number, data, frame)
            state.held[line][slot] = entry
            if frame is not None:
                frame.held.append(entry)
            self.counters["HOLDS"] += 1
        else:
            # the twin line still carries this number
            self.counters["DROPS"] += 1
        if state.beyond[line] is None:
            state.beyond[line] = number

    def commit(self, line, state, channel, number, data, frame, drained):
        sent = self.send_number(state, channel, with_line(data, KIND_MESSAGE, line, drained), number)
        state.expected = (number + 1) & MASK32
        if sent:
            self.counters["COMMITS"] += 1
            if frame is not None and frame is self.frames[line]:
                frame.committed.append(number)
            self.other_output(channel, line)
        else:
            self.overload_output(channel)

    def send_number(self, state, channel, outgoing, number):
        self.flush_pending()
        if self.credits and not state.pending:
            self.credits -= 1
            self.link.append(outgoing)
            return True

        # no credit: never stall, fold the number into an overload gap
        self.counters["OVERLOADS"] += 1
        self.queue_gap(state, channel, number, 1, overload=1)
        return False

    # gaps, withdraws and pending reports

    def declare_gap(self, state, channel, upto, line, frame):
        count = distance(state.expected, upto)
        self.counters["GAPS"] += 1
        sent = self.queue_gap(state, channel, state.expected, count, overload=0)
        if frame is not None and sent:
            if frame.expected_before_gap is None:
                frame.expected_before_gap = state.expected
            self.other_output(channel, line)
        else:
            self.overload_output(channel)
        state.expected = upto

    def gap_end(self, state, limit):
        end = limit
        for line in (LINE_A, LINE_B):
            for held in state.held[line].values():
                if after(held.number, state.expected) and before(held.number, end):
                    end = held.number
            mark = state.beyond[line]
            if mark is not None and after(mark, state.expected) and before(mark, end):
                end = mark
        return end

    def other_output(self, channel, line):
        # once the other line has put out a record, its open frame can no longer be undone
        frame = self.frames[1 - line]
        if frame is not None and frame.channel == channel:
            frame.expected_before_gap = None
            frame.synchronized = False

    def overload_output(self, channel):
        for frame in self.frames:
            if frame is not None and frame.channel == channel:
                frame.expected_before_gap = None
                frame.synchronized = False

    def queue_gap(self, state, channel, first, count, overload):
        # a gap that must wait for a credit is reported as an overload gap
        sent = bool(self.credits) and not state.pending
        if not sent:
            overload = 1
        if state.pending:
            last = record_fields(state.pending[-1])
            if last["kind"] == KIND_GAP and ((last["sequence"] + last["count"]) & MASK32) == first:
                merged = record(KIND_GAP, channel, last["sequence"], fields=(last["count"] + count, 0, 0, 0, 0, 0),
                                overload=last["overload"] | overload)
                state.pending[-1] = merged
                self.flush_pending()
                return sent
        self.queue_report(state, channel,
                          record(KIND_GAP, channel, first, fields=(count, 0, 0, 0, 0, 0), overload=overload))
        return sent

    def queue_report(self, state, channel, report):
        if not state.pending:
            self.pending_order.append(channel)
        state.pending.append(report)
        self.flush_pending()

    def flush_pending(self):
        while self.credits and self.pending_order:
            channel = self.pending_order[0]
            state = self.channels[channel]
            while self.credits and state.pending:
                self.credits -= 1
                self.link.append(state.pending.pop(0))
            if state.pending:
                return
            self.pending_order.popleft()

    # frame reports

    def report(self, line, ok, channel, first, count):
        self.last_report[line] = self.now
        frame = self.frames[line]
        self.frames[line] = None
        state = self.channels[channel]
        if ok or frame is None or frame.channel != channel or not state.synchronized:
            self.resolve_all()
            return

        # held records of the frame and its first-beyond mark
        for entry in frame.held:
            slots = state.held[line]
            for slot, held in list(slots.items()):
                if held is entry:
                    del slots[slot]
        state.beyond[line] = None

        expected = state.expected
        span = None
        if frame.synchronized:
            if frame.committed:
                span = (frame.committed[0], frame.committed[-1])
            state.synchronized = False
            state.held = [{}, {}]
            state.beyond = [None, None]
        elif frame.expected_before_gap is not None:
            low = frame.expected_before_gap
            if frame.committed and before(frame.committed[0], low):
                low = frame.committed[0]
            span = (low, (expected - 1) & MASK32)
            state.expected = frame.expected_before_gap
        elif frame.committed:
            low, high = frame.committed[0], frame.committed[-1]
            last = (first + count - 1) & MASK32
            if before(low, first):
                low = first
            if before(last, high):
                high = last
            if not before(high, low):
                span = (low, high)

        if span is not None:
            low, high = span
            self.counters["WITHDRAWS"] += 1
            self.queue_report(state, channel,
                              record(KIND_WITHDRAW, channel, low, fields=(distance(low, high) + 1, 0, 0, 0, 0, 0),
                                     line=line))
            self.replace[line] = None if frame.synchronized else (channel, low, high)
        self.resolve_all()

    # state upkeep

    def passed(self, state):
        return [line for line in (LINE_A, LINE_B)
                if state.beyond[line] is not None and after(state.beyond[line], state.expected)]

    def resolve_all(self):
        for channel in range(CHANNELS):
            self.resolve(channel)
        if self.auto_drain:
            self.settle()

    def gone(self, state, line):
        return not self.up(line) or state.silent[line]

    def resolve(self, channel):
        state = self.channels[channel]
        while state.synchronized:
            self.release_stale(state)
            self.issue_drains(state, channel)
            if self.held_entry(state, state.expected)[1] is not None:
                break

            passed = self.passed(state)
            declare = len(passed) == 2 or (len(passed) == 1 and self.gone(state, 1 - passed[0]))
            if declare:
                self.declare_gap(state, channel, self.gap_end(state, (state.expected + 0x7FFFFFFF) & MASK32),
                                 LINE_A, None)
                continue
            if len(passed) == 1:
                if state.wait_start is None or state.wait_expected != state.expected:
                    state.wait_start = self.now
                    state.wait_expected = state.expected
                break
            state.wait_start = None
            break

    def release_stale(self, state):
        for line in (LINE_A, LINE_B):
            for slot, held in list(state.held[line].items()):
                if before(held.number, state.expected) and not held.in_flight:
                    del state.held[line][slot]
            if state.beyond[line] is not None and not after(state.beyond[line], state.expected):
                state.beyond[line] = None

    def held_entry(self, state, number):
        for line in (LINE_A, LINE_B):
            held = state.held[line].get(number % self.depth)
            if held is not None and held.number == number:
                return line, held
        return None, None

    def issue_drains(self, state, channel):
        number = state.expected
        while True:
            line, held = self.held_entry(state, number)
            if held is None:
                return
            if not held.in_flight:
                held.in_flight = True
                self.drains.append((line, channel, held))
            number = (number + 1) & MASK32

    def step(self):
        if not self.drains:
            return False
        line, channel, held = self.drains.popleft()
        state = self.channels[channel]
        slots = state.held[line]
        slot = held.number % self.depth
        if slots.get(slot) is not held:
            return True
        held.in_flight = False
        if after(held.number, state.expected):
            # expected went back while the read was in flight, so the record stays held
            return True

        # the slot stays taken until its record is decided
        del slots[slot]
        self.decide(line, state, channel, held.number, held.data, held.frame, True)
        self.resolve(channel)
        return True

    def settle(self):
        while self.step():
            pass
