"""Port models around tx_scheduler: TXB writer, conn_state, SDRAM and MAC stand-ins."""
import sys
from collections import deque
from pathlib import Path

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, RisingEdge

from structs import CONTROL, STATE, pack, unpack

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from nvmetcp_model import ethernet as eth  # noqa: E402

PORT = 1
PORT_MAC = 0x02_00_00_00_01_01
PORT_IP = 0x0A_00_01_01
LISTEN_PORT = 4420
BLOCK = 256
RING_MASK = (1 << 20) - 1
SEQ_MOD = 1 << 32
CAPSULE_RESP = 0x05
C2H_DATA = 0x07


def frame_blocks(length):
    return (length + 32 + 255) // 256


class Tcb:
    def __init__(self, conn, iss=0x1000_0000, rcv_nxt=0x2000_0000, mss=1460, window=144,
                 snd_wnd=65535, cwnd=65535, state="ESTABLISHED", wscale_ok=False):
        self.conn = conn
        self.state = state
        self.snd_una = iss
        self.snd_nxt = iss
        self.snd_max = iss
        self.cwnd = cwnd
        self.snd_wnd = snd_wnd
        self.mss = mss
        self.rcv_nxt = rcv_nxt
        self.window = window
        self.wscale_ok = wscale_ok
        self.mac = 0x02_00_00_00_10_00 + conn
        self.ip = 0x0A_00_02_00 + conn
        self.port = 40000 + conn

    def usable(self):
        if self.state not in ("ESTABLISHED", "CLOSE_WAIT"):
            return 0
        flight = (self.snd_nxt - self.snd_una) % SEQ_MOD
        return max(0, min(self.cwnd, self.snd_wnd) - flight)

    def context(self):
        return pack("tx_context_t", conn=self.conn, state=STATE[self.state], snd_una=self.snd_una,
                    snd_nxt=self.snd_nxt, snd_max=self.snd_max, usable=self.usable(), mss=self.mss,
                    rcv_nxt=self.rcv_nxt, window=self.window, wscale_ok=int(self.wscale_ok),
                    remote_mac=self.mac, remote_ip=self.ip, remote_port=self.port)


class Pdu:
    def __init__(self, conn, data, credited, frame_length=0):
        self.conn = conn
        self.data = bytes(data)
        self.credited = credited
        self.frame_length = frame_length
        self.blocks = []

    @property
    def block_count(self):
        used = (len(self.data) + BLOCK - 1) // BLOCK
        return max(used, frame_blocks(self.frame_length)) if self.credited else used


def c2h_data(conn, length, header_digest=True, data_digest=True, fill=0):
    """A C2HData PDU of the given data length with recognisable content."""
    flags = int(header_digest) | int(data_digest) << 1
    header = bytes((C2H_DATA, flags, 24, 24 + 4 * header_digest)) + bytes(20)
    body = bytes((fill + conn * 7 + i) & 0xFF for i in range(length))
    data = header + bytes(4 * header_digest) + body + bytes(4 * data_digest)
    return Pdu(conn, data, True, length)


def capsule_resp(conn, header_digest=True, fill=0x55):
    header = bytes((CAPSULE_RESP, int(header_digest), 24, 0)) + bytes(4)
    body = bytes((fill + i) & 0xFF for i in range(16))
    return Pdu(conn, header + body + bytes(4 * header_digest), False)


def tcp_frame(tcb, seq, flags, payload=b"", ack=None, window=None, mss=None, window_scale=None,
              local_port=LISTEN_PORT, remote_port=None, mac=None, ip=None):
    segment = eth.TcpSegment(local_port, tcb.port if remote_port is None else remote_port,
                             seq % SEQ_MOD, tcb.rcv_nxt if ack is None else ack, flags,
                             tcb.window if window is None else window, bytes(payload),
                             mss=mss, window_scale=window_scale)
    frame = eth.build_tcp_frame(tcb.mac if mac is None else mac, PORT_MAC, PORT_IP,
                                tcb.ip if ip is None else ip, segment, fcs=False)
    total = int.from_bytes(frame[16:18], "big")
    return frame[:14 + total]


def first_difference(left, right):
    for i, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return i
    return min(len(left), len(right))


def check_frame(got, want, what):
    if got != want:
        at = first_difference(got, want)
        raise AssertionError(f"{what}: {len(got)} bytes against {len(want)}, first difference at "
                             f"byte {at}\n got  {got[max(0, at - 8):at + 16].hex(' ')}\n"
                             f" want {want[max(0, at - 8):at + 16].hex(' ')}")


class Harness:
    def __init__(self, dut, connections):
        self.dut = dut
        self.connections = connections
        self.cycle = 0
        self.reset_edges = 0
        self.tcbs = {}
        self.free_blocks = deque(range(32))
        self.live_blocks = {}
        self.waiting_pdus = deque()
        self.writer = deque()
        self.handover = None
        self.handed = []
        self.frames = []
        self.frame_cycles = []
        self.frame = None
        self.tx_events = []
        self.queries = []
        self.context_due = deque()
        self.inputs = {name: deque() for name in ("control", "arp", "reset", "wake")}
        self.rings = {}
        self.retained = []
        self.retain_segment = None
        self.fetches = []
        self.return_words = deque()
        self.fetch_latency = 24
        self.fetch_error = False
        self.freed = []
        self.credits = []
        self.descriptors = 0
        self.resent = 0
        self.ring_errors = []
        self.ring_error_cycles = []
        self.mac_ready = lambda cycle: cycle % 3 == 0
        self.retain_ready = lambda cycle: True
        self.ring_open = lambda cycle: True
        self.tx_ready = lambda cycle: True
        self.context_latency = 5
        self.retain_ignores_ready = False
        self.problems = []

    async def start(self):
        dut = self.dut
        cocotb.start_soon(Clock(dut.clk, 10, unit="ns").start())
        dut.port_mac.value = PORT_MAC
        dut.port_ip.value = PORT_IP
        dut.listen_port.value = LISTEN_PORT
        for name in ("txb_write_enable", "chain_write_enable", "pdu_valid", "context_valid",
                     "control_valid", "wake_valid", "arp_valid", "reset_valid", "return_valid",
                     "txb_write_address", "txb_write_data", "chain_write_block", "chain_write_next",
                     "pdu", "context_in", "control", "wake_conn", "arp", "reset_request",
                     "return_word", "return_error"):
            getattr(dut, name).value = 0
        for name in ("credit_release_ready", "tx_ready", "query_ready", "retain_ready", "ring_open",
                     "fetch_ready", "mac_ready"):
            getattr(dut, name).value = 1
        dut.rst.value = 1
        for _ in range(5):
            await RisingEdge(dut.clk)
        dut.rst.value = 0
        cocotb.start_soon(self._run())
        for _ in range(2000):
            await RisingEdge(dut.clk)
            if int(dut.busy.value) == 0:
                return
        raise AssertionError("tx_scheduler never left its init sweep")

    # test side

    def tcb(self, conn, **fields):
        self.tcbs[conn] = Tcb(conn, **fields)
        return self.tcbs[conn]

    def queue(self, pdu):
        self.waiting_pdus.append(pdu)
        return pdu

    def send(self, name, **fields):
        self.inputs[name].append(fields)

    async def clocks(self, count):
        for _ in range(count):
            await RisingEdge(self.dut.clk)

    async def until(self, condition, limit=20000, what="condition"):
        for _ in range(limit):
            if condition():
                return
            await RisingEdge(self.dut.clk)
        raise AssertionError(f"timed out waiting for {what} after {limit} cycles")

    async def frames_out(self, count, limit=40000):
        await self.until(lambda: len(self.frames) >= count, limit, f"{count} frames")
        items = self.frames[:count]
        self.frames = self.frames[count:]
        return items

    async def idle(self, cycles=300):
        """Wait until nothing moves for the given number of cycles."""
        quiet = 0
        last = None
        for _ in range(200000):
            state = (len(self.frames), len(self.tx_events), len(self.freed), len(self.retained),
                     len(self.waiting_pdus), len(self.writer), self.handover is None,
                     sum(len(q) for q in self.inputs.values()), len(self.return_words))
            quiet = quiet + 1 if state == last else 0
            last = state
            if quiet >= cycles:
                return
            await RisingEdge(self.dut.clk)
        raise AssertionError("the unit never went quiet")

    def events(self, kind=None, conn=None):
        return [e for e in self.tx_events if (kind is None or e["kind"] == kind)
                and (conn is None or e["conn"] == conn)]

    # clocked engine: inputs change after the rising edge, handshakes are
    # sampled at the falling edge ahead of the edge that takes them

    async def _run(self):
        dut = self.dut
        while True:
            await FallingEdge(dut.clk)
            self._sample()
            await RisingEdge(dut.clk)
            self.reset_edges = self.reset_edges + 1 if self._value("rst") else 0
            self.cycle += 1
            self._drive()

    async def reset(self, cycles=8):
        """Reset the unit in mid-traffic. The stand-ins start afresh, as the
        rest of the core would after its own reset."""
        await RisingEdge(self.dut.clk)
        self.dut.rst.value = 1
        for _ in range(cycles):
            await RisingEdge(self.dut.clk)
        self.free_blocks = deque(range(32))
        self.live_blocks = {}
        self.waiting_pdus.clear()
        self.writer.clear()
        self.handover = None
        self.frame = None
        self.retain_segment = None
        self.context_due.clear()
        self.return_words.clear()
        for queue in self.inputs.values():
            queue.clear()
        self.dut.rst.value = 0

    def _value(self, name):
        return int(getattr(self.dut, name).value)

    def _sample(self):
        v = self._value

        # no port accepts while in reset or during the record sweep, and no
        # output is valid once a reset edge has passed
        if v("rst") or v("busy"):
            for name in ("pdu_ready", "control_ready", "arp_ready", "reset_ready", "wake_ready",
                         "return_ready"):
                if v(name):
                    self.problems.append(f"cycle {self.cycle}: {name} high in reset or sweep")
        if v("rst"):
            if self.reset_edges > 0:
                for name in ("mac_valid", "tx_valid", "retain_valid", "fetch_valid", "query_valid",
                             "credit_release_valid", "txb_free_valid", "descriptor_release",
                             "ring_error_valid", "resent"):
                    if v(name):
                        self.problems.append(f"cycle {self.cycle}: {name} high in reset")
            return

        if self.handover is not None and v("pdu_valid") and v("pdu_ready"):
            self.handed.append(self.handover)
            self.handover = None

        if v("txb_free_valid"):
            block = v("txb_free_block")
            if block not in self.live_blocks:
                self.problems.append(f"cycle {self.cycle}: block {block} freed twice or never used")
            else:
                pdu = self.live_blocks.pop(block)
                self.freed.append((block, pdu))
                self.free_blocks.append(block)

        if v("credit_release_valid") and v("credit_release_ready"):
            self.credits.append(unpack("txb_release_t", v("credit_release")))
        if v("descriptor_release"):
            self.descriptors += 1
        if v("resent"):
            self.resent += 1
        if v("ring_error_valid"):
            self.ring_errors.append(v("ring_error_conn"))
            self.ring_error_cycles.append(self.cycle)

        if v("tx_valid") and v("tx_ready"):
            event = unpack("tx_event_t", v("tx_event"))
            event["kind"] = "BLOCKED" if event["kind"] else "SENT"
            event["cycle"] = self.cycle
            self.tx_events.append(event)
            tcb = self.tcbs.get(event["conn"])
            if tcb is not None and event["kind"] == "SENT" and (event["length"] or event["fin"]):
                end = (event["seq"] + event["length"] + event["fin"]) % SEQ_MOD
                if ((event["seq"] - tcb.snd_nxt) % SEQ_MOD >= SEQ_MOD // 2 or event["seq"] == tcb.snd_nxt) \
                        and 0 < (end - tcb.snd_nxt) % SEQ_MOD < SEQ_MOD // 2:
                    tcb.snd_nxt = end
                if 0 < (end - tcb.snd_max) % SEQ_MOD < SEQ_MOD // 2:
                    tcb.snd_max = end

        if v("query_valid") and v("query_ready"):
            conn = v("query_conn")
            self.queries.append(conn)
            tcb = self.tcbs.get(conn) or Tcb(conn, state="FREE")
            self.context_due.append((self.cycle + self.context_latency, tcb.context()))

        for name in ("control", "arp", "reset", "wake"):
            if self.inputs[name] and v(f"{name}_valid") and v(f"{name}_ready"):
                self.inputs[name].popleft()

        if v("retain_valid") and (v("retain_ready") or self.retain_ignores_ready):
            word = unpack("word_t", v("retain_word"))
            conn = v("retain_conn")
            if word["sof"]:
                self.retain_segment = [conn, v("retain_address"), bytearray()]
            if self.retain_segment is None:
                self.problems.append(f"cycle {self.cycle}: retention word without sof")
            else:
                for i in range(8):
                    if word["keep"] >> i & 1:
                        self.retain_segment[2].append(word["data"] >> (8 * i) & 0xFF)
                if word["eof"]:
                    conn, address, data = self.retain_segment
                    ring = self.rings.setdefault(conn, {})
                    for i, byte in enumerate(data):
                        ring[(address + i) & RING_MASK] = byte
                    self.retained.append((conn, address, bytes(data)))
                    self.retain_segment = None

        if v("fetch_valid") and v("fetch_ready"):
            request = dict(conn=v("fetch_conn"), address=v("fetch_address"), length=v("fetch_length"),
                           id=v("fetch_id"))
            self.fetches.append(request)
            ring = self.rings.get(request["conn"], {})
            due = self.cycle + self.fetch_latency
            if self.fetch_error:
                self.return_words.append((due, pack("word_t", sof=1, eof=1), 1))
            else:
                data = bytes(ring.get((request["address"] + i) & RING_MASK, 0xEE)
                             for i in range(request["length"]))
                for offset in range(0, len(data), 8):
                    chunk = data[offset:offset + 8]
                    self.return_words.append((due, pack(
                        "word_t", data=int.from_bytes(chunk, "little"), keep=(1 << len(chunk)) - 1,
                        sof=int(offset == 0), eof=int(offset + 8 >= len(data))), 0))
                    due += 1

        if self.return_words and v("return_valid") and v("return_ready"):
            self.return_words.popleft()

        if v("mac_valid") and v("mac_ready"):
            data = v("mac_data")
            keep = v("mac_keep")
            if v("mac_sof"):
                if self.frame is not None:
                    self.problems.append(f"cycle {self.cycle}: sof inside a frame")
                self.frame = bytearray()
            if self.frame is None:
                self.problems.append(f"cycle {self.cycle}: MAC word outside a frame")
                self.frame = bytearray()
            for i in range(8):
                if keep >> i & 1:
                    self.frame.append(data >> (8 * i) & 0xFF)
            if v("mac_eof"):
                self.frame_cycles.append(self.cycle)
                self.frames.append(bytes(self.frame))
                self.frame = None

    def _drive(self):
        dut = self.dut
        dut.txb_write_enable.value = 0
        dut.chain_write_enable.value = 0

        # builder stand-in: allocate, write the words and links, then hand over
        if not self.writer and self.handover is None and self.waiting_pdus:
            pdu = self.waiting_pdus[0]
            if len(self.free_blocks) >= pdu.block_count:
                self.waiting_pdus.popleft()
                pdu.blocks = [self.free_blocks.popleft() for _ in range(pdu.block_count)]
                for block in pdu.blocks:
                    self.live_blocks[block] = pdu
                for offset in range(0, len(pdu.data), 8):
                    chunk = pdu.data[offset:offset + 8].ljust(8, b"\0")
                    block = pdu.blocks[offset // BLOCK]
                    self.writer.append(("word", block * 32 + (offset % BLOCK) // 8,
                                        int.from_bytes(chunk, "little")))
                for first, second in zip(pdu.blocks, pdu.blocks[1:]):
                    self.writer.append(("chain", first, second))
                self.writer.append(("handover", pdu))
        if self.writer:
            step = self.writer[0]
            if step[0] == "word":
                dut.txb_write_enable.value = 1
                dut.txb_write_address.value = step[1]
                dut.txb_write_data.value = step[2]
                self.writer.popleft()
            elif step[0] == "chain":
                dut.chain_write_enable.value = 1
                dut.chain_write_block.value = step[1]
                dut.chain_write_next.value = step[2]
                self.writer.popleft()
            else:
                pdu = step[1]
                self.writer.popleft()
                self.handover = pdu
                dut.pdu.value = pack("pdu_ready_t", conn=pdu.conn, first_block=pdu.blocks[0],
                                     blocks=len(pdu.blocks), length=len(pdu.data),
                                     credited=int(pdu.credited))
        dut.pdu_valid.value = int(self.handover is not None)

        # conn_state stand-in
        if self.context_due and self.context_due[0][0] <= self.cycle:
            dut.context_valid.value = 1
            dut.context_in.value = self.context_due.popleft()[1]
        else:
            dut.context_valid.value = 0
        dut.tx_ready.value = int(self.tx_ready(self.cycle))

        layouts = {"control": ("control", "control_request_t"), "arp": ("arp", "arp_request_t"),
                   "reset": ("reset_request", "reset_request_t"), "wake": ("wake_conn", None)}
        for name, (port, layout) in layouts.items():
            queue = self.inputs[name]
            getattr(dut, f"{name}_valid").value = int(bool(queue))
            if queue:
                fields = dict(queue[0])
                if name == "control":
                    fields["kind"] = CONTROL[fields["kind"]]
                getattr(dut, port).value = pack(layout, **fields) if layout else fields["conn"]

        # SDRAM stand-in
        dut.retain_ready.value = int(self.retain_ready(self.cycle))
        dut.ring_open.value = int(self.ring_open(self.cycle))
        if self.return_words and self.return_words[0][0] <= self.cycle:
            dut.return_valid.value = 1
            dut.return_word.value = self.return_words[0][1]
            dut.return_error.value = self.return_words[0][2]
        else:
            dut.return_valid.value = 0

        dut.mac_ready.value = int(self.mac_ready(self.cycle))

    def check_clean(self):
        assert not self.problems, "\n".join(self.problems[:10])
