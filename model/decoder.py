import zlib
from dataclasses import dataclass, field

from .frames import PORT_BASE, PAYLOAD_START, frame_from_words, ipv4_checksum

MASK32 = 0xFFFFFFFF
CHANNELS = 64
TEMPLATES = 32
MIN_LENGTH = 16
MAX_LENGTH = 64
HEADER_BYTES = 40

KIND_MESSAGE = 1
KIND_GAP = 2
KIND_REPLACEMENT = 3
KIND_WITHDRAW = 4


def record(kind, channel, sequence, type_byte=0, length=0, fields=(0, 0, 0, 0, 0, 0),
           line=0, drained=0, overload=0):
    value = (kind & 0xF) << 252
    value |= (line & 1) << 251
    value |= (drained & 1) << 250
    value |= (overload & 1) << 249
    value |= (channel & 0x3F) << 240
    value |= (sequence & MASK32) << 208
    value |= (type_byte & 0xFF) << 200
    value |= (length & 0xFF) << 192
    for index, value_k in enumerate(fields):
        value |= (value_k & MASK32) << (160 - 32 * index)
    return value


def record_fields(value):
    return {
        "kind": (value >> 252) & 0xF,
        "line": (value >> 251) & 1,
        "drained": (value >> 250) & 1,
        "overload": (value >> 249) & 1,
        "reserved": (value >> 248) & 1,
        "channel": (value >> 240) & 0xFF,
        "sequence": (value >> 208) & MASK32,
        "type": (value >> 200) & 0xFF,
        "length": (value >> 192) & 0xFF,
        "fields": [(value >> (160 - 32 * index)) & MASK32 for index in range(6)],
        "count": (value >> 160) & MASK32,
    }


def with_line(value, kind, line, drained=0):
    value &= ~(0xF << 252) & ~(1 << 251) & ~(1 << 250)
    return value | (kind << 252) | ((line & 1) << 251) | ((drained & 1) << 250)


@dataclass
class Split:
    received: int = 0
    length: int = 0
    type_byte: int = 0
    fields: list = field(default_factory=lambda: [0] * 6)
    number: int = 0


@dataclass
class Context:
    last: int = 0
    last_valid: int = 0
    bank: int = 0
    split_valid: int = 0
    split: Split = field(default_factory=Split)

    def pack(self):
        value = self.last & MASK32
        value |= self.last_valid << 32
        value |= self.bank << 33
        value |= self.split_valid << 34
        value |= (self.split.received & 0x7F) << 35
        value |= (self.split.length & 0x7F) << 42
        value |= (self.split.type_byte & 0xFF) << 49
        for index, value_k in enumerate(self.split.fields):
            value |= (value_k & MASK32) << (217 - 32 * index)
        return value

    @classmethod
    def unpack(cls, value):
        split = Split(
            received=(value >> 35) & 0x7F,
            length=(value >> 42) & 0x7F,
            type_byte=(value >> 49) & 0xFF,
            fields=[(value >> (217 - 32 * index)) & MASK32 for index in range(6)],
        )
        context = cls(
            last=value & MASK32,
            last_valid=(value >> 32) & 1,
            bank=(value >> 33) & 1,
            split_valid=(value >> 34) & 1,
            split=split,
        )
        if context.split_valid:
            # the split message's number is one after the last complete message
            split.number = (context.last + 1) & MASK32
        return context


@dataclass
class Report:
    ok: int
    channel: int
    first: int
    count: int


@dataclass
class Result:
    records: list
    report: object
    header_error: bool = False


class Decoder:
    def __init__(self, port_base=PORT_BASE):
        self.port_base = port_base
        self.chan_en = (1 << CHANNELS) - 1
        self.templates = [[4, 8, 12, 16, 20, 24] for _ in range(TEMPLATES)]
        self.context = [0] * CHANNELS
        self.counters = dict.fromkeys(
            ("FRAMES", "HDR_ERRORS", "FCS_ERRORS", "RECORDS", "SPLIT_LOST"), 0)

    # registers

    def set_bank(self, channel, bank):
        context = Context.unpack(self.context[channel])
        context.bank = bank & 1
        self.context[channel] = context.pack()

    def read_context(self, channel):
        return Context.unpack(self.context[channel])

    # frames

    def decode_words(self, lane_words):
        data, err = frame_from_words(lane_words)
        return self.decode(data, err)

    def decode(self, data, err=0):
        channel = self.check_header(data)
        if channel is None:
            self.counters["HDR_ERRORS"] += 1
            return Result([], None, header_error=True)

        saved = self.context[channel]
        context = Context.unpack(saved)
        total_length = int.from_bytes(data[16:18], "big")
        short = total_length > len(data) - 18
        udp_end = min(14 + total_length, len(data) - 4)
        # a frame cut inside its sph reads the missing bytes as 0
        sequence = int.from_bytes(data[42:46].ljust(4, b"\0"), "big")
        continuation = data[47] if len(data) > 47 else 0

        records = []
        walk_ended = False
        cut_off = False
        position = PAYLOAD_START

        # continuation of the channel's split message
        if continuation:
            joinable = context.split_valid and context.split.number == ((sequence - 1) & MASK32)
            if position + continuation > udp_end:
                cut_off = True
                self.counters["SPLIT_LOST"] += 1
            elif joinable:
                if self.complete_split(context, channel, data, position, continuation, records) is None:
                    walk_ended = True
            else:
                self.counters["SPLIT_LOST"] += 1
        context.split_valid = 0
        position += continuation

        # messages that begin in this packet
        number = sequence
        while not walk_ended and not cut_off and position < udp_end:
            available = udp_end - position
            first = data[position]
            if first != 0:
                walk_ended = True
                break
            if available < 2:
                self.save_split(context, data[position:udp_end], number, channel)
                break
            length = int.from_bytes(data[position:position + 2], "big")
            if not MIN_LENGTH <= length <= MAX_LENGTH:
                walk_ended = True
                break
            if length > available:
                self.save_split(context, data[position:udp_end], number, channel)
                break
            body = data[position:position + length]
            records.append(self.normalize(channel, context.bank, number, body))
            context.last = number
            context.last_valid = 1
            number = (number + 1) & MASK32
            position += length

        if walk_ended:
            self.counters["HDR_ERRORS"] += 1
            context.split_valid = 0

        ok = int(not err and not short and self.fcs_good(data))
        self.counters["FRAMES"] += 1
        self.counters["RECORDS"] += len(records)
        if ok:
            self.context[channel] = context.pack()
        else:
            # a failed frame counts as a lost packet for the context
            self.counters["FCS_ERRORS"] += 1
            restored = Context.unpack(saved)
            restored.split_valid = 0
            self.context[channel] = restored.pack()

        first_number = sequence
        if records:
            first_number = record_fields(records[0])["sequence"]
        return Result(records, Report(ok, channel, first_number, len(records)))

    def check_header(self, data):
        # the checks end with the udp length in bytes 38 and 39
        if len(data) < HEADER_BYTES:
            return None
        if data[12:14] != b"\x08\x00":
            return None
        ip = data[14:34]
        if ip[0] != 0x45 or ip[9] != 17:
            return None
        if ipv4_checksum(ip) != 0:
            return None
        total_length = int.from_bytes(ip[2:4], "big")
        udp_length = int.from_bytes(data[38:40], "big")
        if udp_length != total_length - 20:
            return None
        # the sph must be there to walk the packet
        if udp_length < 16:
            return None
        channel = int.from_bytes(data[36:38], "big") - self.port_base
        if not 0 <= channel < CHANNELS:
            return None
        if not (self.chan_en >> channel) & 1:
            return None
        return channel

    @staticmethod
    def fcs_good(data):
        if len(data) < 4:
            return False
        return zlib.crc32(data[:-4]).to_bytes(4, "little") == data[-4:]

    def place(self, fields, offsets, index, byte):
        for k, offset in enumerate(offsets):
            if offset <= index < offset + 4:
                shift = 8 * (3 - (index - offset))
                fields[k] |= byte << shift

    def normalize(self, channel, bank, number, body):
        length = len(body)
        offsets = self.templates[16 * bank + (body[2] & 0xF)]
        fields = [0] * 6
        for index in range(length):
            self.place(fields, offsets, index, body[index])
        return record(KIND_MESSAGE, channel, number, body[2], length, fields)

    def save_split(self, context, partial, number, channel):
        split = Split(received=len(partial), number=number)
        if len(partial) >= 2:
            split.length = int.from_bytes(partial[0:2], "big")
        if len(partial) >= 3:
            split.type_byte = partial[2]
        offsets = self.templates[16 * context.bank + (split.type_byte & 0xF)] if len(partial) >= 3 else None
        if offsets is not None:
            for index, byte in enumerate(partial):
                self.place(split.fields, offsets, index, byte)
        context.split = split
        context.split_valid = 1
        context.last = (number - 1) & MASK32
        context.last_valid = 1

    def complete_split(self, context, channel, data, position, continuation, records):
        split = context.split
        tail = data[position:position + continuation]
        received = split.received
        length = split.length
        type_byte = split.type_byte
        if received < 2:
            length = tail[1 - received] if len(tail) > 1 - received else 0
        if received < 3:
            index = 2 - received
            type_byte = tail[index] if len(tail) > index else 0
        if not MIN_LENGTH <= length <= MAX_LENGTH or received + continuation != length:
            return None

        offsets = self.templates[16 * context.bank + (type_byte & 0xF)]
        fields = list(split.fields)
        if received < 3:
            # fields were not placed before the type byte was known
            fields = [0] * 6
            early = bytes([0, length])[:received]
            for index, byte in enumerate(early):
                self.place(fields, offsets, index, byte)
        for index, byte in enumerate(tail):
            self.place(fields, offsets, received + index, byte)

        records.append(record(KIND_MESSAGE, channel, split.number, type_byte, length, fields))
        context.last = split.number
        context.last_valid = 1
        return True
