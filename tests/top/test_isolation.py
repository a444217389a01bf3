"""One port's stall against the others: closed windows, a PHY-loss sweep, the shared capsule chunks, and one
connection against another of its port under the forwarding budget."""
import cocotb
from cocotb.triggers import ValueChange
from cocotb.utils import get_sim_time

from environment import Load, Meter, Top

LINE_RATE_MB_S = 100.0

# A read forwarded at once reaches the array about 3.3 us after its capsule's last byte has left the PHY, and a
# Command decided just before the capsule was queued can arrive as late, so the count starts 4 us after that byte.
QUEUE_ALLOWANCE_US = 4.0

# waits before each 1 KiB read, each putting the read at another phase of the busy host's frames
LIGHT_GAPS_US = [60, 5, 40, 17, 29, 11, 34, 23, 8, 37, 14, 26, 20, 32, 6, 38]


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


async def wire_end(top, conn, end):
    # time at which the segment that carries stream byte end - 1 has left the PHY model
    def carrier():
        return next((slot for offset, length, slot in conn.sent_frames if offset < end <= offset + length), None)

    await top.bench.wait_for(lambda: carrier() is not None, 400, f"capsule of host {conn.index} sent",
                             check_every=0.1)
    model = top.bench.phys[conn.port].model
    while int(model.inject_done.value) <= carrier():
        await ValueChange(model.inject_done)
    return get_sim_time("ns")


@cocotb.test(timeout_time=800, timeout_unit="ms")
async def test_budget_round_robin(dut):
    # host 0 keeps eight 8 KiB reads queued over a 4 KiB budget, and host 1 of the same port sends one 1 KiB
    # read at a time, which no more than one further Command of host 0 may pass once it is queued
    top = Top(dut, latency_us=2.0)
    await top.bring_up()
    await top.registers.write("FORWARD_BUDGET", 4096)
    await top.registers.write("COMMAND_CAP", 8)
    busy = await top.open(0, 0)
    light = await top.open(0, 1)
    busy_number = top.model_connection(busy).number
    light_number = top.model_connection(light).number
    load = Load(top, busy, 8192, depth=8)

    results = []
    for gap in LIGHT_GAPS_US:
        await top.bench.wait(gap)
        before = len(top.array.command_log)
        command = light.read(1024)
        arrived_ns = await wire_end(top, light, len(light.send_buffer))

        def light_command():
            return next((time for time, number in top.array.command_log[before:] if number == light_number), None)

        await top.bench.wait_for(lambda: light_command() is not None, 4000, "Command of the 1 KiB read")
        forwarded_ns = light_command()
        start_ns = arrived_ns + QUEUE_ALLOWANCE_US * 1000
        passed = sum(1 for time, number in top.array.command_log[before:]
                     if number == busy_number and start_ns < time < forwarded_ns)
        results.append((gap, passed, (forwarded_ns - arrived_ns) / 1000))
        top.log.info(f"1 KiB read after {gap} us: {passed} Commands of host 0 passed it, "
                     f"forwarded {results[-1][2]:.1f} us after its capsule arrived")
        await top.bench.wait_for(lambda: command.done.is_set(), 400, "completion of the 1 KiB read")
        assert command.status == 0, f"1 KiB read status {command.status:#06x}"
        assert command.received == command.length, f"1 KiB read got {command.received}"

    await load.stop()
    await top.finish()
    unfair = [f"read {index} passed by {passed}, forwarded {wait:.1f} us after its capsule arrived"
              for index, (gap, passed, wait) in enumerate(results) if passed > 1]
    assert not unfair, (f"{len(unfair)} of {len(results)} 1 KiB reads of host 1 passed by more than one Command "
                        f"of host 0 once queued: " + "; ".join(unfair))
