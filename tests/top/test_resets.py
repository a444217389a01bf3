"""Resets of one clock domain alone, in mid-traffic and with an access in the first cycle after the reset."""
import cocotb
from cocotb.triggers import Timer

from environment import Top, caught, join, run_parallel


async def traffic(top, ports=range(4), index=0, reads=4, size=16384):
    conns = [await top.open(port, index) for port in ports]
    tasks = run_parallel(caught(top.reads(conn, [size] * reads, depth=2, timeout_us=20000)) for conn in conns)
    await top.bench.wait(30)
    return conns, tasks


async def settle(top, tasks, expect_errors, lost=()):
    # the reads of a port whose connections ended without a segment can never finish, so they are not awaited
    outcomes = []
    for index in lost:
        tasks[index].cancel()
    for index, task in enumerate(tasks):
        if index in lost:
            outcomes.append("ended with the port")
            continue
        result = await task
        if isinstance(result, AssertionError):
            if not expect_errors:
                raise result
            outcomes.append(str(result))
        else:
            outcomes.append("done")
    return outcomes


async def reads_again(top, ports=range(4), index=3):
    conns = [await top.open(port, index) for port in ports]
    await join(run_parallel(top.reads(conn, [4096] * 2) for conn in conns))


async def arp_burst(top, port, count):
    # back-to-back requests, so that one of them meets the first cycle after a reset
    for index in range(count):
        await top.hosts[port].arp(index)


async def link_fault(top, action):
    # the model scores an item as it goes onto the link, so none may be in flight when the image loses lock
    trainings = top.array.trainings
    await top.array.quiet()
    await action()
    await top.bench.wait_for(lambda: top.array.trainings > trainings, 400, "the image's training")
    await top.link_up()


# core

@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_core_reset_mid_traffic(dut):
    top = Top(dut)
    await top.bring_up()
    conns, tasks = await traffic(top)
    # a core reset resets the transmitters too, so a frame on the wire may be cut
    top.bench.cut_frames_allowed = True
    await top.registers.reset_domain("core")
    top.rebase()
    for task in tasks:
        task.cancel()
    await top.bench.wait(5)
    top.bench.cut_frames_allowed = False
    assert await top.registers.read(0x0108) == 0, "port address kept over a core reset"
    await top.configure()
    await top.timers()
    await top.link_up()
    await reads_again(top)
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_core_reset_first_cycle(dut):
    top = Top(dut)
    await top.bring_up()
    await top.registers.reset_domain("core")
    top.rebase()
    values = [await top.registers.read("IDENTITY") for _ in range(6)]
    assert values[-1] == 0x4E544350, f"IDENTITY after the core reset: {values}"
    for value in values:
        assert value in (0x4E544350, 0, 0xFFFFFFFF), f"a register read cut by the reset returned {value:#010x}"
    await top.configure()
    await top.timers()
    await top.link_up()
    await reads_again(top)
    await top.finish()


# tx

@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_tx_reset_mid_traffic(dut):
    top = Top(dut)
    await top.bring_up()
    conns, tasks = await traffic(top)
    top.bench.cut_frames_allowed = True
    await top.registers.reset_domain("tx")
    # the transmit FIFOs empty, so whole segments may be lost without a cut frame on the wire
    for port in range(4):
        top.board.frame_cut(port)
    await top.bench.wait(10)
    top.bench.cut_frames_allowed = False
    await settle(top, tasks, expect_errors=False)
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_tx_reset_first_cycle(dut):
    top = Top(dut)
    await top.bring_up()
    top.bench.cut_frames_allowed = True
    top.hosts[0].unscored_replies = []
    burst = cocotb.start_soon(arp_burst(top, 0, 40))
    await top.registers.reset_domain("tx")
    await burst
    await top.bench.phys[0].drained()
    await top.bench.wait(20)
    top.bench.cut_frames_allowed = False
    assert not top.hosts[0].unscored_replies, "no ARP reply to the last request after the transmit reset"
    top.hosts[0].unscored_replies = None
    await reads_again(top, ports=[0])
    await top.finish()


# rx[i], from a missing RXC

@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_rx_reset_mid_traffic(dut):
    top = Top(dut)
    await top.bring_up()
    conns, tasks = await traffic(top)
    top.bench.phys[1].set_rxc(False)
    top.board.port_down(1)
    await top.bench.wait(20)
    top.bench.phys[1].set_rxc(True)
    outcomes = await settle(top, tasks, expect_errors=True, lost=[1])
    assert outcomes[0] == outcomes[2] == outcomes[3] == "done", f"other ports disturbed: {outcomes}"
    await top.bench.wait(20)
    await reads_again(top)
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_rx_reset_first_cycle(dut):
    top = Top(dut)
    await top.bring_up()
    phy = top.bench.phys[2]
    phy.set_rxc(False)
    top.board.port_down(2)
    await top.bench.wait(5)
    # frames queued while RXC is off start with the first RXC edge and straddle the reset release
    top.hosts[2].unscored_replies = []
    burst = cocotb.start_soon(arp_burst(top, 2, 60))
    await Timer(1, "us")
    phy.set_rxc(True)
    await burst
    await phy.drained()
    await top.bench.wait(30)
    left = len(top.hosts[2].unscored_replies)
    assert not left, (f"no ARP reply to the last request once the receive reset has ended, {left} of 60 "
                      f"requests unanswered after the last reply, {getattr(top.hosts[2], 'unscored_skipped', 0)} "
                      f"refused before it, {top.bench.phys[2].captured} frames captured")
    top.hosts[2].unscored_replies = None
    await reads_again(top, ports=[2])
    await top.finish()


# sdram

@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_sdram_reset_mid_traffic(dut):
    top = Top(dut)
    await top.bring_up()
    conns, tasks = await traffic(top)
    conns[0].drop_from_image = 1
    await top.registers.reset_domain("sdram")
    top.board.sdram_reset()
    await settle(top, tasks, expect_errors=True)
    await top.sdram_ready()
    await reads_again(top)
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_sdram_reset_first_cycle(dut):
    top = Top(dut)
    await top.bring_up()
    conns = [await top.open(port, 0) for port in range(4)]
    await top.registers.reset_domain("sdram")
    top.board.sdram_reset()
    # reads issued at once, so that retention writes meet the controller as it leaves reset
    await join(run_parallel(top.reads(conn, [4096] * 4, depth=4, timeout_us=20000) for conn in conns))
    await top.finish()


# link sides

async def side_reset(dut, side, first_cycle):
    top = Top(dut)
    await top.bring_up()
    if first_cycle:
        conns = [await top.open(port, 0) for port in range(4)]
        await link_fault(top, lambda: top.registers.reset_domain(side))
        # the array sends Ready and data at once after Slots
        await join(run_parallel(top.reads(conn, [4096] * 2) for conn in conns))
    else:
        conns, tasks = await traffic(top)
        await link_fault(top, lambda: top.registers.reset_domain(side))
        await settle(top, tasks, expect_errors=True)
        await reads_again(top)
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_link_left_reset_mid_traffic(dut):
    await side_reset(dut, "link_l", False)


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_link_left_reset_first_cycle(dut):
    await side_reset(dut, "link_l", True)


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_link_right_reset_mid_traffic(dut):
    await side_reset(dut, "link_r", False)


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_link_right_reset_first_cycle(dut):
    await side_reset(dut, "link_r", True)


# phy loss: link-down status seen over MDIO, the port disabled by the management controller

async def phy_down(top, port):
    # the link status ends the port's connections, and the poll may hold the bus for one frame
    top.bench.phys[port].set_link(False)
    top.board.port_down(port)
    await top.bench.wait(2)
    bus, address = port // 2, port % 2
    await top.registers.write("MDIO_COMMAND", (bus << 27) | (address << 21) | (1 << 16))
    await top.bench.wait(60)
    result = await top.registers.read("MDIO_RESULT")
    assert not result & 0x10000, "MDIO command still busy after 60 us"
    assert not result & 0x4, f"BMSR {result & 0xFFFF:#06x} still shows link up"
    await top.registers.write(0x010C + 16 * port, 0)


async def phy_up(top, port):
    # STATUS shows the port up once the poll has read the BMSR with link
    top.bench.phys[port].set_link(True)
    for _ in range(40):
        if await top.registers.read("STATUS") >> port & 1:
            return
        await top.bench.wait(5)
    raise AssertionError(f"STATUS shows port {port} down 200 us after its link came back")


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_phy_loss_mid_traffic(dut):
    top = Top(dut)
    await top.bring_up()
    conns, tasks = await traffic(top)
    await phy_down(top, 3)
    outcomes = await settle(top, tasks, expect_errors=True, lost=[3])
    assert outcomes[:3] == ["done"] * 3, f"other ports disturbed: {outcomes}"
    await phy_up(top, 3)
    await top.registers.write(0x010C + 16 * 3, 1)
    await reads_again(top)
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_phy_loss_first_cycle(dut):
    top = Top(dut)
    await top.bring_up()
    await top.open(0, 0)
    await phy_down(top, 0)
    await phy_up(top, 0)
    await top.registers.write(0x010C, 1)
    # a SYN right behind the enable
    await reads_again(top, ports=[0])
    await top.finish()


# link retrain

@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_retrain_mid_traffic(dut):
    top = Top(dut)
    await top.bring_up()
    conns, tasks = await traffic(top)
    await link_fault(top, lambda: top.registers.write("RETRAIN", 1))
    await settle(top, tasks, expect_errors=True)
    await reads_again(top)
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_retrain_first_cycle(dut):
    # the array sends Ready and data at once after Slots
    top = Top(dut)
    await top.bring_up()
    conns = [await top.open(port, 0) for port in range(4)]
    await link_fault(top, lambda: top.registers.write("RETRAIN", 1))
    await join(run_parallel(top.reads(conn, [4096] * 2) for conn in conns))
    await top.finish()


# connection close from the array

@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_close_mid_traffic(dut):
    top = Top(dut)
    await top.bring_up()
    conns, tasks = await traffic(top)
    victim = conns[2]
    top.array.close(top.board.connection(2, victim.ip, victim.source_port).number)
    outcomes = await settle(top, tasks, expect_errors=True)
    assert [outcomes[i] for i in (0, 1, 3)] == ["done"] * 3, f"other connections disturbed: {outcomes}"
    assert victim.reset, "no RST after Close"
    await reads_again(top)
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_close_first_cycle(dut):
    top = Top(dut)
    await top.bring_up()
    conn = await top.open(1, 0)
    top.array.close(top.board.connection(1, conn.ip, conn.source_port).number)
    await top.bench.wait_for(lambda: conn.reset, 200, "RST after Close")
    # a new connection from the same host and port at once
    again = await top.open(1, 0)
    await top.reads(again, [4096])
    await top.finish()
