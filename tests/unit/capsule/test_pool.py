#!/usr/bin/env python3
"""capsule_queue pool, receive window and drained report tests."""
import argparse
import math
import os
import re
import sys
from pathlib import Path

import cocotb
from cocotb.triggers import ReadOnly, RisingEdge

import pdu
from harness import RESPONSE_BITS, Harness, decode_response, field, parse_command

VARIANT = os.environ.get("POOL_VARIANT", "A")
PLANT = os.environ.get("POOL_PLANT", "")

# resources chapter, section Capsule pool (generated pool table)
FIGURES = {
    "A": {"connections": 32, "syn_ack": 144, "cap": {False: 144, True: 152}, "reserve": 4},
    "B": {"connections": 128, "syn_ack": 72, "cap": {False: 72, True: 76}, "reserve": 1},
}
SHARED_PER_PORT = 64
SHARED_PER_CONNECTION = 32
CHUNK = 64

# tests that the unit does not pass yet, with the reason; each is run as an expected failure
KNOWN_MISSES = {}


def known_miss(name, variant):
    return KNOWN_MISSES.get((name, variant)) or KNOWN_MISSES.get((name, None))


def pool_test(limit=20):
    """limit: simulated milliseconds, far beyond a passing run, so that a hang fails"""
    def wrap(function):
        return cocotb.test(expect_fail=bool(known_miss(function.__name__, VARIANT)), timeout_time=limit,
                           timeout_unit="ms")(function)
    return wrap


def conn_number(port, local):
    return (port << 7) | local


class Capsule:
    def __init__(self, start, header, pad, data, end, entry, payload):
        self.start = start
        self.header = header
        self.pad = pad
        self.data = data
        self.end = end
        self.entry = entry
        self.payload = payload

    def chunks_within(self, edge):
        """Fewest chunks that hold the stored bytes of this capsule that lie before edge."""
        inside = min(edge, self.end) - self.start
        if inside <= 8:
            return 0
        data = max(0, min(self.data, inside - self.header - self.pad))
        return 1 + math.ceil(data / CHUNK)


class Stream:
    def __init__(self, header_digest=False, data_digest=False):
        self.header_digest = header_digest
        self.data_digest = data_digest
        self.data = pdu.icreq(header_digest, data_digest)
        self.capsules = []

    def add(self, entry, payload=b"", pad=0):
        wire = pdu.capsule(entry, payload, self.header_digest, self.data_digest, pad)
        header = 72 + (4 if self.header_digest else 0)
        start = len(self.data)
        self.capsules.append(Capsule(start, header, pad if payload else 0, len(payload), start + len(wire),
                                     entry, payload))
        self.data += wire
        return self.capsules[-1]

    def messages(self, conn):
        return [pdu.command_message(1, 0, conn, c.entry, c.payload)[1:] for c in self.capsules]


class Steady:
    """Stands in for the harness's stall source: the command port always takes, responses by mask."""

    def __init__(self, mask):
        self.mask = mask

    def random(self):
        return 0.0

    def randrange(self, count):
        return self.mask


class PoolHarness(Harness):
    def __init__(self, dut, seed):
        super().__init__(dut, seed)
        self.variant = VARIANT
        self.figures = FIGURES[VARIANT]
        self.initial_window = self.figures["syn_ack"]
        self.reserve = self.figures["reserve"]
        self.streams = {}
        self.right = {}
        self.started = {}
        self.needs = {}
        self.largest = {}
        self.segment_count = {}
        self.space_cycles = {}
        self.command_cycles = {}
        self.response_cycles = [[] for _ in range(4)]
        self.drained_reports = [[] for _ in range(4)]
        self.faults = []
        self.patient = False
        self.completing = False
        self.answered = set()
        self.watch_cycle = 0
        self.drained_port = None
        self.drained_flat = None
        self.fin_port = False

    # setup

    async def begin(self):
        dut = self.dut
        names = {name for name in ("drained_valid", "drained_ready", "drained_conn", "drained_flat")
                 if hasattr(dut, name)}
        if {"drained_valid", "drained_ready"} <= names and names & {"drained_conn", "drained_flat"}:
            self.drained_port = dut
            self.drained_flat = dut.drained_flat if "drained_flat" in names else dut.drained_conn
            dut.drained_ready.value = 0xF
        self.fin_port = all(hasattr(dut, name) for name in ("fin_valid", "fin_conn", "fin_ready"))
        if self.fin_port:
            dut.fin_valid.value = 0
        await self.start(settle=False)

        # the variant comes from the testbench where it says, else from the environment
        if hasattr(dut, "connections_per_port"):
            built = {32: "A", 128: "B"}.get(int(dut.connections_per_port.value))
            assert built, f"testbench built with {int(dut.connections_per_port.value)} connections a port"
            assert built == VARIANT or "POOL_VARIANT" not in os.environ, (
                f"POOL_VARIANT {VARIANT}, testbench built for variant {built}")
            self.variant = built
            self.figures = FIGURES[built]
            self.initial_window = self.figures["syn_ack"]
            self.reserve = self.figures["reserve"]
        numbers = 4 * self.figures["connections"]
        await self.settle_reset(numbers)
        assert len(self.reset_aborts) == numbers, (
            f"{len(self.reset_aborts)} Aborts after reset, {numbers} expected: the testbench is not built "
            f"with CONNECTIONS_PER_PORT {self.figures['connections']}")
        cocotb.start_soon(self._watch())
        cocotb.start_soon(self._complete())

    def need_drained(self):
        assert self.drained_port is not None, (
            "drained port missing: capsule_tb has no drained_valid, drained_conn (or drained_flat) "
            "and drained_ready")

    async def host_fin(self, conn):
        """The host's FIN, on its own port where the testbench has one, else as the closed report."""
        if self.fin_port:
            await self.fin(conn)
        else:
            await self.closed(conn)

    def send_stream(self, port, conn, stream):
        self.streams[conn] = stream
        self.send(port, conn, stream.data)

    def hold_responses(self, mask):
        if mask:
            self.stall = True
            self.random = Steady(0xF & ~mask)
        else:
            self.stall = False

    def hold_drained(self, mask):
        self.dut.drained_ready.value = 0xF & ~mask

    # sending

    def _next_segment(self, port):
        segment = self._patient_segment(port) if self.patient else super()._next_segment(port)
        if segment is not None:
            self.segment_count[segment[0]] = self.segment_count.get(segment[0], 0) + 1
        return segment

    def _patient_segment(self, port):
        """A host that avoids the silly window syndrome: it sends only a full window, or all it has left."""
        queue = self.segments[port]
        seen = set()
        for index, (conn, data) in enumerate(queue):
            if conn in seen:
                continue
            seen.add(conn)
            room = self.edge.get(conn, self.initial_window) - self.sent.get(conn, 0)
            left = sum(len(d) for c, d in queue if c == conn)
            if room <= 0 or room < min(left, self.largest.get(conn, self.initial_window)):
                continue
            if len(data) > room:
                queue[index] = (conn, data[room:])
                data = data[:room]
            else:
                queue.pop(index)
            self.sent[conn] = self.sent.get(conn, 0) + len(data)
            return conn, data
        return None

    # watching

    def offered(self, conn):
        return self.right.get(conn, self.initial_window) - self.sent.get(conn, 0)

    def cap_of(self, conn):
        stream = self.streams.get(conn)
        return self.figures["cap"][bool(stream and stream.header_digest)]

    def update_needs(self, conn):
        stream = self.streams.get(conn)
        if stream is None:
            return
        edge = self.right.get(conn, self.initial_window)
        waiting = stream.capsules[self.started.get(conn, 0):]
        self.needs[conn] = sum(c.chunks_within(edge) for c in waiting)

    def shared_in_use(self, port=None):
        return sum(max(0, n - self.reserve) for conn, n in self.needs.items() if port is None or conn >> 7 == port)

    def check_space(self, conn):
        if conn not in self.streams:
            return
        offered = self.offered(conn)
        self.largest[conn] = max(self.largest.get(conn, self.initial_window), offered)
        if offered > self.cap_of(conn):
            self.faults.append(f"cycle {self.watch_cycle}: conn {conn:#x} offered {offered} bytes, "
                               f"cap {self.cap_of(conn)}")
        self.update_needs(conn)
        limit = self.reserve + SHARED_PER_CONNECTION
        if self.needs[conn] > limit:
            self.faults.append(f"cycle {self.watch_cycle}: conn {conn:#x} window needs {self.needs[conn]} "
                               f"chunks, a connection may hold {limit}")
        used = self.shared_in_use(conn >> 7)
        if used > SHARED_PER_PORT:
            self.faults.append(f"cycle {self.watch_cycle}: windows of port {conn >> 7} need {used} shared "
                               f"chunks, the port's share is {SHARED_PER_PORT}")

    async def _watch(self):
        dut = self.dut
        while True:
            await RisingEdge(dut.clk)
            await ReadOnly()
            self.watch_cycle += 1
            if int(dut.command_valid.value) and int(dut.command_ready.value) and int(dut.command_sof.value):
                conn = field(int(dut.command_data.value), 28, 9)
                self.started[conn] = self.started.get(conn, 0) + 1
                self.command_cycles.setdefault(conn, []).append(self.watch_cycle)
                self.update_needs(conn)
            space = int(dut.space_valid.value) & int(dut.space_ready.value)
            response = int(dut.response_valid.value) & int(dut.response_ready.value)
            drained = 0
            if self.drained_port is not None:
                drained = int(dut.drained_valid.value) & int(dut.drained_ready.value)
            for port in range(4):
                if space >> port & 1:
                    value = field(int(dut.space_flat.value), 23 * port, 23)
                    conn = conn_number(port, field(value, 16, 7))
                    self.right[conn] = self.right.get(conn, self.initial_window) + field(value, 0, 16)
                    self.space_cycles.setdefault(conn, []).append(self.watch_cycle)
                    self.check_space(conn)
                if response >> port & 1:
                    value = decode_response(field(int(dut.response_flat.value), RESPONSE_BITS * port,
                                                  RESPONSE_BITS))
                    self.response_cycles[port].append((self.watch_cycle, value))
                if drained >> port & 1:
                    local = field(int(self.drained_flat.value), 7 * port, 7)
                    self.drained_reports[port].append((self.watch_cycle, local))

    async def _complete(self):
        index = 0
        while True:
            await RisingEdge(self.dut.clk)
            if not self.completing or index >= len(self.commands):
                continue
            if index not in self.answered:
                self.answered.add(index)
                command = parse_command(self.commands[index][1])
                await self.completion(command["tag"], pdu.cqe(command["cid"]))
            index += 1

    async def answer(self, conn, count):
        for index, (_, words) in enumerate(list(self.commands)):
            command = parse_command(words)
            if count and command["conn"] == conn and index not in self.answered:
                self.answered.add(index)
                await self.completion(command["tag"], pdu.cqe(command["cid"]))
                count -= 1

    async def wait_commands(self, count, idle=20000):
        """Wait for count commands in all, or until none has come for idle cycles."""
        last, still = len(self.commands), 0
        while len(self.commands) < count and still < idle:
            await self.clocks(10)
            still = still + 10 if len(self.commands) == last else 0
            last = len(self.commands)

    # results

    def held_back(self, streams):
        return [conn for conn, stream in streams.items() if self.sent.get(conn, 0) < len(stream.data)]

    def commands_of(self, conn):
        return [c for c in (parse_command(w) for _, w in self.commands) if c["conn"] == conn]

    def capsule_responses(self, port):
        return [r for _, r in self.responses[port] if r["kind"] == pdu.RESPONSE_CAPSULE]

    def image_answers(self, port):
        """CapsuleResp requests with an error status, which only the unit itself makes in these tests."""
        return [r for r in self.capsule_responses(port) if r["cqe"] >> 112]

    def assert_pool(self):
        assert not self.faults, f"{len(self.faults)} window faults, first: {self.faults[0]}"

    def assert_forwarded(self, conn, stream):
        got = [c["words"][1:] for c in self.commands_of(conn)]
        want = stream.messages(conn)
        assert len(got) == len(want), f"conn {conn:#x}: {len(got)} of {len(want)} commands forwarded"
        assert got == want, f"conn {conn:#x}: a forwarded command differs from its capsule"

    def assert_full_window(self, conn, stream):
        offered = self.offered(conn)
        assert offered == self.cap_of(conn), (
            f"conn {conn:#x}: window {offered} bytes once every capsule was forwarded, cap {self.cap_of(conn)}")
        returned = self.right[conn] - self.initial_window
        assert returned == len(stream.data) + self.cap_of(conn) - self.initial_window, (
            f"conn {conn:#x}: {returned} bytes of space returned for a stream of {len(stream.data)}")


def read(cid, length=512):
    return pdu.read_sqe(cid, length)


def write_with_data(cid, payload):
    return pdu.sqe(0x01, cid, 0x01, len(payload))


@pool_test()
async def window_caps(dut):
    harness = PoolHarness(dut, seed=31)
    await harness.begin()
    await harness.link_up()
    harness.completing = True
    streams = {}
    for port, (header_digest, data_digest) in enumerate([(False, False), (True, False), (False, True),
                                                          (True, True)]):
        conn = conn_number(port, 3 + port)
        stream = Stream(header_digest, data_digest)
        for index in range(6):
            stream.add(read((port << 8) | index, 4096))
        stream.add(write_with_data((port << 8) | 6, bytes(range(100))), bytes(range(100)))
        stream.add(read((port << 8) | 7, 4096))
        streams[conn] = stream
        harness.send_stream(port, conn, stream)
    await harness.drain()
    await harness.wait_commands(32)
    await harness.clocks(500)

    harness.assert_pool()
    for conn, stream in streams.items():
        harness.assert_forwarded(conn, stream)
        if PLANT == "caps":
            harness.figures["cap"][stream.header_digest] -= 4
        harness.assert_full_window(conn, stream)
    for port in range(4):
        assert not harness.image_answers(port), f"port {port}: {harness.image_answers(port)[:2]}"


@pool_test()
async def space_returns_on_forward(dut):
    harness = PoolHarness(dut, seed=32)
    harness.cap = 64
    await harness.begin()
    conn = conn_number(1, 7)
    stream = Stream()
    for index in range(40):
        stream.add(read(0x100 + index))
    harness.send_stream(1, conn, stream)
    await harness.drain()

    # link down, so nothing leaves the pool
    stored = sum(1 for c in stream.capsules if c.end <= harness.sent[conn])
    limit = harness.reserve + SHARED_PER_CONNECTION
    harness.dut._log.info(f"{stored} capsules stored with the link down, window {harness.offered(conn)}")
    harness.assert_pool()
    assert stored >= SHARED_PER_CONNECTION, f"{stored} capsules stored, the chapter allows {limit}"
    assert not harness.image_answers(1), "a capsule was answered instead of held"
    edge = harness.right[conn]
    frozen = harness.watch_cycle
    await harness.clocks(1000)
    assert harness.right[conn] == edge, "window opened while nothing was forwarded"

    await harness.link_up()
    harness.completing = True
    if PLANT == "forward":
        harness.completing = False
        dut.command_cap.value = 8
    await harness.drain()
    await harness.wait_commands(40)
    await harness.clocks(500)
    later = [cycle for cycle in harness.space_cycles[conn] if cycle > frozen]
    assert later, "no space returned after the link came up"
    assert later[0] >= harness.command_cycles[conn][0], "space returned before any capsule was forwarded"
    harness.assert_forwarded(conn, stream)
    harness.assert_full_window(conn, stream)
    harness.assert_pool()


@pool_test()
async def connect_in_full_windows(dut):
    harness = PoolHarness(dut, seed=33)
    harness.patient = True
    await harness.begin()
    streams = {}
    for port, (header_digest, data_digest) in enumerate([(False, False), (True, True), (True, False)]):
        conn = conn_number(port, 10 + port)
        stream = Stream(header_digest, data_digest)
        stream.add(pdu.connect_sqe(0x200 + port, port + 1), bytes((i * 7 + port) & 0xFF for i in range(1024)))
        stream.add(read(0x210 + port, 4096))
        stream.add(read(0x220 + port, 4096))
        streams[conn] = stream
        harness.send_stream(port, conn, stream)
    if PLANT == "patient":
        harness.initial_window += 8
    await harness.drain()

    # the link is down: every byte arrives before any capsule is forwarded
    harness.assert_pool()
    for conn, stream in streams.items():
        sent = harness.sent.get(conn, 0)
        assert sent == len(stream.data), (
            f"conn {conn:#x}: a host that waits for a full window sent {sent} of {len(stream.data)} bytes, "
            f"window {harness.offered(conn)} of {harness.largest.get(conn)}")
        bound = math.ceil(len(stream.data) / harness.initial_window) + 2
        count = harness.segment_count[conn]
        harness.dut._log.info(f"conn {conn:#x}: {len(stream.data)} bytes in {count} segments")
        assert count <= bound, f"conn {conn:#x}: {count} segments, at most {bound} expected"

    await harness.link_up()
    harness.completing = True
    await harness.wait_commands(9)
    await harness.clocks(500)
    for conn, stream in streams.items():
        harness.assert_forwarded(conn, stream)
        harness.assert_full_window(conn, stream)
    harness.assert_pool()


@pool_test(limit=40)
async def reservation_under_hogs(dut):
    harness = PoolHarness(dut, seed=34)
    await harness.begin()
    numbers = harness.figures["connections"]
    single = conn_number(2, 5)
    streams = {}

    # one Connect a hog already fills the pool in B, and the second would only lengthen the run
    connects = 2 if harness.variant == "A" else 1
    for port in range(4):
        for local in range(numbers):
            conn = conn_number(port, local)
            if conn == single:
                continue
            stream = Stream()
            for index in range(connects):
                stream.add(pdu.connect_sqe((local << 4) | index, 1), bytes([local, port, index]) * 341 + b"x")
            streams[conn] = stream
            harness.send_stream(port, conn, stream)
    await harness.drain(quiet=3000)
    harness.dut._log.info(f"hogs hold at least {harness.shared_in_use()} shared chunks")
    for port in range(4):
        assert not harness.image_answers(port), f"port {port}: a hog's capsule was answered instead of held"
    assert harness.held_back(streams), "every hog stored all its capsules, so the shared part never filled"

    stream = Stream()
    stream.add(read(0x7E1, 4096))
    if PLANT == "reservation":
        for index in range(4):
            stream.add(read(0x7E2 + index, 4096))
    harness.send_stream(2, single, stream)
    await harness.drain(quiet=3000)
    assert harness.sent.get(single, 0) == len(stream.data), (
        f"{harness.sent.get(single, 0)} of {len(stream.data)} bytes admitted, one SQE must fit the reservation")
    for port in range(4):
        assert not harness.image_answers(port), f"port {port}: a capsule was answered instead of held"
    harness.assert_pool()

    await harness.link_up()
    harness.completing = True
    total = connects * len(streams) + 1
    await harness.wait_commands(total)
    await harness.clocks(500)
    harness.assert_forwarded(single, stream)
    for conn, hog in streams.items():
        harness.assert_forwarded(conn, hog)
    harness.assert_pool()


@pool_test()
async def shared_by_port(dut):
    harness = PoolHarness(dut, seed=35)
    await harness.begin()
    hogs = {}
    for local in range(12):
        conn = conn_number(0, local)
        stream = Stream()
        for index in range(2):
            stream.add(pdu.connect_sqe((local << 4) | index, 1), bytes(1024))
        hogs[conn] = stream
        harness.send_stream(0, conn, stream)
    await harness.drain()
    assert not harness.image_answers(0), "a hog's capsule was answered instead of held"
    assert harness.held_back(hogs), "every hog stored all its capsules, so port 0's share never filled"

    # the other ports' shares are untouched, so a Connect on each is admitted whole
    connects = {}
    for port in (1, 2, 3):
        target = 0 if PLANT == "order" and port == 1 else port
        conn = conn_number(target, 20 + port)
        stream = Stream()
        stream.add(pdu.connect_sqe(0x300 + port, 2), bytes(range(256)) * 4)
        connects[conn] = stream
        harness.send_stream(target, conn, stream)
    await harness.drain()
    for conn, stream in connects.items():
        sent = harness.sent.get(conn, 0)
        assert sent == len(stream.data), (
            f"conn {conn:#x}: {sent} of {len(stream.data)} bytes admitted beside the hogs of port 0")

    await harness.link_up()
    harness.completing = True
    await harness.wait_commands(2 * len(hogs) + len(connects))
    await harness.clocks(500)
    for conn, stream in list(hogs.items()) + list(connects.items()):
        harness.assert_forwarded(conn, stream)
    harness.assert_pool()


@pool_test()
async def drained_after_last_response(dut):
    harness = PoolHarness(dut, seed=36)
    await harness.begin()
    harness.need_drained()
    await harness.link_up()
    port = 3
    closing = conn_number(port, 9)
    other = conn_number(port, 10)
    stream = Stream()
    for index in range(3):
        stream.add(read(0x900 + index, 4096))
    harness.send(port, closing, stream.data + pdu.capsule(pdu.sqe(0x01, 0x903, 0x5A, 4096)))
    harness.send(port, other, pdu.icreq() + pdu.capsule(read(0xA00)) + pdu.capsule(read(0xA01)))
    await harness.drain()
    await harness.wait_commands(5)
    assert len(harness.commands_of(closing)) == 3 and len(harness.capsule_responses(port)) == 1

    await harness.host_fin(closing)
    await harness.clocks(500)
    reports = harness.drained_reports[port]
    assert not reports, f"drained {reports} with three commands open"
    await harness.answer(closing, 2)
    await harness.clocks(300)
    assert not reports, f"drained {reports} with one command open"

    # the last CapsuleResp is held at the builder's port
    harness.hold_responses(1 << port)
    last = harness.commands_of(closing)[2]
    await harness.completion(last["tag"], pdu.cqe(last["cid"]))
    await harness.clocks(300)
    assert not reports, f"drained {reports} before the last CapsuleResp was taken"
    harness.hold_responses(0)
    await harness.clocks(300)
    answered = [cycle for cycle, r in harness.response_cycles[port]
                if r["kind"] == pdu.RESPONSE_CAPSULE and r["cqe"] >> 96 & 0xFFFF == last["cid"]]
    assert len(answered) == 1
    locals_ = [local for _, local in reports]
    if PLANT == "drained":
        locals_.append(9)
    assert locals_ == [9], f"drained reports {reports}, one for local 9 expected"
    assert reports[0][0] > answered[0], "drained before the last CapsuleResp"

    await harness.answer(other, 2)
    await harness.clocks(1000)
    assert [local for _, local in reports] == [9], f"drained reports {reports}"
    assert closing not in harness.aborts, "a host close aborted the connection"
    assert not any(harness.drained_reports[p] for p in range(4) if p != port)


@pool_test()
async def drained_with_queued_capsules(dut):
    harness = PoolHarness(dut, seed=37)
    harness.cap = 2
    await harness.begin()
    harness.need_drained()
    await harness.link_up()
    port = 2
    busy, empty, done = (conn_number(port, local) for local in (4, 5, 6))
    stream = Stream()
    for index in range(6):
        stream.add(read(0xB00 + index, 4096))
    harness.send_stream(port, busy, stream)
    harness.send(port, empty, pdu.icreq())
    harness.send(port, done, pdu.icreq() + pdu.capsule(read(0xC00)))
    await harness.drain()
    await harness.wait_commands(3)
    assert len(harness.commands_of(busy)) == 2, "the command cap of 2 did not hold"
    await harness.answer(done, 1)
    await harness.clocks(200)

    # a report waits while conn_state is not ready
    harness.hold_drained(1 << port)
    await harness.host_fin(empty)
    await harness.clocks(300)
    assert int(dut.drained_valid.value) >> port & 1, "no drained report for an idle closed connection"
    for _ in range(50):
        await RisingEdge(dut.clk)
        await ReadOnly()
        assert int(dut.drained_valid.value) >> port & 1, "drained_valid dropped before it was taken"
        assert field(int(harness.drained_flat.value), 7 * port, 7) == 5, "drained_conn is not the closed one"
    await RisingEdge(dut.clk)
    harness.hold_drained(0)
    for conn in (done, busy):
        await harness.host_fin(conn)
    await harness.clocks(300)
    reported = sorted(local for _, local in harness.drained_reports[port])
    assert reported == [5, 6], f"drained reports {harness.drained_reports[port]}, one each for 5 and 6 expected"

    harness.completing = True
    await harness.wait_commands(7)
    await harness.clocks(1000)
    harness.assert_forwarded(busy, stream)
    reported = [local for _, local in harness.drained_reports[port]]
    if PLANT == "queued":
        reported = reported[:-1]
    assert sorted(reported) == [4, 5, 6], f"drained reports {harness.drained_reports[port]}"
    last = max(cycle for cycle, r in harness.response_cycles[port] if r["conn"] == 4)
    cycle, local = harness.drained_reports[port][-1]
    assert local == 4 and cycle > last, "local 4 drained before its last CapsuleResp"
    assert busy not in harness.aborts, "a host close aborted the connection"


# each planted input breaks one test, which must then fail
PLANTS = {
    "caps": "window_caps",
    "forward": "space_returns_on_forward",
    "patient": "connect_in_full_windows",
    "reservation": "reservation_under_hogs",
    "order": "shared_by_port",
    "drained": "drained_after_last_response",
    "queued": "drained_with_queued_capsules",
}
TESTS = list(PLANTS.values())

SOURCES = [
    "rtl/common/nvmetcp_pkg.sv",
    "rtl/core/capsule_queue_pkg.sv",
    "rtl/core/capsule_queue_crc.sv",
    "rtl/core/capsule_queue_rx.sv",
    "rtl/core/capsule_queue.sv",
    "rtl/core/frame_router.sv",
    "tests/unit/capsule/capsule_tb.sv",
]


def main():
    from cocotb_tools import runner as cocotb_runner

    here = Path(__file__).resolve().parent
    root = here.parents[2]
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--variant", choices=["A", "B", "both"], default="both")
    parser.add_argument("--test", help="run one test only")
    parser.add_argument("--plants", action="store_true", help="run every planted input and expect each to fail")
    args = parser.parse_args()

    cocotb_runner.MAX_PARALLEL_BUILD_JOBS = 2
    bench = (root / SOURCES[-1]).read_text()
    variants = ["A", "B"] if args.variant == "both" else [args.variant]
    bad = []
    for variant in variants:
        build = Path(args.build).resolve() / "capsule" / "pool" / f"sim_{variant}"
        parameters = {}
        if re.search(r"parameter\s+int\s+CONNECTIONS_PER_PORT\b", bench):
            parameters["CONNECTIONS_PER_PORT"] = FIGURES[variant]["connections"]
        simulator = cocotb_runner.get_runner("verilator")
        simulator.build(
            sources=[root / source for source in SOURCES],
            hdl_toplevel="capsule_tb",
            build_dir=build,
            parameters=parameters,
            build_args=["-Wno-fatal", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "--x-assign", "unique",
                        "--x-initial", "unique"],
            always=False,
        )
        misses = {test: known_miss(test, variant) for test in TESTS if known_miss(test, variant)}
        for test, reason in misses.items():
            if not args.test or test == args.test:
                print(f"variant {variant}: {test} is a known miss ({reason})")
        runs = [(None, args.test)] if not args.plants else [(p, t) for p, t in PLANTS.items()
                                                           if not args.test or t == args.test]
        for plant, test in runs:
            label = f"variant {variant}" + (f" plant {plant}" if plant else "")
            if plant and test in misses:
                print(f"{label}: {test} not checked, the test is a known miss")
                bad.append(label)
                continue
            results = simulator.test(
                hdl_toplevel="capsule_tb", test_module="test_pool", test_dir=here, build_dir=build,
                testcase=test, extra_env={"POOL_VARIANT": variant, "POOL_PLANT": plant or ""},
                results_xml=str(build.parent / f"results_{variant}_{plant or 'all'}.xml"))
            total, failed = cocotb_runner.get_results(results)
            if plant:
                caught = total == 1 and failed == 1
                print(f"{label}: {test} {'caught' if caught else 'MISSED'}")
                if not caught:
                    bad.append(label)
            else:
                expected = 1 if test else len(TESTS)
                print(f"{label}: {total - failed} passed, {failed} failed of {total}"
                      f" ({len(misses)} known misses run as expected failures)")
                if failed or total != expected:
                    bad.append(label)
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
