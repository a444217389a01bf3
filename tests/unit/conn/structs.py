"""Packed struct layouts of the conn and parser interfaces, first field most significant."""

LAYOUTS = {
    "segment_event_t": [
        ("conn", 7), ("lookup_hit", 1), ("seq", 32), ("ack", 32), ("window", 16),
        ("fin", 1), ("syn", 1), ("rst", 1), ("psh", 1), ("ack_flag", 1),
        ("payload_length", 16), ("mss_present", 1), ("mss", 16), ("wscale_present", 1),
        ("wscale", 4), ("remote_mac", 48), ("remote_ip", 32), ("remote_port", 16),
        ("local_port", 16),
    ],
    "segment_verdict_t": [("conn", 7), ("deliver", 1), ("life", 1)],
    "receive_space_t": [("conn", 7), ("bytes", 16)],
    "grant_request_t": [("conn", 7), ("length", 12)],
    "grant_answer_t": [("conn", 7), ("granted", 1)],
    "window_event_t": [("conn", 7), ("open", 1)],
    "control_request_t": [("conn", 7), ("kind", 3), ("seq", 32), ("length", 32), ("quiet", 1)],
    "tx_event_t": [
        ("conn", 7), ("kind", 1), ("seq", 32), ("length", 16), ("fin", 1), ("ack", 32),
        ("release_frame", 1), ("release_length", 12), ("rst", 1), ("term", 1),
    ],
    "tx_context_t": [
        ("conn", 7), ("state", 3), ("snd_una", 32), ("snd_nxt", 32), ("snd_max", 32),
        ("usable", 21), ("mss", 11), ("rcv_nxt", 32), ("window", 16), ("wscale_ok", 1),
        ("remote_mac", 48), ("remote_ip", 32), ("remote_port", 16),
    ],
    "lookup_remove_t": [("conn", 7), ("remote_ip", 32), ("remote_port", 16)],
    "tcp_config_t": [
        ("tick_cycles", 20), ("rto_init", 16), ("rto_min", 16), ("rto_max", 16),
        ("delack_ticks", 4), ("retries", 4), ("syn_retries", 4), ("rcv_window_init", 16),
    ],
    "word_t": [("data", 64), ("keep", 8), ("sof", 1), ("eof", 1)],
    "arp_request_t": [("mac", 48), ("ip", 32)],
    "reset_request_t": [
        ("remote_mac", 48), ("remote_ip", 32), ("remote_port", 16), ("local_port", 16),
        ("seq", 32), ("ack", 32), ("ack_flag", 1),
    ],
}

CONTROL = {0: "ACK", 1: "SYN_ACK", 2: "FIN", 3: "RST", 4: "PROBE", 5: "RETRANSMIT"}
STATE = {0: "FREE", 1: "SYN_RECEIVED", 2: "ESTABLISHED", 3: "CLOSE_WAIT", 4: "LAST_ACK", 5: "ENDED", 6: "RESETTING"}


def width(name):
    return sum(bits for _, bits in LAYOUTS[name])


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
