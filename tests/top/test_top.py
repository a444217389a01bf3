"""Top-level tests of plasencia_top: bring-up, reads, rates, link losses."""
import json
from pathlib import Path

import cocotb
from cocotb.triggers import Timer

from environment import Load, Meter, Top, caught, join, run_parallel
from nvmetcp_model import link

CASES = Path(__file__).resolve().parents[1] / "cases"
LINE_RATE_MB_S = 100.0


def sizes(top, small, large, count):
    return [small if index % 2 == 0 else (large if top.full else small * 4) for index in range(count)]


def goodput(commands, start_ns, end_ns):
    return sum(command.length for command in commands) / ((end_ns - start_ns) * 1e-9) / 1e6


@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_smoke(dut):
    top = Top(dut)
    await top.bring_up()
    for port in range(4):
        await top.hosts[port].arp()
    await top.bench.wait(20)
    for port in range(4):
        assert len(top.hosts[port].arp_replies) == 1, f"port {port}: no ARP reply"
    conns = [await top.open(port, 0) for port in range(4)]
    await top.reads(conns[0], [4096])
    await top.finish()
    assert top.array.commands_seen >= 5


async def interleaved_reads(dut, header_digest, data_digest):
    top = Top(dut)
    await top.bring_up()
    conns = []
    for port in range(4):
        for index in range(2):
            conns.append(await top.open(port, index, header_digest, data_digest))
    reads = sizes(top, 4096, 131072, 6 if top.full else 3)

    # the last reads of a connection can wait behind most of the port's 811,008 bytes at full size, so every
    # wait is allowed the time that the port needs for both connections' reads at 100 MB/s, below the
    # specification's split goodput of 114.5 MB/s for 128 KiB reads
    timeout_us = max(4000, 2 * sum(reads) / LINE_RATE_MB_S)
    tasks = run_parallel(top.reads(conn, reads, depth=3, timeout_us=timeout_us) for conn in conns)
    await join(tasks)
    statistics = await top.finish()
    assert statistics["pdus"] > 0


@cocotb.test(timeout_time=200, timeout_unit="ms")
async def test_reads_digests_on(dut):
    await interleaved_reads(dut, True, True)


@cocotb.test(timeout_time=200, timeout_unit="ms")
async def test_reads_digests_off(dut):
    await interleaved_reads(dut, False, False)


async def ready_latency(dut, reads_per_connection, connections):
    # 200 us of media latency with frames ready at scattered times, one port at line rate
    top = Top(dut, latency_us=200.0, spread_us=20.0)
    await top.bring_up()
    conns = [await top.open(0, index) for index in range(connections)]
    start = cocotb.utils.get_sim_time("ns")
    tasks = run_parallel(top.reads(conn, [4096] * reads_per_connection, depth=8, timeout_us=20000)
                         for conn in conns)
    commands = sum(await join(tasks), [])
    end = cocotb.utils.get_sim_time("ns")
    await top.finish()
    rate = goodput(commands, start + 200_000, end)
    top.log.info(f"port 0 goodput after the first latency: {rate:.1f} MB/s")
    assert rate >= LINE_RATE_MB_S, f"port 0 at {rate:.1f} MB/s with 200 us array latency"


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_ready_latency(dut):
    await ready_latency(dut, 8, 4)


@cocotb.test(timeout_time=2000, timeout_unit="ms")
async def test_ready_latency_full(dut):
    await ready_latency(dut, 32, 8)


async def port_isolation(dut, large, count, silent_port0=False):
    top = Top(dut)
    await top.bring_up()
    port0 = [await top.open(0, index) for index in range(4)]
    others = [await top.open(port, 0) for port in (1, 2, 3)]
    if silent_port0:
        for conn in port0:
            conn.window = 0
        heavy = [conn.read(large) for conn in port0 for _ in range(8)]
    else:
        heavy_tasks = run_parallel(top.reads(conn, [large] * count, depth=8, timeout_us=50000) for conn in port0)
    start = cocotb.utils.get_sim_time("ns")
    light = run_parallel(top.reads(conn, [4096] * (4 * count), depth=8, timeout_us=50000) for conn in others)
    results = await join(light)
    end = cocotb.utils.get_sim_time("ns")
    for port, commands in zip((1, 2, 3), results):
        rate = goodput(commands, start, end)
        top.log.info(f"port {port} goodput {rate:.1f} MB/s")
        assert rate >= LINE_RATE_MB_S * 0.9, f"port {port} at {rate:.1f} MB/s beside port 0's large reads"
    if silent_port0:
        # port 0's hosts never open their window, so only the other ports are checked
        top.array.check()
        top.bench.check_models()
        assert heavy
    else:
        await join(heavy_tasks)
        await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_port_isolation_large_reads(dut):
    await port_isolation(dut, 16384, 2)


@cocotb.test(timeout_time=4000, timeout_unit="ms")
async def test_port_isolation_large_reads_full(dut):
    # port 0's 128 KiB reads run on while ports 1 to 3 are measured over a fixed window; port 0's hosts then
    # reset their connections, so every byte that left is checked without draining 4 MiB
    top = Top(dut)
    await top.bring_up()
    port0 = [await top.open(0, index) for index in range(4)]
    others = [await top.open(port, 0) for port in (1, 2, 3)]
    heavy = [Load(top, conn, 131072, depth=8, timeout_us=50000) for conn in port0]
    light = [Load(top, conn, 4096, depth=8) for conn in others]
    await top.bench.wait(100)
    meter = Meter(top, (0, 1, 2, 3))
    rates = await meter.measure(600)
    for port, (rate, wire) in sorted(rates.items()):
        top.log.info(f"port {port} goodput {rate:.1f} MB/s, wire {wire:.1f} MB/s")
    for load in light:
        await load.stop()
    for load in heavy:
        load.task.cancel()
    await top.bench.wait_for(lambda: all(conn.acked == conn.sent for conn in port0), 400,
                             "port 0's capsules acknowledged")
    for conn in port0:
        conn.send_reset()
    for port in (1, 2, 3):
        assert rates[port][0] >= LINE_RATE_MB_S * 0.9, f"port {port} at {rates[port][0]:.1f} MB/s beside port 0"
    await top.finish()


@cocotb.test(timeout_time=4000, timeout_unit="ms")
async def test_port_isolation_silent_host(dut):
    await port_isolation(dut, 131072, 4, silent_port0=True)


async def retrain_under_reads(top, cause):
    conns = [await top.open(port, 0) for port in range(4)]
    tasks = run_parallel(caught(top.reads(conn, [16384] * 4, depth=4, timeout_us=20000)) for conn in conns)
    await top.bench.wait(40)
    trainings = top.array.trainings
    await cause()
    await top.bench.wait_for(lambda: top.array.trainings > trainings, 300, "the image's training after the fault")
    await top.link_up()
    failed = 0
    for task in tasks:
        error = await task
        if isinstance(error, AssertionError):
            failed += 1
            top.log.info(f"read ended with an error completion as specified: {error}")
    more = run_parallel(top.reads(conn, [4096] * 2) for conn in conns)
    await join(more)
    await top.finish()
    return failed


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_corrupt_data_payload(dut):
    top = Top(dut)
    await top.bring_up()

    async def cause():
        top.array.corrupt_data = 1
    await retrain_under_reads(top, cause)


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_corrupt_completion(dut):
    top = Top(dut)
    await top.bring_up()

    async def cause():
        top.array.corrupt_completion = 1
    await retrain_under_reads(top, cause)


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_corrupt_return_message(dut):
    # a return-pair message damaged on the way: the array answers with Receive error
    top = Top(dut)
    await top.bring_up()

    async def cause():
        top.array.hold = True
        top.array.send(link.ReceiveError(top.array.epoch))
        top.array.hold = False
    await retrain_under_reads(top, cause)


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_marker_loss_retrain(dut):
    top = Top(dut)
    await top.bring_up()
    await retrain_under_reads(top, top.array.drop_markers)


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_close_idle_connection(dut):
    top = Top(dut)
    await top.bring_up()
    conn = await top.open(1, 0)
    keep = await top.open(2, 0)
    number = top.board.connection(1, conn.ip, conn.source_port).number
    top.array.close(number)
    await top.bench.wait_for(lambda: conn.reset, 200, "RST after Close")
    await top.bench.wait_for(lambda: top.board.connection(1, conn.ip, conn.source_port).abort == "done", 200,
                             "Abort and Abort done after Close")
    await top.reads(keep, [4096])
    again = await top.open(1, 1)
    await top.reads(again, [4096])
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_lost_update_replay(dut):
    # the connection-pipeline counterexamples at the pins: a data segment leaves while an ACK of the same
    # connection arrives, so SND.MAX must grow by exactly the segment
    cases = sorted(CASES.glob("conn/lost_update_*.json"))
    assert cases, "no counterexample in tests/cases/conn"
    top = Top(dut)
    await top.bring_up()
    conn = await top.open(0, 0)
    conn.ack_every = 1000
    for case in cases:
        json.loads(case.read_text())
        command = conn.read(4096)
        sent = top.hosts[0].phy.captured
        await top.bench.wait_for(lambda: top.hosts[0].phy.captured > sent, 1000, "first data segment")
        conn.ack()
        conn.ack()
        await top.bench.wait_for(lambda: command.done.is_set(), 2000, f"read of {case.name}")
    await top.finish()


@cocotb.test(timeout_time=2000, timeout_unit="ms")
async def test_segment_loss_reorder(dut):
    top = Top(dut)
    await top.bring_up()
    await top.registers.write("TCP_RTO_MIN", 1)
    await top.registers.write("TCP_TICK_CYCLES", 9000)
    conn = await top.open(0, 0)
    conn.drop_from_image = 1
    conn.reorder_to_image = 1
    conn.duplicate_to_image = 1
    await top.reads(conn, [16384] * 4)
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_segment_loss_short(dut):
    # segments lost in both directions, host segments reordered and repeated, ACKs out of order and lost
    top = Top(dut)
    await top.bring_up()
    await top.registers.write("TCP_RTO_MIN", 1)
    first = await top.open(0, 0)
    second = await top.open(1, 0)
    first.drop_segments = {3, 11}
    first.reorder_acks = 4
    first.drop_acks = 2
    second.drop_segments = {6}
    second.reorder_to_image = 1
    second.duplicate_to_image = 1
    second.drop_to_image = 1
    second.reorder_acks = 2
    await join(run_parallel(top.reads(conn, [4096] * 4, depth=2) for conn in (first, second)))
    await top.finish()


async def reopen_window(top, conn, window, drop_update):
    # the host shrinks its window to nothing, then opens it with one ACK that may be lost
    conn.window = 0
    conn.ack()
    await top.bench.wait(50)
    conn.window = window
    if not drop_update:
        conn.ack()


async def persist(dut, small):
    top = Top(dut)
    await top.bring_up()
    conn = await top.open(0, 0)
    command = conn.read(16384)
    await top.bench.wait_for(lambda: command.received > 0, 2000, "first read data")
    # the window field is scaled by 2^7, so 8 is 1 KiB, less than a 2,080-byte PDU
    await reopen_window(top, conn, 8 if small else 65535, drop_update=True)
    if small:
        await top.bench.wait(200)
        conn.window = 65535
    # the image must probe with SND.UNA - 1 and take the window from the host's answer
    await top.bench.wait_for(lambda: command.done.is_set(), 5000, "read completion after the lost window update")
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_persist_lost_update(dut):
    await persist(dut, small=False)


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_persist_small_window(dut):
    await persist(dut, small=True)


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_two_short_reads(dut):
    top = Top(dut)
    await top.bring_up()
    conn = await top.open(0, 0)
    await top.reads(conn, [512, 512, 1024, 512], depth=4)
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_abort_lost_in_retrain(dut):
    # the array takes an Abort but retrains before its Abort done, so the image must send it again
    top = Top(dut)
    await top.bring_up()
    victim = await top.open(1, 0)
    keep = await top.open(2, 0)
    top.array.swallow_aborts = 1
    number = top.board.connection(1, victim.ip, victim.source_port).number
    top.array.close(number)
    await top.bench.wait_for(lambda: top.array.swallowed, 400, "the Abort after Close")
    trainings = top.array.trainings
    await top.array.quiet()
    await top.registers.write("RETRAIN", 1)
    await top.bench.wait_for(lambda: top.array.trainings > trainings, 400, "the image's training")
    await top.link_up()
    await top.bench.wait_for(lambda: top.board.connection(1, victim.ip, victim.source_port).abort == "done", 400,
                             "Abort sent again in the new epoch and its Abort done")
    await top.reads(keep, [4096])
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_phy_unplug_then_right_clock_stop(dut):
    top = Top(dut)
    await top.bring_up()
    conns = [await top.open(port, 0) for port in range(4)]
    top.array.swallow_aborts = 1
    top.bench.phys[3].set_rxc(False)
    top.board.port_down(3)
    await top.bench.wait_for(lambda: top.array.swallowed, 400, "the Abort of the unplugged port")
    trainings = top.array.trainings
    await top.array.quiet()
    top.bench.link.set_clock(1, False)
    await top.bench.wait(5)
    top.bench.link.set_clock(1, True)
    await top.bench.wait_for(lambda: top.array.trainings > trainings, 400, "the image's training")
    await top.link_up()
    await top.bench.wait_for(lambda: top.board.connection(3, conns[3].ip, conns[3].source_port).abort == "done",
                             400, "Abort sent again after the right clock returned")
    await join(run_parallel(top.reads(conn, [4096] * 2) for conn in conns[:3]))
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_closed_window_port(dut):
    # one host of port 0 stops reading; the port's other connection keeps its line rate
    top = Top(dut)
    await top.bring_up()
    stalled = await top.open(0, 0)
    busy = await top.open(0, 1)
    stalled.window = 0
    stalled.ack()
    stuck = [stalled.read(16384) for _ in range(4)]
    start = cocotb.utils.get_sim_time("ns")
    commands = await top.reads(busy, [4096] * 16, depth=8, timeout_us=20000)
    rate = goodput(commands, start, cocotb.utils.get_sim_time("ns"))
    top.log.info(f"port 0 goodput beside a stalled connection: {rate:.1f} MB/s")
    assert rate >= LINE_RATE_MB_S * 0.9, f"port 0 at {rate:.1f} MB/s beside a stalled connection"
    assert stuck
    top.array.check()
    top.bench.check_models()


CONTROL_OUTPUTS = ("irq_n", "rgmii_txc", "rgmii_tx_ctl", "rgmii_txd", "mdc", "mdio", "link_ret", "sdram_clk",
                   "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_ba", "sdram_a",
                   "sdram_dqm", "qspi_io")


@cocotb.test(timeout_time=5, timeout_unit="ms")
async def test_no_unknown_after_reset(dut):
    # four-state run: once every domain is out of reset (PLL lock, then 1,024 cycles of each clock),
    # no control output may be X, nor Z except where a pull-up holds the line
    dut.reset_n.value = 0
    await Timer(1, "us")
    dut.reset_n.value = 1
    await Timer(30, "us")
    bad = {}
    for step in range(400):
        for name in CONTROL_OUTPUTS:
            value = str(getattr(dut, name).value).lower()
            if "x" in value or ("z" in value and name not in ("mdio", "qspi_io")):
                bad.setdefault(name, (cocotb.utils.get_sim_time("ns"), value))
        await Timer(97, "ns")
    assert not bad, "unknown control outputs after reset: " + ", ".join(
        f"{name}={value} at {time:.0f} ns" for name, (time, value) in bad.items())
