"""conn_state unit tests."""
import json
import os
from pathlib import Path

import cocotb
from cocotb.triggers import ReadOnly, RisingEdge, Timer

from conn_harness import CONFIG, HOST_IP, HOST_MAC, SWEEP_CYCLES, TCBS, TICK_CYCLES, Harness

CASES = Path(__file__).resolve().parents[2] / "cases" / "conn"
MASK = (1 << 32) - 1


async def ticks(h, count):
    await h.clocks(count * TICK_CYCLES + 16)


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def open_and_send(dut):
    h = Harness(dut)
    await h.start()
    conn, iss = await h.open(window=512, wscale=7)
    context = await h.query(conn)
    assert context["state"] == "ESTABLISHED", context
    assert context["snd_una"] == (iss + 1) & MASK and context["snd_max"] == (iss + 1) & MASK
    assert context["usable"] == 4380, f"initial window {context['usable']}"
    assert context["mss"] == 1460 and context["window"] == CONFIG["rcv_window_init"]
    assert context["wscale_ok"] == 1
    assert (context["remote_mac"], context["remote_ip"], context["remote_port"]) == (HOST_MAC, HOST_IP, 40000)

    await h.send("tx", conn=conn, seq=iss + 1, length=1000, ack=1001)
    context = await h.query(conn)
    assert context["snd_nxt"] == (iss + 1001) & MASK and context["snd_max"] == (iss + 1001) & MASK
    assert context["usable"] == 3380, context["usable"]

    await h.segment(conn=conn, lookup_hit=1, seq=1001, ack=iss + 1001, ack_flag=1, window=512)
    context = await h.query(conn)
    assert context["snd_una"] == (iss + 1001) & MASK
    assert context["usable"] == 5380, f"slow start should add 1000 bytes: {context['usable']}"


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def receive_and_delayed_ack(dut):
    h = Harness(dut)
    await h.start()
    conn, iss = await h.open()
    verdict = await h.segment(conn=conn, lookup_hit=1, seq=1001, ack=iss + 1, ack_flag=1,
                              window=65535, payload_length=72, psh=1)
    assert verdict == {**verdict, "conn": conn, "deliver": 1}
    await h.clocks(20)
    assert not h.take("control"), "first segment must not be acknowledged at once"

    verdict = await h.segment(conn=conn, lookup_hit=1, seq=1073, ack=iss + 1, ack_flag=1,
                              window=65535, payload_length=72)
    assert verdict["deliver"] == 1
    control = await h.wait_for("control")
    assert control[0]["kind"] == "ACK", control

    # returned space is announced at once
    h.take("control")
    await h.send("space", conn=conn, bytes=144)
    control = await h.wait_for("control")
    assert control[0]["kind"] == "ACK", "window update must be sent at once"
    context = await h.query(conn)
    assert context["rcv_nxt"] == 1145 and context["window"] == 144, context

    # out of order: dropped and acknowledged at once
    verdict = await h.segment(conn=conn, lookup_hit=1, seq=1145 + 72, ack=iss + 1, ack_flag=1,
                              window=65535, payload_length=72)
    assert verdict["deliver"] == 0, "out-of-order segment delivered"
    control = await h.wait_for("control")
    assert control[0]["kind"] == "ACK"
    context = await h.query(conn)
    assert context["rcv_nxt"] == 1145 and context["window"] == 144, context

    # a lone segment is acknowledged when the delayed-ack timer expires
    verdict = await h.segment(conn=conn, lookup_hit=1, seq=1145, ack=iss + 1, ack_flag=1,
                              window=65535, payload_length=72)
    assert verdict["deliver"] == 1
    await h.clocks(16)
    assert not h.take("control")
    await ticks(h, CONFIG["delack_ticks"])
    control = h.take("control")
    assert [c["kind"] for c in control] == ["ACK"], control


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def interlock_replay(dut):
    """Cycle-exact replay of the model's lost-update traces."""
    h = Harness(dut)
    await h.start()
    conns = [await h.open(remote_port=40000 + i) for i in range(2)]
    for path in sorted(CASES.glob("lost_update_*.json")):
        case = json.loads(path.read_text())
        await h.clocks(8)
        base = {}
        for index, (conn, iss) in enumerate(conns):
            context = await h.query(conn)
            base[index] = context
        await h.even_phase()
        by_cycle = {}
        for event in case["events"]:
            by_cycle.setdefault(event["cycle"], []).append(event)
        last = max(by_cycle)
        for cycle in range(last + 1):
            for event in by_cycle.get(cycle, []):
                conn, _ = conns[event["tcb"]]
                snd_max = base[event["tcb"]]["snd_max"]
                if event["source"] == "tx":
                    h.offer("tx", conn=conn, seq=snd_max, length=event["length"])
                elif event["source"] == "segment":
                    h.offer("segment", conn=conn, lookup_hit=1, seq=base[event["tcb"]]["rcv_nxt"],
                            ack=base[event["tcb"]]["snd_una"], ack_flag=1, window=65535)
                elif event["source"] == "query":
                    h.offer("query", conn=conn)
            await RisingEdge(dut.clk)
            for event in by_cycle.get(cycle, []):
                h.withdraw(event["source"])
        await h.clocks(16)
        for tcb, expect in case["expect"].items():
            conn, _ = conns[int(tcb)]
            context = await h.query(conn)
            grown = (context["snd_max"] - base[int(tcb)]["snd_max"]) & MASK
            assert grown == expect["snd_max_growth"], \
                f"{path.name}: snd_max grew by {grown}, expected {expect['snd_max_growth']} (lost update)"

        # the sent event also starts the retransmission timer in the flag word
        retransmit = [conn for tcb, (conn, _) in enumerate(conns) if case["expect"].get(str(tcb), {}).get("retransmit")]
        if retransmit:
            h.take("control")
            await ticks(h, CONFIG["rto_init"] + 1)
            resent = {c["conn"] for c in h.take("control") if c["kind"] == "RETRANSMIT"}
            for conn in retransmit:
                assert conn in resent, f"{path.name}: no retransmission on {conn} (lost flag word)"


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def retransmission_timeout(dut):
    h = Harness(dut)
    await h.start()
    conn, iss = await h.open()
    await h.send("tx", conn=conn, seq=iss + 1, length=1460, ack=1001)
    await h.send("tx", conn=conn, seq=iss + 1461, length=540, ack=1001)
    await ticks(h, CONFIG["rto_init"])
    control = [c for c in h.take("control") if c["kind"] == "RETRANSMIT"]
    assert control and control[0]["seq"] == (iss + 1) & MASK and control[0]["length"] == 1460, control
    context = await h.query(conn)
    assert context["snd_nxt"] == (iss + 1) & MASK, "timeout must go back to SND.UNA"
    assert context["snd_max"] == (iss + 2001) & MASK
    assert context["usable"] == 1460, f"cwnd after timeout {context['usable']}"

    # backoff, then the connection is reset after the retries
    await ticks(h, 2 * CONFIG["rto_init"] + 4 * CONFIG["rto_init"] + 8 * CONFIG["rto_init"] + 4)
    kinds = [c["kind"] for c in h.take("control")]
    assert kinds.count("RETRANSMIT") == CONFIG["retries"] - 1 and kinds[-1] == "RST", kinds
    assert h.seen["closed"] and h.seen["closed"][-1]["conn"] == conn


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def late_resend_after_full_ack(dut):
    """A resend decided before the ACK of everything leaves after it. The timer stays stopped and
    the connection stays open, as nothing is unacknowledged."""
    h = Harness(dut)
    await h.start()
    conn, iss = await h.open()
    await h.send("tx", conn=conn, seq=iss + 1, length=1460, ack=1001)
    await h.send("tx", conn=conn, seq=iss + 1461, length=1460, ack=1001)
    await ticks(h, CONFIG["rto_init"])
    control = [c for c in h.take("control") if c["kind"] == "RETRANSMIT"]
    assert control and control[0]["seq"] == (iss + 1) & MASK, control

    # the host acknowledges everything, then the go-back resends leave
    await h.segment(conn=conn, lookup_hit=1, seq=1001, ack=iss + 2921, ack_flag=1, window=65535)
    await h.send("tx", conn=conn, seq=iss + 1, length=1460, ack=1001)
    await h.send("tx", conn=conn, seq=iss + 1461, length=1460, ack=1001)
    context = await h.query(conn)
    assert context["snd_una"] == context["snd_max"] == (iss + 2921) & MASK, context

    # longer than the retries at the largest backoff
    await ticks(h, (CONFIG["retries"] + 1) * CONFIG["rto_max"] + 1)
    kinds = [c["kind"] for c in h.take("control")]
    assert not kinds, f"idle, fully acknowledged connection sent {kinds}"
    assert (await h.query(conn))["state"] == "ESTABLISHED"
    assert not h.take("closed"), "idle, fully acknowledged connection closed"

    # the next new segment starts the timer again
    await h.send("tx", conn=conn, seq=iss + 2921, length=1000, ack=1001)
    await ticks(h, 2 * CONFIG["rto_max"])
    control = [c for c in h.take("control") if c["kind"] == "RETRANSMIT"]
    assert control and control[0]["seq"] == (iss + 2921) & MASK, control


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def fast_retransmit(dut):
    h = Harness(dut)
    await h.start()
    conn, iss = await h.open()
    for i in range(3):
        await h.send("tx", conn=conn, seq=iss + 1 + 1460 * i, length=1460, ack=1001)
    for _ in range(3):
        await h.segment(conn=conn, lookup_hit=1, seq=1001, ack=iss + 1, ack_flag=1, window=65535)
    control = await h.wait_for("control")
    assert control[0]["kind"] == "RETRANSMIT" and control[0]["seq"] == (iss + 1) & MASK, control
    context = await h.query(conn)
    flight = 3 * 1460
    ssthresh = max(flight // 2, 2 * 1460)
    assert context["usable"] == ssthresh + 3 * 1460 - flight, context["usable"]

    # partial ack retransmits the next segment, the full ack ends recovery
    h.take("control")
    await h.segment(conn=conn, lookup_hit=1, seq=1001, ack=iss + 1461, ack_flag=1, window=65535)
    control = await h.wait_for("control")
    assert control[0]["kind"] == "RETRANSMIT" and control[0]["seq"] == (iss + 1461) & MASK
    await h.segment(conn=conn, lookup_hit=1, seq=1001, ack=iss + 1 + flight, ack_flag=1, window=65535)
    context = await h.query(conn)
    assert context["usable"] == min(ssthresh, 1460 + 1460), context["usable"]


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def grant_window_and_persist(dut):
    h = Harness(dut)
    await h.start()
    conn, iss = await h.open(window=2000)
    await h.send("grant", conn=conn, length=1024)
    answer = await h.wait_for("answer")
    assert answer[0]["granted"] == 1, answer
    await h.send("grant", conn=conn, length=2048)
    answer = await h.wait_for("answer")
    assert answer[0]["granted"] == 0, "frame beyond the window granted"
    window = await h.wait_for("window")
    assert window[0] == {**window[0], "conn": conn, "open": 0}

    # nothing unacknowledged and a frame waiting: probes
    await ticks(h, CONFIG["rto_init"] + 1)
    probes = [c for c in h.take("control") if c["kind"] == "PROBE"]
    assert probes and probes[0]["seq"] == iss & MASK, probes

    # the reserved frame leaves, then a window update opens the waiting one
    await h.send("tx", conn=conn, seq=iss + 1, length=1056, ack=1001, release_frame=1, release_length=1024)
    await h.segment(conn=conn, lookup_hit=1, seq=1001, ack=iss + 1057, ack_flag=1, window=8000)
    window = await h.wait_for("window")
    assert window[0]["open"] == 1, window
    await h.send("grant", conn=conn, length=2048)
    answer = await h.wait_for("answer")
    assert answer[0]["granted"] == 1


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def grant_bounded_by_cwnd(dut):
    """While data is in flight a frame is granted only within cwnd, so a host that stops
    acknowledging holds no TXB blocks beyond what may be sent to it. With nothing in flight or
    granted, a frame larger than cwnd is still granted."""
    h = Harness(dut)
    await h.start()
    conn, iss = await h.open(mss=536)
    await h.send("grant", conn=conn, length=2048)
    assert (await h.wait_for("answer"))[0]["granted"] == 1
    await h.send("tx", conn=conn, seq=iss + 1, length=2080, ack=1001, release_frame=1, release_length=2048)
    await h.send("grant", conn=conn, length=2048)
    answer = await h.wait_for("answer")
    assert answer[0]["granted"] == 0, "frame beyond cwnd granted with data in flight"
    window = await h.wait_for("window")
    assert window[0] == {**window[0], "conn": conn, "open": 0}

    # a timeout drops cwnd to one SMSS, and nothing reopens the window
    await ticks(h, CONFIG["rto_init"])
    context = await h.query(conn)
    assert context["usable"] == 536 and context["snd_nxt"] == (iss + 1) & MASK, context
    assert not h.take("window"), "window reopened with data in flight beyond cwnd"

    # everything acknowledged: cwnd is 2 SMSS, below the frame, and the frame goes
    await h.segment(conn=conn, lookup_hit=1, seq=1001, ack=iss + 2081, ack_flag=1, window=65535)
    window = await h.wait_for("window")
    assert window[0] == {**window[0], "conn": conn, "open": 1}, window
    await h.send("grant", conn=conn, length=2048)
    assert (await h.wait_for("answer"))[0]["granted"] == 1, "frame refused with nothing in flight"
    await h.send("grant", conn=conn, length=2048)
    assert (await h.wait_for("answer"))[0]["granted"] == 0, "second frame beyond cwnd granted"


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def passive_close(dut):
    h = Harness(dut)
    await h.start()
    conn, iss = await h.open()
    verdict = await h.segment(conn=conn, lookup_hit=1, seq=1001, ack=iss + 1, ack_flag=1, window=65535, fin=1)
    assert verdict["deliver"] == 1, "an in-order fin must be passed on for its report"
    control = await h.wait_for("control")
    assert control[0]["kind"] == "ACK"
    context = await h.query(conn)
    assert context["state"] == "CLOSE_WAIT" and context["rcv_nxt"] == 1002, context

    # a repeated fin is acknowledged again but not passed on
    verdict = await h.segment(conn=conn, lookup_hit=1, seq=1001, ack=iss + 1, ack_flag=1, window=65535, fin=1)
    assert verdict["deliver"] == 0, "a repeated fin was passed on"
    control = await h.wait_for("control")
    assert control[0]["kind"] == "ACK" and control[0]["seq"] == (iss + 1) & MASK

    h.take("control")
    await h.send("drained", conn=conn)
    control = await h.wait_for("control")
    assert control[0]["kind"] == "FIN" and control[0]["seq"] == (iss + 1) & MASK, control
    await h.send("tx", conn=conn, seq=iss + 1, length=0, fin=1, ack=1002)
    context = await h.query(conn)
    assert context["state"] == "LAST_ACK"
    await h.segment(conn=conn, lookup_hit=1, seq=1002, ack=iss + 2, ack_flag=1, window=65535)
    closed = await h.wait_for("closed")
    removed = await h.wait_for("remove")
    assert closed[0]["conn"] == conn and removed[0]["remote_port"] == 40000
    context = await h.query(conn)
    assert context["state"] == "ENDED"
    await h.send("reuse", conn=conn)
    context = await h.query(conn)
    assert context["state"] == "FREE"


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def resets_and_sweeps(dut):
    h = Harness(dut)
    await h.start()
    first, iss = await h.open(remote_port=40001)

    # in-window rst gets a challenge ack, an exact one aborts quietly
    await h.segment(conn=first, lookup_hit=1, seq=1005, rst=1)
    control = await h.wait_for("control")
    assert control[0]["kind"] == "ACK", control
    await h.segment(conn=first, lookup_hit=1, seq=1001, rst=1)
    control = await h.wait_for("control")
    assert control[0]["kind"] == "RST" and control[0]["quiet"] == 1, control
    assert (await h.wait_for("closed"))[0]["conn"] == first

    # ring loss resets only the connection with unacknowledged data
    busy, busy_iss = await h.open(remote_port=40002)
    idle, _ = await h.open(remote_port=40003)
    await h.send("tx", conn=busy, seq=busy_iss + 1, length=100, ack=1001)
    h.take("control")
    h.take("closed")
    dut.ring_lost.value = 1
    await RisingEdge(dut.clk)
    dut.ring_lost.value = 0
    await h.clocks(SWEEP_CYCLES)
    resets = [c for c in h.take("control") if c["kind"] == "RST"]
    assert [(c["conn"], c["quiet"]) for c in resets] == [(busy, 0)], resets
    assert [c["conn"] for c in h.take("closed")] == [busy]

    # phy loss ends the rest without a segment
    dut.link_down.value = 1
    await h.clocks(SWEEP_CYCLES)
    resets = [c for c in h.take("control") if c["kind"] == "RST"]
    assert [(c["conn"], c["quiet"]) for c in resets] == [(idle, 1)], resets
    assert [c["conn"] for c in h.take("closed")] == [idle]
    dut.link_down.value = 0


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def syn_while_down(dut):
    """A SYN that reaches a port held down after its sweep is ended by a further sweep."""
    h = Harness(dut)
    await h.start()
    dut.link_down.value = 1
    await h.clocks(SWEEP_CYCLES)
    h.take("control")
    verdict = await h.segment(lookup_hit=0, seq=7000, syn=1, remote_mac=HOST_MAC, remote_ip=HOST_IP,
                              remote_port=43000, local_port=4420)
    assert verdict["deliver"] == 1, verdict
    conn = verdict["conn"]
    await h.clocks(SWEEP_CYCLES)
    resets = [c for c in h.take("control") if c["kind"] == "RST"]
    assert [(c["conn"], c["quiet"]) for c in resets] == [(conn, 1)], f"half-open tcb not ended: {resets}"
    assert [r["conn"] for r in h.take("remove")] == [conn]
    assert (await h.query(conn))["state"] == "FREE"
    dut.link_down.value = 0


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def syn_after_queued_sweep(dut):
    """A second drop during a PHY-loss sweep queues no further sweep, and a SYN taken once phy_sweep is
    low keeps its TCB."""
    h = Harness(dut)
    await h.start()

    # the second drop comes while the first sweep is still walking
    dut.link_down.value = 1
    await h.clocks(20)
    dut.link_down.value = 0
    await h.clocks(5)
    dut.link_down.value = 1
    await h.clocks(5)
    dut.link_down.value = 0

    # the core offers the next frame only once phy_sweep is low, after the rest of one walk of about 20
    # cycles a tcb, while a second walk would double that
    waited = 0
    while int(dut.phy_sweep.value) and waited < 2 * SWEEP_CYCLES:
        await RisingEdge(dut.clk)
        waited += 1
    assert waited < 30 * TCBS, f"phy_sweep high for {waited} cycles after the second drop, a second sweep"
    h.take("control")
    verdict = await h.segment(lookup_hit=0, seq=7000, syn=1, remote_mac=HOST_MAC, remote_ip=HOST_IP,
                              remote_port=43100, local_port=4420)
    assert verdict["deliver"] == 1, verdict
    conn = verdict["conn"]
    await h.clocks(2 * SWEEP_CYCLES)
    kinds = [(c["conn"], c["kind"], c["quiet"]) for c in h.take("control")]
    assert kinds == [(conn, "SYN_ACK", 0)], f"SYN taken with the port up was swept: {kinds}"
    assert (await h.query(conn))["state"] == "SYN_RECEIVED"


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def open_count_follows_tcbs(dut):
    """open_count is the number of tcbs in use, from the SYN to the free list."""
    h = Harness(dut)
    await h.start()
    assert int(dut.open_count.value) == 0
    opened = [await h.open(remote_port=44000 + i) for i in range(3)]
    verdict = await h.segment(lookup_hit=0, seq=9000, syn=1, remote_mac=HOST_MAC, remote_ip=HOST_IP,
                              remote_port=44100, local_port=4420)
    assert verdict["deliver"] == 1
    await h.clocks(4)
    assert int(dut.open_count.value) == 4, f"open_count {int(dut.open_count.value)} with four tcbs in use"

    # the sweep frees the half-open tcb at once, the others wait for their rst and release
    dut.link_down.value = 1
    await h.clocks(SWEEP_CYCLES)
    dut.link_down.value = 0
    assert int(dut.open_count.value) == 3, f"open_count {int(dut.open_count.value)} after the sweep"
    for conn, iss in opened:
        await h.send("tx", conn=conn, seq=iss + 1, length=0, rst=1)
        await h.send("reuse", conn=conn)
    await h.clocks(100)
    assert int(dut.open_count.value) == 0, f"open_count {int(dut.open_count.value)} with every tcb free"


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def table_full(dut):
    h = Harness(dut)
    await h.start()
    count = int(os.environ.get("CONN_TCBS", "32"))
    opened = set()
    for i in range(count):
        conn, _ = await h.open(remote_port=41000 + i)
        opened.add(conn)
    assert len(opened) == count
    verdict = await h.segment(lookup_hit=0, seq=5, syn=1, remote_mac=HOST_MAC, remote_ip=HOST_IP,
                              remote_port=42000, local_port=4420)
    assert verdict["deliver"] == 0, "a syn was accepted with every tcb in use"


# longest pick-to-end of each event kind that the conn_state chapter states
EVENT_CYCLES = {"segment": 75, "syn": 55, "tx": 35, "query": 20, "grant": 28, "space": 21, "idle timer": 9}
KIND_NAMES = {0: "segment", 1: "tx", 2: "query", 3: "grant", 5: "space", 9: "timer"}


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def event_cycles(dut):
    h = Harness(dut)
    await h.start()
    spans = {name: [] for name in EVENT_CYCLES}

    async def watch():
        start = None
        cycle = 0
        while True:
            await RisingEdge(dut.clk)
            await ReadOnly()
            cycle += 1
            if int(dut.pick.value):
                start = cycle
            if int(dut.finish.value) and start is not None:
                name = KIND_NAMES.get(int(dut.kind.value))
                if name == "segment" and int(dut.segment_held.value) >> 235 & 1 == 0:
                    name = "syn"
                if name == "timer":
                    name = "idle timer" if int(dut.fl.value) & 7 in (0, 5, 6) else None
                if name:
                    spans[name].append(cycle - start + 1)

    cocotb.start_soon(watch())
    conn, iss = await h.open(window=65535, wscale=7)
    seq, snd = 1001, iss + 1
    for _ in range(4):
        await h.segment(conn=conn, lookup_hit=1, seq=seq, ack=snd, ack_flag=1, window=512, payload_length=72)
        seq += 72
        await h.query(conn)
        await h.send("tx", conn=conn, seq=snd, length=1460, ack=seq)
        snd += 1460
        await h.segment(conn=conn, lookup_hit=1, seq=seq, ack=snd, ack_flag=1, window=512)
        await h.send("space", conn=conn, bytes=72)
        await h.send("grant", conn=conn, length=1024)
        await h.send("tx", conn=conn, seq=snd, length=1056, ack=seq, release_frame=1, release_length=1024)
        snd += 1056
    for _ in range(3):
        await h.segment(conn=conn, lookup_hit=1, seq=seq, ack=snd - 1056, ack_flag=1, window=512)
    await ticks(h, 2)
    for name, limit in EVENT_CYCLES.items():
        seen = spans[name]
        assert seen, f"no {name} event measured"
        dut._log.info(f"{name}: {len(seen)} events, {min(seen)} to {max(seen)} cycles, limit {limit}")
        assert max(seen) <= limit, f"{name} took {max(seen)} cycles, the chapter states {limit}"


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def drained_fin_after_flight(dut):
    """The fin asked for by drained waits until everything sent is acknowledged."""
    h = Harness(dut)
    await h.start()
    conn, iss = await h.open()
    await h.send("tx", conn=conn, seq=iss + 1, length=500, ack=1001)
    verdict = await h.segment(conn=conn, lookup_hit=1, seq=1001, ack=iss + 1, ack_flag=1, window=65535,
                              fin=1, payload_length=40)
    assert verdict["deliver"] == 1
    h.take("control")
    await h.send("drained", conn=conn)
    await h.clocks(40)
    assert not [c for c in h.take("control") if c["kind"] == "FIN"], "fin asked for with data unacknowledged"
    await h.segment(conn=conn, lookup_hit=1, seq=1042, ack=iss + 501, ack_flag=1, window=65535)
    control = await h.wait_for("control")
    assert control[0]["kind"] == "FIN" and control[0]["seq"] == (iss + 501) & MASK, control
    await h.segment(conn=conn, lookup_hit=1, seq=1042, ack=iss + 501, ack_flag=1, window=65535)
    await h.clocks(40)
    assert not h.take("control"), "fin asked for twice"


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def teardown_reset_and_late_send(dut):
    h = Harness(dut)
    await h.start()

    # reset at once: an idle connection sends its rst with SND.MAX, and no
    # closed report follows, because capsule_queue is already aborting it
    conn, iss = await h.open(remote_port=40002)
    await h.send("tx", conn=conn, seq=iss + 1, length=100, ack=1001)
    h.take("control")
    dut.teardown_reset.value = 1
    await h.send("teardown", conn=conn)
    dut.teardown_reset.value = 0
    control = await h.wait_for("control")
    assert control[0]["kind"] == "RST" and control[0]["quiet"] == 0, control
    assert control[0]["seq"] == (iss + 101) & MASK, control
    assert (await h.wait_for("remove"))[0]["remote_port"] == 40002

    # a segment decided before the abort and reported after it still moves SND.MAX
    await h.send("tx", conn=conn, seq=iss + 101, length=600, ack=1001)
    context = await h.query(conn)
    assert context["state"] == "RESETTING" and context["snd_max"] == (iss + 701) & MASK, context
    await h.send("tx", conn=conn, seq=iss + 101, length=300, ack=1001)
    await h.send("tx", conn=conn, kind=1, seq=iss + 701, length=0)
    context = await h.query(conn)
    assert context["snd_max"] == (iss + 701) & MASK and context["snd_una"] == (iss + 1) & MASK
    await h.clocks(40)
    assert not h.take("control"), "a sent event on an ended connection made an output"

    # the rst report ends the tcb, and the release frees it
    await h.send("tx", conn=conn, seq=iss + 701, length=0, rst=1)
    assert (await h.query(conn))["state"] == "ENDED"
    await h.send("reuse", conn=conn)
    assert (await h.query(conn))["state"] == "FREE"
    assert not h.take("closed"), "a teardown was answered with a closed report"


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def term_sent_arms_reset(dut):
    """After a C2HTermReq teardown only the acknowledgement of the C2HTermReq itself resets."""
    h = Harness(dut)
    await h.start()
    conn, iss = await h.open(remote_port=40001)
    await h.send("teardown", conn=conn)
    await h.clocks(40)
    assert not h.take("control") and not h.take("closed"), "teardown without reset ended an idle connection"

    # a data segment ahead of the C2HTermReq is sent and acknowledged
    await h.send("tx", conn=conn, seq=iss + 1, length=64, ack=1001)
    await h.segment(conn=conn, lookup_hit=1, seq=1001, ack=iss + 65, ack_flag=1, window=65535)
    await h.clocks(40)
    assert not [c for c in h.take("control") if c["kind"] == "RST"], "reset before the C2HTermReq was sent"

    # the segment with the C2HTermReq, its end report, then its acknowledgement
    await h.send("tx", conn=conn, seq=iss + 65, length=24, ack=1001)
    await h.send("tx", conn=conn, seq=iss + 89, length=0, ack=1001, term=1)
    await h.clocks(40)
    assert not [c for c in h.take("control") if c["kind"] == "RST"], "reset before the C2HTermReq was acknowledged"
    await h.segment(conn=conn, lookup_hit=1, seq=1001, ack=iss + 89, ack_flag=1, window=65535)
    control = await h.wait_for("control")
    assert control[0]["kind"] == "RST" and control[0]["seq"] == (iss + 89) & MASK, control
    assert (await h.wait_for("remove"))[0]["remote_port"] == 40001
    await h.clocks(40)
    assert not h.take("closed"), "a teardown was answered with a closed report"


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def reuse_waits_for_rst(dut):
    """A released tcb is not opened again while its rst waits in the scheduler."""
    h = Harness(dut)
    await h.start()
    count = int(os.environ.get("CONN_TCBS", "32"))
    opened = []
    for i in range(count):
        conn, iss = await h.open(remote_port=41000 + i)
        opened.append((conn, iss))
    victim, victim_iss = opened[3]
    dut.teardown_reset.value = 1
    await h.send("teardown", conn=victim)
    dut.teardown_reset.value = 0
    control = await h.wait_for("control")
    assert control[0]["kind"] == "RST" and control[0]["conn"] == victim, control

    # Abort done overtakes the rst
    await h.send("reuse", conn=victim)
    context = await h.query(victim)
    assert context["state"] == "RESETTING", f"released before its rst left: {context}"
    syn = dict(lookup_hit=0, seq=5, syn=1, remote_mac=HOST_MAC, remote_ip=HOST_IP, remote_port=42000,
               local_port=4420)
    verdict = await h.segment(**syn)
    assert verdict["deliver"] == 0, f"tcb {verdict['conn']} opened while its rst waits"

    await h.send("tx", conn=victim, seq=victim_iss + 1, length=0, rst=1)
    assert (await h.query(victim))["state"] == "FREE"
    verdict = await h.segment(**syn)
    assert verdict["deliver"] == 1 and verdict["conn"] == victim, verdict
    assert not h.take("closed"), "a teardown was answered with a closed report"
    removed = [r["conn"] for r in h.take("remove")]
    assert removed == [victim], f"lookup entries removed: {removed}"
    await h.clocks(40)
    stray = [c for c in h.take("control") if c["conn"] != victim]
    assert not stray, f"requests for other connections: {stray}"
    for conn, _ in opened:
        if conn != victim:
            assert (await h.query(conn))["state"] == "ESTABLISHED", f"tcb {conn} changed"
    verdict = await h.segment(**{**syn, "remote_port": 42001})
    assert verdict["deliver"] == 0, f"tcb {verdict['conn']} handed out twice"


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def open_waits_for_first_release(dut):
    """After a reset a tcb is opened only once capsule_queue has released its number."""
    h = Harness(dut)
    await h.start(release=False)
    syn = dict(lookup_hit=0, seq=5, syn=1, remote_mac=HOST_MAC, remote_ip=HOST_IP, remote_port=42000,
               local_port=4420)
    verdict = await h.segment(**syn)
    assert verdict["deliver"] == 0, f"tcb {verdict['conn']} opened before any release"
    assert (await h.query(5))["state"] == "ENDED"
    h.take("control")

    await h.send("reuse", conn=5)
    verdict = await h.segment(**syn)
    assert verdict["deliver"] == 1 and verdict["conn"] == 5, verdict
    assert verdict["life"] == 1, f"first life of tcb 5 reported as {verdict['life']}"
    verdict = await h.segment(**{**syn, "remote_port": 42001})
    assert verdict["deliver"] == 0, f"tcb {verdict['conn']} opened before its release"


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def life_flips_at_release(dut):
    """Verdicts and closed reports carry the life of the number, which each release flips."""
    h = Harness(dut)
    await h.start(release=False)
    await h.send("reuse", conn=9)
    conn, iss = await h.open(remote_port=40009)
    assert conn == 9 and h.take("verdict")[-1]["life"] == 1

    # the closed report of the host's rst is still queued at the release
    dut.closed_ready.value = 0
    await h.segment(conn=conn, lookup_hit=1, seq=1001, rst=1)
    await h.send("tx", conn=conn, seq=iss + 1, length=0, rst=1)
    assert (await h.query(conn))["state"] == "ENDED"
    await h.send("reuse", conn=conn)
    assert (await h.query(conn))["state"] == "FREE"
    h.take("control")
    again, _ = await h.open(remote_port=40010, host_seq=3000)
    assert again == conn and h.take("verdict")[-1]["life"] == 0
    await h.segment(conn=conn, lookup_hit=1, seq=3001, rst=1)
    await h.clocks(100)
    dut.closed_ready.value = 1
    closed = await h.wait_for("closed", count=2)
    assert [(c["conn"], c["life"]) for c in closed] == [(conn, 1), (conn, 0)], closed


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def release_before_term_ack(dut):
    """Abort done can arrive before the C2HTermReq is acknowledged, and the tcb is still freed."""
    h = Harness(dut)
    await h.start()
    conn, iss = await h.open(remote_port=40003)
    await h.send("teardown", conn=conn)
    await h.send("reuse", conn=conn)
    assert (await h.query(conn))["state"] == "ESTABLISHED"
    await h.send("tx", conn=conn, seq=iss + 1, length=24, ack=1001)
    await h.send("tx", conn=conn, seq=iss + 25, length=0, ack=1001, term=1)
    await h.segment(conn=conn, lookup_hit=1, seq=1001, ack=iss + 25, ack_flag=1, window=65535)
    control = await h.wait_for("control")
    assert control[0]["kind"] == "RST", control
    assert (await h.query(conn))["state"] == "RESETTING"
    await h.send("tx", conn=conn, seq=iss + 25, length=0, rst=1)
    assert (await h.query(conn))["state"] == "FREE", "the tcb leaked"
    assert not h.take("closed"), "a teardown was answered with a closed report"


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def control_full_query(dut):
    """A query is answered while the control fifo is full and events that need it wait."""
    h = Harness(dut)
    await h.start()
    conn, iss = await h.open()

    # the scheduler is sending a long segment and takes no request
    dut.control_ready.value = 0
    for _ in range(8):
        await h.send("space", conn=conn, bytes=100)
        await h.clocks(30)
    assert int(dut.control_full.value) == 1, "eight window updates did not fill the control fifo"

    # an out-of-order segment and a space return wait for room
    await h.send("segment", conn=conn, lookup_hit=1, seq=5000, ack=iss + 1, ack_flag=1, window=65535,
                 payload_length=72)
    await h.send("space", conn=conn, bytes=100)

    # the scheduler takes one request and asks for the context
    dut.control_ready.value = 1
    await RisingEdge(dut.clk)
    await ReadOnly()
    await Timer(1, unit="ns")
    dut.control_ready.value = 0
    context = await h.query(conn)
    assert context["conn"] == conn and context["state"] == "ESTABLISHED", context
    await h.send("tx", conn=conn, seq=iss + 1, length=0, ack=1001)
    context = await h.query(conn)
    assert context["conn"] == conn, context

    dut.control_ready.value = 1
    control = await h.wait_for("control", count=10)
    assert all(c["kind"] == "ACK" and c["conn"] == conn for c in control), control
    assert h.take("verdict")[-1]["deliver"] == 0, "out-of-order segment delivered"
    await h.clocks(60)
    assert not h.take("control"), "more requests than events"
    assert not h.overflows, f"push into a full fifo: {h.overflows}"


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def window_full_grant(dut):
    """A refused grant is answered while the window fifo is full."""
    h = Harness(dut)
    await h.start()
    conns = []
    for index in range(9):
        conn, iss = await h.open(remote_port=41000 + index, window=512)
        conns.append(conn)

    # the credit manager waits for each answer and takes no window event
    dut.window_ready.value = 0
    for conn in conns[:8]:
        await h.send("grant", conn=conn, length=2048)
        assert (await h.wait_for("answer"))[0]["granted"] == 0
    await h.clocks(4)
    assert int(dut.window_full.value) == 1, "eight refused grants did not fill the window fifo"
    await h.send("grant", conn=conns[8], length=2048)
    answer = await h.wait_for("answer", limit=400)
    assert answer[0] == {**answer[0], "conn": conns[8], "granted": 0}, answer

    # the refused connection still reopens once the frame fits
    dut.window_ready.value = 1
    window = await h.wait_for("window", count=8)
    assert [w["conn"] for w in window] == conns[:8] and not any(w["open"] for w in window), window
    await h.segment(conn=conns[8], lookup_hit=1, seq=1001, ack=iss + 1, ack_flag=1, window=8000)
    window = await h.wait_for("window")
    assert window[0] == {**window[0], "conn": conns[8], "open": 1}, window
    assert not h.overflows, f"push into a full fifo: {h.overflows}"
