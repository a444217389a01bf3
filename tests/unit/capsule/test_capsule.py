"""capsule_queue and frame_router unit tests."""
import cocotb
from cocotb.triggers import ReadOnly, RisingEdge, with_timeout

import pdu
from harness import PLANT, Harness, parse_command


def conn_number(port, local):
    return (port << 7) | local


async def open_connection(harness, conn, header_digest=False, data_digest=False):
    harness.send(conn >> 7, conn, pdu.icreq(header_digest, data_digest))


def commands_of(harness, conn):
    return [parse_command(words) for _, words in harness.commands if parse_command(words)["conn"] == conn]


async def wait_commands(harness, count, limit=20000):
    for _ in range(limit // 10):
        if len(harness.commands) >= count:
            break
        await harness.clocks(10)


@cocotb.test()
async def reassembly_across_splits(dut):
    harness = Harness(dut, seed=11)
    harness.stall = True
    harness.cap = 16
    harness.budget = 1 << 20
    await harness.start()
    await harness.link_up()
    rng = harness.random

    layout = [(0, 0, False, False), (0, 5, True, True), (1, 3, True, False),
              (2, 31, False, True), (3, 7, True, True), (3, 8, False, False)]
    expected = {}
    streams = []
    for port, local, header_digest, data_digest in layout:
        conn = conn_number(port, local)
        stream = pdu.icreq(header_digest, data_digest)
        expected[conn] = []
        for index in range(12):
            cid = (local << 8) | index
            kind = rng.choice(["read", "read", "write", "write_pad"])
            if kind == "read":
                entry = pdu.read_sqe(cid, rng.choice([512, 1024, 2048]))
                data = b""
                pad = 0
            else:
                data = bytes(rng.randrange(256) for _ in range(rng.choice([1, 7, 8, 9, 100, 1023, 1024])))
                entry = pdu.sqe(0x01, cid, 0x01, len(data))
                pad = 4 if kind == "write_pad" else 0
            if PLANT == "reassembly" and index == 5:
                wire = bytearray(pdu.capsule(entry, data, header_digest, data_digest, pad))
                wire[20] ^= 0x10
                wire = bytes(wire)
                if header_digest:
                    wire = wire[:72] + pdu.digest(wire[:72]) + wire[76:]
            else:
                wire = pdu.capsule(entry, data, header_digest, data_digest, pad)
            stream += wire
            expected[conn].append(pdu.command_message(1, 0, conn, entry, data))
        streams.append((port, conn, stream))
    harness.send_split(streams)
    await harness.drain()
    await wait_commands(harness, 72)
    await harness.clocks(500)

    for port, local, header_digest, data_digest in layout:
        conn = conn_number(port, local)
        ic = [r for _, r in harness.responses[port] if r["kind"] == pdu.RESPONSE_IC and r["conn"] == local]
        assert len(ic) == 1, f"conn {conn:#x}: {len(ic)} ICResp requests"
        assert (ic[0]["header_digest"], ic[0]["data_digest"]) == (header_digest, data_digest)
        got = commands_of(harness, conn)
        assert len(got) == len(expected[conn]), f"conn {conn:#x}: {len(got)} commands forwarded"
        for command, want in zip(got, expected[conn]):
            assert command["type"] == 0x80 and command["epoch"] == 1 and command["zero"] == 0
            assert command["tag"] >> 6 == port, "tag outside the port's share"
            assert command["words"][1:] == want[1:], f"conn {conn:#x} cid {command['cid']:#x} differs"
            assert command["length"] == want[0] & 0x7FF
        returned = sum(b for c, b in harness.spaces[port] if c == local)
        total = len(next(s for p, c, s in streams if c == conn))
        total += harness.window_cap(header_digest) - harness.initial_window
        assert returned == total, f"conn {conn:#x}: {returned} of {total} bytes returned"
    for port in range(4):
        errors = [r for _, r in harness.responses[port] if r["kind"] != pdu.RESPONSE_IC]
        assert not errors, f"unexpected responses on port {port}: {errors}"
    tags = [parse_command(w)["tag"] for _, w in harness.commands]
    assert len(tags) == len(set(tags)), "a tag was given twice"


@cocotb.test()
async def bad_header_digest(dut):
    harness = Harness(dut, seed=12)
    await harness.start()
    await harness.link_up()
    conn = conn_number(1, 9)
    stream = pdu.icreq(True, True)
    for index in range(4):
        stream += pdu.capsule(pdu.read_sqe(index, 4096), header_digest=True, data_digest=True,
                              bad_header_digest=(index == 2 and PLANT != "digest"))
    harness.send_split([(1, conn, stream)], max_segment=40)
    await harness.drain()
    await harness.clocks(500)
    got = commands_of(harness, conn)
    terms = [r for _, r in harness.responses[1] if r["kind"] == pdu.RESPONSE_TERM]
    assert len(got) == 2, f"{len(got)} commands forwarded, two expected"
    assert len(terms) == 1 and terms[0]["term_status"] == 3 and terms[0]["conn"] == 9
    assert terms[0]["term_field"] == int.from_bytes(stream[128 + 2 * 76 + 72:128 + 3 * 76], "little")
    assert harness.teardowns[1] == [(9, 0)], harness.teardowns[1]

    # a PDU type that the image does not accept
    other = conn_number(2, 4)
    harness.send(2, other, pdu.icreq() + bytes([0x06, 0, 24, 24]) + (24).to_bytes(4, "little") + bytes(16))
    await harness.drain()
    terms = [r for _, r in harness.responses[2] if r["kind"] == pdu.RESPONSE_TERM]
    assert len(terms) == 1 and terms[0]["term_status"] == 1 and terms[0]["term_field"] == 0


@cocotb.test()
async def shares_under_hogging_port(dut):
    harness = Harness(dut, seed=13)
    await harness.start()
    await harness.link_up(slots=256)
    streams = []
    for local in range(9):
        conn = conn_number(0, local)
        stream = pdu.icreq()
        for index in range(16):
            stream += pdu.capsule(pdu.read_sqe((local << 8) | index, 256))
        streams.append((0, conn, stream))
    for port in (1, 2, 3):
        conn = conn_number(port, 1)
        stream = pdu.icreq()
        for index in range(4):
            stream += pdu.capsule(pdu.read_sqe(0x1000 + index, 256))
        streams.append((port, conn, stream))
    harness.send_split(streams, max_segment=300)
    await harness.drain()
    await harness.clocks(3000)

    if PLANT == "shares":
        for _, words in list(harness.commands):
            command = parse_command(words)
            if command["conn"] >> 7 == 0:
                await harness.completion(command["tag"], pdu.cqe(command["cid"]))
        await harness.clocks(3000)

    forwarded = [parse_command(w) for _, w in harness.commands]
    port0 = [c for c in forwarded if c["conn"] >> 7 == 0]
    assert len(port0) == 64, f"port 0 forwarded {len(port0)}, its share is 64"
    for local in range(9):
        count = sum(1 for c in port0 if c["conn"] == local)
        assert count <= 8, f"connection {local} exceeded its cap with {count}"
    for port in (1, 2, 3):
        mine = [c for c in forwarded if c["conn"] >> 7 == port]
        assert len(mine) == 4, f"port {port} forwarded {len(mine)} of 4"
    order = [c["conn"] >> 7 for c in forwarded]
    assert max(order.index(p) for p in (1, 2, 3)) < 40, "other ports waited behind port 0"
    drops = [r for p in range(4) for _, r in harness.responses[p] if r["kind"] == pdu.RESPONSE_CAPSULE]
    assert not drops, f"unexpected completions {drops[:3]}"


@cocotb.test()
async def budget_with_closed_window(dut):
    harness = Harness(dut, seed=14)
    await harness.start()
    await harness.link_up()
    first = conn_number(1, 2)
    second = conn_number(1, 3)
    harness.send(1, first, pdu.icreq())
    harness.send(1, second, pdu.icreq())
    harness.send(1, first, pdu.capsule(pdu.read_sqe(0x10, 131072)))
    await harness.drain()
    assert len(commands_of(harness, first)) == 1

    harness.send(1, second, pdu.capsule(pdu.read_sqe(0x20, 4096)))
    harness.send(1, first, pdu.capsule(pdu.read_sqe(0x11, 4096)))
    await harness.drain()
    await harness.clocks(500)
    assert len(commands_of(harness, second)) == 0, "forwarded over the port's budget"

    await harness.window(first, PLANT == "budget")
    await harness.clocks(500)
    assert len(commands_of(harness, second)) == 1, "closed window still counted in the budget"
    assert len(commands_of(harness, first)) == 1, "closed-window connection forwarded"

    await harness.window(first, True)
    await harness.clocks(500)
    assert len(commands_of(harness, first)) == 1, "forwarded over the budget after the window opened"

    command = commands_of(harness, first)[0]
    await harness.completion(command["tag"], pdu.cqe(0x10))
    await harness.clocks(500)
    assert len(commands_of(harness, first)) == 2, "budget not returned by the completion"


@cocotb.test()
async def completion_follows_data(dut):
    harness = Harness(dut, seed=15)
    await harness.start()
    await harness.link_up()
    conn = conn_number(2, 6)
    harness.send(2, conn, pdu.icreq(True, False))
    harness.send(2, conn, pdu.capsule(pdu.read_sqe(0x66, 4096), header_digest=True))
    await harness.drain()
    command = commands_of(harness, conn)[0]
    tag = command["tag"]
    payload = bytes(range(256)) * 16

    if PLANT == "ordering":
        await harness.completion(tag, pdu.cqe(0x66))
    assert await harness.frame(tag, 0, payload[:2048], False)
    assert await harness.frame(tag, 2048, payload[2048:], True)
    await harness.completion(tag, pdu.cqe(0x66, dword0=0x1234))
    await harness.clocks(50)

    contexts = [c for _, c in harness.contexts[2]]
    assert [(c["offset"], c["length"], c["last"]) for c in contexts] == [(0, 2048, 0), (2048, 2048, 1)]
    assert all(c["cid"] == 0x66 and c["conn"] == 6 and c["tag"] == tag and c["header_digest"] == 1
               and c["data_digest"] == 0 for c in contexts)
    responses = [(cycle, r) for cycle, r in harness.responses[2] if r["kind"] == pdu.RESPONSE_CAPSULE]
    assert len(responses) == 1 and responses[0][1]["cqe"] == pdu.cqe(0x66, dword0=0x1234)
    assert responses[0][0] > harness.data_ends[2][-1], "CapsuleResp ahead of the last data frame"

    # a retired tag, then a wrong offset, are both rejected
    assert not await harness.frame(tag, 4096, payload[:8], True)
    harness.send(2, conn, pdu.capsule(pdu.read_sqe(0x67, 4096), header_digest=True))
    await harness.drain()
    tag = commands_of(harness, conn)[1]["tag"]
    assert not await harness.frame(tag, 8, payload[:8], False)
    assert not await harness.frame(tag, 0, payload[:8], False, epoch=2)
    await harness.completion(tag, pdu.cqe(0x99))
    assert harness.frame_rejects == 3 and harness.completion_rejects == 1


@cocotb.test()
async def retrain_error_completion(dut):
    harness = Harness(dut, seed=16)
    harness.stall = True
    await harness.start()
    await harness.link_up()
    conn = conn_number(3, 12)
    stream = pdu.icreq()
    for index in range(20):
        stream += pdu.capsule(pdu.read_sqe(0x300 + index, 4096))
    harness.send_split([(3, conn, stream)])
    await harness.drain()
    await harness.clocks(500)
    assert len(commands_of(harness, conn)) == 8, "per-connection cap"

    if PLANT == "retrain":
        harness.dut.link_up.value = 0
    else:
        await harness.retrain()
    await harness.clocks(3000)
    errors = [r for _, r in harness.responses[3] if r["kind"] == pdu.RESPONSE_CAPSULE]
    assert len(errors) == 8, f"{len(errors)} error completions"
    assert sorted(e["cqe"] >> 96 & 0xFFFF for e in errors) == list(range(0x300, 0x308))
    assert all(e["cqe"] >> 112 == pdu.STATUS_TRANSIENT for e in errors)
    assert len(commands_of(harness, conn)) == 8, "forwarded while the link was down"

    await harness.link_up(epoch=2)
    await wait_commands(harness, 16)
    await harness.clocks(200)
    again = commands_of(harness, conn)[8:]
    assert [c["cid"] for c in again] == list(range(0x308, 0x310)), "queued commands lost"
    assert all(c["epoch"] == 2 for c in again)


@cocotb.test()
async def abort_and_reuse(dut):
    harness = Harness(dut, seed=17)
    await harness.start()
    await harness.link_up()
    conn = conn_number(0, 20)
    stream = pdu.icreq()
    for index in range(20):
        stream += pdu.capsule(pdu.read_sqe(0x400 + index, 256))
    harness.send_split([(0, conn, stream)])
    await harness.drain()
    await harness.clocks(500)
    forwarded = commands_of(harness, conn)
    assert len(forwarded) == 8

    if PLANT != "abort":
        await harness.closed(conn)
    await harness.clocks(200)
    assert harness.aborts == [conn], f"abort requests {harness.aborts}"

    await harness.completion(forwarded[0]["tag"], pdu.cqe(0x400))
    await harness.abort_done(conn)
    await harness.clocks(800)
    assert harness.reuses[0] == [20], f"reuse {harness.reuses[0]}"
    assert not [r for _, r in harness.responses[0] if r["kind"] == pdu.RESPONSE_CAPSULE]
    assert len(commands_of(harness, conn)) == 8, "queued capsule forwarded after the abort"

    # the number is reused by a new host, and the port needs every one of its 64 tags
    harness.forget(conn)
    stream = pdu.icreq()
    for index in range(8):
        stream += pdu.capsule(pdu.read_sqe(0x500 + index, 256))
    harness.send(0, conn, stream)
    others = [conn_number(0, local) for local in range(21, 28)]
    for number, other in enumerate(others):
        stream = pdu.icreq()
        for index in range(8):
            stream += pdu.capsule(pdu.read_sqe(0x600 + (number << 4) + index, 256))
        harness.send(0, other, stream)
    await harness.drain()
    await harness.clocks(3000)
    assert [c["cid"] for c in commands_of(harness, conn)[8:]] == list(range(0x500, 0x508))
    assert all(len(commands_of(harness, other)) == 8 for other in others), "tags of the aborted connection kept"


@cocotb.test(timeout_time=2000, timeout_unit="us")
async def late_work_after_release(dut):
    """A capsule, a FIN and a closed report of a life that has been released are dropped."""
    harness = Harness(dut, seed=23)
    await harness.start()
    await harness.link_up()
    conn = conn_number(2, 6)
    other = conn_number(2, 7)
    harness.send(2, conn, pdu.icreq())
    harness.send(2, other, pdu.icreq())
    await harness.drain()
    assert len([r for _, r in harness.responses[2] if r["kind"] == pdu.RESPONSE_IC]) == 2

    await harness.close(conn)
    await harness.clocks(200)
    assert harness.aborts == [conn], f"abort requests {harness.aborts}"
    ended = harness.life_of(conn)
    await harness.abort_done(conn)
    await harness.clocks(300)
    assert harness.reuses[2] == [6], f"reuse {harness.reuses[2]}"

    # work that conn_state accepted before the Close reaches the unit only now
    harness.forget(conn)
    if PLANT != "late":
        harness.life_override[conn] = ended
    harness.send(2, conn, pdu.capsule(pdu.read_sqe(0x900, 512)))
    await harness.drain()
    await harness.fin(conn)
    await harness.closed(conn)
    harness.life_override.clear()
    await harness.clocks(400)
    late = [r for _, r in harness.responses[2] if r["conn"] == 6 and r["kind"] != pdu.RESPONSE_IC]
    assert not late, f"answers to the ended life: {late}"
    assert not commands_of(harness, conn), "a capsule of the ended life was forwarded"
    assert harness.aborts == [conn], f"abort requests {harness.aborts}"
    assert harness.teardowns[2] == [(6, 1)], harness.teardowns[2]
    assert not harness.drained[2], f"drained reports {harness.drained[2]}"

    # the number's next connection starts from a fresh context
    harness.forget(conn)
    harness.send(2, conn, pdu.icreq() + pdu.capsule(pdu.read_sqe(0x901, 512)))
    await harness.drain()
    await wait_commands(harness, 1)
    ic = [r for _, r in harness.responses[2] if r["kind"] == pdu.RESPONSE_IC and r["conn"] == 6]
    assert len(ic) == 2, f"{len(ic)} ICResps for number 6"
    assert [c["cid"] for c in commands_of(harness, conn)] == [0x901]
    await harness.closed(conn)
    await harness.clocks(200)
    assert harness.aborts == [conn, conn], f"abort requests {harness.aborts}"


@cocotb.test(timeout_time=2000, timeout_unit="us")
async def abort_behind_streamed_command(dut):
    """An abort that meets a Command of its connection on the way out queues its Abort after it."""
    harness = Harness(dut, seed=24)
    await harness.start()
    await harness.link_up()
    conn = conn_number(3, 2)
    harness.send(3, conn, pdu.icreq())
    await harness.drain()
    harness.command_hold = True
    harness.send(3, conn, pdu.capsule(pdu.read_sqe(0x910, 512)))
    await harness.drain()
    assert int(dut.command_valid.value) == 1, "no Command on its way out"
    if PLANT != "behind":
        cocotb.start_soon(harness.closed(conn))
    await harness.clocks(300)
    assert not harness.aborts, "the Abort was queued ahead of a Command being sent"
    harness.command_hold = False
    await harness.clocks(300)
    assert [c["cid"] for c in commands_of(harness, conn)] == [0x910]
    assert harness.aborts == [conn], f"abort requests {harness.aborts}"


@cocotb.test()
async def abort_done_behind_tag_scan(dut):
    # Abort done items of connections with forwarded commands arrive back to back, with a completion of
    # another port behind them; the link must not wait for the tag scan of each one
    harness = Harness(dut, seed=31)
    await harness.start()
    await harness.link_up()
    ended = [conn_number(0, local) for local in (3, 4, 5)]
    other = conn_number(2, 6)
    for conn in ended + [other]:
        stream = pdu.icreq()
        for index in range(4):
            stream += pdu.capsule(pdu.read_sqe(0x800 + (conn & 0x7F) * 16 + index, 256))
        harness.send(conn >> 7, conn, stream)
    await harness.drain()
    await wait_commands(harness, 16)
    await harness.clocks(200)
    assert all(len(commands_of(harness, conn)) == 4 for conn in ended + [other])

    for conn in ended:
        await harness.closed(conn)
    await harness.clocks(300)
    assert harness.aborts == ended, f"abort requests {harness.aborts}"

    first = commands_of(harness, other)[0]
    start = cocotb.utils.get_sim_time("ns")
    for conn in ended:
        await harness.abort_done(conn)
    taken = (cocotb.utils.get_sim_time("ns") - start) / 10
    assert taken <= 40, f"three Abort done items took {taken:.0f} cycles"

    # the completion waits for one tag scan at most, not for the three
    start = cocotb.utils.get_sim_time("ns")
    await harness.completion(first["tag"], pdu.cqe(first["cid"]))
    taken = (cocotb.utils.get_sim_time("ns") - start) / 10
    assert taken <= 300, f"the completion behind them took {taken:.0f} cycles"

    await harness.clocks(1500)
    assert sorted(harness.reuses[0]) == [3, 4, 5], f"reuse {harness.reuses[0]}"
    assert [r for _, r in harness.responses[2] if r["kind"] == pdu.RESPONSE_CAPSULE], "no CapsuleResp on port 2"

@cocotb.test(timeout_time=3000, timeout_unit="us")
async def close_and_abort_done_bursts(dut):
    # Close items for 64 numbers and then their Abort done items arrive back to back; each is taken within a few
    # cycles whatever the count, and a Close that crossed its number's Abort is dropped
    harness = Harness(dut, seed=37)
    await harness.start()
    await harness.link_up()
    crossed = conn_number(3, 9)
    await harness.closed(crossed)
    await harness.clocks(300)
    assert harness.aborts == [crossed], f"abort requests {harness.aborts}"
    harness.aborts.clear()

    closed = [conn_number(port, local) for port in (0, 1) for local in range(32)]
    start = cocotb.utils.get_sim_time("ns")
    for conn in closed:
        await harness.close(conn)
    await harness.close(crossed)
    taken = (cocotb.utils.get_sim_time("ns") - start) / 10
    assert taken <= 4 * 65, f"65 Close items took {taken:.0f} cycles"

    for _ in range(100000):
        if len(harness.aborts) >= len(closed):
            break
        await RisingEdge(dut.clk)
    await harness.clocks(500)
    assert sorted(harness.aborts) == closed, f"{len(harness.aborts)} abort requests after 64 Close items"
    for port in (0, 1):
        assert sorted(local for local, _ in harness.teardowns[port]) == list(range(32)), harness.teardowns[port]
    assert not harness.teardowns[3], f"teardown for the crossed Close {harness.teardowns[3]}"

    start = cocotb.utils.get_sim_time("ns")
    for conn in closed + [crossed]:
        await harness.abort_done(conn)
    taken = (cocotb.utils.get_sim_time("ns") - start) / 10
    assert taken <= 4 * 65, f"65 Abort done items took {taken:.0f} cycles"

    for _ in range(100000):
        if sum(len(harness.reuses[port]) for port in (0, 1, 3)) >= 65:
            break
        await RisingEdge(dut.clk)
    await harness.clocks(500)
    for port in (0, 1):
        assert sorted(harness.reuses[port]) == list(range(32)), f"reuse {harness.reuses[port]}"
    assert harness.reuses[3] == [9], f"reuse {harness.reuses[3]}"
    assert len(harness.aborts) == 64, f"{len(harness.aborts)} abort requests, the crossed Close was not dropped"


@cocotb.test()
async def reset_aborts_every_number(dut):
    harness = Harness(dut, seed=18)
    await harness.start(settle=False)
    await harness.link_up()
    await harness.clocks(800)
    expected = [conn_number(port, local) for port in range(4) for local in range(32)]
    assert harness.aborts == expected, f"{len(harness.aborts)} Aborts after the reset"

    # a host on a number whose Abort is still open gets nothing
    early = conn_number(1, 4)
    harness.send(1, early, pdu.icreq() + pdu.capsule(pdu.read_sqe(0x700, 512)))
    await harness.drain()
    assert not harness.responses[1] and not commands_of(harness, early), "number used before its Abort done"

    skipped = early if PLANT == "reset" else None
    for conn in expected:
        if conn != skipped:
            await harness.abort_done(conn)
    # the items are taken at once and served at the engine's pace
    answered = len(expected) - (skipped is not None)
    for waited in range(4000):
        if sum(len(reuses) for reuses in harness.reuses) >= answered:
            break
        await RisingEdge(dut.clk)
    dut._log.info(f"last reuse {waited} cycles after the last Abort done was taken")
    await harness.clocks(100)
    if skipped is None:
        assert sorted(harness.reuses[1]) == list(range(32)), harness.reuses[1]
    harness.forget(early)
    harness.send(1, early, pdu.icreq() + pdu.capsule(pdu.read_sqe(0x701, 512)))
    await harness.drain()
    ic = [r for _, r in harness.responses[1] if r["kind"] == pdu.RESPONSE_IC]
    assert len(ic) == 1 and [c["cid"] for c in commands_of(harness, early)] == [0x701]


@cocotb.test()
async def icreq_parameters_and_oversize(dut):
    harness = Harness(dut, seed=19)
    await harness.start()
    await harness.link_up()
    for local, pfv, hpda, fei in ((1, 1, 0, 8), (2, 0, 2, 10)):
        harness.send(0, conn_number(0, local), pdu.icreq(pfv=pfv, hpda=hpda))
    await harness.drain()
    terms = {r["conn"]: r for _, r in harness.responses[0] if r["kind"] == pdu.RESPONSE_TERM}
    assert terms[1]["term_status"] == 6 and terms[1]["term_field"] == 8, terms
    assert terms[2]["term_status"] == 6 and terms[2]["term_field"] == 10, terms

    # in-capsule data beyond 1,024 bytes is read and dropped, and the connection stays in step
    conn = conn_number(3, 9)
    size = 1024 if PLANT == "limits" else 2048
    harness.send(3, conn, pdu.icreq(True, True) +
                 pdu.capsule(pdu.sqe(0x01, 0x801, 0x01, size), bytes(size), True, True) +
                 pdu.capsule(pdu.read_sqe(0x802, 4096), header_digest=True, data_digest=True))
    await harness.drain()
    errors = [r for _, r in harness.responses[3] if r["kind"] == pdu.RESPONSE_CAPSULE]
    assert len(errors) == 1 and errors[0]["cqe"] >> 96 == (pdu.STATUS_SGL_LENGTH << 16) | 0x801, errors
    assert [c["cid"] for c in commands_of(harness, conn)] == [0x802]
    returned = sum(b for c, b in harness.spaces[3] if c == 9)
    expected = 128 + (8 + 64 + 4 + size + 4) + 76 + harness.window_cap(True) - harness.initial_window
    assert returned == expected, f"{returned} bytes of window returned, {expected} expected"


@cocotb.test()
async def generated_cqe_dword2(dut):
    harness = Harness(dut, seed=20)
    await harness.start()
    await harness.link_up()
    conn = conn_number(2, 3)
    harness.send(2, conn, pdu.icreq() + pdu.capsule(pdu.connect_sqe(0x901, 5), bytes(range(256)) * 4) +
                 pdu.capsule(pdu.sqe(0x01, 0x902, 0x5A, 4096)))
    await harness.drain()
    await harness.clocks(300)
    errors = [r for _, r in harness.responses[2] if r["kind"] == pdu.RESPONSE_CAPSULE]
    assert len(errors) == 1 and errors[0]["cqe"] >> 64 == (((pdu.STATUS_SGL_TYPE << 16) | 0x902) << 32) | (5 << 16)
    connect = commands_of(harness, conn)[0]
    dword2 = 0x00050007 if PLANT != "dword" else 0x00050008
    await harness.completion(connect["tag"], pdu.cqe(0x901) | (0x00050007 << 64))
    harness.send(2, conn, pdu.capsule(pdu.read_sqe(0x903, 4096)))
    await harness.drain()
    await harness.retrain()
    await harness.clocks(2000)
    errors = [r for _, r in harness.responses[2] if r["kind"] == pdu.RESPONSE_CAPSULE]
    assert errors[-1]["cqe"] >> 96 & 0xFFFF == 0x903 and errors[-1]["cqe"] >> 64 & 0xFFFFFFFF == dword2


@cocotb.test()
async def ended_mid_capsule_frees_chunks(dut):
    harness = Harness(dut, seed=21)
    await harness.start()
    chunks = harness.free_chunks()
    conn = conn_number(1, 1)
    stream = pdu.icreq() + pdu.capsule(pdu.connect_sqe(0xA00, 1), bytes(1024))
    harness.send(1, conn, stream[:128 + 600])
    await harness.drain()
    assert harness.free_chunks() < chunks, "a half-written capsule holds no chunk"
    if PLANT != "release":
        await harness.closed(conn)
        await harness.clocks(300)
        await harness.abort_done(conn)
    await harness.clocks(300)
    assert harness.free_chunks() == chunks, f"{chunks - harness.free_chunks()} chunks not returned"

    # with the link down every capsule stays in the pool. the port's share of
    # 64 chunks takes four Connects of 17 (13 of them shared), and the rest wait.
    locals_ = list(range(10, 26))
    for local in locals_:
        harness.send(1, conn_number(1, local), pdu.icreq() + pdu.capsule(pdu.connect_sqe(0xA00 + local, 1), bytes(1024)))
    await harness.drain()
    await harness.clocks(300)
    complete = [local for local in locals_ if harness.delivered.get(conn_number(1, local), 0) == 128 + 72 + 1024]
    assert len(complete) == 4, f"{len(complete)} connections received their whole Connect"
    assert not [r for _, r in harness.responses[1] if r["kind"] == pdu.RESPONSE_CAPSULE]
    await harness.link_up()
    await wait_commands(harness, len(locals_), limit=100000)
    await harness.drain()
    await harness.clocks(2000)
    assert len(harness.commands) == len(locals_), f"{len(harness.commands)} commands forwarded"
    assert harness.free_chunks() == chunks, f"{chunks - harness.free_chunks()} chunks not returned"


async def window_run(harness, port, conn, stream, entries):
    """Send a stream through the harness's window and check what comes out."""
    harness.send(port, conn, stream)
    await harness.drain()
    await wait_commands(harness, len(entries))
    await harness.clocks(500)
    local = conn & 0x7F
    ic = [r for _, r in harness.responses[port] if r["kind"] == pdu.RESPONSE_IC and r["conn"] == local]
    assert len(ic) == 1, f"{len(ic)} ICResp requests"
    got = commands_of(harness, conn)
    assert len(got) == len(entries), f"{len(got)} of {len(entries)} commands forwarded"
    for command, (entry, data) in zip(got, entries):
        assert command["words"][1:] == pdu.command_message(1, 0, conn, entry, data)[1:]
    returned = sum(b for c, b in harness.spaces[port] if c == local)
    expected = len(stream) + harness.window_cap(True) - harness.initial_window
    assert returned == expected, f"{returned} bytes returned, {expected} expected"
    returns = sum(1 for c, _ in harness.spaces[port] if c == local)
    harness.dut._log.info(f"widest window {harness.widest[conn]} bytes, {returned} bytes returned "
                          f"in {returns} returns")
    return returns


@cocotb.test()
async def icreq_through_small_window(dut):
    harness = Harness(dut, seed=22)
    await harness.start()
    assert harness.connections == 128, "runs on variant B"
    await harness.link_up()
    conn = conn_number(1, 6)
    connect = (pdu.connect_sqe(0xB01, 1), bytes(range(256)) * 4)
    read = (pdu.read_sqe(0xB02, 4096), b"")
    stream = (pdu.icreq(True, True) + pdu.capsule(*connect, True, True) +
              pdu.capsule(*read, header_digest=True, data_digest=True))
    assert len(stream) == 128 + 1104 + 76
    if PLANT == "small_window":
        stream = stream[:127]
    returns = await window_run(harness, 1, conn, stream, [connect, read])
    assert harness.widest[conn] <= 76, f"window of {harness.widest[conn]} bytes offered"
    assert returns <= 2 + len(stream) // 72, f"{returns} returns, the Connect came in small pieces"


@cocotb.test()
async def connect_under_window_cap(dut):
    harness = Harness(dut, seed=23)
    await harness.start()
    await harness.link_up()
    conn = conn_number(2, 9)
    connect = (pdu.connect_sqe(0xC01, 1), bytes(255 - (i & 0xFF) for i in range(1024)))
    reads = [(pdu.read_sqe(0xC02 + index, 512), b"") for index in range(3)]
    stream = pdu.icreq(True, True) + pdu.capsule(*connect, True, True)
    for entry, _ in reads:
        stream += pdu.capsule(entry, header_digest=True, data_digest=True)
    returns = await window_run(harness, 2, conn, stream, [connect] + reads)
    # the plant takes the cap without the header digest, which the window must pass
    cap = 144 if PLANT == "cap" else harness.window_cap(True)
    assert harness.widest[conn] <= cap, f"window of {harness.widest[conn]} bytes offered, cap {cap}"
    assert returns <= 2 + len(stream) // 144, f"{returns} returns, the Connect came in small pieces"


@cocotb.test()
async def drained_after_last_answer(dut):
    harness = Harness(dut, seed=24)
    await harness.start()
    await harness.link_up()
    conn = conn_number(3, 5)
    stream = pdu.icreq()
    for index in range(3):
        stream += pdu.capsule(pdu.read_sqe(0xD00 + index, 512))
    harness.send(3, conn, stream)
    await harness.drain()
    await wait_commands(harness, 3)
    forwarded = commands_of(harness, conn)
    assert len(forwarded) == 3
    if PLANT != "drained":
        await harness.fin(conn)
    for command in forwarded[:2]:
        await harness.completion(command["tag"], pdu.cqe(command["cid"]))
    await harness.clocks(300)
    assert not harness.drained[3], "drained with a command outstanding"
    await harness.completion(forwarded[2]["tag"], pdu.cqe(forwarded[2]["cid"]))
    await harness.clocks(300)
    assert [local for _, local in harness.drained[3]] == [5], f"drained reports {harness.drained[3]}"
    answers = [cycle for cycle, r in harness.responses[3] if r["kind"] == pdu.RESPONSE_CAPSULE]
    assert len(answers) == 3 and answers[-1] < harness.drained[3][0][0], "drained ahead of the last CapsuleResp"
    assert not harness.aborts, "a drained connection was aborted"

    # a connection with nothing outstanding is drained at its fin, and only once
    other = conn_number(3, 6)
    harness.send(3, other, pdu.icreq())
    await harness.drain()
    await harness.fin(other)
    await harness.fin(other)
    await harness.clocks(300)
    assert [local for _, local in harness.drained[3]] == [5, 6], f"drained reports {harness.drained[3]}"



@cocotb.test()
async def connect_over_budget(dut):
    harness = Harness(dut, seed=32)
    await harness.start()
    await harness.link_up()
    reader = conn_number(2, 1)
    late = conn_number(2, 2)
    harness.send(2, reader, pdu.icreq())
    harness.send(2, reader, pdu.capsule(pdu.read_sqe(0x40, 131072)))
    harness.send(2, reader, pdu.capsule(pdu.read_sqe(0x41, 4096)))
    await harness.drain()
    assert len(commands_of(harness, reader)) == 1

    # the port is over its budget, which holds reads and nothing else
    harness.send(2, late, pdu.icreq(True, True))
    if PLANT == "zero_read":
        harness.send(2, late, pdu.capsule(pdu.read_sqe(0x50, 512), header_digest=True, data_digest=True))
    else:
        harness.send(2, late, pdu.capsule(pdu.connect_sqe(0x50, 1), bytes(1024), True, True))
    await harness.drain()
    await harness.clocks(1500)
    assert len(commands_of(harness, late)) == 1, "a command without read bytes held by the port budget"
    assert len(commands_of(harness, reader)) == 1, "a read forwarded over the port budget"


@cocotb.test()
async def fin_behind_last_capsule(dut):
    harness = Harness(dut, seed=31)
    await harness.start()
    await harness.link_up()
    cases = [
        (conn_number(0, 1), False, False, pdu.read_sqe(0xF01, 512), b""),
        (conn_number(0, 2), True, True, pdu.sqe(0x01, 0xF02, 0x01, 1000), bytes(range(250)) * 4),
        (conn_number(1, 3), True, False, pdu.read_sqe(0xF03, 4096), b""),
        (conn_number(2, 4), False, True, pdu.sqe(0x01, 0xF04, 0x01, 7), b"\x5a" * 7),
    ]
    for conn, header_digest, data_digest, entry, data in cases:
        port = conn >> 7
        harness.send(port, conn, pdu.icreq(header_digest, data_digest))
        await harness.drain()
        stream = pdu.capsule(entry, data, header_digest, data_digest)
        total = harness.delivered.get(conn, 0) + len(stream)

        # rx_parser may raise the fin one cycle after the last word of the segment before it
        if PLANT == "fin_order":
            await harness.fin(conn)
        harness.send(port, conn, stream)
        while harness.delivered.get(conn, 0) < total:
            await harness.clocks(1)
        if PLANT != "fin_order":
            await harness.fin(conn)
        await harness.clocks(1500)

        local = conn & 0x7F
        reports = [cycle for cycle, number in harness.drained[port] if number == local]
        assert not reports, f"connection {conn:#05x} drained with its last command outstanding"
        forwarded = commands_of(harness, conn)
        assert len(forwarded) == 1, f"connection {conn:#05x}: {len(forwarded)} commands forwarded"
        await harness.completion(forwarded[0]["tag"], pdu.cqe(forwarded[0]["cid"]))
        await harness.clocks(300)
        reports = [cycle for cycle, number in harness.drained[port] if number == local]
        answers = [cycle for cycle, r in harness.responses[port]
                   if r["kind"] == pdu.RESPONSE_CAPSULE and r["conn"] == local]
        assert len(reports) == 1, f"connection {conn:#05x}: {len(reports)} drained reports"
        assert answers and answers[-1] < reports[0], f"connection {conn:#05x} drained ahead of its CapsuleResp"


@cocotb.test()
async def teardown_reset_at_once(dut):
    harness = Harness(dut, seed=24)
    await harness.start()
    await harness.link_up()

    # an h2ctermreq and a close item reset at once, a c2htermreq only once acknowledged
    ended = conn_number(1, 2)
    closed = conn_number(1, 3)
    failed = conn_number(1, 4)
    if PLANT == "teardown":
        ending = pdu.capsule(pdu.read_sqe(1, 4096), header_digest=True, bad_header_digest=True)
        harness.send(1, ended, pdu.icreq(True, False) + ending)
    else:
        harness.send(1, ended, pdu.icreq() + pdu.h2c_term())
    harness.send(1, failed, pdu.icreq() + bytes([0x06, 0, 24, 24]) + (24).to_bytes(4, "little") + bytes(16))
    harness.send(1, closed, pdu.icreq() + pdu.capsule(pdu.read_sqe(2, 4096)))
    await harness.drain()
    await harness.clocks(300)
    await harness.close(closed)
    await harness.clocks(300)

    got = dict(harness.teardowns[1])
    assert len(harness.teardowns[1]) == 3, harness.teardowns[1]
    assert got == {2: 1, 3: 1, 4: 0}, harness.teardowns[1]
    terms = [r["conn"] for _, r in harness.responses[1] if r["kind"] == pdu.RESPONSE_TERM]
    assert terms == [4], f"C2HTermReq for {terms}"


def reads(cid, count, length=512):
    return b"".join(pdu.capsule(pdu.read_sqe(cid + index, length)) for index in range(count))


@cocotb.test()
async def stalled_space_port_alone(dut):
    harness = Harness(dut, seed=21)
    harness.cap = 16
    await harness.start()
    await harness.link_up()
    dut.space_ready.value = 0xE
    held = [conn_number(0, 3), conn_number(0, 4)]
    for number, conn in enumerate(held):
        harness.send(0, conn, pdu.icreq() + reads(0x100 * (number + 1), 4))
        await harness.clocks(300)
    streams = [(port, conn_number(port, 4), pdu.icreq() + reads(0x200 * port, 12)) for port in (1, 2, 3)]
    harness.send_split(streams, max_segment=100)
    await harness.drain(quiet=3000)

    for port, conn, stream in streams:
        assert len(commands_of(harness, conn)) == 12, f"port {port}: {len(commands_of(harness, conn))} of 12 forwarded"
        returned = sum(count for local, count in harness.spaces[port] if local == 4)
        assert returned == len(stream), f"port {port}: {returned} of {len(stream)} bytes returned"
    assert not harness.spaces[0], "space taken on the stalled port"

    # once the port's register is free, the owed space follows
    if PLANT != "space":
        dut.space_ready.value = 0xF
    await harness.drain(quiet=3000)
    total = len(pdu.icreq() + reads(0x100, 4))
    for conn in held:
        returned = sum(count for local, count in harness.spaces[0] if local == conn & 0x7F)
        assert returned == total, f"conn {conn:#x}: {returned} of {total} bytes returned after the stall"
        assert len(commands_of(harness, conn)) == 4


@cocotb.test()
async def stalled_response_port_alone(dut):
    harness = Harness(dut, seed=22)
    harness.cap = 16
    await harness.start()
    await harness.link_up()
    harness.response_hold = 0x1
    first, second = conn_number(0, 1), conn_number(0, 2)
    harness.send(0, first, pdu.icreq(False, True))
    harness.send(0, second, pdu.icreq(True, False))
    await harness.clocks(400)
    bad = pdu.capsule(pdu.sqe(0x01, 0x2F0, 0x01, 8), bytes(8), data_digest=True, bad_data_digest=True)
    harness.send(0, first, reads(0x2A0, 2) + bad)
    streams = [(port, conn_number(port, 6), pdu.icreq() + reads(0x300 * port, 10)) for port in (1, 2, 3)]
    harness.send_split(streams, max_segment=120)
    await harness.drain(quiet=3000)

    for port, conn, _ in streams:
        got = commands_of(harness, conn)
        assert len(got) == 10, f"port {port}: {len(got)} of 10 forwarded while port 0 held its responses"
        ic = [r for _, r in harness.responses[port] if r["kind"] == pdu.RESPONSE_IC]
        assert len(ic) == 1, f"port {port}: {len(ic)} ICResp requests"
    assert not harness.responses[0], "a response was taken on the held port"
    assert not commands_of(harness, first) and not commands_of(harness, second)

    # released, the port gets both ICResps, the reject, and its reads go
    if PLANT != "response":
        harness.response_hold = 0
    await harness.drain(quiet=3000)
    answers = [(r["kind"], r["conn"]) for _, r in harness.responses[0]]
    assert answers.count((pdu.RESPONSE_IC, 1)) == 1 and answers.count((pdu.RESPONSE_IC, 2)) == 1, answers
    ic = [r for _, r in harness.responses[0] if r["kind"] == pdu.RESPONSE_IC and r["conn"] == 2]
    assert (ic[0]["header_digest"], ic[0]["data_digest"]) == (1, 0)
    rejects = [r for _, r in harness.responses[0] if r["kind"] == pdu.RESPONSE_CAPSULE]
    assert len(rejects) == 1 and (rejects[0]["cqe"] >> 96) & 0xFFFF == 0x2F0, rejects
    assert [c["cid"] for c in commands_of(harness, first)] == [0x2A0, 0x2A1]


@cocotb.test()
async def connect_beside_hogging_port(dut):
    harness = Harness(dut, seed=23)
    await harness.start()
    streams = []
    for local in range(12):
        conn = conn_number(0, local)
        stream = pdu.icreq()
        for index in range(2):
            stream += pdu.capsule(pdu.connect_sqe((local << 4) | index, 1), bytes(1024))
        streams.append((0, conn, stream))
    harness.send_split(streams, max_segment=300)
    await harness.drain(quiet=3000)

    # the link is down, so nothing leaves and port 0 keeps what it holds
    port = 0 if PLANT == "port_share" else 2
    connect = conn_number(port, 30)
    stream = pdu.icreq() + pdu.capsule(pdu.connect_sqe(0x7A0, 3), bytes(range(256)) * 4)
    harness.send(port, connect, stream)
    await harness.drain(quiet=3000)
    assert harness.sent.get(connect, 0) == len(stream), (
        f"the Connect got {harness.sent.get(connect, 0)} of {len(stream)} bytes in beside the hogs of port 0")
    await harness.link_up()
    await wait_commands(harness, 1, limit=40000)
    await harness.clocks(2000)
    got = commands_of(harness, connect)
    assert got and got[0]["cid"] == 0x7A0, "the Connect was not forwarded"


@cocotb.test()
async def broken_chain_flush(dut):
    harness = Harness(dut, seed=24)
    await harness.start()
    conn = conn_number(1, 5)
    harness.send(1, conn, pdu.icreq() + reads(0x400, 3))
    await harness.drain()
    free_before = harness.free_chunks()

    # the head capsule's link is turned back onto itself, a loop that never
    # meets the tail. the head sits 82 bits up in the connection entry.
    entry = int(dut.queue.conn_table[conn].value)
    head = (entry >> 82) & 0x3FF
    if PLANT != "chain":
        dut.queue.chain[head].value = head
    await with_timeout(harness.closed(conn), 50, "us")
    await harness.clocks(400)
    assert harness.pool_errors == 1, f"{harness.pool_errors} pool errors reported"
    assert harness.aborts == [conn], f"abort requests {harness.aborts}"
    assert harness.free_chunks() == free_before, "a chunk of the broken chain was freed"
    await harness.abort_done(conn)
    await harness.clocks(400)
    assert harness.reuses[1] == [5], f"reuse {harness.reuses[1]}"

    # the other ports go on
    other = conn_number(2, 7)
    harness.send(2, other, pdu.icreq() + reads(0x500, 4))
    await harness.link_up()
    await harness.drain()
    await wait_commands(harness, 4)
    assert len(commands_of(harness, other)) == 4


@cocotb.test()
async def digest_error_events(dut):
    harness = Harness(dut, seed=31)
    await harness.start()
    await harness.link_up()
    counts = {"header": [0] * 4, "data": [0] * 4}

    async def count():
        while True:
            await RisingEdge(dut.clk)
            await ReadOnly()
            for kind in counts:
                bits = int(getattr(dut, f"{kind}_digest_error").value)
                for port in range(4):
                    counts[kind][port] += bits >> port & 1

    cocotb.start_soon(count())
    corrupt = PLANT != "digest_count"
    data_conn, header_conn = conn_number(0, 3), conn_number(2, 5)
    harness.send(0, data_conn, pdu.icreq(False, True))
    harness.send(2, header_conn, pdu.icreq(True, True))
    await harness.clocks(400)
    harness.send(0, data_conn, reads(0x2B0, 1) + pdu.capsule(pdu.sqe(0x01, 0x2F1, 0x01, 8), bytes(8),
                                                             data_digest=True, bad_data_digest=corrupt))
    harness.send(2, header_conn, pdu.capsule(pdu.read_sqe(0x2C0, 4096), header_digest=True, data_digest=True,
                                             bad_header_digest=corrupt))
    await harness.drain(quiet=3000)
    assert counts == {"header": [0, 0, 1, 0], "data": [1, 0, 0, 0]}, counts
