"""Recovery after resets taken in mid-traffic, and the end of a port's connections on link down or disable."""
import cocotb
from cocotb.triggers import First, Timer, ValueChange

from bench import port_register, value_int
from environment import Top, caught, join, run_parallel
from host import LISTEN_PORT, image_ip, image_mac
from nvmetcp_model import ethernet as eth
from nvmetcp_model.ethernet import ACK, RST, SYN


async def reads_again(top, ports, index=3):
    conns = [await top.open(port, index) for port in ports]
    await join(run_parallel(top.reads(conn, [4096] * 2) for conn in conns))


async def arp_answered(top, port, timeout_us=100):
    hosts = top.hosts[port]
    before = len(hosts.arp_replies)
    await hosts.arp(7)
    waited = 0
    while len(hosts.arp_replies) == before and waited < timeout_us:
        await top.bench.wait(2)
        waited += 2
    return len(hosts.arp_replies) > before


def aborted(top, conns):
    return sum(1 for conn in conns if top.model_connection(conn).abort is not None)


def all_aborted(top, conns):
    return aborted(top, conns) == len(conns)


# probes sent past the scoreboard, with the port's frames taken away from its hosts

def arp_request(port, index):
    mac = 0x0A0000000000 | (port << 8) | index
    request = eth.Arp(eth.ARP_REQUEST, mac, eth.parse_ip(f"10.0.{port}.{100 + index}"), 0, image_ip(port))
    return eth.build_arp_frame(request, mac)


def syn_request(port, index, source_port):
    mac = 0x0A0000000000 | (port << 8) | index
    segment = eth.TcpSegment(source_port, LISTEN_PORT, 0x1234567 * (index + 1), 0, SYN, 65535, b"")
    segment.options = eth.encode_tcp_options(mss=1460, window_scale=7)
    return eth.build_tcp_frame(image_mac(port), mac, eth.parse_ip(f"10.0.{port}.{100 + index}"), image_ip(port),
                               segment)


def describe(frame):
    packet = eth.parse_packet(frame)
    if packet.arp is not None:
        return "ARP reply" if packet.arp.operation == eth.ARP_REPLY else "ARP frame"
    if packet.tcp is not None:
        flags = packet.tcp.flags
        names = [name for bit, name in ((SYN, "SYN"), (ACK, "ACK"), (RST, "RST")) if flags & bit]
        return "TCP " + "-".join(names or ["segment"])
    return f"frame of {len(frame)} bytes"


async def probe(top, port, index, source_port, wait_us=40):
    phy = top.bench.phys[port]
    hosts = top.hosts[port]
    seen = []

    def collect(_, frame, flags, gap):
        seen.append(describe(frame))

    phy.receivers.remove(hosts._frame)
    phy.receivers.append(collect)
    await phy.send(arp_request(port, index))
    await phy.send(syn_request(port, index, source_port))
    await phy.drained()
    await top.bench.wait(wait_us)
    phy.receivers.remove(collect)
    phy.receivers.append(hosts._frame)
    return seen


# reset during a discard job

@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_reset_during_discard_job(dut):
    """U1: a board reset taken while a port's scheduler discards the PDUs of a connection that its host has
    reset leaves every port answering ARP and SYN."""
    top = Top(dut)
    await top.bring_up()
    port = 1
    read_sink = dut.dut.core.ports[port].scheduler.read_sink

    # the host resets its connection while the array's data streams in faster than the port sends it,
    # so that PDUs wait in TXB
    conn = await top.open(port, 0)
    commands = [conn.read(32768) for _ in range(4)]
    await top.bench.wait_for(lambda: conn.data_bytes >= 8192 and conn.acked == conn.sent, 400,
                             "read data on port 1")
    assert not all(command.done.is_set() for command in commands), "every read finished before the host's RST"
    top.log.info(f"host RST after {conn.data_bytes} bytes of read data")

    conn.send_reset()
    start = cocotb.utils.get_sim_time("us")
    while not value_int(read_sink) and cocotb.utils.get_sim_time("us") - start < 200:
        await First(ValueChange(read_sink), Timer(1, "us"))
    assert value_int(read_sink), "no discard job seen in the scheduler of port 1 within 200 us of the host's RST"

    # the board reset in the first cycle of the discard
    top.bench.cut_frames_allowed = True
    dut.reset_n.value = 0
    await Timer(1, "us")
    dut.reset_n.value = 1
    top.rebase()
    await top.bench.wait(20)
    top.bench.cut_frames_allowed = False
    await top.configure()
    await top.timers()
    await top.link_up()
    await top.sdram_ready()

    silent = [other for other in range(4) if not await arp_answered(top, other)]
    assert not silent, (f"ports {silent} sent no ARP reply within 100 us after a board reset taken during the "
                        f"discard job of port {port}; every port must answer as after power-up")
    await reads_again(top, range(4))
    await top.finish()


# software core reset

@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_core_reset_resets_every_domain(dut):
    """U2: a core reset written to SOFT_RESET while retention writes run leaves the image as after power-up,
    with a lost ICResp resent from its ring and reads with a lost segment completed."""
    top = Top(dut)
    await top.bring_up()
    sdram = dut.sdram

    # retransmission reads before the reset, so that the return credits have moved
    conns = [await top.open(port, 0) for port in (0, 1)]
    for conn in conns:
        conn.drop_from_image = 1
    tasks = run_parallel(caught(top.reads(conn, [30720] * 4, depth=4, timeout_us=20000)) for conn in conns)
    await top.bench.wait_for(lambda: value_int(sdram.reads) > 0, 400, "retransmission read before the core reset")
    reads_before = value_int(sdram.reads)
    loads = value_int(sdram.mode_loads)

    # the reset as a retention write starts
    writes = value_int(sdram.writes)
    await top.bench.wait_for(lambda: value_int(sdram.writes) > writes, 100, "retention write", check_every=0.1)
    writes = value_int(sdram.writes)
    top.bench.cut_frames_allowed = True
    await top.registers.reset_domain("core")
    writes = value_int(sdram.writes) - writes
    assert writes, "no retention write in the SOFT_RESET transfer, so the reset did not meet running writes"
    top.log.info(f"core reset with {writes} SDRAM writes in its transfer, {reads_before} SDRAM reads before it")
    top.rebase()
    for task in tasks:
        task.cancel()
    await top.bench.wait(5)
    top.bench.cut_frames_allowed = False
    await top.configure()
    await top.timers()
    await top.link_up()
    await top.sdram_ready()

    # the ICResp is lost and must come again from the retention ring after the RTO of 400 us
    conn = top.hosts[0].connection(2)
    conn.drop_from_image = 1
    await conn.open()
    await top.bench.wait_for(lambda: conn.established.is_set(), 100, "SYN-ACK on port 0 after the core reset")
    reads = value_int(sdram.reads)
    conn.send_icreq()
    try:
        await top.bench.wait_for(lambda: conn.icresp.is_set(), 1500, "resent ICResp")
    except AssertionError:
        raise AssertionError(f"ICResp lost on the wire was not resent within 1500 us after the core reset, "
                             f"expected its resend from the retention ring after the RTO of 400 us; "
                             f"{value_int(sdram.reads) - reads} SDRAM reads since, "
                             f"{conn.segments_in} segments from the image") from None
    command = conn.connect()
    await top.bench.wait_for(lambda: command.done.is_set(), 400, "Connect completion on port 0")

    # a read with a lost segment, then reads that keep the retention writes going
    conn.drop_from_image = 1
    writes = value_int(sdram.writes)
    try:
        await top.reads(conn, [9000], timeout_us=3000)
        await top.reads(conn, [30720] * 4, timeout_us=3000)
    except AssertionError as error:
        raise AssertionError(f"reads after the core reset did not complete ({error}): {len(conn.received)} "
                             f"bytes received, {value_int(sdram.writes) - writes} SDRAM writes since the first "
                             f"read, expected every read to complete as after power-up") from None
    await top.finish()
    assert value_int(sdram.mode_loads) > loads, ("the SDRAM was not initialized again after the core reset, "
                                                 "expected the sdram domain to reset with the core")


# phy link down

@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_phy_link_down_ends_port_connections(dut):
    """U5: a PHY link-down status ends every connection of its port without a segment, with an Abort for each,
    on port 1 from the MDIO status alone and then on port 2 from a PHY that loses its link with RXC running.
    Both ports have their reads done, and ports 0 and 3 carry reads throughout."""
    top = Top(dut)
    await top.bring_up()
    conns = {port: [await top.open(port, index) for index in range(2)] for port in range(4)}
    await join(run_parallel(top.reads(conn, [4096] * 2) for conn in conns[1] + conns[2]))
    tasks = {port: run_parallel(caught(top.reads(conn, [16384] * 6, depth=2, timeout_us=20000))
                                for conn in conns[port]) for port in (0, 3)}
    await top.bench.wait(30)

    cases = ((1, "MDIO status alone", top.bench.phys[1].set_status_link),
             (2, "link lost with RXC running", top.bench.phys[2].set_link))
    for port, kind, set_link in cases:
        polls = value_int(top.bench.phys[port].management.reads)
        set_link(False)
        top.board.port_down(port)
        try:
            await top.bench.wait_for(lambda: all_aborted(top, conns[port]), 800, "Aborts", check_every=5)
        except AssertionError:
            pass
        set_link(True)
        try:
            await top.bench.wait_for(lambda: all_aborted(top, conns[port]), 200, "Aborts", check_every=5)
        except AssertionError:
            polls = value_int(top.bench.phys[port].management.reads) - polls
            raise AssertionError(
                f"port {port} ({kind}): connections not ended within 1000 us of a PHY link-down of 800 us, "
                f"expected an Abort for each of its {len(conns[port])} connections, seen "
                f"{aborted(top, conns[port])}; {polls} MDIO reads of its PHY in that time") from None

    for port in (0, 3):
        for task in tasks[port]:
            result = await task
            assert not isinstance(result, AssertionError), f"port {port} disturbed by the link-downs: {result}"
    await reads_again(top, (1, 2))
    await top.finish()


# disabled port

@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_disabled_port_answers_nothing(dut):
    """U17: a port whose PORT_CONTROL enable is clear takes no frame, both after reset before it is first
    enabled (port 2) and after its disable with a connection open (port 1), whose connection ends as for a
    PHY loss."""
    top = Top(dut)
    await top.bring_up(ports=(0, 1, 3))
    await top.registers.configure_port(2, image_mac(2), image_ip(2), enable=False)
    problems = []

    seen = await probe(top, 2, 10, 41000)
    if seen:
        problems.append(f"port 2, addressed but never enabled since reset, sent {seen} in answer to an ARP "
                        f"request and a SYN")

    conn = await top.open(1, 0)
    await top.reads(conn, [4096])
    conn.stopped = True
    await top.registers.write(port_register(1, "PORT_ENABLE"), 0)
    top.board.port_down(1)
    try:
        await top.bench.wait_for(lambda: all_aborted(top, [conn]), 200, "Abort", check_every=5)
    except AssertionError:
        problems.append("the open connection of port 1 had no Abort within 200 us of the disable")
    seen = await probe(top, 1, 11, 41001)
    if seen:
        problems.append(f"port 1, disabled with a connection open, then sent {seen} in answer to an ARP request "
                        f"and a SYN")
    assert not problems, ("expected a port with its enable clear to take no frame, and its connections to end as "
                          "for a PHY loss: " + "; ".join(problems))

    await top.registers.write(port_register(1, "PORT_ENABLE"), 1)
    await top.registers.write(port_register(2, "PORT_ENABLE"), 1)
    await reads_again(top, (1, 2))
    await top.finish()
