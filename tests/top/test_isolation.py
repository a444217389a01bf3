"""One port's stall against the others: closed windows, a PHY-loss sweep, the shared capsule chunks."""
import cocotb

from environment import Load, Meter, Top

LINE_RATE_MB_S = 100.0


def report(top, rates, what):
    for port, (goodput, wire) in sorted(rates.items()):
        top.log.info(f"{what}: port {port} goodput {goodput:.1f} MB/s, wire {wire:.1f} MB/s")


async def stall(top, conns, reads, size):
    # each host reads a little, then closes its window with reads outstanding
    commands = []
    for conn in conns:
        commands += [conn.read(size) for _ in range(reads)]
    await top.bench.wait_for(lambda: all(conn.data_bytes > 0 for conn in conns), 8000,
                             "first read data on the stalled port")
    for conn in conns:
        conn.window = 0
        conn.ack()
    return commands


async def end_stalled(top, conns):
    # the stalled hosts give up with RST once the image has taken all that they sent
    await top.bench.wait_for(lambda: all(conn.acked == conn.sent for conn in conns), 400,
                             "host bytes acknowledged on the stalled port")
    for conn in conns:
        conn.send_reset()
    for conn in conns:
        model = top.model_connection(conn)
        await top.bench.wait_for(lambda: model.abort == "done", 400, f"Abort done of host {conn.index}")


async def closed_window_rates(dut, size, warm_us, window_us, tolerance):
    top = Top(dut)
    await top.bring_up()
    ports = (0, 2, 3)
    readers = [await top.open(port, 0) for port in ports]
    stalled = [await top.open(1, index) for index in range(2)]
    loads = [Load(top, conn, size, depth=3) for conn in readers]

    await top.bench.wait(warm_us)
    meter = Meter(top, ports)
    alone = await meter.measure(window_us)
    report(top, alone, "port 1 idle")

    await stall(top, stalled, 4, size)
    await top.bench.wait(warm_us / 2)
    meter = Meter(top, ports)
    beside = await meter.measure(window_us)
    report(top, beside, "port 1 stalled")

    for port in ports:
        assert beside[port][0] >= alone[port][0] * (1 - tolerance), (
            f"port {port} at {beside[port][0]:.1f} MB/s beside port 1's closed windows, "
            f"{alone[port][0]:.1f} MB/s without")
    for load in loads:
        await load.stop()
    await end_stalled(top, stalled)
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_stalled_port_rates(dut):
    await closed_window_rates(dut, 16384, 100, 150, 0.03)


@cocotb.test(timeout_time=4000, timeout_unit="ms")
async def test_stalled_port_rates_full(dut):
    await closed_window_rates(dut, 131072, 300, 800, 0.03)


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_phy_loss_sweep_beside_traffic(dut):
    # more connections than the closed FIFO holds, with capsules still arriving on them, go down with
    # their PHY while the other ports read
    top = Top(dut)
    await top.bring_up()
    ports = (0, 2, 3)
    loads = [Load(top, await top.open(port, 0), 4096, depth=4) for port in ports]
    stalled = [await top.open(1, index) for index in range(12)]
    for conn in stalled:
        conn.window = 0
        conn.ack()
    for conn in stalled:
        for _ in range(16):
            conn.read(4096)
    await top.bench.wait(30)

    top.bench.phys[1].set_rxc(False)
    top.board.port_down(1)
    await top.bench.wait(20)
    meter = Meter(top, ports)
    rates = await meter.measure(150)
    report(top, rates, "after the PHY loss of port 1")
    for port in ports:
        assert rates[port][0] >= LINE_RATE_MB_S * 0.9, (
            f"port {port} at {rates[port][0]:.1f} MB/s after port 1 lost its PHY")

    for load in loads:
        await load.stop()
    top.bench.phys[1].set_rxc(True)
    await top.bench.wait(20)
    again = await top.open(1, 20)
    await top.reads(again, [4096])
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_connect_beside_stalled_port(dut):
    # port 0's hosts close their windows and keep sending read capsules, which stay queued and take
    # shared chunks; a Connect on port 2 must still arrive in full
    top = Top(dut)
    await top.bring_up()
    keep = await top.open(3, 0)
    stalled = [await top.open(0, index) for index in range(12)]
    for conn in stalled:
        conn.window = 0
        conn.ack()
    for conn in stalled:
        for _ in range(31):
            conn.read(4096)
    await top.bench.wait(300)
    unsent = sum(len(conn.send_buffer) - conn.acked for conn in stalled)
    top.log.info(f"stalled port: {unsent} capsule bytes not yet taken by the image")

    late = await top.open(2, 0)
    await top.reads(late, [4096])
    await top.reads(keep, [4096])
    await end_stalled(top, stalled)
    await top.finish()
