"""Wire rate and goodput of four ports at once against the rates chapter."""
import os

import cocotb

from environment import Load, Meter, Top

# split-pattern goodput of the rates chapter, the lower of its two patterns
GOODPUT_MB_S = {1024: 110.2, 4096: 113.8, 131072: 114.5}
WINDOW_US = float(os.environ.get("TOP_RATE_WINDOW_US", "2000"))


async def four_ports(dut, size, connections=2):
    top = Top(dut)
    await top.bring_up()
    depth = 2 if size > 16384 else 8
    conns = [await top.open(port, index) for port in range(4) for index in range(connections)]
    loads = [Load(top, conn, size, depth=depth, timeout_us=50000) for conn in conns]
    await top.bench.wait(max(100.0, WINDOW_US / 10))
    meter = Meter(top, range(4))
    rates = await meter.measure(WINDOW_US)

    # the hosts end their connections instead of draining the reads, and every byte that left is checked
    for load in loads:
        load.task.cancel()
    await top.bench.wait_for(lambda: all(conn.acked == conn.sent for conn in conns), 400, "capsules acknowledged")
    for conn in conns:
        conn.send_reset()
    for conn in conns:
        model = top.model_connection(conn)
        await top.bench.wait_for(lambda: model.abort == "done", 400, f"Abort done of port {conn.port}")
    statistics = await top.finish()

    lines = [f"{size}-byte reads, {connections} connections a port, {WINDOW_US:.0f} us window, "
             f"{statistics['stream bytes']} stream bytes checked"]
    lines += [f"port {port}: goodput {goodput:.1f} MB/s (specification {GOODPUT_MB_S[size]}), wire {wire:.1f} MB/s"
              for port, (goodput, wire) in sorted(rates.items())]
    for line in lines:
        top.log.info(line)
    slow = [port for port, (goodput, _) in rates.items() if goodput < GOODPUT_MB_S[size]]
    assert not slow, f"ports {slow} below {GOODPUT_MB_S[size]} MB/s: " + "; ".join(lines[1:])


@cocotb.test(timeout_time=20000, timeout_unit="ms")
async def test_rate_128k(dut):
    await four_ports(dut, 131072)


@cocotb.test(timeout_time=20000, timeout_unit="ms")
async def test_rate_4k(dut):
    await four_ports(dut, 4096)


@cocotb.test(timeout_time=20000, timeout_unit="ms")
async def test_rate_1k(dut):
    await four_ports(dut, 1024)
