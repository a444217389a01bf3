"""Connection ends at the top level: FIN with the last command, C2HTermReq, aborts and TCB reuse."""
import cocotb
from cocotb.triggers import Timer

from environment import Load, Top

STATUS_SDRAM_READY = 1 << 12


def spread_port(index):
    # the lookup home is the XOR of the key's bytes, so this source port puts every second entry in use
    return 0x9C00 | ((100 + index) ^ (2 * index & 0xFF))


def before(conn, first, second):
    events = conn.events
    return first in events and (second not in events or events.index(first) < events.index(second))


async def fin_with_last_command(dut, reads):
    top = Top(dut)
    await top.bring_up()
    conn = await top.open(0, 0)
    keep = await top.open(1, 0)
    commands = [conn.read(size) for size in reads]
    conn.close()

    await top.bench.wait_for(lambda: conn.reset or all(command.done.is_set() for command in commands), 4000,
                             "completion of every read before the image's FIN", check_every=2)
    assert not conn.reset, f"connection reset by the image, events {conn.events}"
    for command in commands:
        assert command.status == 0, f"read cid {command.cid:#x} status {command.status:#06x}"
        assert command.received == command.length, f"read cid {command.cid:#x} got {command.received}"

    await top.bench.wait_for(lambda: conn.image_fin, 400, "the image's FIN after the last CapsuleResp")
    model = top.model_connection(conn)
    await top.bench.wait_for(lambda: model.abort == "done", 400, "Abort and Abort done after the close")
    await top.reads(keep, [4096])
    again = await top.open(0, 1)
    await top.reads(again, [4096])
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_fin_with_last_command(dut):
    await fin_with_last_command(dut, [16384])


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_fin_with_last_of_several_commands(dut):
    await fin_with_last_command(dut, [4096, 8192, 4096])


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_reset_after_term_request(dut):
    # the window holds the read's PDUs in TXB when the bad capsule arrives, then admits one segment at a
    # time, so every ACK acknowledges all that was sent while the C2HTermReq still waits behind data
    top = Top(dut)
    await top.bring_up()
    conn = await top.open(0, 0, window_scale=0)
    keep = await top.open(2, 0)
    command = conn.read(65536)
    await top.bench.wait_for(lambda: command.received > 0, 2000, "first read data")
    conn.window = 0
    conn.ack()
    await top.bench.wait(30)

    conn.bad_header_digest()
    await top.bench.wait(20)
    conn.window = 1460
    conn.ack()
    await top.bench.wait_for(lambda: conn.reset, 4000, "RST after the C2HTermReq", check_every=2)
    assert before(conn, "term", "rst"), f"RST before the C2HTermReq, events {conn.events}"

    await top.reads(keep, [4096])
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_term_request_abort_done_first(dut):
    # the array answers the Abort at once while the host holds its ACK of the C2HTermReq, so Abort done
    # comes first; the TCB must still be freed, which the full table below shows
    top = Top(dut)
    await top.bring_up()
    conn = await top.open(3, 0)
    model = top.model_connection(conn)
    conn.hold_acks = True
    conn.bad_header_digest()
    await top.bench.wait_for(lambda: conn.term is not None, 400, "C2HTermReq")
    await top.bench.wait_for(lambda: model.abort == "done", 400, "Abort done before the acknowledgement")
    await top.bench.wait(20)
    conn.hold_acks = False
    conn.ack()
    await top.bench.wait_for(lambda: conn.reset, 1000, "RST once the C2HTermReq is acknowledged")

    table = [await top.handshake(3, index, source_port=spread_port(index))
             for index in range(1, top.board.config.connections_per_port + 1)]
    refused = [conn.index for conn in table if not conn.established.is_set()]
    assert not refused, f"SYN refused for hosts {refused} of a table that should have every TCB free"
    await top.finish()


async def nvme_open(top, conn):
    conn.send_icreq()
    await top.bench.wait_for(lambda: conn.icresp.is_set(), 300, f"ICResp for host {conn.index}")
    connect = conn.connect()
    await top.bench.wait_for(lambda: connect.done.is_set(), 400, f"Connect for host {conn.index}")


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_reuse_while_reset_queued(dut):
    # with the table full, the next SYN takes the TCB that the Close freed; a read on another connection of
    # the port keeps the wire busy, so the RST may still wait in the scheduler when the TCB is reused
    top = Top(dut)
    await top.bring_up()
    busy = await top.open(0, 0)
    victim = await top.open(0, 1)
    size = top.board.config.connections_per_port
    idle = [await top.handshake(0, index, source_port=spread_port(index)) for index in range(2, size)]
    assert all(conn.established.is_set() for conn in idle), "table not filled"
    reads = cocotb.start_soon(top.reads(busy, [131072 if top.full else 16384] * 8, depth=4, timeout_us=20000))
    await top.bench.wait_for(lambda: busy.data_bytes > 4096, 2000, "read data on the busy connection")

    index = size
    for attempt, delay_ns in enumerate((1, 500, 1000, 2000, 4000)):
        top.array.close(top.model_connection(victim).number)
        await Timer(delay_ns, "ns")
        while True:
            newcomer = top.hosts[0].connection(index, source_port=spread_port(index))
            index += 1
            await newcomer.open()
            await top.bench.wait_for(lambda: newcomer.established.is_set() or newcomer.reset, 400,
                                     f"answer to the SYN of host {newcomer.index}, attempt {attempt}")
            if newcomer.established.is_set():
                break
            await top.bench.wait(5)
        await top.bench.wait_for(lambda: victim.reset, 200, f"RST of the closed connection, attempt {attempt}")
        await nvme_open(top, newcomer)
        victim = newcomer

    await top.reads(victim, [4096])
    await reads
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_abort_during_read(dut):
    # Close at points spread over a segment time while another connection of the port keeps a data job
    # decided ahead; the scoreboard fails any segment of a connection after its RST
    top = Top(dut)
    await top.bring_up()
    keep = await top.open(1, 0)
    busy = await top.open(0, 0)
    victims = [await top.open(0, index + 1) for index in range(10)]
    busy = Load(top, busy, 16384, depth=2)
    size = 131072 if top.full else 32768
    for attempt, conn in enumerate(victims):
        command = conn.read(size)
        await top.bench.wait_for(lambda: command.received > 0, 2000, "first read data")
        await Timer(1000 + 1700 * attempt, "ns")
        top.array.close(top.model_connection(conn).number)
        await top.bench.wait_for(lambda: conn.reset, 200, f"RST after Close, attempt {attempt}")
        await top.bench.wait(20)
    await busy.stop()
    await top.reads(keep, [4096])
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_connect_beside_reads(dut):
    # a Connect arrives in pieces of the receive window while another connection of the port reads
    top = Top(dut)
    await top.bring_up()
    busy = Load(top, await top.open(0, 0), 16384, depth=4)
    await top.bench.wait(40)
    late = await top.open(0, 1)
    await top.reads(late, [4096])
    await busy.stop()
    await top.finish()


@cocotb.test(timeout_time=400, timeout_unit="ms")
async def test_control_during_sdram_init(dut):
    # after an SDRAM reset the data job waits for its retention write until the SDRAM is ready again;
    # the ACK of another connection's capsule and the RST of the reset connection must not wait with it
    top = Top(dut)
    await top.bring_up()
    reader = await top.open(0, 0)
    other = await top.open(0, 1)
    command = reader.read(131072)
    await top.bench.wait_for(lambda: command.received > 8192, 2000, "read data")
    reader.hold_acks = True
    await top.bench.wait(5)
    await top.registers.reset_domain("sdram")
    top.board.sdram_reset()

    start = cocotb.utils.get_sim_time("us")
    sent = len(other.send_buffer)
    other.read(4096)
    seen = {}
    while "ready" not in seen and cocotb.utils.get_sim_time("us") - start < 1000:
        if other.acked > sent:
            seen.setdefault("ACK", cocotb.utils.get_sim_time("us") - start)
        if reader.reset:
            seen.setdefault("RST", cocotb.utils.get_sim_time("us") - start)
        if (await top.status()) & STATUS_SDRAM_READY:
            seen["ready"] = cocotb.utils.get_sim_time("us") - start
    times = ", ".join(f"{name} after {time:.0f} us" for name, time in seen.items())
    assert "ready" in seen, f"SDRAM not ready again within 1 ms ({times})"
    for name in ("ACK", "RST"):
        assert name in seen, f"no {name} before the SDRAM was ready again ({times})"

    await top.sdram_ready()
    await top.bench.wait_for(lambda: not other.commands, 2000, "read on the other connection")
    await top.finish()
