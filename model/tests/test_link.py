import random
import struct

import pytest

import standards
from nvmetcp_model import link

# figures from the specification's storage link chapter

MARKER = 0xF8F8F8F8F8F8F8F8
FILL_LOCKED = 0x5A5A5A5A5A5A5A5A
FILL_UNLOCKED = 0x5555555555555555
LONGEST_ITEM = 259
MARKER_SPACING = 2048
MARKER_DUE = 1789


def le_bytes(words):
    return b"".join(struct.pack("<Q", word) for word in words)


def crc_word(data):
    return standards.crc32(data)


def item(header, *body):
    words = [header, *body]
    return words + [crc_word(le_bytes(words))]


def payload_words(data):
    data = bytes(data) + bytes(-len(data) % 8)
    return list(struct.unpack(f"<{len(data) // 8}Q", data))


def data_frame_words(header, payload):
    return [header, crc_word(struct.pack("<Q", header))] + payload_words(payload) + [crc_word(payload)]


# header words

def test_fill_words():
    assert link.WORD_IDLE == 0
    assert link.WORD_MARKER == MARKER
    assert link.WORD_FILL_UNLOCKED == FILL_UNLOCKED
    assert link.WORD_FILL_LOCKED == FILL_LOCKED


def test_ready_encoding():
    words = link.encode(link.Ready(epoch=0x3C, connection=0x105, length=2048))
    assert words[0] == 0x103C001050000800
    assert le_bytes(words[:1]) == bytes((0x00, 0x08, 0x00, 0x50, 0x10, 0x00, 0x3C, 0x10))
    assert words == item(0x103C001050000800)


def test_crc_word_upper_half_is_zero():
    words = link.encode(link.Ready(epoch=0xFF, connection=0x1FF, length=4095 & 0x7FF))
    assert words[1] >> 32 == 0
    assert words[1] == standards.crc32(struct.pack("<Q", words[0]))


def test_data_frame_encoding():
    payload = bytes((index * 13 + 5) & 0xFF for index in range(1001))
    words = link.encode(link.DataFrame(epoch=0x07, tag=0xA5, offset=0x123456, payload=payload, last=True))
    assert words[0] == 0x2007A51234563E91
    assert len(words) == 3 + 126
    assert words[1] == crc_word(struct.pack("<Q", words[0]))
    assert le_bytes(words[2:-1]) == payload + bytes(7)
    assert words[-1] == crc_word(payload)
    assert words == data_frame_words(0x2007A51234563E91, payload)


def test_data_frame_field_bits():
    words = link.encode(link.DataFrame(epoch=0, tag=0, offset=0, payload=bytes(8), last=False))
    assert words[0] == (0x20 << 56) | (8 << 4)
    words = link.encode(link.DataFrame(epoch=0, tag=0xFF, offset=0xFFFFFF, payload=bytes(2048), last=True))
    assert words[0] == 0x2000FFFFFFFF8001
    assert len(words) == LONGEST_ITEM


def test_completion_encoding():
    cqe = bytes(range(0x10, 0x20))
    words = link.encode(link.Completion(epoch=0x07, tag=0x42, cqe=cqe))
    assert words[0] == 0x3007420000000000
    assert words[1] == 0x1716151413121110 and words[2] == 0x1F1E1D1C1B1A1918
    assert words == item(0x3007420000000000, 0x1716151413121110, 0x1F1E1D1C1B1A1918)


@pytest.mark.parametrize("kind, header", [(link.AbortDone, 0x4001001FF0000000), (link.Close, 0x5001001FF0000000)])
def test_connection_items(kind, header):
    assert link.encode(kind(epoch=0x01, connection=0x1FF)) == item(header)


def test_slots_and_receive_error():
    assert link.encode(link.Slots(epoch=0x02, slots=0xABCD)) == item(0x600200000000ABCD)
    assert link.encode(link.ReceiveError(epoch=0xFF)) == item(0x70FF000000000000)


def test_command_encoding():
    sqe = bytes(range(64))
    data = bytes((index * 3) & 0xFF for index in range(1024))
    words = link.encode(link.Command(epoch=0x09, tag=0x81, connection=0x0A3, sqe=sqe, data=data))
    assert words[0] == 0x8009810A30000400
    assert len(words) == 10 + 128
    assert words[1:9] == payload_words(sqe)
    assert words == item(0x8009810A30000400, *payload_words(sqe), *payload_words(data))


def test_command_padding_is_in_the_crc():
    sqe = bytes(64)
    words = link.encode(link.Command(epoch=1, tag=2, connection=3, sqe=sqe, data=b"\x01\x02\x03\x04\x05"))
    assert len(words) == 11
    assert words[9] == 0x0000000504030201
    assert words[10] == crc_word(le_bytes(words[:10]))


def test_image_messages():
    assert link.encode(link.Credit(epoch=0x09, connection=0x0A3, length=2048)) == item(0x9009000A30000800)
    assert link.encode(link.Abort(epoch=0x09, connection=0x0A3)) == item(0xA009000A30000000)
    assert link.encode(link.Retrain(epoch=0x80)) == item(0xB080000000000000)


def test_connection_number():
    assert link.connection_number(3, 127) == 0x1FF
    assert link.connection_number(1, 0x23) == 0x0A3
    assert link.connection_parts(0x105) == (2, 5)


# decoding and rejection

def test_decode_hand_built_items():
    assert link.decode(item(0x103C001050000800)) == link.Ready(0x3C, 0x105, 2048)
    payload = bytes(range(13))
    frame = link.decode(data_frame_words(0x2001020000100000 | (13 << 4), payload))
    assert (frame.epoch, frame.tag, frame.offset, frame.payload, frame.last) == (1, 2, 0x10, payload, False)
    completion = link.decode(item(0x3005060000000000, 0x0706050403020100, 0x0F0E0D0C0B0A0908))
    assert completion.tag == 6 and completion.cqe == bytes(range(16))


def test_decode_ignores_pad_bytes_in_payload_crc():
    payload = b"\xAA" * 3
    words = data_frame_words(0x2000000000000000 | (3 << 4), payload)
    assert words[-1] == standards.crc32(payload)
    assert link.decode(words).payload == payload


def test_decode_rejects_bad_crc():
    words = item(0x103C001050000800)
    with pytest.raises(link.LinkError):
        link.decode([words[0], words[1] ^ 1])
    with pytest.raises(link.LinkError):
        link.decode([words[0] ^ (1 << 5), words[1]])


def test_decode_rejects_crc_word_upper_bits():
    words = item(0x103C001050000800)
    with pytest.raises(link.LinkError):
        link.decode([words[0], words[1] | (1 << 40)])


def test_decode_rejects_bad_payload_crc():
    words = data_frame_words(0x2000000000000000 | (16 << 4), bytes(16))
    words[2] ^= 1 << 63
    with pytest.raises(link.LinkError):
        link.decode(words)


def test_decode_rejects_bad_header_crc_of_data_frame():
    words = data_frame_words(0x2000000000000000 | (16 << 4), bytes(16))
    words[1] ^= 0x100
    with pytest.raises(link.LinkError):
        link.decode(words)


@pytest.mark.parametrize("kind", [0x00, 0x15, 0x31, 0xC0, 0xF8, 0xFF])
def test_decode_rejects_unknown_type(kind):
    with pytest.raises(link.LinkError):
        link.decode(item(kind << 56))


def body_for(header):
    kind = header >> 56
    return {0x30: [0, 0], 0x80: [0] * 8}.get(kind, [])


# each header decodes as it is and is rejected with the one reserved bit set
@pytest.mark.parametrize("header, bit", [
    (0x1000000000000008, 12), (0x1000000000000008, 27), (0x1000000000000008, 37), (0x1000000000000008, 47),
    (0x3000000000000000, 0), (0x3000000000000000, 39),
    (0x4000000000000000, 11), (0x4000000000000000, 47),
    (0x5000000000000000, 0), (0x5000000000000000, 27),
    (0x6000000000000000, 16), (0x6000000000000000, 47),
    (0x7000000000000000, 0), (0x7000000000000000, 47),
    (0x8000000000000000, 11), (0x8000000000000000, 27),
    (0x9000000000000008, 12), (0x9000000000000008, 47),
    (0xA000000000000000, 0), (0xA000000000000000, 40),
    (0xB000000000000000, 0), (0xB000000000000000, 47),
])
def test_decode_rejects_reserved_bits(header, bit):
    link.decode(item(header, *body_for(header)))
    with pytest.raises(link.LinkError):
        link.decode(item(header | (1 << bit), *body_for(header)))


@pytest.mark.parametrize("bit", [1, 2, 3])
def test_decode_rejects_data_frame_reserved_bits(bit):
    header = 0x2000000000000000 | (8 << 4)
    link.decode(data_frame_words(header, bytes(8)))
    with pytest.raises(link.LinkError):
        link.decode(data_frame_words(header | (1 << bit), bytes(8)))


@pytest.mark.parametrize("length", [0, 2049])
def test_decode_rejects_frame_length_outside_range(length):
    words = data_frame_words(0x2000000000000000 | (length << 4), bytes(length))
    with pytest.raises(link.LinkError):
        link.decode(words)


def test_decode_rejects_message_in_wrong_direction():
    with pytest.raises(link.LinkError):
        link.decode(item(0x9009000A30000800), "array")
    with pytest.raises(link.LinkError):
        link.decode(item(0x103C001050000800), "image")


def test_decode_round_trip_every_kind():
    examples = [link.Ready(1, 0x1FF, 1), link.DataFrame(2, 3, 4096, bytes(range(200)), True),
                link.Completion(3, 4, bytes(range(16))), link.AbortDone(4, 0x80), link.Close(5, 0x7F),
                link.Slots(6, 256), link.ReceiveError(7), link.Command(8, 9, 0x100, bytes(64), b"xyz"),
                link.Credit(9, 0x101, 2048), link.Abort(10, 0x102), link.Retrain(11)]
    for example in examples:
        assert link.decode(link.encode(example)) == example


# txb block cost

@pytest.mark.parametrize("length, blocks", [(1, 1), (224, 1), (225, 2), (480, 2), (481, 3), (512, 3),
                                            (2048, 9)])
def test_frame_blocks(length, blocks):
    assert link.frame_blocks(length) == blocks


# training and markers

def test_training_block():
    assert link.training_block(True) == [MARKER] + [FILL_LOCKED] * 15
    assert link.training_block(False) == [MARKER] + [FILL_UNLOCKED] * 15


def boundaries_and_markers(stream):
    boundaries, markers = [], []
    index = 0
    while index < len(stream):
        word = stream[index]
        boundaries.append(index)
        if word == MARKER:
            markers.append(index)
            index += 1
        elif word in (0, FILL_LOCKED, FILL_UNLOCKED):
            index += 1
        else:
            index += link.item_words(word)
    assert index == len(stream)
    return set(boundaries), markers


def check_marker_rule(stream):
    boundaries, markers = boundaries_and_markers(stream)
    assert len(markers) >= 2
    for previous, current in zip(markers, markers[1:]):
        assert current - previous <= MARKER_SPACING
        # "once 1,789 words have passed" is read from the start or from the end of the marker
        due_from_start = min(b for b in boundaries if b >= previous + MARKER_DUE)
        due_from_end = min(b for b in boundaries if b >= previous + 1 + MARKER_DUE)
        assert current in (due_from_start, due_from_end), (previous, current)
    return markers


def test_marker_spacing_short_items():
    items = [link.Ready(1, index % 512, 8) for index in range(3000)]
    stream = link.training_block(True) + link.send_stream(items, words_since_marker=16)
    markers = check_marker_rule(stream)
    assert len(markers) >= 3


def test_marker_spacing_longest_items():
    items = [link.DataFrame(1, 2, 2048 * index, bytes(2048)) for index in range(30)]
    stream = link.training_block(True) + link.send_stream(items, words_since_marker=16)
    markers = check_marker_rule(stream)
    assert max(b - a for a, b in zip(markers, markers[1:])) > 1789


def test_marker_spacing_mixed_items_with_idle():
    rng = random.Random(20)
    items = []
    for _ in range(600):
        choice = rng.randrange(4)
        if choice == 0:
            items.append(link.DataFrame(1, rng.randrange(256), 0, bytes(rng.randrange(1, 2049))))
        elif choice == 1:
            items.append(link.Completion(1, rng.randrange(256), bytes(16)))
        elif choice == 2:
            items.append(link.Command(1, rng.randrange(256), rng.randrange(512), bytes(64),
                                      bytes(rng.randrange(0, 1025))))
        else:
            items.append(link.Ready(1, rng.randrange(512), rng.randrange(1, 2049)))
    stream = link.training_block(False) + link.send_stream(items, idle_between=3, words_since_marker=16)
    check_marker_rule(stream)

    reader = link.ItemReader()
    events = reader.push_words(stream)
    decoded = [event[1] for event in events if event[0] == "item"]
    assert decoded == items
    assert not [event for event in events if event[0] in ("error", "marker_loss")]
    assert reader.marker_gaps == []


def test_reader_marker_loss_after_4096_words():
    reader = link.ItemReader()
    assert reader.push(MARKER) == []
    assert reader.push_words([0] * 4095) == []
    assert reader.push(0) == [("marker_loss", None)]


def test_reader_marker_one_missing_is_not_a_loss():
    # a marker that arrives after 4,095 words without one ends the gap before 4,096 words have passed
    reader = link.ItemReader()
    reader.push(MARKER)
    reader.push_words([0] * 4095)
    assert reader.push(MARKER) == []


def test_reader_reports_training_words():
    reader = link.ItemReader()
    events = reader.push_words(link.training_block(True))
    assert events == [("training", FILL_LOCKED)] * 15


def test_reader_reports_crc_error():
    words = item(0x103C001050000800)
    reader = link.ItemReader()
    events = reader.push_words([MARKER, words[0], words[1] ^ 4])
    assert [event[0] for event in events] == ["error"]


# lanes and the return pair

def test_lane_split():
    words = [0x0706050403020100, 0x0F0E0D0C0B0A0908, 0xF0E1D2C3B4A59687]
    lanes = link.split_lanes(words)
    assert len(lanes) == 8
    for lane in range(8):
        assert lanes[lane] == bytes((word >> (8 * lane)) & 0xFF for word in words)
    assert lanes[0] == b"\x00\x08\x87" and lanes[7] == b"\x07\x0f\xf0"
    assert link.merge_lanes(lanes) == words


def test_sides_carry_lanes_0_to_3_and_4_to_7():
    words = [0x0706050403020100]
    assert link.side_words(words, 0) == [0x03020100]
    assert link.side_words(words, 1) == [0x07060504]


def test_return_pair_byte_and_bit_order():
    words = [0x8000000000000001]
    data = link.return_pair_bytes(words)
    assert data == bytes((0x01, 0, 0, 0, 0, 0, 0, 0x80))
    bits = link.lane_bits(data)
    assert bits[0] == 1 and sum(bits[1:63]) == 0 and bits[63] == 1
    assert link.bits_to_bytes(bits) == data
    assert link.return_pair_words(data) == words
