"""tx_scheduler unit tests; every frame is compared byte for byte with one built by the model."""
import os

import cocotb
from cocotb.triggers import RisingEdge

from harness import (PORT, PORT_IP, PORT_MAC, Harness, Pdu, capsule_resp, c2h_data, check_frame, eth,
                     frame_blocks, tcp_frame)

PLANT = os.environ.get("SCHEDULER_PLANT", "")
CONNECTIONS = int(os.environ.get("SCHEDULER_CONNECTIONS", "32"))
ACK, FIN, SYN, RST, PSH = eth.ACK, eth.FIN, eth.SYN, eth.RST, eth.PSH
RETRY_CYCLES = 4096


def planted(name):
    return PLANT == name


def stream_segments(pdus, mss, sizes=None):
    """Expected (offset, length, psh) of a connection's stream cut by the scheduler's rule."""
    ends = []
    total = 0
    for pdu in pdus:
        total += len(pdu.data)
        ends.append(total)
    cuts = []
    offset = 0
    for size in sizes or iter(lambda: None, 0):
        if offset >= total:
            break
        length = min(mss, total - offset) if size is None else size
        cuts.append((offset, length, offset + length in ends))
        offset += length
    return cuts


def data_frames(tcb, pdus, start_seq, cuts):
    stream = b"".join(pdu.data for pdu in pdus)
    return [tcp_frame(tcb, start_seq + offset, ACK | (PSH if psh else 0), stream[offset:offset + length])
            for offset, length, psh in cuts]


async def setup(dut):
    harness = Harness(dut, CONNECTIONS)
    await harness.start()
    return harness


def check_releases(h, pdus, events=True):
    """Every block back exactly once, credits and conn_state releases per credited PDU."""
    freed = sorted(block for block, _ in h.freed)
    used = sorted(block for pdu in pdus for block in pdu.blocks)
    assert freed == used, f"blocks freed {freed}, used {used}"
    credited = [pdu for pdu in pdus if pdu.credited]
    assert [c["blocks"] for c in h.credits] == [frame_blocks(p.frame_length) for p in credited], h.credits
    assert all(c["port"] == PORT for c in h.credits), h.credits
    releases = [e["release_length"] for e in h.tx_events if e["release_frame"]]
    assert releases == ([p.frame_length for p in credited] if events else []), releases


@cocotb.test()
async def segments_of_one_pdu(dut):
    h = await setup(dut)
    tcb = h.tcb(3)
    pdu = h.queue(c2h_data(3, 2048))
    frames = await h.frames_out(2)
    cuts = [(0, 1460, planted("psh")), (1460, 620, True)]
    for got, want in zip(frames, data_frames(tcb, [pdu], tcb.snd_una, cuts)):
        check_frame(got, want, "data segment")
    await h.idle()
    sent = [(e["seq"], e["length"]) for e in h.events("SENT") if not e["release_frame"]]
    assert sent == [(0x1000_0000, 1460), (0x1000_0000 + 1460, 620)], sent
    check_releases(h, [pdu])
    assert h.retained == [(PORT << 7 | 3, 0x00000, pdu.data[:1460]), (PORT << 7 | 3, 1460, pdu.data[1460:])], \
        [(c, a, len(d)) for c, a, d in h.retained]
    h.check_clean()


@cocotb.test()
async def pdus_span_segments(dut):
    h = await setup(dut)
    tcb = h.tcb(5, snd_wnd=0)
    pdus = [h.queue(c2h_data(5, 1000)), h.queue(c2h_data(5, 700, fill=3)), h.queue(capsule_resp(5))]
    await h.until(lambda: len(h.handed) == 3 and h.events("BLOCKED", 5), what="blocked report")
    assert not h.frames, "a segment left through a closed window"
    tcb.snd_wnd = 65535
    h.send("wake", conn=5)
    frames = await h.frames_out(2)
    sizes = [1032, 732, 28] if planted("span") else [1460, 332]
    cuts = stream_segments(pdus, 1460, sizes)
    for got, want in zip(frames, data_frames(tcb, pdus, tcb.snd_una, cuts)):
        check_frame(got, want, "spanning segment")
    await h.idle()
    assert not h.frames, f"{len(h.frames)} extra frames"
    assert h.descriptors == 1, h.descriptors
    check_releases(h, pdus)
    h.check_clean()


@cocotb.test()
async def window_limits_eligibility(dut):
    h = await setup(dut)
    tcb = h.tcb(7, cwnd=2000)
    pdus = [h.queue(c2h_data(7, 2048)), h.queue(c2h_data(7, 2048, fill=9))]
    await h.until(lambda: len(h.handed) == 2, what="handover")
    lengths = []
    for _ in range(3):
        frames = await h.frames_out(1)
        lengths.append(len(frames[0]) - 54)
        await h.until(lambda: h.events("BLOCKED", 7) or sum(lengths) == 4160, what="blocked report")
        await h.idle(100)
        tcb.snd_una = tcb.snd_nxt
        h.tx_events = [e for e in h.tx_events if e["kind"] != "BLOCKED"]
        h.send("wake", conn=7)
    want = [1460, 540, 1460] if planted("window") else [1460, 1460, 1240]
    assert lengths == want, lengths
    await h.idle()
    assert not h.frames
    check_releases(h, pdus)
    h.check_clean()


@cocotb.test()
async def partial_segment_when_nothing_in_flight(dut):
    h = await setup(dut)
    tcb = h.tcb(8, snd_wnd=700)
    h.queue(c2h_data(8, 2048))
    frames = await h.frames_out(1)
    stream = h.handed[0].data
    want = tcp_frame(tcb, tcb.snd_una, ACK, stream[:600 if planted("partial") else 700])
    check_frame(frames[0], want, "window-sized segment")
    await h.until(lambda: h.events("BLOCKED", 8), what="blocked report")
    h.check_clean()


@cocotb.test()
async def round_robin_fairness(dut):
    h = await setup(dut)
    step = CONNECTIONS // 32
    members = [step * k + (1 if step > 1 else 0) for k in range(32)]
    for conn in members:
        h.tcb(conn)
    by_port = {h.tcbs[conn].port: conn for conn in members}
    for conn in members:
        h.queue(c2h_data(conn, 150))
    order = []
    rounds = 3
    while len(order) < rounds * len(members):
        frames = await h.frames_out(1)
        port = int.from_bytes(frames[0][36:38], "big")
        conn = by_port[port]
        order.append(conn)
        tcb = h.tcbs[conn]
        tcb.snd_una = tcb.snd_nxt
        h.queue(c2h_data(conn, 150, fill=len(order)))
    # after the first pass every connection is served once per round, in rising order
    ring = sorted(members)
    if planted("fairness"):
        ring = ring[::-1]
    start = ring.index(order[len(members)])
    expected = [ring[(start + i) % len(ring)] for i in range(len(members) * (rounds - 1))]
    assert order[len(members):] == expected, f"served {order[len(members):]}"
    assert sorted(order[:len(members)]) == sorted(members), order[:len(members)]
    h.check_clean()


@cocotb.test()
async def control_segments(dut):
    h = await setup(dut)
    tcb = h.tcb(9, wscale_ok=True, window=152)
    tcb.snd_una = tcb.snd_nxt = tcb.snd_max = 0x1234_5678
    cases = [
        (dict(kind="ACK", seq=0), tcp_frame(tcb, tcb.snd_nxt, ACK)),
        # an ACK request may carry an older SND.NXT, the context's is sent
        (dict(kind="ACK", seq=0x1234_5601), tcp_frame(tcb, tcb.snd_nxt, ACK)),
        (dict(kind="SYN_ACK", seq=0x1234_5677),
         tcp_frame(tcb, 0x1234_5677, SYN | ACK, mss=1460, window_scale=None if planted("control") else 0)),
        (dict(kind="PROBE", seq=0x1234_5677), tcp_frame(tcb, 0x1234_5677, ACK)),
        (dict(kind="FIN", seq=0x1234_5678), tcp_frame(tcb, 0x1234_5678, FIN | ACK)),
    ]
    for request, want in cases:
        h.send("control", conn=9, **request)
        frames = await h.frames_out(1)
        check_frame(frames[0], want, request["kind"])
    tcb.wscale_ok = False
    h.send("control", conn=9, kind="SYN_ACK", seq=0x1234_5677)
    frames = await h.frames_out(1)
    check_frame(frames[0], tcp_frame(tcb, 0x1234_5677, SYN | ACK, mss=1460), "SYN-ACK without scale")
    acks = [e for e in h.events("SENT", 9) if e["length"] == 0 and not e["fin"]]
    assert acks and all(e["ack"] == tcb.rcv_nxt for e in acks), acks
    # the RST carries SND.MAX of its context, which a segment sent after the
    # request was formed has moved past the request's own sequence number
    tcb.snd_max = 0x1234_5679 + 1460
    h.send("control", conn=9, kind="RST", seq=0x1234_5679, quiet=1)
    h.send("control", conn=9, kind="RST", seq=0x1234_5679)
    frames = await h.frames_out(1)
    check_frame(frames[0], tcp_frame(tcb, tcb.snd_max, RST | ACK, window=0), "RST")
    await h.idle()
    assert not h.frames, "the quiet RST left a segment"
    h.check_clean()


@cocotb.test()
async def retransmission_from_ring(dut):
    h = await setup(dut)
    tcb = h.tcb(11)
    pdu = h.queue(c2h_data(11, 2048))
    first = await h.frames_out(2)
    await h.idle()
    if planted("retransmit"):
        h.rings[PORT << 7 | 11][100] ^= 0x01
    iss = 0x1000_0000
    h.send("control", conn=11, kind="RETRANSMIT", seq=iss, length=1460)
    again = await h.frames_out(1)
    check_frame(again[0], first[0], "retransmitted first segment")
    h.send("control", conn=11, kind="RETRANSMIT", seq=iss + 1460, length=620)
    again = await h.frames_out(1)
    check_frame(again[0], first[1], "retransmitted last segment with PSH")
    assert h.fetches[0] == dict(conn=PORT << 7 | 11, address=0, length=1460, id=0), h.fetches[0]
    sent = [(e["seq"], e["length"]) for e in h.events("SENT", 11) if not e["release_frame"]]
    assert sent[-2:] == [(iss, 1460), (iss + 1460, 620)], sent
    await h.clocks(4)
    assert h.resent == 2, f"{h.resent} resends counted for two"
    h.fetch_error = True
    h.send("control", conn=11, kind="RETRANSMIT", seq=iss, length=1460)
    await h.until(lambda: h.ring_errors, what="ring error report")
    await h.idle()
    assert h.ring_errors == [11] and not h.frames, (h.ring_errors, len(h.frames))
    assert h.resent == 2, f"a resend that never left was counted ({h.resent})"
    h.check_clean()


@cocotb.test()
async def timeout_request_behind_go_back(dut):
    """After a timeout the go-back from SND.NXT = SND.UNA can be decided just ahead of the
    timeout's own retransmission request. The segment at SND.UNA must leave once."""
    h = await setup(dut)
    tcb = h.tcb(9)
    first_pdu = h.queue(c2h_data(9, 2048))
    first = await h.frames_out(2)
    await h.idle()
    tcb.snd_nxt = tcb.snd_una
    tcb.cwnd = tcb.mss
    second_pdu = h.queue(c2h_data(9, 1000, fill=0x60))
    await h.until(lambda: h.fetches, what="go-back fetch")
    h.send("control", conn=9, kind="RETRANSMIT", seq=tcb.snd_una, length=1460)
    await h.idle(2000)
    starts = [e["seq"] for e in h.events("SENT", 9) if e["length"] and not e["release_frame"]]
    assert starts.count(tcb.snd_una) == 2, f"segment at SND.UNA sent {starts.count(tcb.snd_una) - 1} times again"
    assert len(h.fetches) == 1, h.fetches
    check_frame(h.frames[0], first[0], "resent first segment")
    h.check_clean()


@cocotb.test()
async def reset_mid_discard(dut):
    """A reset while a dead connection's PDUs are read through must leave the port able to send,
    as after power-up."""
    h = await setup(dut)
    h.tcb(13, snd_wnd=0)
    for k in range(3):
        h.queue(c2h_data(13, 2048, fill=k))
    await h.until(lambda: len(h.handed) == 3 and h.events("BLOCKED", 13), what="blocked report")
    h.tcbs[13].state = "ENDED"
    h.send("control", conn=13, kind="RST", seq=0x1000_0000, quiet=1)
    await h.until(lambda: h.freed, what="first block of the discard")
    await h.reset()
    sender_mac, sender_ip = 0x02_00_00_00_99_02, 0x0A_00_02_64
    h.send("arp", mac=sender_mac, ip=sender_ip)
    frames = await h.frames_out(1, limit=5000)
    request = eth.Arp(operation=eth.ARP_REQUEST, sender_mac=sender_mac, sender_ip=sender_ip,
                      target_mac=0, target_ip=PORT_IP)
    want = eth.build_arp_frame(eth.arp_reply(request, PORT_MAC, PORT_IP), PORT_MAC, sender_mac, fcs=False)[:42]
    check_frame(frames[0], want, "ARP reply after the reset")
    tcb = h.tcb(3)
    pdu = h.queue(c2h_data(3, 600))
    frames = await h.frames_out(1, limit=5000)
    check_frame(frames[0], tcp_frame(tcb, tcb.snd_una, ACK | PSH, pdu.data), "segment after the reset")
    h.check_clean()


@cocotb.test()
async def ring_lost_mid_retention(dut):
    """A ring lost while a segment is being retained leaves it without a ring copy, so a ring
    error must follow the segment's report."""
    h = await setup(dut)
    tcb = h.tcb(5)
    h.queue(c2h_data(5, 2048))
    await h.until(lambda: h.dut.retain_valid.value == 1, what="first retention word")
    lost = h.cycle + 4
    h.retain_ready = lambda cycle: not lost <= cycle < lost + 120
    h.ring_open = lambda cycle: not lost <= cycle < lost + 100
    await h.frames_out(2)
    await h.idle()
    assert h.ring_errors == [5], h.ring_errors
    first = [e["cycle"] for e in h.events("SENT", 5) if e["seq"] == tcb.snd_una and e["length"] == 1460]
    assert first and first[0] < h.ring_error_cycles[0], (first, h.ring_error_cycles)
    h.check_clean()


@cocotb.test()
async def go_back_to_snd_nxt(dut):
    h = await setup(dut)
    tcb = h.tcb(12)
    first_pdu = h.queue(c2h_data(12, 2048))
    first = await h.frames_out(2)
    await h.idle()
    tcb.snd_nxt = tcb.snd_una
    second_pdu = h.queue(c2h_data(12, 1000, fill=0x40))
    frames = await h.frames_out(3)
    if planted("gobackn"):
        first = first[::-1]
    check_frame(frames[0], first[0], "first resent segment")
    check_frame(frames[1], first[1], "second resent segment")
    want = tcp_frame(tcb, 0x1000_0000 + 2080, ACK | PSH, second_pdu.data)
    check_frame(frames[2], want, "new data after the resent bytes")
    await h.idle()
    check_releases(h, [first_pdu, second_pdu])
    h.check_clean()


@cocotb.test()
async def arp_reply(dut):
    h = await setup(dut)
    sender_mac, sender_ip = 0x02_00_00_00_99_01, 0x0A_00_02_63
    h.send("arp", mac=sender_mac, ip=sender_ip)
    frames = await h.frames_out(1)
    request = eth.Arp(operation=eth.ARP_REQUEST, sender_mac=sender_mac, sender_ip=sender_ip,
                      target_mac=0, target_ip=PORT_IP)
    reply = eth.arp_reply(request, PORT_MAC, PORT_IP + int(planted("arp")))
    want = eth.build_arp_frame(reply, PORT_MAC, sender_mac, fcs=False)[:42]
    check_frame(frames[0], want, "ARP reply")
    h.check_clean()


@cocotb.test()
async def control_ahead_of_data(dut):
    # connection 4 has data and window for every decision, so only the source order lets the ACK of
    # connection 6 and a refusal RST out before its stream ends
    h = await setup(dut)
    busy = h.tcb(4)
    other = h.tcb(6)
    pdus = [h.queue(c2h_data(4, 2000, fill=k)) for k in range(3)]
    await h.until(lambda: len(h.handed) == 3, what="handover")
    await h.until(lambda: h.frames, what="first data segment")

    h.send("control", conn=6, kind="ACK", seq=0)
    h.send("reset", seq=0x0BAD_F00D, ack=0, ack_flag=0, remote_mac=other.mac, remote_ip=other.ip,
           remote_port=5555, local_port=80)
    await h.idle()
    ports = [int.from_bytes(frame[36:38], "big") for frame in h.frames]
    data = [index for index, port in enumerate(ports) if port == busy.port]
    assert len(data) == 5 and len(ports) == 7, f"frames by remote port {ports}"
    # the second segment is decided while the first leaves, so two may go ahead
    ahead = 1 if planted("order") else 2
    assert ports.index(other.port) < data[ahead] and ports.index(5555) < data[ahead], \
        f"frames by remote port {ports}"
    check_frame(h.frames[ports.index(other.port)], tcp_frame(other, other.snd_nxt, ACK), "ACK")
    check_releases(h, pdus)
    h.check_clean()


@cocotb.test()
async def reset_without_connection(dut):
    h = await setup(dut)
    host = h.tcb(20)
    del h.tcbs[20]
    common = dict(remote_mac=host.mac, remote_ip=host.ip, remote_port=5555, local_port=80)
    h.send("reset", seq=0x0BAD_F00D, ack=0, ack_flag=0, **common)
    h.send("reset", seq=0, ack=0x1111_2223, ack_flag=1, **common)
    frames = await h.frames_out(2)
    want = [tcp_frame(host, 0x0BAD_F00D, RST, ack=0, window=0, local_port=80, remote_port=5555),
            tcp_frame(host, 0, RST | ACK, ack=0x1111_2223 + int(planted("reset")), window=0,
                      local_port=80, remote_port=5555)]
    for got, expected in zip(frames, want):
        check_frame(got, expected, "refusal RST")
    h.check_clean()


@cocotb.test()
async def abort_discards_pdus(dut):
    h = await setup(dut)
    h.tcb(13, snd_wnd=0)
    pdus = [h.queue(c2h_data(13, 2048)), h.queue(capsule_resp(13)), h.queue(c2h_data(13, 300))]
    await h.until(lambda: len(h.handed) == 3 and h.events("BLOCKED", 13), what="blocked report")
    h.tcbs[13].state = "ENDED"
    h.send("control", conn=13, kind="RST", seq=0x1000_0000, quiet=1)
    await h.idle()
    assert len(h.frames) == int(planted("abort")), f"{len(h.frames)} frames after a quiet abort"
    assert h.descriptors == 1, f"{h.descriptors} descriptors back for one discarded CapsuleResp"
    check_releases(h, pdus, events=False)
    assert len(h.free_blocks) == 32
    h.check_clean()


@cocotb.test()
async def old_pdus_dropped_at_reuse(dut):
    """PDUs queued before an abort are discarded even when the SYN-ACK of the
    number's next connection is decided ahead of the discard."""
    h = await setup(dut)
    h.tcb(13, snd_wnd=0)
    pdus = [h.queue(c2h_data(13, 2048)), h.queue(capsule_resp(13)), h.queue(c2h_data(13, 300))]
    await h.until(lambda: len(h.handed) == 3 and h.events("BLOCKED", 13), what="blocked report")

    # the abort and the next SYN-ACK arrive together, so the front end takes
    # both before the arbiter offers the dead connection
    h.send("control", conn=13, kind="RST", seq=0x1000_0000, quiet=1)
    h.send("control", conn=13, kind="SYN_ACK", seq=0x5000_0000)
    fresh = h.tcb(13, iss=0x5000_0001, state="SYN_RECEIVED")
    frames = await h.frames_out(1)
    check_frame(frames[0], tcp_frame(fresh, 0x5000_0000, SYN | ACK, mss=1460), "SYN-ACK of the next connection")

    # the next connection opens its window
    fresh.state = "ESTABLISHED"
    h.send("wake", conn=13)
    await h.idle()
    old = sum(len(pdu.data) for pdu in pdus)
    sent = sum(len(frame) - 54 for frame in h.frames)
    assert not h.frames, f"{len(h.frames)} frames ({sent} of {old} old bytes) on the next connection"
    assert h.descriptors == 1, f"{h.descriptors} descriptors back for one discarded CapsuleResp"
    check_releases(h, pdus, events=False)
    assert len(h.free_blocks) == 32
    h.check_clean()


@cocotb.test()
async def full_segment_rate(dut):
    """Back-to-back full segments must leave faster than the wire takes them (1,538 bytes at
    125 MB/s is 1,107 core cycles), with the MAC taking one word in three cycles."""
    h = await setup(dut)
    if planted("rate"):
        h.mac_ready = lambda cycle: cycle % 7 == 0
    tcb = h.tcb(14, snd_wnd=0)
    pdus = [h.queue(c2h_data(14, 2048, fill=k)) for k in range(3)]
    await h.until(lambda: len(h.handed) == 3 and h.events("BLOCKED", 14), what="blocked report")
    tcb.snd_wnd = 65535
    h.send("wake", conn=14)
    frames = await h.frames_out(5, limit=60000)
    assert [len(f) for f in frames] == [1514] * 4 + [6240 - 4 * 1460 + 54], [len(f) for f in frames]
    cycles = (h.frame_cycles[3] - h.frame_cycles[0]) / 3
    dut._log.info(f"{cycles:.0f} cycles per full segment")
    assert cycles < 1107, f"{cycles:.0f} cycles per full segment"
    await h.idle()
    check_releases(h, pdus)
    h.check_clean()


@cocotb.test()
async def back_pressure(dut):
    """conn_state and the retention writes stall in bursts; every frame, event and retained byte
    must still come out right."""
    h = await setup(dut)
    h.tx_ready = lambda cycle: cycle % 5 == 0 and cycle % 400 < 300
    h.retain_ready = lambda cycle: cycle % 3 != 0 and cycle % 250 < 170
    h.retain_ignores_ready = planted("backpressure")
    tcbs = [h.tcb(2), h.tcb(6)]
    pdus = [h.queue(c2h_data(2, 2048)), h.queue(c2h_data(6, 2048, fill=0x30))]
    frames = await h.frames_out(4)
    for tcb, pdu in zip(tcbs, pdus):
        mine = [f for f in frames if int.from_bytes(f[36:38], "big") == tcb.port]
        cuts = [(0, 1460, False), (1460, 620, True)]
        for got, want in zip(mine, data_frames(tcb, [pdu], tcb.snd_una, cuts)):
            check_frame(got, want, f"segment of connection {tcb.conn}")
        assert len(mine) == 2, len(mine)
    await h.idle()
    for tcb, pdu in zip(tcbs, pdus):
        sent = [(e["seq"], e["length"]) for e in h.events("SENT", tcb.conn) if not e["release_frame"]]
        assert sent == [(0x1000_0000, 1460), (0x1000_0000 + 1460, 620)], sent
        retained = [(a, d) for c, a, d in h.retained if c == PORT << 7 | tcb.conn]
        assert retained == [(0, pdu.data[:1460]), (1460, pdu.data[1460:])], [(a, len(d)) for a, d in retained]
    check_releases(h, pdus)
    h.check_clean()


@cocotb.test()
async def reset_mid_segment(dut):
    """A reset while a segment leaves drops everything in flight; no port takes a transfer in
    reset or in the sweep after it, and a PDU offered from the first cycle after the reset is
    sent from the start."""
    h = await setup(dut)
    tcb = h.tcb(10)
    h.queue(c2h_data(10, 2048))
    await h.until(lambda: h.frame is not None and len(h.frame) > 400, what="a frame in progress")
    await h.reset()
    tcb = h.tcb(10)
    pdu = h.queue(c2h_data(10, 1000, fill=0x21))
    h.tx_events.clear()
    h.freed.clear()
    h.credits.clear()
    frames = await h.frames_out(1)
    start = 1460 if planted("midreset") else 0
    want = tcp_frame(tcb, tcb.snd_una + start, ACK | PSH, pdu.data)
    check_frame(frames[0], want, "first segment after the reset")
    await h.idle()
    assert not h.frames, f"{len(h.frames)} extra frames"
    check_releases(h, [pdu])
    h.check_clean()


@cocotb.test()
async def no_stale_request_after_reset(dut):
    """Connections that wait their turn when the unit is reset are not served afterwards. The
    record sweep clears every request bit, so after the reset, a new PDU and two retry sweeps
    (which rewrite every request bit) only the connection given new work is asked for its
    context."""
    h = await setup(dut)
    step = h.connections // 4
    conns = [1, step + 2, 2 * step + 5, 4 * step - 1]
    for conn in conns:
        h.tcb(conn)
        h.queue(c2h_data(conn, 1000, fill=conn))
    await h.until(lambda: len(h.handed) == len(conns) and h.frame is not None and len(h.frame) > 400,
                  what="every PDU queued and a frame in progress")
    await h.reset()
    h.queries.clear()
    h.frames.clear()
    fresh = conns[3] - 1
    tcb = h.tcb(fresh)
    pdu = h.queue(c2h_data(fresh, 1000, fill=0x44))
    frames = await h.frames_out(1)
    check_frame(frames[0], tcp_frame(tcb, tcb.snd_una, ACK | PSH, pdu.data), "segment after the reset")
    for _ in range(2 * RETRY_CYCLES):
        await RisingEdge(dut.clk)
    want = {fresh, conns[3]} if planted("stale") else {fresh}
    assert set(h.queries) == want, f"queries after the reset {h.queries}"
    assert not h.frames, f"{len(h.frames)} extra frames after the reset"
    h.check_clean()


@cocotb.test()
async def rst_reports(dut):
    """Every RST is reported once it has left, after everything of its connection decided before
    it, because conn_state frees the TCB only on that report."""
    h = await setup(dut)
    tcb = h.tcb(6)
    h.queue(c2h_data(6, 2048))
    await h.until(lambda: h.dut.retain_valid.value == 1, what="first data segment")
    h.send("control", conn=6, kind="RST", seq=0x1000_0000)
    await h.until(lambda: any(e["rst"] for e in h.tx_events), what="RST report")
    await h.idle()
    frames, h.frames = h.frames, []
    sent = [i for i, e in enumerate(h.tx_events) if e["conn"] == 6 and e["length"]]
    data = sum(h.tx_events[i]["length"] for i in sent)
    assert len(frames) == len(sent) + 1, f"{len(frames)} frames for {len(sent)} data segments and the RST"
    check_frame(frames[-1], tcp_frame(tcb, 0x1000_0000 + data, RST | ACK, window=0), "RST after the data")
    resets = [i for i, e in enumerate(h.tx_events) if e["conn"] == 6 and e["rst"]]
    assert len(resets) == 1 and sent, (sent, resets)
    if planted("rst"):
        resets[0] = -1
    assert sent[-1] < resets[0], f"RST reported at event {resets[0]}, its data at {sent}"

    # a quiet RST reports once the segment in the executor has left
    h.tcb(7)
    h.queue(c2h_data(7, 1000))
    await h.until(lambda: h.dut.retain_valid.value == 1, what="segment of connection 7")
    h.send("control", conn=7, kind="RST", seq=0x1000_0000, quiet=1)
    await h.frames_out(1)
    await h.idle()
    quiet = [e for e in h.tx_events if e["conn"] == 7 and e["rst"]]
    assert len(quiet) == 1 and quiet[0]["cycle"] > h.frame_cycles[-1], (quiet, h.frame_cycles[-1])

    # and an RST for a free TCB sends nothing but is reported
    h.send("control", conn=20, kind="RST", seq=0)
    await h.idle()
    assert not h.frames and [e["conn"] for e in h.tx_events if e["rst"]] == [6, 7, 20], h.tx_events[-3:]
    h.check_clean()


def c2h_term(conn):
    header = bytes((0x03, 0, 24, 0)) + (24).to_bytes(4, "little")
    return Pdu(conn, header + bytes((0x0A, 0x00)) + bytes(14), False)


@cocotb.test()
async def term_reported(dut):
    """The end of a C2HTermReq PDU is reported after the segment that carries it."""
    h = await setup(dut)
    tcb = h.tcb(4)
    pdus = [h.queue(c2h_data(4, 100)), h.queue(c2h_term(4))]
    await h.until(lambda: len(h.handed) == 2, what="both PDUs handed over")
    await h.idle()
    frames = h.frames
    stream = b"".join(p.data for p in pdus)
    payload = b"".join(f[54:] for f in frames)
    assert payload == stream, f"{len(payload)} bytes sent of {len(stream)}"
    terms = [i for i, e in enumerate(h.tx_events) if e["term"]]
    assert len(terms) == 1, [e for e in h.tx_events]
    end = 0x1000_0000 + len(stream)
    last_sent = max(i for i, e in enumerate(h.tx_events)
                    if e["length"] and (e["seq"] + e["length"]) % (1 << 32) == end)
    want_seq = end + int(planted("term"))
    assert h.tx_events[terms[0]]["seq"] == want_seq and terms[0] > last_sent, (h.tx_events, terms, last_sent)
    h.check_clean()


@cocotb.test()
async def control_while_ring_closed(dut):
    """While the SDRAM initializes, a segment that was being retained leaves without its copy and
    a ring error, control segments go out, and new data waits for the ring."""
    h = await setup(dut)
    data_tcb = h.tcb(5)
    ack_tcb = h.tcb(9)
    first = h.queue(c2h_data(5, 2048))
    await h.until(lambda: h.dut.retain_valid.value == 1 and h.retained == [] and h.retain_segment is not None,
                  what="first retention word taken")
    closed_from = h.cycle + 2
    reopen = closed_from + 12000
    h.retain_ready = lambda cycle: not closed_from <= cycle < reopen + 20
    h.ring_open = lambda cycle: not closed_from <= cycle < reopen
    h.send("control", conn=9, kind="ACK", seq=0)
    limit = 6000 if not planted("ring") else 100
    frames = await h.frames_out(2, limit=limit)
    assert h.cycle < reopen, "frames left only after the ring came back"
    check_frame(frames[1], tcp_frame(ack_tcb, ack_tcb.snd_nxt, ACK), "ACK while the ring is closed")
    check_frame(frames[0], data_frames(data_tcb, [first], 0x1000_0000, [(0, 1460, False)])[0], "cut segment")
    await h.until(lambda: h.ring_errors, what="ring error of the cut segment")
    assert h.ring_errors == [5], h.ring_errors
    await h.until(lambda: h.cycle > reopen - 200, limit=20000, what="the end of the closed ring")
    assert not h.frames, "new data left while the ring was closed"

    # the second segment waits for the ring and is retained whole
    frames = await h.frames_out(1, limit=20000)
    check_frame(frames[0], data_frames(data_tcb, [first], 0x1000_0000, [(1460, 620, True)])[0], "second segment")
    await h.idle()
    assert h.retained[-1] == (PORT << 7 | 5, 1460, first.data[1460:]), [(c, a, len(d)) for c, a, d in h.retained]
    h.check_clean()
