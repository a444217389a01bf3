from dataclasses import dataclass

from .crc import crc32

ITEM_READY = 0x10
ITEM_DATA = 0x20
ITEM_COMPLETION = 0x30
ITEM_ABORT_DONE = 0x40
ITEM_CLOSE = 0x50
ITEM_SLOTS = 0x60
ITEM_RX_ERROR = 0x70
MSG_COMMAND = 0x80
MSG_CREDIT = 0x90
MSG_ABORT = 0xA0
MSG_RETRAIN = 0xB0

ARRAY_TYPES = (ITEM_READY, ITEM_DATA, ITEM_COMPLETION, ITEM_ABORT_DONE, ITEM_CLOSE, ITEM_SLOTS, ITEM_RX_ERROR)
IMAGE_TYPES = (MSG_COMMAND, MSG_CREDIT, MSG_ABORT, MSG_RETRAIN)

WORD_IDLE = 0x0000000000000000
WORD_MARKER = 0xF8F8F8F8F8F8F8F8
WORD_FILL_UNLOCKED = 0x5555555555555555
WORD_FILL_LOCKED = 0x5A5A5A5A5A5A5A5A
FILL_WORDS = (WORD_IDLE, WORD_MARKER, WORD_FILL_UNLOCKED, WORD_FILL_LOCKED)

LANES = 8
MARKER_INTERVAL = 2048
LONGEST_ITEM = 259
MARKER_THRESHOLD = MARKER_INTERVAL - LONGEST_ITEM
TRAINING_FILL = 15
MARKER_LOSS_WORDS = 2 * MARKER_INTERVAL
SLOTS_TIMEOUT_US = 64

FRAME_MAX = 2048
BLOCK_BYTES = 256
TXB_BLOCKS = 32
PDU_OVERHEAD = 32
IN_CAPSULE_MAX = 1024
TAG_SHIFT, CONNECTION_SHIFT, EPOCH_SHIFT, TYPE_SHIFT = 40, 28, 48, 56


class LinkError(ValueError):

    def __init__(self, reason, detail=""):
        super().__init__(f"{reason}: {detail}" if detail else reason)
        self.reason = reason
        self.detail = detail


def frame_blocks(length):
    return -(-(length + PDU_OVERHEAD) // BLOCK_BYTES)


def connection_number(port, local):
    return (port << 7) | local


def connection_parts(connection):
    return connection >> 7, connection & 0x7F


def bytes_to_words(data):
    data = bytes(data)
    data += bytes(-len(data) % 8)
    return [int.from_bytes(data[i:i + 8], "little") for i in range(0, len(data), 8)]


def words_to_bytes(words):
    return b"".join(word.to_bytes(8, "little") for word in words)


def crc_word(data):
    return crc32(data)


def _field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# items and messages

@dataclass
class Ready:
    epoch: int
    connection: int
    length: int
    kind = ITEM_READY


@dataclass
class DataFrame:
    epoch: int
    tag: int
    offset: int
    payload: bytes
    last: bool = False
    kind = ITEM_DATA

    @property
    def length(self):
        return len(self.payload)


@dataclass
class Completion:
    epoch: int
    tag: int
    cqe: bytes
    kind = ITEM_COMPLETION


@dataclass
class AbortDone:
    epoch: int
    connection: int
    kind = ITEM_ABORT_DONE


@dataclass
class Close:
    epoch: int
    connection: int
    kind = ITEM_CLOSE


@dataclass
class Slots:
    epoch: int
    slots: int
    kind = ITEM_SLOTS


@dataclass
class ReceiveError:
    epoch: int
    kind = ITEM_RX_ERROR


@dataclass
class Command:
    epoch: int
    tag: int
    connection: int
    sqe: bytes
    data: bytes = b""
    kind = MSG_COMMAND


@dataclass
class Credit:
    epoch: int
    connection: int
    length: int
    kind = MSG_CREDIT


@dataclass
class Abort:
    epoch: int
    connection: int
    kind = MSG_ABORT


@dataclass
class Retrain:
    epoch: int
    kind = MSG_RETRAIN


# header layouts: field name, low bit, width
LAYOUTS = {
    ITEM_READY: (("connection", 28, 9), ("length", 0, 12)),
    ITEM_DATA: (("tag", 40, 8), ("offset", 16, 24), ("length", 4, 12), ("last", 0, 1)),
    ITEM_COMPLETION: (("tag", 40, 8),),
    ITEM_ABORT_DONE: (("connection", 28, 9),),
    ITEM_CLOSE: (("connection", 28, 9),),
    ITEM_SLOTS: (("slots", 0, 16),),
    ITEM_RX_ERROR: (),
    MSG_COMMAND: (("tag", 40, 8), ("connection", 28, 9), ("length", 0, 11)),
    MSG_CREDIT: (("connection", 28, 9), ("length", 0, 12)),
    MSG_ABORT: (("connection", 28, 9),),
    MSG_RETRAIN: (),
}


def header_fields(word):
    kind = word >> TYPE_SHIFT
    if kind not in LAYOUTS:
        raise LinkError("type", f"unknown type {kind:#04x}")
    mask = (0xFF << TYPE_SHIFT) | (0xFF << EPOCH_SHIFT)
    fields = {"kind": kind, "epoch": _field(word, EPOCH_SHIFT, 8)}
    for name, low, width in LAYOUTS[kind]:
        fields[name] = _field(word, low, width)
        mask |= ((1 << width) - 1) << low
    if word & ~mask & 0xFFFFFFFFFFFFFFFF:
        raise LinkError("reserved", f"header {word:#018x}")
    return fields


def _header(kind, epoch, **fields):
    word = (kind << TYPE_SHIFT) | ((epoch & 0xFF) << EPOCH_SHIFT)
    for name, low, width in LAYOUTS[kind]:
        value = int(fields.get(name, 0))
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} {value} does not fit {width} bits")
        word |= value << low
    return word


def item_words(word):
    fields = header_fields(word)
    kind = fields["kind"]
    if kind == ITEM_DATA:
        return 3 + -(-fields["length"] // 8)
    if kind == ITEM_COMPLETION:
        return 4
    if kind == MSG_COMMAND:
        return 10 + -(-fields["length"] // 8)
    return 2


def encode(item):
    kind = item.kind
    if kind == ITEM_DATA:
        payload = bytes(item.payload)
        header = _header(kind, item.epoch, tag=item.tag, offset=item.offset, length=len(payload),
                         last=item.last)
        header_bytes = header.to_bytes(8, "little")
        return [header, crc_word(header_bytes)] + bytes_to_words(payload) + [crc_word(payload)]
    if kind == ITEM_COMPLETION:
        body = [_header(kind, item.epoch, tag=item.tag)] + bytes_to_words(bytes(item.cqe).ljust(16, b"\0")[:16])
    elif kind == MSG_COMMAND:
        body = [_header(kind, item.epoch, tag=item.tag, connection=item.connection, length=len(item.data))]
        body += bytes_to_words(bytes(item.sqe)) + bytes_to_words(bytes(item.data))
    elif kind in (ITEM_READY, MSG_CREDIT):
        body = [_header(kind, item.epoch, connection=item.connection, length=item.length)]
    elif kind in (ITEM_ABORT_DONE, ITEM_CLOSE, MSG_ABORT):
        body = [_header(kind, item.epoch, connection=item.connection)]
    elif kind == ITEM_SLOTS:
        body = [_header(kind, item.epoch, slots=item.slots)]
    else:
        body = [_header(kind, item.epoch)]
    return body + [crc_word(words_to_bytes(body))]


def _check_crc(word, data, what):
    if word >> 32:
        raise LinkError("crc", f"{what} CRC word has upper bits {word >> 32:#010x}")
    if word != crc32(data):
        raise LinkError("crc", f"{what} CRC {word:#010x}, computed {crc32(data):#010x}")


def decode(words, direction=None):
    """One item or message from its words; raises LinkError for what the receiver rejects."""
    words = list(words)
    if not words:
        raise LinkError("short", "no words")
    fields = header_fields(words[0])
    kind = fields["kind"]
    if direction == "array" and kind not in ARRAY_TYPES or direction == "image" and kind not in IMAGE_TYPES:
        raise LinkError("type", f"type {kind:#04x} in the wrong direction")
    count = item_words(words[0])
    if len(words) != count:
        raise LinkError("short", f"{len(words)} words, header asks for {count}")
    epoch = fields["epoch"]
    if kind == ITEM_DATA:
        _check_crc(words[1], words[0].to_bytes(8, "little"), "header")
        length = fields["length"]
        if not 1 <= length <= FRAME_MAX:
            raise LinkError("length", f"data frame length {length}")
        payload = words_to_bytes(words[2:-1])[:length]
        _check_crc(words[-1], payload, "payload")
        return DataFrame(epoch, fields["tag"], fields["offset"], payload, bool(fields["last"]))
    _check_crc(words[-1], words_to_bytes(words[:-1]), "item")
    if kind == ITEM_READY:
        if not 1 <= fields["length"] <= FRAME_MAX:
            raise LinkError("length", f"ready length {fields['length']}")
        return Ready(epoch, fields["connection"], fields["length"])
    if kind == ITEM_COMPLETION:
        return Completion(epoch, fields["tag"], words_to_bytes(words[1:3]))
    if kind == ITEM_ABORT_DONE:
        return AbortDone(epoch, fields["connection"])
    if kind == ITEM_CLOSE:
        return Close(epoch, fields["connection"])
    if kind == ITEM_SLOTS:
        return Slots(epoch, fields["slots"])
    if kind == ITEM_RX_ERROR:
        return ReceiveError(epoch)
    if kind == MSG_COMMAND:
        if fields["length"] > IN_CAPSULE_MAX:
            raise LinkError("length", f"in-capsule length {fields['length']}")
        body = words_to_bytes(words[1:-1])
        return Command(epoch, fields["tag"], fields["connection"], body[:64], body[64:64 + fields["length"]])
    if kind == MSG_CREDIT:
        if not 1 <= fields["length"] <= FRAME_MAX:
            raise LinkError("length", f"credit length {fields['length']}")
        return Credit(epoch, fields["connection"], fields["length"])
    if kind == MSG_ABORT:
        return Abort(epoch, fields["connection"])
    return Retrain(epoch)


# training and markers

def training_block(locked):
    fill = WORD_FILL_LOCKED if locked else WORD_FILL_UNLOCKED
    return [WORD_MARKER] + [fill] * TRAINING_FILL


class MarkerSchedule:
    """Sender side of the marker rule: a marker goes in at the first item boundary once
    MARKER_THRESHOLD words have passed since the start of the last one."""

    def __init__(self, words_since_marker=0):
        self.words_since_marker = words_since_marker

    def _due(self):
        if self.words_since_marker >= MARKER_THRESHOLD:
            self.words_since_marker = 1
            return [WORD_MARKER]
        return []

    def item(self, words):
        out = self._due() + list(words)
        self.words_since_marker += len(words)
        return out

    def idle(self, count=1):
        out = []
        for _ in range(count):
            out += self.item([WORD_IDLE])
        return out

    def restart(self):
        self.words_since_marker = 1


def send_stream(items, idle_between=0, words_since_marker=0):
    schedule = MarkerSchedule(words_since_marker)
    out = []
    for item in items:
        words = item if isinstance(item, list) else encode(item)
        out += schedule.item(words)
        out += schedule.idle(idle_between)
    return out


class ItemReader:
    """Receiver side: cuts a locked word stream into items and checks marker spacing.

    push() returns a list of events, each ("item", object, words), ("error", LinkError, words),
    ("training", word) or ("marker_loss", None)."""

    def __init__(self, direction=None):
        self.direction = direction
        self.pending = []
        self.needed = 0
        self.words_since_marker = 0
        self.seen_marker = False
        self.marker_gaps = []

    def push(self, word):
        events = []
        self.words_since_marker += 1
        # a marker that ends a gap of 4,095 words is in time, so only another word can be the loss
        on_time = word == WORD_MARKER and not self.pending
        if self.seen_marker and self.words_since_marker > MARKER_LOSS_WORDS and not on_time:
            events.append(("marker_loss", None))
            self.words_since_marker = 1
        if self.pending:
            self.pending.append(word)
            if len(self.pending) == self.needed:
                events.append(self._finish())
            return events
        if word == WORD_MARKER:
            if self.seen_marker and self.words_since_marker - 1 > MARKER_INTERVAL:
                self.marker_gaps.append(self.words_since_marker - 1)
            self.seen_marker = True
            self.words_since_marker = 1
            return events
        if word in (WORD_FILL_UNLOCKED, WORD_FILL_LOCKED):
            return events + [("training", word)]
        if word == WORD_IDLE:
            return events
        try:
            self.needed = item_words(word)
        except LinkError as error:
            return events + [("error", error, [word])]
        self.pending = [word]
        if self.needed == 1:
            events.append(self._finish())
        return events

    def push_words(self, words):
        events = []
        for word in words:
            events += self.push(word)
        return events

    def _finish(self):
        words, self.pending = self.pending, []
        try:
            return ("item", decode(words, self.direction), words)
        except LinkError as error:
            return ("error", error, words)


# lanes and the return pair

def split_lanes(words):
    return [bytes((word >> (8 * lane)) & 0xFF for word in words) for lane in range(LANES)]


def merge_lanes(lanes):
    count = min(len(lane) for lane in lanes)
    return [sum(lanes[lane][index] << (8 * lane) for lane in range(LANES)) for index in range(count)]


def side_words(words, side):
    return [(word >> (32 * side)) & 0xFFFFFFFF for word in words]


def lane_bits(data):
    return [(byte >> bit) & 1 for byte in data for bit in range(8)]


def bits_to_bytes(bits):
    return bytes(sum(bits[index + bit] << bit for bit in range(8)) for index in range(0, len(bits) - 7, 8))


def return_pair_bytes(words):
    return words_to_bytes(words)


def return_pair_words(data):
    return bytes_to_words(data[:len(data) - len(data) % 8])
