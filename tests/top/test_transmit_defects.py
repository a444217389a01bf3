"""Transmit path against its statistics and shares: descriptors, TXB, resends and counters."""
import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from bench import value_int
from environment import Top
from host import SEQ
from nvmetcp_model.image import TRANSIENT_TRANSPORT_STATUS
from test_teardown import spread_port

DESCRIPTORS_PER_PORT = 64
FES_HEADER_DIGEST = 0x03
DATA_PDU_OVERHEAD = 32
RETRANSMITTED = 4
HEADER_DIGEST_ERRORS = 5
DATA_DIGEST_ERRORS = 6


def statistic(port, index):
    return 0x1000 + 4 * (8 * port + index)


class SegmentLog:
    """Payload segments of one connection as they reach the host, with the resends marked."""

    def __init__(self, conn):
        self.conn = conn
        self.segments = []
        self.highest = 0
        conn.on_segment = self._segment

    def _segment(self, conn, segment):
        if not segment.payload:
            return
        offset = (segment.seq - conn.image_iss - 1) % SEQ
        resend = offset < self.highest
        self.highest = max(self.highest, offset + len(segment.payload))
        self.segments.append((get_sim_time("ns") / 1000.0, offset, len(segment.payload), resend, conn.data_bytes))

    def resends(self):
        return [entry for entry in self.segments if entry[3]]


# descriptors

async def abort_with_response_queued(top, index, size):
    # the window takes the read's one C2HData PDU and no more, so its CapsuleResp stays queued
    conn = await top.open(0, index, window_scale=0)
    conn.window = size + DATA_PDU_OVERHEAD
    conn.ack()
    await top.bench.wait(5)
    conn.hold_acks = True
    completions = top.array.completions
    command = conn.read(size)

    try:
        await top.bench.wait_for(lambda: command.received == size and top.array.completions > completions, 400,
                                 f"data and array completion of the {size}-byte read of host {index}")
    except AssertionError as error:
        raise AssertionError(f"{error}: {command.received} bytes received, {top.conn_summary(conn)}") from None
    await top.bench.wait_for(lambda: conn.acked == conn.sent, 100, f"capsule of host {index} acknowledged")
    await top.bench.wait(20)
    assert not command.done.is_set(), (
        f"host {index}: CapsuleResp sent through a window that only fits the data PDU "
        f"({size + DATA_PDU_OVERHEAD} bytes), so no response was left queued at the reset")

    conn.send_reset()
    model = top.model_connection(conn)
    await top.bench.wait_for(lambda: model.abort == "done", 400, f"Abort done of host {index}")


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_descriptor_of_dropped_response(dut):
    """U4: a CapsuleResp dropped with its aborted connection returns its completion descriptor."""
    top = Top(dut, slots=4 * DESCRIPTORS_PER_PORT)
    await top.bring_up()
    for attempt, size in enumerate((8, 256, 512, 1024)):
        await abort_with_response_queued(top, 20 + attempt, size)

    # nine connections with eight reads each, more than the port's share
    top.array.latency_us = 80.0
    conns = [await top.open(0, index) for index in range(9)]
    commands = [conn.read(128) for conn in conns for _ in range(8)]
    highest = 0
    waited = 0.0
    while not all(command.done.is_set() for command in commands) and waited < 1000:
        highest = max(highest, len(top.array.commands))
        await Timer(500, "ns")
        waited += 0.5
    top.bench.raise_errors()
    assert highest == DESCRIPTORS_PER_PORT, (
        f"expected {DESCRIPTORS_PER_PORT} commands outstanding on port 0 with 72 reads queued, "
        f"saw at most {highest} after four aborts with a CapsuleResp queued")
    assert all(command.done.is_set() for command in commands), "reads of the nine connections not complete"
    await top.finish()


# TXB share

@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_silent_host_leaves_txb_to_others(dut):
    """U6: a host that stops acknowledging must not hold every TXB block of its port."""
    top = Top(dut)
    await top.bring_up()
    await top.registers.write("TCP_RTO_MIN", 4)
    silent = await top.open(0, 0)
    other = await top.open(0, 1)

    silent.hold_acks = True
    large = silent.read(32768)
    await top.bench.wait_for(lambda: silent.data_bytes > 0, 400, "first data of the silent host's read")

    # the congestion window is spent once no segment has come for 20 us
    stalled_at = -1
    waited = 0
    while len(silent.received) != stalled_at and waited < 400:
        stalled_at = len(silent.received)
        await top.bench.wait(20)
        waited += 20
    assert len(silent.received) == stalled_at and not large.done.is_set(), (
        f"silent host's read still flowing without ACKs ({len(silent.received)} bytes received, read "
        f"{'complete' if large.done.is_set() else 'open'}), so its congestion window never closed")

    started = get_sim_time("us")
    small = other.read(8192)
    limit_us = 200
    try:
        await top.bench.wait_for(lambda: small.done.is_set(), limit_us, "8 KiB read of the second host")
    except AssertionError:
        raise AssertionError(
            f"expected the second host's 8 KiB read served at the port's rate (within {limit_us} us), "
            f"saw {small.received} bytes after {get_sim_time('us') - started:.0f} us while the silent host "
            f"holds {stalled_at} stream bytes unacknowledged ({silent.data_bytes} of its 32 KiB read) with its "
            f"window open") from None
    top.log.info(f"second host's read done after {get_sim_time('us') - started:.1f} us")

    silent.hold_acks = False
    silent.ack()
    await top.bench.wait_for(lambda: large.done.is_set(), 4000, "silent host's read after its ACKs resume")
    await top.finish()


# resend counting

@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_resend_counted_when_sent(dut):
    """U15: Retransmitted segments counts a resend when it leaves, not when its ring read starts."""
    top = Top(dut)
    await top.bring_up()
    sdram = top.bench.dut.sdram
    conn = await top.open(0, 0)
    log = SegmentLog(conn)
    command = conn.read(16384)
    await top.bench.wait_for(lambda: conn.data_bytes > 0, 400, "first read data")
    conn.hold_acks = True

    # the first ring read after the ACKs stop is the resend's own
    reads = value_int(sdram.reads)
    started = get_sim_time("us")
    while value_int(sdram.reads) == reads:
        if get_sim_time("us") - started > 2000:
            raise AssertionError("no ring read within 2 ms of the last ACK, so no resend was started")
        await Timer(20, "ns")
    seen_at = get_sim_time("us")
    await top.registers.reset_domain("sdram")
    top.board.sdram_reset()
    words = value_int(sdram.reads) - reads
    top.log.info(f"ring read started at {seen_at:.3f} us, SDRAM reset written at {get_sim_time('us'):.3f} us "
                 f"after {words} words")
    await top.bench.wait(30)

    counted = await top.registers.read(statistic(0, RETRANSMITTED))
    resends = len(log.resends())
    segment_words = max(entry[2] for entry in log.segments) // 8
    assert words < segment_words, (
        f"SDRAM reset came after {words} words of the ring read, a whole segment is {segment_words}, "
        f"so the reset did not meet the resend's ring read")
    assert counted == resends, (
        f"expected Retransmitted segments of port 0 to read {resends}, the resends that left, "
        f"saw {counted} after an SDRAM reset during the first resend's ring read")
    model = top.model_connection(conn)
    await top.bench.wait_for(lambda: model.abort == "done", 400, "Abort done of the connection that lost its ring")
    assert not command.done.is_set(), "read completed although its connection lost its ring"
    await top.sdram_ready()
    again = await top.open(0, 1)
    await top.reads(again, [4096])
    await top.finish()


# timeout resends

async def timeout_attempt(top, port, index, size, delay_ns):
    conn = await top.open(port, index)
    log = SegmentLog(conn)
    command = conn.read(size)
    await top.bench.wait_for(lambda: conn.data_bytes > 0, 400, f"first data on port {port}")
    await Timer(delay_ns + 1, "ns")
    conn.hold_acks = True
    held_at = get_sim_time("us")
    await top.bench.wait(450)

    resends = log.resends()
    top.log.info(f"port {port} {size} bytes: resends " + ", ".join(f"{entry[1]}@{entry[0]:.2f}" for entry in resends))
    first = resends[0] if resends else None
    pending = first is not None and first[4] < size
    after = [entry for entry in log.segments if first is not None and entry[0] >= first[0]]
    conn.hold_acks = False
    conn.ack()
    await top.bench.wait_for(lambda: command.done.is_set(), 4000, f"read on port {port} after its ACKs resume")

    # each attempt ends its connection, so that the next starts with a fresh congestion window
    await top.bench.wait_for(lambda: conn.acked == conn.sent, 100, f"host bytes acknowledged on port {port}")
    conn.send_reset()
    model = top.model_connection(conn)
    await top.bench.wait_for(lambda: model.abort == "done", 400, f"Abort done on port {port}")
    return {"port": port, "size": size, "delay": delay_ns, "held_at": held_at, "resends": len(resends),
            "pending": pending, "after": after}


@cocotb.test(timeout_time=600, timeout_unit="ms")
async def test_one_segment_after_timeout(dut):
    """U16: after a retransmission timeout the segment at SND.UNA leaves once, and alone, until the next timeout."""
    top = Top(dut)
    await top.bring_up()
    tick_us = 25
    await top.registers.write("TCP_TICK_CYCLES", 90 * tick_us)
    await top.registers.write("TCP_RTO_MIN", 2)
    # a low RTO_MAX keeps the timeouts of an attempt close together
    await top.registers.write("TCP_RTO_MAX", 4)

    sizes = (6144, 8192, 10240, 12288, 14336, 16384, 18432, 20480)
    results = []
    for round_index in range(6):
        tasks = []
        for port in range(4):
            attempt = 4 * round_index + port
            tasks.append(cocotb.start_soon(timeout_attempt(top, port, round_index, sizes[attempt % len(sizes)],
                                                           350 * attempt)))
        for task in tasks:
            results.append(await task)

    quiet = [result for result in results if not result["resends"]]
    assert not quiet, f"no timeout resend seen in {len(quiet)} attempts, first {quiet[0]}"
    assert any(result["pending"] for result in results), \
        "no attempt had new data waiting behind the congestion window at its timeout"

    # one segment a timeout, and the next timeout is at least one tick of RTO_MIN later
    doubles = []
    for result in results:
        after = result["after"]
        for earlier, later in zip(after, after[1:]):
            if later[0] - earlier[0] < tick_us * 0.6:
                doubles.append(f"port {result['port']} ({result['size']} bytes): offset {earlier[1]} at "
                               f"{earlier[0]:.2f} us, then offset {later[1]} at {later[0]:.2f} us")
    assert not doubles, (
        f"expected one segment per retransmission timeout (cwnd one SMSS), saw {len(doubles)} second segments "
        f"within {tick_us * 0.6:.0f} us of a resend: {'; '.join(doubles[:3])}")
    await top.finish()


@cocotb.test(timeout_time=600, timeout_unit="ms")
async def test_idle_after_timeouts_stays_open(dut):
    """U20: a connection whose every byte is acknowledged after timeout resends keeps its timer stopped and stays open."""
    top = Top(dut)
    await top.bring_up()
    tick_us = 25
    await top.registers.write("TCP_TICK_CYCLES", 90 * tick_us)
    await top.registers.write("TCP_RTO_MIN", 2)
    await top.registers.write("TCP_RTO_MAX", 4)

    sizes = (6144, 8192, 10240, 12288, 14336, 16384, 18432, 20480)
    connections = []
    for round_index in range(3):
        for port in range(4):
            attempt = 4 * round_index + port
            conn = await top.open(port, round_index)
            log = SegmentLog(conn)
            command = conn.read(sizes[attempt % len(sizes)])
            await top.bench.wait_for(lambda: conn.data_bytes > 0, 400, f"first data on port {port}")
            await Timer(350 * attempt + 1, "ns")
            conn.hold_acks = True
            await top.bench.wait(450)
            conn.hold_acks = False
            conn.ack()
            await top.bench.wait_for(lambda: command.done.is_set(), 4000, f"read on port {port} after its ACKs resume")
            await top.bench.wait_for(lambda: conn.acked == conn.sent, 100, f"host bytes acknowledged on port {port}")
            connections.append((conn, log, len(log.resends())))
    assert any(resends for _, _, resends in connections), "no connection saw a timeout resend"

    # every byte is acknowledged, so no timer may run: wait well beyond TCP_RETRIES expiries of RTO_MAX
    settled = get_sim_time("us")
    await top.bench.wait(16 * 4 * tick_us)
    ended = [f"port {conn.port} host {conn.index}" for conn, _, _ in connections if conn.reset]
    resent = [f"port {conn.port} host {conn.index} offset {entry[1]} at {entry[0]:.2f} us"
              for conn, log, _ in connections for entry in log.segments if entry[0] > settled]
    assert not ended and not resent, (
        f"expected idle, fully acknowledged connections to stay open and silent for {16 * 4 * tick_us} us, "
        f"saw resets of {ended[:4]} and segments {resent[:4]}")
    for conn, _, _ in connections:
        await top.reads(conn, [4096])
    await top.finish()


# digest counters

@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_digest_error_counters(dut):
    """U12: the header and data digest error counters count the PDUs rejected for their digests."""
    top = Top(dut)
    await top.bring_up()
    data_conn = await top.open(1, 0)
    header_conn = await top.open(2, 0)

    command = data_conn.bad_data_digest(512)
    await top.bench.wait_for(lambda: command.done.is_set(), 400, "CapsuleResp to the capsule with a bad data digest")
    assert command.status == TRANSIENT_TRANSPORT_STATUS, (
        f"bad data digest answered with status {command.status:#06x}, expected {TRANSIENT_TRANSPORT_STATUS:#06x}")

    header_conn.bad_header_digest()
    await top.bench.wait_for(lambda: header_conn.term is not None, 400, "C2HTermReq for the bad header digest")
    fes = int.from_bytes(header_conn.term[8:10], "little")
    assert fes == FES_HEADER_DIGEST, f"C2HTermReq with FES {fes:#04x}, expected {FES_HEADER_DIGEST:#04x}"
    await top.bench.wait_for(lambda: header_conn.reset, 400, "RST after the C2HTermReq")
    await top.bench.wait(5)

    expected = {(port, index): 0 for port in range(4) for index in (HEADER_DIGEST_ERRORS, DATA_DIGEST_ERRORS)}
    expected[(1, DATA_DIGEST_ERRORS)] = 1
    expected[(2, HEADER_DIGEST_ERRORS)] = 1
    names = {HEADER_DIGEST_ERRORS: "header digest errors", DATA_DIGEST_ERRORS: "data digest errors"}
    wrong = []
    for (port, index), value in expected.items():
        seen = await top.registers.read(statistic(port, index))
        if seen != value:
            wrong.append(f"port {port} {names[index]} at {statistic(port, index):#06x}: expected {value}, saw {seen}")
    assert not wrong, "; ".join(wrong)
    await top.reads(data_conn, [4096])
    await top.finish()


# open connections

@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_open_connections_register(dut):
    """U13: OPEN_CONNECTIONS shows the connections open on each port."""
    top = Top(dut)
    await top.bring_up()
    size = top.board.config.connections_per_port
    nvme_conns = [await top.open(0, index) for index in range(3)]
    table = [await top.handshake(1, index, source_port=spread_port(index)) for index in range(size)]
    refused = [conn.index for conn in table if not conn.established.is_set()]
    assert not refused, f"SYN refused for hosts {refused} on port 1 with {size} TCBs free"
    await top.bench.wait(5)

    expected = 3 | (size << 8)
    seen = await top.registers.read("OPEN")
    assert seen == expected, (
        f"expected OPEN_CONNECTIONS {expected:#010x} (3 on port 0, {size} on port 1), saw {seen:#010x}")

    # one reset by its host
    closing = nvme_conns[0]
    closing.send_reset()
    model = top.model_connection(closing)
    await top.bench.wait_for(lambda: model.abort == "done", 400, "Abort done of the reset connection")
    await top.bench.wait(5)
    expected = 2 | (size << 8)
    seen = await top.registers.read("OPEN")
    assert seen == expected, (
        f"expected OPEN_CONNECTIONS {expected:#010x} after one of port 0's connections was reset, saw {seen:#010x}")
    await top.reads(nvme_conns[1], [4096])
    await top.finish()

