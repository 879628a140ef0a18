import zlib
from dataclasses import dataclass

PORT_BASE = 0x4E20
MIN_FRAME = 64
SPH_BYTES = 8
PAYLOAD_START = 50


@dataclass
class Word:
    valid: int
    sof: int
    eof: int
    bytes: int
    err: int
    data: int


def message(length, type_byte, seed=0):
    if not 2 <= length <= 0xFFFF:
        raise ValueError("length must fit its two bytes")
    body = bytes((seed * 7 + index * 13 + 5) & 0xFF for index in range(max(length - 3, 0)))
    return (length.to_bytes(2, "big") + bytes([type_byte]) + body)[:length]


def ipv4_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += (header[index] << 8) | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def fcs(data):
    # the fcs is sent least significant byte first, as on the wire
    return zlib.crc32(data).to_bytes(4, "little")


def sph(sequence, count, continuation):
    return (sequence & 0xFFFFFFFF).to_bytes(4, "big") + bytes([count & 0xFF, continuation & 0xFF, 0, 0])


def frame(dst_port, sequence, count, payload, continuation=0, pad_to=MIN_FRAME, good_fcs=True):
    udp_payload = sph(sequence, count, continuation) + payload
    udp_length = 8 + len(udp_payload)
    total_length = 20 + udp_length

    ethernet = bytes.fromhex("01005e000001") + bytes.fromhex("020000000001") + b"\x08\x00"

    ip = bytearray(20)
    ip[0] = 0x45
    ip[2:4] = total_length.to_bytes(2, "big")
    ip[4:6] = (sequence & 0xFFFF).to_bytes(2, "big")
    ip[6] = 0x40
    ip[8] = 64
    ip[9] = 17
    ip[12:16] = bytes([10, 0, 0, 1])
    ip[16:20] = bytes([239, 1, 1, 1])
    ip[10:12] = ipv4_checksum(bytes(ip)).to_bytes(2, "big")

    udp = (0x3039).to_bytes(2, "big") + dst_port.to_bytes(2, "big") + udp_length.to_bytes(2, "big") + b"\x00\x00"

    body = ethernet + bytes(ip) + udp + udp_payload
    if len(body) + 4 < pad_to:
        body += bytes(pad_to - 4 - len(body))
    check = fcs(body)
    if not good_fcs:
        check = bytes([check[0] ^ 0x01]) + check[1:]
    return body + check


def packets(first_sequence, messages, payload_limit):
    # cut a channel's message stream into packet payloads of at most payload_limit
    # bytes each, splitting a message at the cut; returns (sequence, count,
    # continuation, payload) for each packet
    stream = []
    for index, body in enumerate(messages):
        stream.append((first_sequence + index, body))

    result = []
    carry = b""
    index = 0
    next_number = first_sequence
    while index < len(stream) or carry:
        payload = carry
        continuation = len(carry)
        carry = b""
        count = 0
        number = next_number
        while index < len(stream) and len(payload) < payload_limit:
            body = stream[index][1]
            room = payload_limit - len(payload)
            count += 1
            index += 1
            if len(body) <= room:
                payload += body
            else:
                payload += body[:room]
                carry = body[room:]
        next_number = number + count
        result.append((number & 0xFFFFFFFF, count, continuation, payload))
    return result


def channel_frames(channel, first_sequence, messages, payload_limit=1400, port_base=PORT_BASE):
    return [
        frame(port_base + channel, sequence, count, payload, continuation)
        for sequence, count, continuation, payload in packets(first_sequence, messages, payload_limit)
    ]


def corrupt_byte(data, position, mask=0x01):
    changed = bytearray(data)
    changed[position] ^= mask
    return bytes(changed)


def words(data, err_word=None):
    result = []
    last = (len(data) - 1) // 8
    for index in range(last + 1):
        chunk = data[index * 8:index * 8 + 8]
        result.append(Word(
            valid=1,
            sof=int(index == 0),
            eof=int(index == last),
            bytes=len(chunk) % 8 if index == last else 0,
            err=int(err_word == index),
            data=int.from_bytes(chunk, "little"),
        ))
    return result


def frame_from_words(lane_words):
    data = bytearray()
    err = 0
    for word in lane_words:
        if not word.valid:
            continue
        count = 8
        if word.eof and word.bytes:
            count = word.bytes
        data += word.data.to_bytes(8, "little")[:count]
        err |= word.err
    return bytes(data), err
