"""Abort done and Close items from the array back to back, as many as the storage link allows."""
from collections import Counter

import cocotb
from cocotb.triggers import Timer

from bench import LINK_SLOTS
from environment import Load, Top, caught, join, run_parallel
from nvmetcp_model import link

RETRAINS = 0x1084


def spread_port(index, table=0):
    # the lookup home is the XOR of the key's bytes, so this source port puts every second entry in use
    return (0x9C00 + (table << 8)) | ((100 + index) ^ (2 * index & 0xFF))


class Lock:
    """What shows a loss of lock: the array's trainings, the image's Retrain messages and its retrains counter."""

    def __init__(self, top):
        self.top = top

    async def mark(self):
        self.trainings = self.top.array.trainings
        self.retrain_messages = self.count_retrains()
        self.retrains = await self.top.registers.read(RETRAINS)

    def count_retrains(self):
        return sum(1 for message in self.top.array.messages if isinstance(message, link.Retrain))

    def seen(self):
        return self.top.array.trainings - self.trainings, self.count_retrains() - self.retrain_messages

    async def settle(self, what, microseconds=30):
        # a loss of lock is reported ahead of the scoreboard errors that follow from it
        try:
            await self.top.bench.wait(microseconds)
        except AssertionError as error:
            trainings, retrains = self.seen()
            if trainings or retrains:
                raise AssertionError(f"loss of lock after the {what}: {trainings} trainings at the array, "
                                     f"{retrains} Retrain messages, then {error}") from None
            raise
        await self.check(what)

    async def check(self, what):
        retrains = await self.top.registers.read(RETRAINS)
        trainings, messages = self.seen()
        assert (trainings, messages, retrains - self.retrains) == (0, 0, 0), \
            (f"loss of lock after the {what}: {trainings} trainings at the array, {messages} Retrain messages, "
             f"retrains counter {self.retrains} to {retrains}, {self.top.link_summary()}")


def check_burst(top, burst, expected):
    assert burst.count == expected, f"{burst} where {expected} were due"
    assert burst.back_to_back, f"not back to back: {burst}"
    top.log.info(f"{burst}")


async def held_answers(top, numbers, what, timeout_us=400):
    try:
        await top.bench.wait_for(lambda: len(top.array.held_abort_done) >= len(numbers), timeout_us,
                                 f"an Abort for every {what}")
    except AssertionError as error:
        raise AssertionError(f"{error}: {len(top.array.held_abort_done)} of {len(numbers)} held") from None
    # a second Abort of a number would only show up later
    await top.bench.wait(20)
    counts = Counter(top.array.held_abort_done)
    twice = sorted(number for number, count in counts.items() if count > 1)
    assert not twice, f"more than one Abort for connections {[f'{number:#05x}' for number in twice[:8]]}"
    assert set(counts) == set(numbers), (f"Aborts for {len(counts)} numbers, missing "
                                         f"{[f'{number:#05x}' for number in sorted(set(numbers) - set(counts))[:8]]}, "
                                         f"unexpected {[f'{number:#05x}' for number in sorted(set(counts) - set(numbers))[:8]]}")


async def fill_ports(top, count, group=1):
    # hosts of one port open a group at a time, the four ports at once
    async def fill(port):
        conns = []
        for first in range(0, count, group):
            indices = range(first, min(first + group, count))
            conns += await join(run_parallel(top.open(port, index, source_port=spread_port(index))
                                             for index in indices))
        return conns

    return [conn for port_conns in await join(run_parallel(fill(port) for port in range(4))) for conn in port_conns]


async def closed_once(top, conns, numbers, mark):
    await top.bench.wait_for(lambda: all(conn.reset for conn in conns), 2000, "RST to every closed host",
                             check_every=5)
    await top.bench.wait_for(lambda: all(top.model_connection(conn).abort == "done" for conn in conns), 400,
                             "Abort done for every closed connection")
    await top.bench.wait(20)
    aborts = Counter(message.connection for message in top.array.messages[mark:]
                     if isinstance(message, link.Abort))
    assert set(aborts) == set(numbers) and max(aborts.values()) == 1, \
        f"Aborts after the Close burst: {len(aborts)} numbers of {len(numbers)}, most for one {max(aborts.values())}"


def items_behind(top, burst, most=8):
    # read while the link slots still hold the records
    link_end = top.bench.link
    sent = link_end.counters()["items_sent"]
    return [(f"{kind:#04x}", link_end.idle_ahead(index)) for kind, index, _ in top.array.sent_items
            if burst.indices[-1] < index < sent and index >= link_end.written - LINK_SLOTS][:most]


async def read_outcome(top, commands, timeout_us=400):
    # a plain Timer, because the bench errors that follow a loss of lock have been reported already
    waited = 0
    while waited < timeout_us and not all(command.done.is_set() for command in commands):
        await Timer(5, "us")
        waited += 5
    failed = sum(1 for command in commands if command.done.is_set() and command.status)
    open_reads = sum(1 for command in commands if not command.done.is_set())
    return f"{failed} of {len(commands)} reads ended with an error status, {open_reads} without a completion"


async def serve_every_port(top, index, ports=range(4), table=2):
    conns = [await top.open(port, index, source_port=spread_port(index, table)) for port in ports]
    await join(run_parallel(top.reads(conn, [4096] * 2) for conn in conns))


@cocotb.test(timeout_time=800, timeout_unit="ms")
async def test_abort_done_burst_after_phy_loss(dut):
    top = Top(dut)
    await top.bring_up()
    port = 1
    size = top.board.config.connections_per_port
    readers = [await top.open(port, index, source_port=spread_port(index)) for index in range(8)]
    idle = [await top.handshake(port, index, source_port=spread_port(index)) for index in range(8, size)]
    assert all(conn.established.is_set() for conn in idle), "table of the port not filled"
    others = [await top.open(other, 0) for other in (0, 2, 3)]

    # small reads keep commands forwarded on every reader
    loads = [Load(top, conn, 4096, depth=2) for conn in readers]
    await top.bench.wait_for(lambda: all(load.completed for load in loads), 2000, "reads under way")
    lock = Lock(top)
    await lock.mark()

    top.array.hold_abort_done = True
    frames = top.array.frames
    top.bench.phys[port].set_rxc(False)
    top.board.port_down(port)
    for load in loads:
        load.task.cancel()
    numbers = [link.connection_number(port, local) for local in range(size)]
    await held_answers(top, numbers, f"connection of port {port}")

    # data frames of the other ports follow the burst
    traffic = run_parallel(caught(top.reads(conn, [16384] * 8, depth=2, timeout_us=20000)) for conn in others)
    await top.bench.wait_for(lambda: top.array.frames > frames, 400, "data frames of the other ports")
    burst = top.array.release_abort_done()
    await top.array.burst_sent(burst)
    check_burst(top, burst, size)
    await lock.settle("Abort done burst")
    ended = [top.model_connection(conn) for conn in readers + idle]
    unsettled = [conn.name for conn in ended if conn.abort != "done"]
    assert not unsettled, f"{len(unsettled)} connections without Abort done: {unsettled[:8]}"
    for conn, result in zip(others, await join(traffic)):
        assert not isinstance(result, AssertionError), f"reads on port {conn.port} beside the burst: {result}"

    # a full table again shows every number released
    top.bench.phys[port].set_rxc(True)
    await top.bench.wait(20)
    fresh = await top.open(port, 0, source_port=spread_port(0, 1))
    table = [await top.handshake(port, index, source_port=spread_port(index, 1)) for index in range(1, size)]
    refused = [conn.index for conn in table if not conn.established.is_set()]
    assert not refused, f"SYN refused for hosts {refused} after every number of port {port} was released"
    await join(run_parallel(top.reads(conn, [4096] * 2) for conn in [fresh] + others))
    await lock.check("reads that followed")
    await top.finish()


@cocotb.test(timeout_time=800, timeout_unit="ms")
async def test_abort_done_burst_after_core_reset(dut):
    top = Top(dut)
    await top.bring_up()
    await top.reads(await top.open(0, 0), [4096])

    top.array.hold_abort_done = True
    top.bench.cut_frames_allowed = True
    await top.bench.power_on()
    top.rebase()
    await top.bench.wait(5)
    top.bench.cut_frames_allowed = False
    await top.configure()
    await top.timers()
    await top.bench.wait_for(lambda: top.array.up and top.board.link_state == "up", 1500,
                             "storage link up after the reset", check_every=5)
    size = top.board.config.connections_per_port
    numbers = [link.connection_number(port, local) for port in range(4) for local in range(size)]
    await held_answers(top, numbers, "connection number")
    lock = Lock(top)
    await lock.mark()

    burst = top.array.release_abort_done()
    await top.array.burst_sent(burst)
    check_burst(top, burst, 4 * size)
    await lock.settle("Abort done burst")
    await top.link_up()
    await top.sdram_ready()
    await serve_every_port(top, 1)
    await lock.check("reads that followed")
    await top.finish()


@cocotb.test(timeout_time=800, timeout_unit="ms")
async def test_close_burst(dut):
    # the whole table of every port in the full suite, 32 connections a port otherwise
    top = Top(dut)
    await top.bring_up()
    size = top.board.config.connections_per_port
    count = size if top.full else min(size, 32)

    conns = await fill_ports(top, count)
    commands = [conn.read(65536) for conn in conns[::count]]
    await top.bench.wait_for(lambda: all(command.received > 0 for command in commands), 2000, "first read data")
    lock = Lock(top)
    await lock.mark()

    numbers = [top.model_connection(conn).number for conn in conns]
    mark = len(top.array.messages)
    burst = top.array.close_burst(numbers)
    await top.array.burst_sent(burst)
    check_burst(top, burst, len(numbers))
    await lock.settle("Close burst")
    await closed_once(top, conns, numbers, mark)
    await lock.check("Close burst")

    await serve_every_port(top, count % size)
    await lock.check("reads that followed")
    await top.finish()


@cocotb.test(timeout_time=800, timeout_unit="ms")
async def test_close_burst_behind_reads(dut):
    # Close for every host of each port but the first, which has two 64 KiB reads in flight
    top = Top(dut)
    await top.bring_up()
    count = min(64, top.board.config.connections_per_port)
    conns = await fill_ports(top, count, group=4)
    readers = conns[::count]
    closed = [conn for conn in conns if conn not in readers]
    commands = [conn.read(65536) for conn in readers for _ in range(2)]
    await top.bench.wait_for(lambda: all(command.received > 0 for command in commands), 2000,
                             "first data of every read")
    lock = Lock(top)
    await lock.mark()

    # The frames granted meanwhile go out just ahead of the burst, so that the frame router is busy as the
    # Close items arrive. Frames granted while the burst is on the link follow it directly.
    reader_numbers = {top.model_connection(conn).number for conn in readers}
    top.array.hold_frames()
    await top.bench.wait_for(lambda: reader_numbers <= {number for number, _ in top.array.held_frames}, 100,
                             "a granted frame of every reader")
    numbers = [top.model_connection(conn).number for conn in closed]
    mark = len(top.array.messages)
    burst = top.array.close_burst(numbers)
    await top.array.burst_sent(burst)
    check_burst(top, burst, len(numbers))
    await Timer(15, "us")
    top.log.info(f"link items after the burst (type, idle words ahead): {items_behind(top, burst)}")
    try:
        await lock.settle("Close burst")
    except AssertionError as error:
        raise AssertionError(f"{error}; {await read_outcome(top, commands)}") from None
    await closed_once(top, closed, numbers, mark)
    await lock.check("Close burst")

    await top.bench.wait_for(lambda: all(command.done.is_set() for command in commands), 2000,
                             "completion of every read")
    failed = [f"port {conn.port} cid {command.cid:#x} status {command.status:#06x}"
              for conn, command in zip([conn for conn in readers for _ in range(2)], commands) if command.status]
    assert not failed, f"{len(failed)} of {len(commands)} reads ended with an error status: {failed}"
    for command in commands:
        assert command.received == command.length, f"read cid {command.cid:#x} got {command.received}"
    await lock.check("reads")
    await top.finish()
