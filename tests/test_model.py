import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import Arbiter, Context, Decoder, LINE_A, LINE_B, record_fields
from model.frames import PORT_BASE, channel_frames, corrupt_byte, frame, ipv4_checksum, message, words
from model.resets import minimum_length_ns, worst_read_side_gap


def feed(arbiter, line, decoder, data, err=0):
    result = decoder.decode(data, err)
    for value in result.records:
        arbiter.offer(line, value)
    if result.report is not None:
        report = result.report
        arbiter.report(line, report.ok, report.channel, report.first, report.count)
    return result


def link_fields(arbiter):
    return [record_fields(value) for value in arbiter.link]


def stream(count, length=16, seed=0):
    return [message(length, (index + seed) & 0xFF, seed + index) for index in range(count)]


def one_per_frame(channel, first, messages):
    return [channel_frames(channel, first + index, [body])[0] for index, body in enumerate(messages)]


# decoder

def test_frame_to_records():
    decoder = Decoder()
    bodies = [message(16, 0x21, 1), message(40, 0x32, 2), message(64, 0x4F, 3)]
    data = channel_frames(5, 1000, bodies)[0]
    result = decoder.decode_words(words(data))
    assert result.report.ok == 1
    assert (result.report.channel, result.report.first, result.report.count) == (5, 1000, 3)
    fields = [record_fields(value) for value in result.records]
    assert [item["sequence"] for item in fields] == [1000, 1001, 1002]
    assert [item["length"] for item in fields] == [16, 40, 64]
    assert all(item["kind"] == 1 and item["line"] == 0 and item["channel"] == 5 for item in fields)
    second = bodies[1]
    assert fields[1]["fields"][0] == int.from_bytes(second[4:8], "big")
    assert fields[1]["fields"][5] == int.from_bytes(second[24:28], "big")
    first = bodies[0]
    assert fields[0]["fields"][3] == int.from_bytes(first[16:20].ljust(4, b"\0"), "big") == 0
    assert decoder.read_context(5).last == 1002


def test_template_bank_selects_the_offsets():
    decoder = Decoder()
    decoder.templates[16 + 0x2] = [0, 2, 40, 44, 60, 63]
    decoder.set_bank(11, 1)
    body = message(64, 0x42, 6)
    fields = record_fields(decoder.decode(channel_frames(11, 3, [body])[0]).records[0])["fields"]
    assert fields[0] == int.from_bytes(body[0:4], "big")
    assert fields[1] == int.from_bytes(body[2:6], "big")
    assert fields[4] == int.from_bytes(body[60:64], "big")
    assert fields[5] == body[63] << 24
    assert decoder.read_context(11).bank == 1


def test_header_checks_drop_without_report():
    decoder = Decoder()
    good = channel_frames(1, 7, stream(2))[0]
    bad_type = corrupt_byte(good, 12, 0x01)
    bad_checksum = corrupt_byte(good, 24, 0x01)
    unmapped = frame(PORT_BASE + 64, 7, 1, message(16, 1))
    for data in (bad_type, bad_checksum, unmapped):
        result = decoder.decode(data)
        assert result.records == [] and result.report is None
    decoder.chan_en &= ~(1 << 1)
    assert decoder.decode(good).report is None
    assert decoder.counters["HDR_ERRORS"] == 4
    assert decoder.counters["FRAMES"] == 0


def test_bad_length_ends_walk_and_keeps_records():
    decoder = Decoder()
    payload = message(16, 1, 1) + message(70, 2, 2)
    result = decoder.decode(frame(PORT_BASE + 2, 50, 2, payload))
    assert len(result.records) == 1
    assert result.report.ok == 1 and result.report.count == 1
    assert decoder.counters["HDR_ERRORS"] == 1


def test_continuation_cut_off_again_is_skipped():
    decoder = Decoder()
    body = message(64, 0x07, 9)
    decoder.decode(frame(PORT_BASE + 3, 200, 1, body[:10]))
    result = decoder.decode(frame(PORT_BASE + 3, 201, 0, body[10:40], continuation=54))
    assert result.records == [] and result.report.ok == 1
    assert decoder.counters["SPLIT_LOST"] == 1 and decoder.counters["HDR_ERRORS"] == 0
    assert decoder.read_context(3).split_valid == 0


def test_short_frame_is_reported_not_ok():
    decoder = Decoder()
    data = channel_frames(6, 30, stream(4))[0]
    short = data[:50 + 16 * 2 + 5]
    result = decoder.decode(short)
    assert result.report.ok == 0
    assert [record_fields(value)["sequence"] for value in result.records] == [30, 31]
    assert decoder.counters["FCS_ERRORS"] == 1 and decoder.counters["HDR_ERRORS"] == 0


def test_header_checks_end_at_the_udp_length():
    data = channel_frames(6, 30, stream(4))[0]
    for length in range(33, 40):
        decoder = Decoder()
        result = decoder.decode(data[:length])
        assert result.report is None and result.records == [], length
        assert decoder.counters["HDR_ERRORS"] == 1 and decoder.counters["FRAMES"] == 0, length
    for length in range(40, 54):
        decoder = Decoder()
        result = decoder.decode(data[:length])
        assert (result.report.ok, result.report.channel, result.report.count) == (0, 6, 0), length
        assert result.records == [], length
        assert decoder.counters["FRAMES"] == 1 and decoder.counters["FCS_ERRORS"] == 1, length
        assert decoder.counters["HDR_ERRORS"] == 0, length
        assert decoder.read_context(6).last_valid == 0, length


def test_total_length_past_the_frame_is_no_header_check():
    decoder = Decoder()
    body = stream(2)
    data = channel_frames(2, 70, body)[0]
    # total length and udp length both 64 beyond the frame, header checksum made good again
    longer = bytearray(data)
    longer[16:18] = (int.from_bytes(data[16:18], "big") + 64).to_bytes(2, "big")
    longer[38:40] = (int.from_bytes(data[38:40], "big") + 64).to_bytes(2, "big")
    longer[24:26] = b"\0\0"
    checksum = ipv4_checksum(bytes(longer[14:34]))
    longer[24:26] = checksum.to_bytes(2, "big")
    result = decoder.decode(bytes(longer))
    assert result.report is not None and result.report.ok == 0
    assert [record_fields(value)["sequence"] for value in result.records] == [70, 71]
    assert decoder.counters["HDR_ERRORS"] == 0 and decoder.counters["FCS_ERRORS"] == 1


def test_dr8_split_at_every_offset():
    whole = Decoder()
    body = message(64, 0x07, 9)
    reference = whole.decode(channel_frames(3, 200, [message(16, 1), body])[0]).records[1]
    for cut in range(1, 64):
        decoder = Decoder()
        first = frame(PORT_BASE + 3, 200, 2, message(16, 1) + body[:cut])
        second = frame(PORT_BASE + 3, 202, 0, body[cut:], continuation=64 - cut)
        assert len(decoder.decode(first).records) == 1
        packed = decoder.context[3]
        assert packed < (1 << 249)
        assert Context.unpack(packed).split_valid == 1
        records = decoder.decode(second).records
        assert records == [reference], cut
        assert decoder.read_context(3).last == 201


def test_failed_frame_is_a_lost_packet_for_the_context():
    decoder = Decoder()
    carried = message(40, 0x03, 3)
    begun = message(48, 0x05, 4)
    first = frame(PORT_BASE + 8, 10, 2, message(16, 1) + carried[:30])
    second = frame(PORT_BASE + 8, 12, 2, carried[30:] + message(16, 2) + begun[:20], continuation=10,
                   good_fcs=False)
    third = frame(PORT_BASE + 8, 14, 1, begun[20:] + message(16, 3), continuation=28)
    assert len(decoder.decode(first).records) == 1
    assert decoder.read_context(8).split_valid == 1

    result = decoder.decode(second)
    assert result.report.ok == 0 and len(result.records) == 2
    context = decoder.read_context(8)
    assert (context.last, context.last_valid, context.split_valid) == (10, 1, 0)

    # the message begun in the failed frame is never completed
    result = decoder.decode(third)
    assert [record_fields(value)["sequence"] for value in result.records] == [14]
    assert decoder.counters["SPLIT_LOST"] == 1


def test_lane_err_fails_frame():
    decoder = Decoder()
    data = channel_frames(4, 1, stream(3))[0]
    result = decoder.decode_words(words(data, err_word=3))
    assert result.report.ok == 0 and len(result.records) == 3
    assert decoder.counters["FCS_ERRORS"] == 1


# arbiter

def twin_lines(**options):
    arbiter = Arbiter(**options)
    arbiter.credit(255)
    return arbiter, Decoder(), Decoder()


def test_first_copy_commits_and_twin_is_squashed():
    arbiter, line_a, line_b = twin_lines()
    frames = one_per_frame(2, 100, stream(4))
    for data in frames:
        feed(arbiter, LINE_B, line_b, data)
        feed(arbiter, LINE_A, line_a, data)
    fields = link_fields(arbiter)
    assert [item["sequence"] for item in fields] == [100, 101, 102, 103]
    assert all(item["line"] == 1 and item["kind"] == 1 for item in fields)
    assert arbiter.counters["SQUASHES"] == 4


def test_lost_packet_on_one_line_is_held_and_drained():
    arbiter, line_a, line_b = twin_lines()
    frames = one_per_frame(6, 0, stream(5))
    feed(arbiter, LINE_A, line_a, frames[0])
    for data in frames[2:]:
        feed(arbiter, LINE_A, line_a, data)
    assert arbiter.counters["HOLDS"] == 3
    for data in frames:
        feed(arbiter, LINE_B, line_b, data)
    fields = link_fields(arbiter)
    assert [item["sequence"] for item in fields] == [0, 1, 2, 3, 4]
    assert [item["drained"] for item in fields] == [0, 0, 1, 1, 1]
    assert [item["line"] for item in fields] == [0, 1, 0, 0, 0]


def test_dr2_slot_stays_taken_while_its_drain_is_in_flight():
    arbiter, line_a, line_b = twin_lines(auto_drain=False)
    frames = one_per_frame(1, 0, stream(7))
    feed(arbiter, LINE_A, line_a, frames[0])
    for data in frames[2:6]:
        feed(arbiter, LINE_A, line_a, data)
    assert arbiter.counters["HOLDS"] == 4

    # the filler from line b starts the drain of 2 to 5; line a's 6 maps to the slot of 2
    feed(arbiter, LINE_B, line_b, frames[0])
    feed(arbiter, LINE_B, line_b, frames[1])
    assert len(arbiter.drains) == 4
    feed(arbiter, LINE_A, line_a, frames[6])
    assert arbiter.counters["DROPS"] == 1
    arbiter.settle()
    for data in frames[2:]:
        feed(arbiter, LINE_B, line_b, data)
    fields = link_fields(arbiter)
    assert [item["sequence"] for item in fields] == [0, 1, 2, 3, 4, 5, 6]
    assert [item["line"] for item in fields] == [0, 1, 0, 0, 0, 0, 1]
    assert fields[2]["length"] == 16 and arbiter.link[2] >> 252 == 1


def test_dr5_no_credit_gives_an_overload_gap_and_no_stall():
    arbiter = Arbiter()
    line_a, line_b = Decoder(), Decoder()
    frames = one_per_frame(9, 500, stream(6))
    for data in frames:
        feed(arbiter, LINE_A, line_a, data)
        feed(arbiter, LINE_B, line_b, data)
    assert arbiter.link == []
    assert arbiter.counters["OVERLOADS"] == 6 and arbiter.counters["SQUASHES"] == 6
    arbiter.credit(1)
    fields = link_fields(arbiter)
    assert len(fields) == 1
    assert fields[0]["kind"] == 2 and fields[0]["overload"] == 1
    assert (fields[0]["sequence"], fields[0]["count"]) == (500, 6)
    arbiter.credit(4)
    feed(arbiter, LINE_A, line_a, channel_frames(9, 506, stream(1))[0])
    assert link_fields(arbiter)[-1]["sequence"] == 506


def test_dr7_corrupt_leading_copy_is_replaced_by_its_twin():
    arbiter, line_a, line_b = twin_lines()
    opening = channel_frames(4, 69, stream(1))[0]
    feed(arbiter, LINE_A, line_a, opening)
    feed(arbiter, LINE_B, line_b, opening)
    good = channel_frames(4, 70, stream(3, length=32))[0]
    damaged = corrupt_byte(good, 60, 0x80)
    feed(arbiter, LINE_A, line_a, damaged)
    feed(arbiter, LINE_B, line_b, good)
    fields = link_fields(arbiter)[1:]
    assert [item["kind"] for item in fields] == [1, 1, 1, 4, 3, 3, 3]
    withdraw = fields[3]
    assert (withdraw["line"], withdraw["sequence"], withdraw["count"]) == (0, 70, 3)
    expected = Decoder().decode(good).records
    assert [record_fields(value)["fields"] for value in expected] == [item["fields"] for item in fields[4:]]
    assert [item["line"] for item in fields[4:]] == [1, 1, 1]
    assert fields[0]["fields"] != fields[4]["fields"]
    assert arbiter.counters["REPLACEMENTS"] == 3


def test_good_twin_squashed_before_the_fcs_result_is_withdrawn():
    arbiter, line_a, line_b = twin_lines()
    opening = channel_frames(4, 69, stream(1))[0]
    feed(arbiter, LINE_A, line_a, opening)
    feed(arbiter, LINE_B, line_b, opening)
    good = channel_frames(4, 70, stream(3, length=32))[0]
    damaged = corrupt_byte(good, 60, 0x80)
    result = line_a.decode(damaged)
    for value in result.records:
        arbiter.offer(LINE_A, value)
    feed(arbiter, LINE_B, line_b, good)
    assert arbiter.counters["SQUASHES"] == 4
    report = result.report
    arbiter.report(LINE_A, report.ok, report.channel, report.first, report.count)
    fields = link_fields(arbiter)[1:]
    assert [item["kind"] for item in fields] == [1, 1, 1, 4]
    assert arbiter.channels[4].expected == 73
    assert (fields[3]["sequence"], fields[3]["count"], fields[3]["line"]) == (70, 3, 0)


def test_dr10_line_silent_on_one_channel():
    arbiter, line_a, line_b = twin_lines(channel_wait=100)
    frames = one_per_frame(9, 0, stream(4))
    other = one_per_frame(3, 0, stream(2))
    feed(arbiter, LINE_A, line_a, frames[0])
    feed(arbiter, LINE_B, line_b, frames[0])
    feed(arbiter, LINE_B, line_b, frames[2])
    feed(arbiter, LINE_B, line_b, frames[3])
    feed(arbiter, LINE_A, line_a, other[0])
    arbiter.tick(99)
    assert [item["sequence"] for item in link_fields(arbiter)] == [0, 0]
    arbiter.tick(1)
    fields = [item for item in link_fields(arbiter) if item["channel"] == 9]
    assert [(item["kind"], item["sequence"]) for item in fields] == [(1, 0), (2, 1), (1, 2), (1, 3)]
    assert fields[1]["count"] == 1 and fields[1]["overload"] == 0
    assert arbiter.channels[9].silent[LINE_A]


def test_silent_flag_declares_the_healthy_line_gaps_at_once():
    arbiter, line_a, line_b = twin_lines(channel_wait=100)
    frames = one_per_frame(9, 0, stream(20))
    feed(arbiter, LINE_A, line_a, frames[0])
    feed(arbiter, LINE_B, line_b, frames[0])
    feed(arbiter, LINE_B, line_b, frames[2])
    arbiter.tick(100)

    # second loss on line b: without the flag records past the window would be dropped
    for data in frames[4:12]:
        feed(arbiter, LINE_B, line_b, data)
    assert arbiter.counters["DROPS"] == 0
    sequences = [item["sequence"] for item in link_fields(arbiter) if item["kind"] == 1]
    assert sequences == [0, 2] + list(range(4, 12))
    assert arbiter.channels[9].expected == 12

    # line a speaks again on the channel and the flag is cleared
    feed(arbiter, LINE_A, line_a, frames[12])
    assert not arbiter.channels[9].silent[LINE_A]
    feed(arbiter, LINE_B, line_b, frames[14])
    assert arbiter.channels[9].expected == 13
    assert arbiter.counters["HOLDS"] == 2


def test_dr13_failed_frame_discards_holds_and_marks():
    arbiter, line_a, line_b = twin_lines()
    frames = one_per_frame(5, 10, stream(4))
    feed(arbiter, LINE_A, line_a, frames[0])
    feed(arbiter, LINE_B, line_b, frames[0])
    feed(arbiter, LINE_A, line_a, corrupt_byte(frames[2], 55, 0x01))
    state = arbiter.channels[5]
    assert state.held[LINE_A] == {} and state.beyond[LINE_A] is None
    assert arbiter.counters["HOLDS"] == 1
    feed(arbiter, LINE_B, line_b, frames[1])
    feed(arbiter, LINE_B, line_b, frames[2])
    assert [item["sequence"] for item in link_fields(arbiter)] == [10, 11, 12]
    assert [item["line"] for item in link_fields(arbiter)] == [0, 1, 1]


def test_dr13_corrupt_header_number_unsynchronizes_the_channel():
    arbiter, line_a, line_b = twin_lines()
    good = channel_frames(12, 0x100, stream(2))[0]
    # bit 20 of the sph sequence number lies in byte 43
    corrupt = corrupt_byte(good, 43, 0x10)
    feed(arbiter, LINE_A, line_a, corrupt)
    assert not arbiter.channels[12].synchronized
    feed(arbiter, LINE_B, line_b, good)
    fields = link_fields(arbiter)
    assert [(item["kind"], item["sequence"]) for item in fields] == [
        (1, 0x100100), (1, 0x100101), (4, 0x100100), (1, 0x100), (1, 0x101)]
    assert fields[2]["count"] == 2
    assert arbiter.channels[12].expected == 0x102


def test_corrupt_number_opening_a_gap_is_undone():
    arbiter, line_a, line_b = twin_lines()
    arbiter.set_enable(LINE_B, False)
    frames = one_per_frame(7, 40, stream(3))
    feed(arbiter, LINE_A, line_a, frames[0])
    feed(arbiter, LINE_A, line_a, corrupt_byte(frames[1], 43, 0x10))
    assert arbiter.channels[7].expected == 41
    feed(arbiter, LINE_A, line_a, frames[1])
    feed(arbiter, LINE_A, line_a, frames[2])
    fields = link_fields(arbiter)
    assert [(item["kind"], item["sequence"]) for item in fields] == [
        (1, 40), (2, 41), (1, 0x100029), (4, 41), (1, 41), (1, 42)]
    assert fields[1]["count"] == 0x100000

    # the withdraw covers the false gap and the number committed after it
    assert fields[3]["count"] == 0x100001


def test_line_down_declares_gaps_at_once():
    arbiter, line_a, line_b = twin_lines()
    frames = one_per_frame(0, 5, stream(4))
    feed(arbiter, LINE_A, line_a, frames[0])
    feed(arbiter, LINE_A, line_a, frames[2])
    assert arbiter.counters["HOLDS"] == 1
    arbiter.set_lock(LINE_B, False)
    fields = link_fields(arbiter)
    assert [(item["kind"], item["sequence"]) for item in fields] == [(1, 5), (2, 6), (1, 7)]
    assert fields[2]["drained"] == 1


# resets

def test_reset_minimum_lengths_hold_over_clock_phases():
    for name in ("rst_core_n", "rst_phy_n", "rst_ahb_n"):
        length = minimum_length_ns(name)
        assert worst_read_side_gap(name, length, trials=400) == 0, name
    assert worst_read_side_gap("rst_core_n", 4.0, trials=400) > 0


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("pass", name)
            except Exception as error:
                failures += 1
                print("FAIL", name, repr(error))
    sys.exit(1 if failures else 0)
