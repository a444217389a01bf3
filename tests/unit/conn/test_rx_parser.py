"""rx_parser unit tests, with conn_state answered by the testbench."""
import os
import random
import struct

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import ReadOnly, RisingEdge, Timer
from cocotb.utils import get_sim_time

from structs import pack, unpack

PORT_MAC = 0x02_00_00_00_00_01
PORT_IP = 0x0A_00_00_01
HOST_MAC = 0x02_00_00_00_00_10
HOST_IP = 0x0A_00_00_10


def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def tcp_frame(seq=1000, ack=0, flags=0x02, payload=b"", options=b"", source_port=40000,
              destination_port=4420, window=65535, bad_checksum=False, destination_ip=PORT_IP,
              ip_options=b"", bad_ip_checksum=False):
    options += b"\0" * (-len(options) % 4)
    offset = (20 + len(options)) // 4
    header = struct.pack("!HHIIBBHHH", source_port, destination_port, seq, ack, offset << 4, flags,
                         window, 0, 0) + options
    segment = header + payload
    pseudo = struct.pack("!IIBBH", HOST_IP, destination_ip, 0, 6, len(segment))
    value = checksum(pseudo + segment) ^ (0x0100 if bad_checksum else 0)
    segment = segment[:16] + struct.pack("!H", value) + segment[18:]
    ip_options += b"\0" * (-len(ip_options) % 4)
    ihl = 5 + len(ip_options) // 4
    ip = struct.pack("!BBHHHBBHII", 0x40 | ihl, 0, 4 * ihl + len(segment), 1, 0, 64, 6, 0, HOST_IP,
                     destination_ip) + ip_options
    value = checksum(ip) ^ (0x0001 if bad_ip_checksum else 0)
    ip = ip[:10] + struct.pack("!H", value) + ip[12:]
    ethernet = PORT_MAC.to_bytes(6, "big") + HOST_MAC.to_bytes(6, "big") + b"\x08\x00"
    frame = ethernet + ip + segment
    return frame + b"\0" * max(0, 60 - len(frame))


def arp_frame(target_ip=PORT_IP):
    body = struct.pack("!HHBBH", 1, 0x0800, 6, 4, 1) + HOST_MAC.to_bytes(6, "big") + \
        HOST_IP.to_bytes(4, "big") + b"\0" * 6 + target_ip.to_bytes(4, "big")
    frame = b"\xff" * 6 + HOST_MAC.to_bytes(6, "big") + b"\x08\x06" + body
    return frame + b"\0" * (60 - len(frame))


class Bench:
    def __init__(self, dut):
        self.dut = dut
        self.events = []
        self.words = []
        self.arps = []
        self.resets = []
        self.verdicts = []
        self.fins = []
        self.auto_verdict = None
        self.drops = 0
        self.out_times = []

    async def start(self):
        dut = self.dut
        cocotb.start_soon(Clock(dut.clk, 10, unit="ns").start())
        dut.port_mac.value = PORT_MAC
        dut.port_ip.value = PORT_IP
        dut.listen_port.value = 4420
        for name in ("in_valid", "in_error", "segment_ready", "verdict_valid", "remove_valid"):
            getattr(dut, name).value = 0
        for name in ("out_ready", "arp_ready", "reset_ready", "fin_ready"):
            getattr(dut, name).value = 1
        dut.rst.value = 1
        await self.clocks(4)
        dut.rst.value = 0
        await self.clocks(260)
        dut.segment_ready.value = 1
        cocotb.start_soon(self._monitor())
        cocotb.start_soon(self._verdicts())

    async def clocks(self, count):
        for _ in range(count):
            await RisingEdge(self.dut.clk)

    async def _monitor(self):
        dut = self.dut
        while True:
            await RisingEdge(dut.clk)
            await ReadOnly()
            if int(dut.segment_valid.value) and int(dut.segment_ready.value):
                self.events.append(unpack("segment_event_t", int(dut.segment.value)))
            # a fin report counts only the words taken in earlier cycles
            if int(dut.fin_valid.value) and int(dut.fin_ready.value):
                self.fins.append({"conn": int(dut.fin_conn.value), "life": int(dut.fin_life.value),
                                  "words": len(self.words), "cycle": cycle()})
            if int(dut.out_valid.value) and int(dut.out_ready.value):
                word = unpack("word_t", int(dut.out_word.value))
                word["conn"] = int(dut.out_conn.value)
                word["life"] = int(dut.out_life.value)
                self.words.append(word)
                self.out_times.append(cycle())
            if int(dut.arp_valid.value) and int(dut.arp_ready.value):
                self.arps.append(unpack("arp_request_t", int(dut.arp.value)))
            if int(dut.reset_valid.value) and int(dut.reset_ready.value):
                self.resets.append(unpack("reset_request_t", int(dut.reset_out.value)))
            if int(dut.drop_pulse.value):
                self.drops += 1

    async def _verdicts(self):
        """Answer each event a few cycles later with the next queued verdict."""
        dut = self.dut
        answered = 0
        while True:
            await RisingEdge(dut.clk)
            if len(self.events) > answered and (self.verdicts or self.auto_verdict):
                conn, deliver, *life = self.verdicts.pop(0) if self.verdicts else self.auto_verdict
                answered += 1
                await self.clocks(5)
                await Timer(1, unit="ns")
                dut.verdict.value = pack("segment_verdict_t", conn=conn, deliver=deliver, life=sum(life))
                dut.verdict_valid.value = 1
                await RisingEdge(dut.clk)
                await Timer(1, unit="ns")
                dut.verdict_valid.value = 0

    async def frame(self, data, gap=0, error=False, error_word=None):
        await self.send(data, gap, error, error_word)
        await self.clocks(200)

    async def send(self, data, gap=0, error=False, error_word=None):
        """Drive one frame and return the cycle in which its first word was taken."""
        dut = self.dut
        words = [data[i:i + 8] for i in range(0, len(data), 8)]
        if error and error_word is None:
            error_word = len(words) - 1
        first = None
        for index, chunk in enumerate(words):
            dut.in_error.value = int(index == error_word)
            dut.in_word.value = pack("word_t", data=int.from_bytes(chunk.ljust(8, b"\0"), "little"),
                                     keep=(1 << len(chunk)) - 1, sof=index == 0, eof=index == len(words) - 1)
            dut.in_valid.value = 1
            while True:
                await ReadOnly()
                taken = int(dut.in_ready.value)
                now = cycle()
                await RisingEdge(dut.clk)
                await Timer(1, unit="ns")
                if taken:
                    break
            if first is None:
                first = now
            dut.in_valid.value = 0
            dut.in_error.value = 0
            for _ in range(gap):
                await RisingEdge(dut.clk)
        return first

    async def remove(self, conn, remote_port, behind=None):
        """Offer one removal, then show behind, a (conn, port) pair, as a fifo shows its next slot."""
        dut = self.dut
        dut.remove.value = pack("lookup_remove_t", conn=conn, remote_ip=HOST_IP, remote_port=remote_port)
        dut.remove_valid.value = 1
        while True:
            await ReadOnly()
            taken = int(dut.remove_ready.value)
            await RisingEdge(dut.clk)
            await Timer(1, unit="ns")
            if taken:
                break
        dut.remove_valid.value = 0
        if behind:
            dut.remove.value = pack("lookup_remove_t", conn=behind[0], remote_ip=HOST_IP, remote_port=behind[1])


def cycle():
    return get_sim_time(unit="ns") // 10


def payload_of(words):
    data = b""
    for word in words:
        data += word["data"].to_bytes(8, "little")[:bin(word["keep"]).count("1")]
    return data


@cocotb.test(timeout_time=500, timeout_unit="us")
async def arp_reply_request(dut):
    bench = Bench(dut)
    await bench.start()
    await bench.frame(arp_frame())
    await bench.frame(arp_frame(target_ip=0x0A_00_00_63))
    assert bench.arps == [{"mac": HOST_MAC, "ip": HOST_IP}], bench.arps


@cocotb.test(timeout_time=500, timeout_unit="us")
async def open_lookup_and_deliver(dut):
    bench = Bench(dut)
    await bench.start()
    options = bytes([2, 4, 0x05, 0xb4, 4, 2, 8, 10]) + b"\0" * 8 + bytes([1, 3, 3, 7])
    bench.verdicts.append((5, 1))
    await bench.frame(tcp_frame(options=options))
    event = bench.events[-1]
    assert event["lookup_hit"] == 0 and event["syn"] == 1, event
    assert (event["mss_present"], event["mss"], event["wscale_present"], event["wscale"]) == (1, 1460, 1, 7), event
    assert (event["remote_mac"], event["remote_ip"], event["remote_port"]) == (HOST_MAC, HOST_IP, 40000)

    payload = bytes(range(72)) + bytes(range(100, 131))
    bench.verdicts.append((5, 1))
    await bench.frame(tcp_frame(seq=1001, ack=77, flags=0x18, payload=payload), gap=1)
    event = bench.events[-1]
    assert event["lookup_hit"] == 1 and event["conn"] == 5 and event["payload_length"] == len(payload), event
    words = bench.words
    assert words and words[0]["sof"] == 1 and words[-1]["eof"] == 1
    assert all(word["conn"] == (int(os.environ.get("PARSER_PORT", "0")) << 7) | 5 for word in words)
    assert payload_of(words) == payload, "delivered payload differs"


@cocotb.test(timeout_time=500, timeout_unit="us")
async def bad_checksum_dropped(dut):
    bench = Bench(dut)
    await bench.start()
    await bench.frame(tcp_frame(bad_checksum=True))
    assert not bench.events and not bench.resets, "a segment with a bad checksum was used"
    await bench.frame(tcp_frame(), error=True)
    assert not bench.events and not bench.resets, "a frame flagged by the mac was used"


@cocotb.test(timeout_time=500, timeout_unit="us")
async def no_connection_reset(dut):
    bench = Bench(dut)
    await bench.start()
    await bench.frame(tcp_frame(seq=500, ack=9000, flags=0x10, payload=b"x" * 10))
    await bench.frame(tcp_frame(seq=700, flags=0x02, destination_port=22))
    assert not bench.events
    assert [(r["seq"], r["ack"], r["ack_flag"]) for r in bench.resets] == [(9000, 0, 0), (0, 701, 1)], bench.resets


@cocotb.test(timeout_time=500, timeout_unit="us")
async def removed_entry_misses(dut):
    bench = Bench(dut)
    await bench.start()
    bench.verdicts.append((9, 1))
    await bench.frame(tcp_frame(source_port=40009))
    await bench.remove(9, 40009)
    await bench.frame(tcp_frame(seq=1001, ack=5, flags=0x10, source_port=40009))
    assert len(bench.events) == 1, bench.events
    assert len(bench.resets) == 1 and bench.resets[0]["seq"] == 5, bench.resets


@cocotb.test(timeout_time=500, timeout_unit="us")
async def remove_taken_once(dut):
    # an emptied fifo of conn_state shows an old entry once its last one is taken, here that of the
    # connection beside the removed one (40000 and 16540 are 9c40h and 409ch, so both have one home entry)
    bench = Bench(dut)
    await bench.start()
    await open_connection(bench, conn=5, source_port=40000)
    await open_connection(bench, conn=9, source_port=16540)
    await bench.remove(9, 16540, behind=(5, 40000))
    await bench.clocks(40)

    bench.verdicts.append((5, 1))
    await bench.frame(tcp_frame(seq=1001, ack=1, flags=0x10, source_port=40000))
    await bench.frame(tcp_frame(seq=1001, ack=7, flags=0x10, source_port=16540))
    hits = [(event["lookup_hit"], event["conn"]) for event in bench.events[2:]]
    assert hits == [(1, 5)], f"segments after the removal gave events {hits}, resets {bench.resets}"
    assert [reset["seq"] for reset in bench.resets] == [7], bench.resets


async def open_connection(bench, conn=5, source_port=40000, seq=1000):
    bench.verdicts.append((conn, 1))
    await bench.frame(tcp_frame(seq=seq, source_port=source_port))
    assert bench.events and bench.events[-1]["syn"] == 1 and bench.events[-1]["lookup_hit"] == 0


@cocotb.test(timeout_time=1000, timeout_unit="us")
async def ipv4_options_skipped(dut):
    bench = Bench(dut)
    await bench.start()
    generator = random.Random(3)
    # header lengths 6, 7, 8 and 15 words: the tcp header lands on both halves of a buffer word
    for index, ip_options in enumerate([bytes([148, 4, 0, 0]), bytes([1]) * 8, bytes([7, 11, 4]) + bytes(8),
                                        bytes([1]) * 40]):
        port = 41000 + index
        conn = 10 + index
        bench.verdicts.append((conn, 1))
        await bench.frame(tcp_frame(seq=5000, options=bytes([2, 4, 0x05, 0x78]), source_port=port,
                                    ip_options=ip_options))
        event = bench.events[-1]
        assert (event["syn"], event["lookup_hit"], event["remote_port"], event["seq"]) == (1, 0, port, 5000), event
        assert (event["mss_present"], event["mss"]) == (1, 1400), event

        payload = bytes(generator.randrange(256) for _ in range(77 + index))
        bench.verdicts.append((conn, 1))
        start = len(bench.words)
        await bench.frame(tcp_frame(seq=5001, ack=99, flags=0x10, payload=payload, window=1234, source_port=port,
                                    ip_options=ip_options))
        event = bench.events[-1]
        assert (event["lookup_hit"], event["conn"], event["ack"], event["window"]) == (1, conn, 99, 1234), event
        assert event["payload_length"] == len(payload), event
        assert payload_of(bench.words[start:]) == payload, f"payload behind {len(ip_options)} option bytes differs"

    # the options are covered by the header checksum
    await bench.frame(tcp_frame(seq=5078, flags=0x10, source_port=41000, ip_options=bytes([148, 4, 0, 0]),
                                bad_ip_checksum=True))
    assert len(bench.events) == 8 and bench.drops == 1, (len(bench.events), bench.drops)


@cocotb.test(timeout_time=1000, timeout_unit="us")
async def tcp_options_any_order(dut):
    bench = Bench(dut)
    await bench.start()
    timestamps = bytes([8, 10, 1, 2, 3, 4, 5, 6, 7, 8])
    cases = [
        (bytes([1, 3, 3, 9, 1, 1, 4, 2]) + timestamps + bytes([2, 4, 0x05, 0x78]), b"", (1, 1400, 1, 9)),
        (bytes([2, 4, 0x02, 0x18, 0, 3, 3, 5]), b"", (1, 536, 0, 0)),
        (bytes([1, 1, 1, 1, 1, 2, 4, 0x05]), b"", (0, 0, 0, 0)),
        (bytes([3, 3, 20, 1, 2, 4, 0x23, 0x28]), b"", (1, 9000, 1, 15)),
        (bytes([8, 1, 2, 4, 5, 0]), b"", (0, 0, 0, 0)),
        (bytes([2, 4, 0x05, 0xb4, 1, 3, 3, 2]), bytes([148, 4, 0, 0]), (1, 1460, 1, 2)),
        (bytes([1]) * 36 + bytes([3, 3, 4, 0]), b"", (0, 0, 1, 4)),
        (bytes([4, 2, 3, 3, 14, 1, 1, 1, 2, 4, 0x04, 0x00]), bytes([1]) * 8, (1, 1024, 1, 14)),
    ]
    for index, (options, ip_options, expected) in enumerate(cases):
        bench.verdicts.append((0, 0))
        await bench.frame(tcp_frame(seq=7000 + index, options=options, source_port=42000 + index,
                                    ip_options=ip_options))
        assert len(bench.events) == index + 1, f"case {index}: no event"
        event = bench.events[-1]
        found = (event["mss_present"], event["mss"] if event["mss_present"] else 0,
                 event["wscale_present"], event["wscale"] if event["wscale_present"] else 0)
        assert found == expected, f"case {index}: options {options.hex()} gave {found}, not {expected}"
        assert (event["seq"], event["remote_port"], event["window"]) == (7000 + index, 42000 + index, 65535)
    assert [r["ack"] for r in bench.resets] == [7001 + index for index in range(len(cases))], bench.resets


@cocotb.test(timeout_time=2000, timeout_unit="us")
async def minimum_frames_line_rate(dut):
    bench = Bench(dut)
    await bench.start()
    await open_connection(bench)
    bench.auto_verdict = (5, 1)

    # 84 bytes on the wire at 1 Gb/s take 60.5 cycles of the 90 MHz core, and
    # the MAC widens to 64 bits, so it offers a word every second cycle
    count = 48
    period = 60
    payloads = [bytes((7 * index + k) & 0xFF for k in range(6)) for index in range(count)]
    frames = [tcp_frame(seq=1001 + 6 * index, ack=1, flags=0x18, payload=payload)
              for index, payload in enumerate(payloads)]
    assert all(len(frame) == 60 for frame in frames)
    start = cycle() + 4
    late = []
    for index, frame in enumerate(frames):
        while cycle() < start + period * index:
            await RisingEdge(dut.clk)
        await Timer(1, unit="ns")
        late.append(await bench.send(frame, gap=1) - (start + period * index))
    await bench.clocks(300)
    assert len(bench.events) == count + 1, len(bench.events)
    assert [event["seq"] for event in bench.events[1:]] == [1001 + 6 * index for index in range(count)]
    assert payload_of(bench.words) == b"".join(payloads), "payload of the minimum frames differs"
    assert max(late) <= 1, f"frames waited for the parser: {late}"

    # the same frames with ARP requests, pure ACKs and bad frames between them,
    # offered back to back at the widened MAC rate
    mixed = []
    expected_seq = []
    expected_payload = b""
    for index in range(40):
        if index % 5 == 4:
            mixed.append(arp_frame())
        elif index % 7 == 6:
            mixed.append(tcp_frame(seq=3000 + index, ack=1, flags=0x18, payload=b"bad", bad_checksum=True))
        elif index % 3 == 2:
            mixed.append(tcp_frame(seq=3000 + index, ack=1, flags=0x10))
            expected_seq.append(3000 + index)
        else:
            payload = bytes((index + k) & 0xFF for k in range(6))
            mixed.append(tcp_frame(seq=3000 + index, ack=1, flags=0x18, payload=payload))
            expected_seq.append(3000 + index)
            expected_payload += payload
    events, words, drops = len(bench.events), len(bench.words), bench.drops
    begin = cycle()
    for frame in mixed:
        await bench.send(frame, gap=1)
    spent = cycle() - begin
    await bench.clocks(300)
    assert [event["seq"] for event in bench.events[events:]] == expected_seq
    assert payload_of(bench.words[words:]) == expected_payload, "payload of the mixed burst differs"
    assert len(bench.arps) == 8 and bench.drops - drops == 4, (len(bench.arps), bench.drops - drops)
    assert spent <= period * len(mixed), f"{len(mixed)} frames took {spent} cycles"
    dut._log.info("mixed burst: %d frames in %d cycles", len(mixed), spent)


@cocotb.test(timeout_time=1000, timeout_unit="us")
async def error_frame_dropped(dut):
    bench = Bench(dut)
    await bench.start()
    await open_connection(bench)
    bench.auto_verdict = (5, 1)
    payload = bytes(range(40))
    await bench.frame(tcp_frame(seq=1001, ack=1, flags=0x18, payload=payload), error_word=3)
    await bench.frame(tcp_frame(seq=1001, ack=1, flags=0x18, payload=payload), error_word=0)
    assert len(bench.events) == 1 and not bench.words and bench.drops == 2, (bench.events, bench.drops)

    # a flagged frame right before a good one takes nothing from it
    await bench.send(tcp_frame(seq=1001, ack=1, flags=0x18, payload=b"z" * 30), error_word=5)
    await bench.send(tcp_frame(seq=1001, ack=1, flags=0x18, payload=payload))
    await bench.clocks(200)
    assert len(bench.events) == 2 and bench.drops == 3, (len(bench.events), bench.drops)
    assert bench.events[-1]["payload_length"] == len(payload)
    assert payload_of(bench.words) == payload


@cocotb.test(timeout_time=2000, timeout_unit="us")
async def payload_full_rate(dut):
    bench = Bench(dut)
    await bench.start()
    await open_connection(bench)
    bench.auto_verdict = (5, 1)
    generator = random.Random(11)

    payload = bytes(generator.randrange(256) for _ in range(1460))
    await bench.frame(tcp_frame(seq=1001, ack=1, flags=0x18, payload=payload))
    await bench.clocks(100)
    assert payload_of(bench.words) == payload
    spread = bench.out_times[-1] - bench.out_times[0] + 1
    assert spread == len(bench.words), f"{len(bench.words)} words took {spread} cycles"

    # back-to-back large frames, both payload alignments, the output stalling at
    # random; out_ready changes at the edge so that the monitor pairs it with
    # the out_valid of the same cycle
    async def stall():
        while True:
            await RisingEdge(dut.clk)
            dut.out_ready.value = int(generator.random() > 0.3)

    stalls = cocotb.start_soon(stall())
    expected = b""
    words = len(bench.words)
    for index in range(8):
        payload = bytes(generator.randrange(256) for _ in range(generator.randrange(900, 1461)))
        options = bytes([1, 1, 1, 1]) if index % 2 else b""
        await bench.send(tcp_frame(seq=3000 + index, ack=1, flags=0x18, payload=payload, options=options))
        expected += payload
    await bench.clocks(3000)
    stalls.cancel()
    dut.out_ready.value = 1
    assert len(bench.events) == 10, len(bench.events)
    assert payload_of(bench.words[words:]) == expected, "payload under output stalls differs"
    assert sum(word["sof"] for word in bench.words[words:]) == 8
    assert sum(word["eof"] for word in bench.words[words:]) == 8


@cocotb.test(timeout_time=1000, timeout_unit="us")
async def reset_mid_traffic(dut):
    bench = Bench(dut)
    await bench.start()
    await open_connection(bench)
    bench.auto_verdict = (5, 1)
    payload = bytes(range(256)) * 4
    await bench.send(tcp_frame(seq=1001, ack=1, flags=0x18, payload=payload))
    while not int(dut.out_valid.value):
        await RisingEdge(dut.clk)
    await bench.clocks(20)

    # reset in mid-delivery: every handshake output drops at the first edge of
    # the reset, then a frame is offered from the first cycle after it
    await Timer(1, unit="ns")
    dut.rst.value = 1
    words = len(bench.words) + 1
    quiet = 0
    for _ in range(3):
        await RisingEdge(dut.clk)
        await ReadOnly()
        quiet += sum(int(getattr(dut, name).value) for name in
                     ("in_ready", "out_valid", "segment_valid", "arp_valid", "reset_valid", "remove_ready",
                      "fin_valid"))
    assert quiet == 0, "an output offered a transfer during the reset"
    await Timer(1, unit="ns")
    dut.rst.value = 0
    assert len(bench.words) <= words, "payload went on in the reset"
    words = len(bench.words)
    driver = cocotb.start_soon(bench.send(tcp_frame(seq=1001 + len(payload), ack=1, flags=0x10)))
    for _ in range(256):
        await RisingEdge(dut.clk)
        await ReadOnly()
        quiet += int(dut.in_ready.value) + int(dut.out_valid.value) + int(dut.segment_valid.value)
    assert quiet == 0, "the parser took or gave a transfer while its table was cleared"
    await driver
    await bench.clocks(200)
    assert len(bench.words) == words, "payload went on after the reset"
    assert len(bench.events) == 2, "the connection's entry survived the reset"
    assert [(r["seq"], r["ack_flag"]) for r in bench.resets] == [(1, 0)], bench.resets


@cocotb.test(timeout_time=2000, timeout_unit="us")
async def fin_after_payload(dut):
    bench = Bench(dut)
    await bench.start()
    await open_connection(bench)
    await open_connection(bench, conn=6, source_port=40006)
    generator = random.Random(5)

    # payload and fin in one segment, the output stalling at random
    async def stall():
        while True:
            await RisingEdge(dut.clk)
            dut.out_ready.value = int(generator.random() > 0.5)

    stalls = cocotb.start_soon(stall())
    payload = bytes(generator.randrange(256) for _ in range(1000))
    bench.verdicts.append((5, 1))
    await bench.frame(tcp_frame(seq=1001, ack=1, flags=0x19, payload=payload), gap=1)
    await bench.clocks(400)
    stalls.cancel()
    dut.out_ready.value = 1
    assert payload_of(bench.words) == payload
    assert [(fin["conn"], fin["words"]) for fin in bench.fins] == [(5, len(bench.words))], \
        f"fin report {bench.fins} after {len(bench.words)} words"

    # a bare fin right behind a data segment whose payload is held at the output
    dut.out_ready.value = 0
    words = len(bench.words)
    payload = bytes(generator.randrange(256) for _ in range(1400))
    bench.verdicts += [(6, 1, 1), (6, 1, 1)]
    await bench.send(tcp_frame(seq=1001, ack=1, flags=0x18, payload=payload, source_port=40006))
    await bench.send(tcp_frame(seq=1001 + len(payload), ack=1, flags=0x11, source_port=40006))
    await bench.clocks(300)
    assert len(bench.fins) == 1, "fin reported while the payload before it was held"
    dut.out_ready.value = 1
    await bench.clocks(300)
    assert payload_of(bench.words[words:]) == payload
    assert len(bench.fins) == 2 and bench.fins[1]["conn"] == 6 and bench.fins[1]["words"] == len(bench.words), \
        bench.fins
    assert bench.fins[1]["life"] == 1 and all(word["life"] == 1 for word in bench.words[words:]), \
        "the life of the verdict was not carried to the payload and the fin report"
    assert bench.fins[0]["life"] == 0 and all(word["life"] == 0 for word in bench.words[:words])

    # a refused or repeated fin is not reported, a held report is kept
    bench.verdicts += [(6, 0), (5, 0)]
    await bench.frame(tcp_frame(seq=1001 + len(payload), ack=1, flags=0x11, source_port=40006))
    await bench.frame(tcp_frame(seq=1001, ack=1, flags=0x19, payload=b"late", source_port=40000))
    assert len(bench.fins) == 2 and len(bench.words) == words + (len(payload) + 7) // 8, bench.fins
    await open_connection(bench, conn=7, source_port=40007)
    dut.fin_ready.value = 0
    bench.verdicts.append((7, 1))
    await bench.frame(tcp_frame(seq=1001, ack=1, flags=0x11, source_port=40007))
    assert int(dut.fin_valid.value) == 1 and int(dut.fin_conn.value) == 7 and len(bench.fins) == 2
    dut.fin_ready.value = 1
    await bench.clocks(10)
    assert [fin["conn"] for fin in bench.fins] == [5, 6, 7], bench.fins
