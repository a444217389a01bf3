"""Packed struct layouts at the scheduler's ports, first field most significant."""

LAYOUTS = {
    "pdu_ready_t": [("conn", 7), ("first_block", 5), ("blocks", 4), ("length", 12), ("credited", 1)],
    "txb_release_t": [("port", 2), ("blocks", 5)],
    "tx_event_t": [
        ("conn", 7), ("kind", 1), ("seq", 32), ("length", 16), ("fin", 1), ("ack", 32),
        ("release_frame", 1), ("release_length", 12), ("rst", 1), ("term", 1),
    ],
    "tx_context_t": [
        ("conn", 7), ("state", 3), ("snd_una", 32), ("snd_nxt", 32), ("snd_max", 32),
        ("usable", 21), ("mss", 11), ("rcv_nxt", 32), ("window", 16), ("wscale_ok", 1),
        ("remote_mac", 48), ("remote_ip", 32), ("remote_port", 16),
    ],
    "control_request_t": [("conn", 7), ("kind", 3), ("seq", 32), ("length", 32), ("quiet", 1)],
    "arp_request_t": [("mac", 48), ("ip", 32)],
    "reset_request_t": [
        ("remote_mac", 48), ("remote_ip", 32), ("remote_port", 16), ("local_port", 16),
        ("seq", 32), ("ack", 32), ("ack_flag", 1),
    ],
    "word_t": [("data", 64), ("keep", 8), ("sof", 1), ("eof", 1)],
}

CONTROL = {"ACK": 0, "SYN_ACK": 1, "FIN": 2, "RST": 3, "PROBE": 4, "RETRANSMIT": 5}
STATE = {"FREE": 0, "SYN_RECEIVED": 1, "ESTABLISHED": 2, "CLOSE_WAIT": 3, "LAST_ACK": 4, "ENDED": 5, "RESETTING": 6}


def pack(name, **fields):
    unknown = set(fields) - {field for field, _ in LAYOUTS[name]}
    if unknown:
        raise KeyError(f"{name} has no field {sorted(unknown)}")
    value = 0
    for field, bits in LAYOUTS[name]:
        value = (value << bits) | (fields.get(field, 0) & ((1 << bits) - 1))
    return value


def unpack(name, value):
    result = {}
    for field, bits in reversed(LAYOUTS[name]):
        result[field] = value & ((1 << bits) - 1)
        value >>= bits
    return result
