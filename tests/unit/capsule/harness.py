"""Drivers and monitors around capsule_tb."""
import os
import random

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import ReadOnly, RisingEdge

import pdu

RESPONSE_BITS = 187
CONTEXT_BITS = 78
PLANT = os.environ.get("CAPSULE_PLANT", "")


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def decode_response(value):
    return {
        "term_field": field(value, 0, 32),
        "term_status": field(value, 32, 16),
        "cqe": field(value, 48, 128),
        "data_digest": field(value, 176, 1),
        "header_digest": field(value, 177, 1),
        "kind": field(value, 178, 2),
        "conn": field(value, 180, 7),
    }


def decode_context(value):
    return {
        "data_digest": field(value, 0, 1),
        "header_digest": field(value, 1, 1),
        "last": field(value, 2, 1),
        "length": field(value, 3, 12),
        "offset": field(value, 15, 32),
        "cid": field(value, 47, 16),
        "tag": field(value, 63, 8),
        "conn": field(value, 71, 7),
    }


SHADOW = {}


def set_slice(signal, index, width, value):
    """Write one port's slice of a shared input, keeping the other ports' writes of this step."""
    name = signal._name
    current = SHADOW.get(name, 0)
    mask = ((1 << width) - 1) << (index * width)
    SHADOW[name] = (current & ~mask) | ((value << (index * width)) & mask)
    signal.value = SHADOW[name]


class Harness:
    def __init__(self, dut, seed=1):
        self.dut = dut
        self.random = random.Random(seed)
        self.cycle = 0
        self.commands = []
        self.responses = [[] for _ in range(4)]
        self.spaces = [[] for _ in range(4)]
        self.teardowns = [[] for _ in range(4)]
        self.reuses = [[] for _ in range(4)]
        self.drained = [[] for _ in range(4)]
        self.aborts = []
        self.contexts = [[] for _ in range(4)]
        self.data_ends = [[] for _ in range(4)]
        self.segments = [[] for _ in range(4)]
        self.frame_rejects = 0
        self.completion_rejects = 0
        self.stall = False
        self.command_hold = False
        self.response_hold = 0
        self.pool_errors = 0
        self.descriptor_return = True
        self.initial_window = None
        self.connections = 32
        self.budget = 32768
        self.cap = 8
        self.edge = {}
        self.sent = {}
        self.delivered = {}
        self.widest = {}
        self.life = {}
        self.life_override = {}

    async def start(self, settle=True):
        dut = self.dut
        SHADOW.clear()
        cocotb.start_soon(Clock(dut.clk, 10, unit="ns").start())
        for name in ("rx_data", "rx_keep", "rx_sof", "rx_eof", "rx_conn", "rx_life", "rx_valid",
                     "window_valid", "window_conn", "window_open", "closed_valid", "closed_conn",
                     "closed_life", "fin_valid", "fin_conn", "fin_life",
                     "descriptor_release", "link_epoch", "link_up", "link_retrain", "slots_valid",
                     "slots_count", "completion_valid", "completion_tag", "completion_cqe",
                     "abort_done_valid", "abort_done_conn", "close_valid", "close_conn",
                     "frame_valid", "frame_tag", "frame_epoch", "frame_offset", "frame_length",
                     "frame_last", "payload_valid", "payload_data", "payload_keep", "payload_eof"):
            getattr(dut, name).value = 0
        for name in ("space_ready", "teardown_ready", "reuse_ready", "drained_ready", "response_ready",
                     "context_ready", "data_ready"):
            getattr(dut, name).value = 0xF
        dut.command_ready.value = 1
        dut.abort_ready.value = 1
        dut.forward_budget.value = self.budget
        dut.command_cap.value = self.cap
        dut.rst.value = 1
        for _ in range(4):
            await RisingEdge(dut.clk)
        dut.rst.value = 0
        self.connections = int(dut.connections_per_port.value)
        if self.initial_window is None:
            self.initial_window = self.window_cap(False)
        cocotb.start_soon(self._monitor())
        for port in range(4):
            cocotb.start_soon(self._rx_driver(port))
        while True:
            await RisingEdge(dut.clk)
            if int(dut.ready.value):
                break
        if settle:
            await self.settle_reset()

    def window_cap(self, header_digest):
        """Receive window cap of the resources chapter: two header parts in variant A, one in B."""
        part = 76 if header_digest else 72
        return 2 * part if self.connections == 32 else part

    async def settle_reset(self, numbers=None, skip=None):
        """A reset leaves every connection number of the variant aborting: answer each Abort."""
        if numbers is None:
            numbers = 4 * self.connections
        for _ in range(20000):
            if len(self.aborts) >= numbers:
                break
            await RisingEdge(self.dut.clk)
        self.reset_aborts = list(self.aborts)
        answered = [conn for conn in self.reset_aborts if conn != skip]
        for conn in answered:
            await self.abort_done(conn)
        # the unit queues Abort done items, so the last numbers are released a little later
        for _ in range(20000):
            if sum(len(reuses) for reuses in self.reuses) >= len(answered):
                break
            await RisingEdge(self.dut.clk)
        released = sum(len(reuses) for reuses in self.reuses)
        assert released == len(answered), f"{released} reuse reports for {len(answered)} Abort dones of the reset"
        self.aborts.clear()
        for port in range(4):
            self.reuses[port].clear()

    async def handshake(self, ready):
        while True:
            await ReadOnly()
            taken = ready()
            await RisingEdge(self.dut.clk)
            if taken:
                return

    async def clocks(self, count):
        for _ in range(count):
            await RisingEdge(self.dut.clk)

    async def _monitor(self):
        dut = self.dut
        message = []
        released = 0
        while True:
            await RisingEdge(dut.clk)
            dut.descriptor_release.value = released if self.descriptor_return else 0
            if self.stall:
                dut.command_ready.value = int(self.random.random() < 0.5)
                dut.response_ready.value = self.random.randrange(16) & ~self.response_hold
            else:
                dut.command_ready.value = int(not self.command_hold)
                dut.response_ready.value = 0xF & ~self.response_hold
            await ReadOnly()
            self.cycle += 1
            if int(dut.command_valid.value) and int(dut.command_ready.value):
                if int(dut.command_sof.value):
                    message = []
                message.append(int(dut.command_data.value))
                if int(dut.command_eof.value):
                    self.commands.append((self.cycle, message))
                    message = []
            response_taken = int(dut.response_valid.value) & int(dut.response_ready.value)
            released = 0
            space_taken = int(dut.space_valid.value) & int(dut.space_ready.value)
            teardown_taken = int(dut.teardown_valid.value) & int(dut.teardown_ready.value)
            reuse_taken = int(dut.reuse_valid.value) & int(dut.reuse_ready.value)
            drained_taken = int(dut.drained_valid.value) & int(dut.drained_ready.value)
            context_taken = int(dut.context_valid.value) & int(dut.context_ready.value)
            data_taken = int(dut.data_valid.value) & int(dut.data_ready.value)
            for port in range(4):
                bit = 1 << port
                if response_taken & bit:
                    value = field(int(dut.response_flat.value), RESPONSE_BITS * port, RESPONSE_BITS)
                    self.responses[port].append((self.cycle, decode_response(value)))
                    if decode_response(value)["kind"] == pdu.RESPONSE_CAPSULE:
                        released |= bit
                if space_taken & bit:
                    value = field(int(dut.space_flat.value), 23 * port, 23)
                    local, count = field(value, 16, 7), field(value, 0, 16)
                    self.spaces[port].append((local, count))
                    key = (port << 7) | local
                    self.edge[key] = self.edge.get(key, self.initial_window) + count
                    offered = self.edge[key] - self.delivered.get(key, 0)
                    self.widest[key] = max(self.widest.get(key, 0), offered)
                if teardown_taken & bit:
                    value = field(int(dut.teardown_flat.value), 8 * port, 8)
                    self.teardowns[port].append((field(value, 1, 7), field(value, 0, 1)))
                if reuse_taken & bit:
                    local = field(int(dut.reuse_flat.value), 7 * port, 7)
                    self.reuses[port].append(local)
                    self.life[(port << 7) | local] = 1 - self.life_of((port << 7) | local)
                if drained_taken & bit:
                    self.drained[port].append((self.cycle, field(int(dut.drained_flat.value), 7 * port, 7)))
                if context_taken & bit:
                    value = field(int(dut.context_flat.value), CONTEXT_BITS * port, CONTEXT_BITS)
                    self.contexts[port].append((self.cycle, decode_context(value)))
                if data_taken & bit and int(dut.data_eof.value) & bit:
                    self.data_ends[port].append(self.cycle)
            if int(dut.abort_valid.value) and int(dut.abort_ready.value):
                self.aborts.append(int(dut.abort_conn.value))
            if int(dut.frame_reject.value):
                self.frame_rejects += 1
            if int(dut.completion_reject.value):
                self.completion_rejects += 1
            if int(dut.pool_error.value):
                self.pool_errors += 1

    def life_of(self, conn):
        """Life of a number as conn_state has it: flipped by every reuse report taken."""
        return self.life_override.get(conn, self.life.get(conn, 0))

    def send(self, port, conn, data):
        self.segments[port].append((conn, data))

    def send_split(self, streams, max_segment=200):
        """streams: list of (port, conn, bytes); split each at random points and interleave per port."""
        pieces = {}
        for port, conn, data in streams:
            position = 0
            chunks = []
            while position < len(data):
                size = self.random.choice([1, 2, 3, 5, 7, 8, 9, 13, 64, self.random.randint(1, max_segment)])
                chunks.append(data[position:position + size])
                position += size
            pieces.setdefault(port, []).append([conn, chunks])
        for port, queues in pieces.items():
            while queues:
                entry = self.random.choice(queues)
                self.segments[port].append((entry[0], entry[1].pop(0)))
                if not entry[1]:
                    queues.remove(entry)

    def forget(self, conn):
        """A connection has ended: its unsent bytes go, and a new one starts with a fresh window."""
        port = conn >> 7
        self.segments[port] = [item for item in self.segments[port] if item[0] != conn]
        self.sent[conn] = 0
        self.delivered[conn] = 0
        self.widest.pop(conn, None)
        self.edge[conn] = self.initial_window

    def _next_segment(self, port):
        """Earliest segment of a connection that has window, split to fit it."""
        blocked = set()
        queue = self.segments[port]
        for index, (conn, data) in enumerate(queue):
            if conn in blocked:
                continue
            room = self.edge.get(conn, self.initial_window) - self.sent.get(conn, 0)
            if room <= 0:
                blocked.add(conn)
                continue
            if len(data) > room:
                queue[index] = (conn, data[room:])
                data = data[:room]
            else:
                queue.pop(index)
            self.sent[conn] = self.sent.get(conn, 0) + len(data)
            return conn, data
        return None

    async def _rx_driver(self, port):
        dut = self.dut
        while True:
            segment = self._next_segment(port)
            if segment is None:
                await RisingEdge(dut.clk)
                continue
            conn, data = segment
            items = pdu.words(data)
            for index, (word, keep) in enumerate(items):
                set_slice(dut.rx_data, port, 64, word)
                set_slice(dut.rx_keep, port, 8, keep)
                set_slice(dut.rx_sof, port, 1, int(index == 0))
                set_slice(dut.rx_eof, port, 1, int(index == len(items) - 1))
                set_slice(dut.rx_conn, port, 9, conn)
                set_slice(dut.rx_life, port, 1, self.life_of(conn))
                set_slice(dut.rx_valid, port, 1, 1)
                await self.handshake(lambda: (int(dut.rx_ready.value) >> port) & 1)
                set_slice(dut.rx_valid, port, 1, 0)
            self.delivered[conn] = self.delivered.get(conn, 0) + len(data)

    async def drain(self, quiet=2000, limit=400000):
        """Wait until every segment is sent, or nothing has moved for a while."""
        last = None
        still = 0
        for _ in range(limit):
            await RisingEdge(self.dut.clk)
            progress = (sum(len(q) for q in self.segments), len(self.commands), sum(self.sent.values()))
            still = still + 1 if progress == last else 0
            last = progress
            if all(not queue for queue in self.segments) and not SHADOW.get("rx_valid", 0):
                break
            if still > quiet:
                break
        await self.clocks(400)

    async def link_up(self, epoch=1, slots=256):
        dut = self.dut
        dut.link_epoch.value = epoch
        dut.link_up.value = 1
        dut.slots_count.value = slots
        dut.slots_valid.value = 1
        await RisingEdge(dut.clk)
        dut.slots_valid.value = 0

    async def retrain(self):
        dut = self.dut
        dut.link_up.value = 0
        dut.link_retrain.value = 1
        await RisingEdge(dut.clk)
        dut.link_retrain.value = 0

    async def pulse(self, valid, ready, setters):
        dut = self.dut
        for name, value in setters:
            getattr(dut, name).value = value
        getattr(dut, valid).value = 1
        await self.handshake(lambda: int(getattr(dut, ready).value))
        getattr(dut, valid).value = 0

    async def port_pulse(self, valid, ready, port, setters):
        dut = self.dut
        for name, width, value in setters:
            set_slice(getattr(dut, name), port, width, value)
        set_slice(getattr(dut, valid), port, 1, 1)
        await self.handshake(lambda: (int(getattr(dut, ready).value) >> port) & 1)
        set_slice(getattr(dut, valid), port, 1, 0)

    async def window(self, conn, opened):
        port = conn >> 7
        await self.port_pulse("window_valid", "window_ready", port,
                              [("window_conn", 7, conn & 0x7F), ("window_open", 1, int(opened))])

    async def closed(self, conn, life=None):
        port = conn >> 7
        life = self.life_of(conn) if life is None else life
        await self.port_pulse("closed_valid", "closed_ready", port,
                              [("closed_conn", 7, conn & 0x7F), ("closed_life", 1, life)])

    async def fin(self, conn, life=None):
        port = conn >> 7
        life = self.life_of(conn) if life is None else life
        await self.port_pulse("fin_valid", "fin_ready", port, [("fin_conn", 7, conn & 0x7F), ("fin_life", 1, life)])

    def free_chunks(self):
        return int(self.dut.free_chunks.value)

    async def completion(self, tag, cqe):
        await self.pulse("completion_valid", "completion_ready",
                         [("completion_tag", tag), ("completion_cqe", cqe)])

    async def close(self, conn):
        await self.pulse("close_valid", "close_ready", [("close_conn", conn)])

    async def abort_done(self, conn):
        await self.pulse("abort_done_valid", "abort_done_ready", [("abort_done_conn", conn)])

    async def frame(self, tag, offset, payload, last, epoch=1):
        dut = self.dut
        dut.frame_tag.value = tag
        dut.frame_epoch.value = epoch
        dut.frame_offset.value = offset
        dut.frame_length.value = len(payload)
        dut.frame_last.value = int(last)
        dut.frame_valid.value = 1
        rejects = self.frame_rejects
        await self.handshake(lambda: int(dut.frame_ready.value))
        dut.frame_valid.value = 0
        await self.clocks(2)
        if self.frame_rejects != rejects:
            return False
        items = pdu.words(payload)
        for index, (word, keep) in enumerate(items):
            dut.payload_data.value = word
            dut.payload_keep.value = keep
            dut.payload_eof.value = int(index == len(items) - 1)
            dut.payload_valid.value = 1
            await self.handshake(lambda: int(dut.payload_ready.value))
        dut.payload_valid.value = 0
        return True


def parse_command(words):
    header = words[0]
    return {
        "type": field(header, 56, 8),
        "epoch": field(header, 48, 8),
        "tag": field(header, 40, 8),
        "conn": field(header, 28, 9),
        "length": field(header, 0, 11),
        "zero": field(header, 37, 3) | field(header, 11, 17),
        "words": words,
        "cid": field(words[1], 16, 16),
    }
