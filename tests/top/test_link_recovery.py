"""Storage link recovery: retrains that meet the frame release, Ready bursts, and the link registers."""
import cocotb
from cocotb.triggers import RisingEdge, Timer

from environment import Top
from nvmetcp_model import link

LINK_FLUSH, LINK_TRAIN, LINK_WAIT_SLOTS, LINK_UP = range(4)
STATE_NAMES = {LINK_FLUSH: "Flush", LINK_TRAIN: "Train", LINK_WAIT_SLOTS: "Wait for Slots", LINK_UP: "Up"}
RELEASE_PAYLOAD = 3
BUFFER_WORDS = 1024
LINK_CRC_ERRORS = 0x1080
LINK_RETRAINS = 0x1084
STATUS_LINK_UP = 1 << 8


def value(handle):
    return int(handle.value)


LOSS_NAMES = ("marker", "CRC", "header", "reject", "credit", "Receive error", "training", "clock", "request",
              "overflow", "Slots")


def link_rx(dut):
    return dut.dut.shell.link


def loss_causes(dut):
    # for failure messages only; the sticky causes of link_train
    try:
        cause = value(link_rx(dut).train.cause)
    except (AttributeError, ValueError):
        return "unknown"
    return ", ".join(name for bit, name in enumerate(LOSS_NAMES) if cause >> bit & 1) or "none"


async def link_fault(top, action):
    # the model scores an item as it goes onto the link, so none may be in flight when the image loses lock
    trainings = top.array.trainings
    await top.array.quiet()
    await action()
    await top.bench.wait_for(lambda: top.array.trainings > trainings, 400, "the image's training")
    await top.link_up()


async def reads_until(top, conn, sizes, stop, commands, depth=3):
    index = 0
    pending = []
    while not stop() and not conn.reset:
        pending = [command for command in pending if not command.done.is_set()]
        while len(pending) < depth:
            command = conn.read(sizes[index % len(sizes)])
            index += 1
            pending.append(command)
            commands.append(command)
        await Timer(1, "us")


def unread(framer):
    # words of the frame being released that are not yet read from the buffer
    words = (value(framer.head) + value(framer.payload_left) - value(framer.read_pointer)) % (2 * BUFFER_WORDS)
    return words if words <= BUFFER_WORDS else 0


async def watch_flush(framer, flushes):
    while True:
        await RisingEdge(framer.flush)
        flushes.append({"time": cocotb.utils.get_sim_time("ns"), "releasing": value(framer.releasing),
                        "read_pointer": value(framer.read_pointer), "unread": unread(framer),
                        "committed": value(framer.committed)})


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_receive_error_in_wrapped_release(dut):
    """U3: a Receive error while the router takes a frame that wraps at the end of the frame buffer."""
    top = Top(dut)
    await top.bring_up()
    framer = link_rx(dut).framer
    flushes = []
    cocotb.start_soon(watch_flush(framer, flushes))

    # reads in flight on three connections until the array has sent its fault
    conns = [await top.open(port, 0) for port in range(3)]
    commands = []
    sizes = [16384, 100, 4096, 16384, 2000, 8192, 512, 16384, 12000]
    top.array.wrap_fault = True
    for conn in conns:
        cocotb.start_soon(reads_until(top, conn, sizes, lambda: top.array.wrap_fault_at is not None, commands))
    await top.bench.wait_for(lambda: top.array.wrap_fault_at is not None, 3000, "a data frame that wraps")
    start, words, sent_ns = top.array.wrap_fault_at
    top.log.info(f"wrapping frame at buffer words {start} to {start + words}, Receive error at {sent_ns} ns")

    # the loss must meet the release inside the frame, before its payload wraps to word 0
    await top.bench.wait_for(lambda: any(flush["time"] > sent_ns for flush in flushes), 20,
                             "loss of lock after the Receive error")
    flush = next(flush for flush in flushes if flush["time"] > sent_ns)
    index = flush["read_pointer"] % BUFFER_WORDS
    assert flush["releasing"] == RELEASE_PAYLOAD and index + flush["unread"] > BUFFER_WORDS, (
        f"the loss of lock did not meet the release of a wrapping frame: {flush}, frame at {start} "
        f"to {start + words}")

    try:
        await top.link_up(timeout_us=1000)
    except AssertionError as error:
        status = await top.status()
        outstanding = sum(1 for command in commands if not command.done.is_set())
        raise AssertionError(
            f"expected Retrain and Slots within the training cycle after the Receive error, seen no Retrain: "
            f"STATUS {status:#010x}, array {top.array.state}, "
            f"{outstanding} of {len(commands)} reads outstanding, release state {value(framer.releasing)} "
            f"read pointer {value(framer.read_pointer)} committed {value(framer.committed)} "
            f"words to read {unread(framer)} ({error})") from None

    # every forwarded command answered, with data or with the transient transport error
    try:
        await top.bench.wait_for(lambda: all(command.done.is_set() for command in commands), 3000,
                                 "an answer to every read")
    except AssertionError:
        left = [f"port {conn.port} cid {command.cid:#x}" for conn in conns for command in commands
                if not command.done.is_set()]
        raise AssertionError(f"expected every read answered after the retrain, {len(left)} still outstanding: "
                             f"{left[:8]}") from None
    await top.reads(conns[0], [4096, 16384])
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_ready_burst_over_many_connections(dut):
    """U7: 36 Ready items back to back, two for each of 18 connections of one port."""
    connections = 18
    top = Top(dut, slots=128)
    await top.bring_up()
    await top.registers.write("COMMAND_CAP", 1)
    await top.registers.write("FORWARD_BUDGET", 1 << 20)
    conns = [await top.open(0, index) for index in range(connections)]

    top.array.ready_burst = 2 * connections
    trainings = top.array.trainings
    commands = [conn.read(4096) for conn in conns]
    try:
        await top.bench.wait_for(lambda: top.array.ready_bursts, 400, "the burst of Ready items")
    except AssertionError:
        raise AssertionError(f"only {len(top.array.burst)} of {2 * connections} Ready gathered, "
                             f"{top.array.commands_seen} commands seen by the array") from None

    await top.bench.wait_for(lambda: top.array.trainings > trainings or all(c.done.is_set() for c in commands),
                             3000, "every read answered")
    done = sum(1 for command in commands if command.done.is_set())
    burst, credits_before = top.array.ready_bursts[0]
    assert credits_before == 0, f"{credits_before} Credits came before the burst, so not every frame was announced"
    assert top.array.trainings == trainings, (
        f"expected every frame of the {burst} Ready granted in turn, seen the image lose lock "
        f"({loss_causes(dut)}) with {done} of {connections} reads answered and {top.array.credits} Credits sent")
    for command in commands:
        assert command.status == 0 and command.received == command.length, (
            f"read cid {command.cid:#x} ended with status {command.status:#06x} and {command.received} bytes, "
            f"expected status 0 and {command.length} bytes")
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_crc_counter_counts_one_error(dut):
    """U11: link CRC errors counts one bad item, not the later losses of lock."""
    top = Top(dut)
    await top.bring_up()
    crc_before = await top.registers.read(LINK_CRC_ERRORS)
    retrains_before = await top.registers.read(LINK_RETRAINS)

    async def bad_ready():
        words = link.encode(link.Ready(top.array.epoch, 0, 512))
        words[1] ^= 1 << 5
        top.array.hold = False
        top.array.send_words(words)

    async def request():
        await top.registers.write("RETRAIN", 1)

    async def receive_error():
        top.array.hold = False
        top.array.send(link.ReceiveError(top.array.epoch))

    await link_fault(top, bad_ready)
    crc_first = await top.registers.read(LINK_CRC_ERRORS) - crc_before
    await link_fault(top, request)
    await link_fault(top, receive_error)
    crc = await top.registers.read(LINK_CRC_ERRORS) - crc_before
    retrains = await top.registers.read(LINK_RETRAINS) - retrains_before

    assert retrains == 3, f"expected retrains to count 3 losses of lock, seen {retrains}"
    assert crc_first == 1, f"expected link CRC errors 1 after one Ready with a bad CRC, seen {crc_first}"
    assert crc == 1, (f"expected link CRC errors 1 after one bad CRC, a LINK_CONTROL retrain and a Receive "
                      f"error, seen {crc}")
    await top.finish()


async def read_in_state(top, train, expected):
    before = value(train.state)
    status = await top.status()
    after = value(train.state)
    assert before == after == expected, (
        f"STATUS read meant for {STATE_NAMES[expected]} taken in {STATE_NAMES.get(before, before)} "
        f"to {STATE_NAMES.get(after, after)}")
    return status


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_status_link_state(dut):
    """U14: STATUS [11:9] tells Flush, Train, Wait for Slots and Up apart."""
    top = Top(dut)
    await top.bring_up()
    train = link_rx(dut).train
    readings = {}

    readings[LINK_UP] = [await read_in_state(top, train, LINK_UP) for _ in range(2)]

    # the array shows no locked fill, so the image stays in Train after the flush
    top.array.refuse_lock = True
    await top.array.quiet()
    await top.registers.write("RETRAIN", 1)
    readings[LINK_FLUSH] = [await read_in_state(top, train, LINK_FLUSH) for _ in range(2)]
    await top.bench.wait_for(lambda: value(train.state) == LINK_TRAIN, 200, "Train after the flush")
    await top.bench.wait(20)
    readings[LINK_TRAIN] = [await read_in_state(top, train, LINK_TRAIN) for _ in range(2)]

    # Retrain is left without Slots
    top.array.withhold_slots = True
    top.array.refuse_lock = False
    await top.bench.wait_for(lambda: top.array.withheld, 200, "Retrain from the image")
    readings[LINK_WAIT_SLOTS] = [await read_in_state(top, train, LINK_WAIT_SLOTS) for _ in range(2)]
    top.array.withhold_slots = False
    await top.link_up()

    fields = {STATE_NAMES[state]: [(status >> 9) & 0x7 for status in pair] for state, pair in readings.items()}
    for state, pair in readings.items():
        up = [bool(status & STATUS_LINK_UP) for status in pair]
        assert up == [state == LINK_UP] * 2, f"STATUS [8] reads {up} in {STATE_NAMES[state]}"
    steady = all(first == second for first, second in fields.values())
    distinct = len({pair[0] for pair in fields.values()}) == len(fields)
    assert steady and distinct, (f"expected STATUS [11:9] to read one value in each link state and a different "
                                 f"one in each of the four, seen {fields}")
    await top.finish()
