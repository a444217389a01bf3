"""Races at the end of a connection: boot Aborts, a Close beside a host RST, a capsule beside a Close or PHY loss,
old PDUs on a reused number."""
import cocotb
from cocotb.triggers import Timer, ValueChange
from cocotb.utils import get_sim_time

from bench import port_register, value_int
from environment import Load, Top, caught
from host import image_ip
from nvmetcp_model import ethernet as eth
from nvmetcp_model import link
from nvmetcp_model import nvme_tcp as nvme
from nvmetcp_model.ethernet import RST, SYN
from test_teardown import spread_port

SEQ = 1 << 32


def now():
    return get_sim_time("ns") / 1000.0


def port_of(number):
    return link.connection_parts(number)[0]


async def pause(microseconds):
    # a Timer takes whole picoseconds and no empty wait
    await Timer(max(1, round(microseconds * 1e6)), "ps")


class Stamps:
    """Times at which a counter of a model reached each count."""

    def __init__(self, handle):
        self.handle = handle
        self.count = value_int(handle)
        self.times = {}
        cocotb.start_soon(self._run())

    async def _run(self):
        while True:
            await ValueChange(self.handle)
            value = value_int(self.handle)
            for count in range(self.count + 1, value + 1):
                self.times[count] = now()
            self.count = value

    def of(self, slot):
        return self.times.get(slot + 1)


class ReturnLog:
    """Aborts and Commands of the return pair with their times, and the array's Abort done items."""

    def __init__(self, top):
        self.top = top
        self.reader = link.ItemReader("image")
        self.aborts = []
        self.commands = []
        self.items = Stamps(top.bench.dut.array.items_sent)
        top.bench.link.receivers.insert(0, self._word)

    def _word(self, word):
        for event in self.reader.push(word):
            if event[0] != "item":
                continue
            message = event[1]
            if message.kind == link.MSG_ABORT:
                self.aborts.append((now(), message.connection))
            elif message.kind == link.MSG_COMMAND:
                self.commands.append((now(), message.connection, nvme.Sqe.decode(message.sqe).cid))

    def aborts_of(self, number, start, end=float("inf")):
        return [time for time, other in self.aborts if other == number and start <= time < end]

    def commands_of(self, number, start, end=float("inf")):
        return [(time, cid) for time, other, cid in self.commands if other == number and start <= time < end]

    def forwarded(self, conn, command):
        number = self.top.model_connection(conn).number
        return any(cid == command.cid for _, cid in self.commands_of(number, 0))

    def last_abort_done(self):
        times = [self.items.of(slot) for kind, slot, _ in self.top.array.sent_items if kind == link.ITEM_ABORT_DONE]
        return max([time for time in times if time is not None] + [0.0])

    def abort_dones_of(self, number, start, end=float("inf")):
        times = []
        for kind, slot, header in self.top.array.sent_items:
            if kind == link.ITEM_ABORT_DONE and link.header_fields(header)["connection"] == number:
                time = self.items.of(slot)
                if time is not None and start <= time < end:
                    times.append(time)
        return times


class HostLog:
    """PDUs and RSTs as they reach the hosts of chosen connections, ahead of the scoreboard."""

    def __init__(self, top):
        self.watched = {}
        for phy in top.bench.phys:
            phy.receivers.insert(0, self._frame)

    def watch(self, conn):
        self.watched[(conn.ip, conn.source_port)] = {"base": None, "received": 0, "splitter": nvme.PduSplitter(),
                                                     "pdus": [], "rst": None}

    def record(self, conn):
        return self.watched[(conn.ip, conn.source_port)]

    def terms(self, conn):
        return [(time, raw) for time, raw in self.record(conn)["pdus"] if raw[0] == nvme.C2H_TERM_REQ]

    def _frame(self, port, frame, flags, gap):
        try:
            packet = eth.parse_packet(frame)
        except eth.FrameError:
            return
        segment = packet.tcp
        if segment is None:
            return
        record = self.watched.get((packet.ipv4.destination, segment.destination_port))
        if record is None:
            return
        if segment.has(SYN):
            record["base"] = (segment.seq + 1) % SEQ
        elif segment.has(RST):
            record["rst"] = record["rst"] or now()
        elif segment.payload and record["base"] is not None:
            if (segment.seq - record["base"]) % SEQ == record["received"]:
                record["received"] += len(segment.payload)
                record["pdus"] += [(now(), raw) for _, raw in record["splitter"].feed(segment.payload)]


def term_text(raw):
    fes = int.from_bytes(raw[8:10], "little")
    return f"C2HTermReq FES {fes:02X}h"


async def open_all(top, port, indexes, **options):
    return await gather(top.open(port, index, **options) for index in indexes)


async def all_acked(top, conns, what):
    await top.bench.wait_for(lambda: all(conn.acked == len(conn.send_buffer) for conn in conns), 200,
                             f"acknowledgement of {what}", check_every=0.5)


async def settle_aborts(top, returns, cases, start, quiet_us=20):
    # every number of the round has had an Abort and its Abort done, and the return pair stayed quiet since
    def settled():
        for case in cases:
            if not returns.abort_dones_of(case["number"], start):
                return False
        last = max([time for time, _ in returns.aborts] + [start])
        return now() - last >= quiet_us

    try:
        await top.bench.wait_for(settled, 600, "Abort and Abort done of every connection of the round",
                                 check_every=2)
    except AssertionError as error:
        missing = [f"{case['number']:#05x}" for case in cases if not returns.abort_dones_of(case["number"], start)]
        if not missing or "not seen within" not in str(error):
            raise
        raise AssertionError(f"{error}: no Abort done for {', '.join(missing)}") from None


async def gather(coroutines):
    # a failing task would end the test before the cases are reported, so its error is raised here
    tasks = [cocotb.start_soon(caught(coroutine)) for coroutine in coroutines]
    results = [await task for task in tasks]
    for result in results:
        if isinstance(result, AssertionError):
            raise result
    return results


def abort_findings(returns, cases, start, end, complete):
    findings = []
    for case in cases:
        number = case["number"]
        aborts = returns.aborts_of(number, start, end)
        dones = returns.abort_dones_of(number, start, end)
        if len(aborts) > 1 or (complete and not aborts):
            times = ", ".join(f"{time:.1f}" for time in aborts) or "none"
            done = ", ".join(f"{time:.1f}" for time in dones) or "none"
            findings.append(f"{case['name']}: {len(aborts)} Aborts at {times} us (Abort done at {done} us), "
                            f"expected exactly one")
    return findings


# U8

@cocotb.test(timeout_time=600, timeout_unit="ms")
async def test_connect_before_boot_abort_done(dut):
    """U8: a host that connects before its number's Abort done of a reset (array absent after power-up, or a
    reconnect right after a core reset) gets its ICResp once the number is released, or has its SYN refused until
    then."""
    top = Top(dut)
    returns = ReturnLog(top)
    replies = HostLog(top)
    for side in (0, 1):
        top.bench.link.set_clock(side, False)
    await top.bring_up(link=False)
    hosts = []

    def pending(port):
        return sum(1 for number in top.board.number_abort if port_of(number) == port)

    def connect(phase, port, index):
        conn = top.hosts[port].connection(index)
        replies.watch(conn)
        host = {"conn": conn, "port": port, "phase": phase, "syn": now(), "answer": None, "pending": None,
                "acked": None, "icresp": None, "connect": None}
        hosts.append(host)
        return cocotb.start_soon(caught(handshake(host)))

    async def handshake(host):
        # as a host would, the Connect follows the ICResp at once
        conn, port, index = host["conn"], host["port"], host["conn"].index
        await conn.open()
        await top.bench.wait_for(lambda: conn.established.is_set() or conn.reset, 100,
                                 f"SYN-ACK or RST for host {index} on port {port}", check_every=0.2)
        host["answer"] = now()
        host["pending"] = pending(port)
        if not conn.established.is_set():
            return
        conn.send_icreq()
        await top.bench.wait_for(lambda: conn.acked == len(conn.send_buffer), 200,
                                 f"acknowledgement of the ICReq of host {index} on port {port}", check_every=0.2)
        host["acked"] = now()
        await top.bench.wait_for(lambda: conn.icresp.is_set() or conn.reset, 3000,
                                 f"ICResp for host {index} on port {port}", check_every=0.5)
        if conn.icresp.is_set():
            host["icresp"] = now()
            host["connect"] = (now(), conn.connect())

    async def finish_phase(tasks, phase):
        error = None
        released = 0.0
        opened = [host for host in hosts if host["phase"] == phase]
        try:
            await top.link_up()
            released = returns.last_abort_done()
            await top.bench.wait_for(lambda: all(host["connect"] and host["connect"][1].done.is_set()
                                                 for host in opened if host["conn"].established.is_set())
                                     or now() - released > 300, 1000, "Connect completions or 300 us",
                                     check_every=2)
        except AssertionError as caught_error:
            error = caught_error
        for task in tasks:
            task.cancel()
        findings = []
        for host in opened:
            if not host["conn"].established.is_set():
                continue
            name = (f"{phase}, port {host['port']} host {host['conn'].index}: SYN-ACK at {host['answer']:.1f} us with "
                    f"{host['pending']} numbers of the port awaiting Abort done, ICReq acknowledged at "
                    f"{host['acked'] or 0:.1f} us")
            if host["icresp"] is None:
                findings.append(f"{name}, no ICResp")
            elif not host["connect"][1].done.is_set():
                findings.append(f"{name}, ICResp at {host['icresp']:.1f} us, Connect not completed")
        if findings and released and error is None:
            findings[-1] += f" ({now() - released:.0f} us after the last Abort done at {released:.1f} us)"
        if error is not None:
            if not findings:
                raise error
            raise AssertionError(f"{len(findings)} connections opened before their numbers were released hang: "
                                 f"{'; '.join(findings)}; expected the SYN refused until its number is released, or "
                                 f"the ICReq and the Connect answered once it is; then: {error}")
        return findings

    # hosts before, around and after the array's clocks come back
    clocks_at = max(300.0, now() + 60.0)
    tasks = []
    for port, lead_us in enumerate((50.0, 20.0, 5.0)):
        await pause(clocks_at - lead_us - now())
        tasks.append(connect("power-up", port, 0))
    await pause(clocks_at - now())
    for side in (0, 1):
        top.bench.link.set_clock(side, True)
    await top.bench.wait_for(lambda: returns.aborts, 1500, "the first boot Abort", check_every=0.5)
    tasks.append(connect("power-up", 3, 0))
    await top.bench.wait_for(lambda: returns.aborts_of(link.connection_number(3, 0), 0), 400,
                             "the boot Abort of the first number of port 3", check_every=0.5)
    tasks.append(connect("power-up", 3, 1))
    silent = await finish_phase(tasks, "power-up")

    # every port reconnects right after a core reset
    await top.registers.reset_domain("core")
    top.rebase()
    await top.bench.wait(5)
    await top.configure()
    await top.timers()
    address = await top.registers.read(port_register(3, "PORT_IP"))
    assert address == image_ip(3), f"port 3 address reads {address:#010x} after the core reset, {image_ip(3):#010x} written"
    # a port takes no frame until the PHY-loss sweep of the reset has visited every TCB (Resets chapter, PHY loss),
    # and this host does not resend its SYN
    await top.bench.wait({"A": 32, "B": 128}[top.variant] * 0.4)
    tasks = [connect("core reset", port, 20) for port in range(4)]
    await pause(20.0)
    tasks += [connect("core reset", port, 21) for port in range(4)]
    silent += await finish_phase(tasks, "core reset")

    summary = "; ".join(f"{host['phase']}, port {host['port']} SYN at {host['syn']:.1f} us answered at "
                        f"{'never' if host['answer'] is None else format(host['answer'], '.1f')} us with "
                        f"{host['pending']} numbers pending, PDUs "
                        f"{[(round(time, 1), nvme.PDU_NAMES.get(raw[0])) for time, raw in replies.record(host['conn'])['pdus']]}"
                        for host in hosts)
    top.log.info(summary)
    if silent:
        raise AssertionError(f"{len(silent)} of {len(hosts)} connections opened before their numbers were released "
                             f"hang: {'; '.join(silent)}; expected the SYN refused until its number is released, or "
                             f"the ICReq and the Connect answered once it is")
    hits = [host for host in hosts if host["pending"]]
    assert hits, f"race not hit, every SYN was answered after the Aborts of its port had ended: {summary}"

    # refused hosts connect again, and every connection of the core reset reads
    for host in hosts:
        if host["phase"] != "core reset":
            continue
        if not host["conn"].established.is_set():
            host["conn"] = await top.open(host["port"], host["conn"].index + 10)
        await top.reads(host["conn"], [4096])
    await top.finish()


# U9

@cocotb.test(timeout_time=600, timeout_unit="ms")
async def test_close_beside_host_reset(dut):
    """U9: a Close item from 1.2 us before to 1.2 us after the host's RST makes exactly one Abort per number."""
    top = Top(dut, latency_us=1000.0)
    returns = ReturnLog(top)
    await top.bring_up()
    phy_done = [Stamps(phy.model.inject_done) for phy in top.bench.phys]
    offsets = [-1.2 + 0.3 * step for step in range(9)]
    cases = []
    error = None
    index = 10
    try:
        for round_number in range(4):
            port = round_number % 4
            conns = await open_all(top, port, range(index, index + 8))
            index += 8
            commands = [(conn, conn.read(4096)) for conn in conns[::2]]
            await top.bench.wait_for(lambda: all(returns.forwarded(*pair) for pair in commands), 200,
                                     "reads at the array")
            await all_acked(top, conns, "the read capsules")
            start = now()
            round_cases = []

            # the RSTs go back to back, each Close at its own offset from its RST
            async def end(conn, position, offset):
                case = {"name": f"port {conn.port} host {conn.index} connection "
                                f"{top.model_connection(conn).number:#05x}",
                        "number": top.model_connection(conn).number, "offset": offset, "read": position % 2 == 0,
                        "port": conn.port}
                round_cases.append(case)
                rst_at = 3.0 + 0.8 * position
                close_at = rst_at + offset
                if close_at < rst_at:
                    await pause(close_at)
                    case["close_slot"] = await top.array.close_now(case["number"])
                    await pause(rst_at - close_at)
                    case["rst_slot"] = await conn.reset_now()
                else:
                    await pause(rst_at)
                    case["rst_slot"] = await conn.reset_now()
                    await pause(close_at - rst_at)
                    case["close_slot"] = await top.array.close_now(case["number"])

            await gather(end(conn, position, offsets[(round_number * 8 + position) % len(offsets)])
                         for position, conn in enumerate(conns))
            cases.append((start, round_cases))
            await settle_aborts(top, returns, round_cases, start)
    except AssertionError as caught:
        error = caught

    # both ends reach the image before its Abort
    hits = 0
    findings = []
    for position, (start, round_cases) in enumerate(cases):
        end_time = cases[position + 1][0] if position + 1 < len(cases) else float("inf")
        for case in round_cases:
            rst = phy_done[case["port"]].of(case["rst_slot"]) if "rst_slot" in case else None
            close = returns.items.of(case["close_slot"]) if "close_slot" in case else None
            aborts = returns.aborts_of(case["number"], start, end_time)
            if rst is not None and close is not None and aborts and max(rst, close) < aborts[0]:
                hits += 1
            case["text"] = (f"RST in at {rst or 0:.1f} us, Close in at {close or 0:.1f} us"
                            if rst is not None and close is not None else "ends not sent")
        for finding in abort_findings(returns, round_cases, start, end_time, error is None):
            name = finding.split(":")[0]
            text = next(case["text"] for case in round_cases if case["name"] == name)
            findings.append(f"{finding} ({text})")
    summary = f"{sum(len(round_cases) for _, round_cases in cases)} ends, {hits} with RST and Close both in " \
              f"before the Abort"
    if findings:
        raise AssertionError(f"{len(findings)} numbers without exactly one Abort: {'; '.join(findings[:4])} "
                             f"({summary}){f'; then: {error}' if error else ''}")
    if error is not None:
        raise error
    assert hits, f"race not hit: {summary}"
    top.log.info(summary)
    await top.finish()


# U10

@cocotb.test(timeout_time=900, timeout_unit="ms")
async def test_capsule_beside_close_or_phy_loss(dut):
    """U10: a read capsule that meets a Close or a PHY loss is discarded: one Abort, no Command after it, no
    C2HTermReq, and the RST after a Close."""
    top = Top(dut, latency_us=1000.0)
    returns = ReturnLog(top)
    hosts = HostLog(top)
    await top.bring_up()
    # the preload of sixteen 4 KiB reads must be held by the port's slot share, not by the forwarding budget
    await top.registers.write("FORWARD_BUDGET", 1 << 20)
    phy_started = [Stamps(phy.model.inject_started) for phy in top.bench.phys]
    phy_done = [Stamps(phy.model.inject_done) for phy in top.bench.phys]
    offsets = [0.3 * step for step in range(9)]
    rounds = []
    error = None
    index = 10
    try:
        # close sweep: each Close 0 to 2.4 us after its capsule started on the wire
        for round_number in range(3):
            port = round_number
            conns = await open_all(top, port, range(index, index + 8), header_digest=False, data_digest=False)
            index += 8
            for conn in conns:
                hosts.watch(conn)
            start = now()
            cases = [{"conn": conn, "name": f"port {port} host {conn.index} connection "
                                             f"{top.model_connection(conn).number:#05x}",
                      "number": top.model_connection(conn).number, "port": port, "kind": "Close",
                      "offset": offsets[(round_number * 8 + position) % len(offsets)]}
                     for position, conn in enumerate(conns)]
            rounds.append((start, cases))
            for case in cases:
                case["command"] = case["conn"].read(4096)
                case["sent_before"] = len(case["conn"].sent_frames)

            async def close_after(case):
                conn = case["conn"]
                await top.bench.wait_for(lambda: len(conn.sent_frames) > case["sent_before"], 50,
                                         "the read capsule on the wire", check_every=0.05)
                case["slot"] = conn.sent_frames[case["sent_before"]][2]
                await top.bench.wait_for(lambda: phy_started[port].of(case["slot"]) is not None, 50,
                                         "the capsule's first byte", check_every=0.01)
                await pause(phy_started[port].of(case["slot"]) + case["offset"] - now())
                case["close_slot"] = await top.array.close_now(case["number"])

            await gather(close_after(case) for case in cases)
            await settle_aborts(top, returns, cases, start)
            await top.bench.wait_for(lambda: all(case["conn"].reset for case in cases), 100, "RST after each Close")

        # phy loss sweep: port 3 loses its RXC while read capsules wait or are on their way
        port = 3
        for delay_us, preload in ((0.5, False), (2.0, True), (17.0, True)):
            conns = await open_all(top, port, range(index, index + 8), header_digest=False, data_digest=False)
            index += 8
            for conn in conns:
                hosts.watch(conn)
            if preload:
                # two reads a connection fill the port's share of command slots at the array
                preloads = [(conn, conn.read(4096)) for conn in conns for _ in range(2)]
                await top.bench.wait_for(lambda: all(returns.forwarded(*pair) for pair in preloads), 200,
                                         "preloaded reads at the array")
            start = now()
            cases = [{"conn": conn, "name": f"port {port} host {conn.index} connection "
                                             f"{top.model_connection(conn).number:#05x}",
                      "number": top.model_connection(conn).number, "port": port, "kind": "PHY loss",
                      "offset": delay_us} for conn in conns]
            rounds.append((start, cases))
            for case in cases:
                case["sent_before"] = len(case["conn"].sent_frames)
                case["command"] = case["conn"].read(4096)
            await top.bench.wait_for(lambda: all(len(case["conn"].sent_frames) > case["sent_before"]
                                                 for case in cases), 50, "read capsules on the wire", check_every=0.05)
            last = max(case["conn"].sent_frames[case["sent_before"]][2] for case in cases)
            await top.bench.wait_for(lambda: phy_done[port].of(last) is not None, 50, "the last capsule in",
                                     check_every=0.05)
            await pause(delay_us)
            stop = now()
            for case in cases:
                case["acked_at_stop"] = case["conn"].acked == len(case["conn"].send_buffer)
                case["stop"] = stop
            top.bench.phys[port].set_rxc(False)
            top.board.port_down(port)
            for conn in conns:
                conn.stopped = True
                conn.wake.set()
            await top.bench.wait(20)
            top.bench.phys[port].set_rxc(True)
            await settle_aborts(top, returns, cases, start)
            # the port takes no frame until its PHY-loss sweep has visited every TCB, about 20 core cycles each
            await top.bench.wait({"A": 32, "B": 128}[top.variant] * 0.25)
    except AssertionError as caught:
        error = caught

    # race windows hit: a Close after its capsule arrived and before its Command, a PHY loss after the
    # capsule was acknowledged and before its Command
    hits = {"Close": 0, "PHY loss": 0}
    findings = []
    for position, (start, cases) in enumerate(rounds):
        end_time = rounds[position + 1][0] if position + 1 < len(rounds) else float("inf")
        for case in cases:
            number = case["number"]
            cid = case["command"].cid
            commands = [time for time, other in returns.commands_of(number, start, end_time) if other == cid]
            aborts = returns.aborts_of(number, start, end_time)
            dones = returns.abort_dones_of(number, start, end_time)
            first_command = commands[0] if commands else float("inf")
            if case["kind"] == "Close":
                capsule = phy_done[case["port"]].of(case.get("slot", -1))
                close = returns.items.of(case.get("close_slot", -1))
                if capsule is not None and close is not None and capsule < close < first_command:
                    hits["Close"] += 1
                seen = f"capsule in at {capsule or 0:.2f} us, Close in at {close or 0:.2f} us"
            else:
                if case["acked_at_stop"] and case["stop"] < first_command:
                    hits["PHY loss"] += 1
                seen = f"capsule acknowledged {'before' if case['acked_at_stop'] else 'after'} the RXC stop at " \
                       f"{case['stop']:.2f} us"
            late = [time for time in commands if aborts and time > aborts[0]]
            if late:
                done = f", Abort done at {dones[0]:.2f} us" if dones else ""
                findings.append(f"{case['name']} ({case['kind']}): Command of the read at {late[0]:.2f} us after "
                                f"the Abort at {aborts[0]:.2f} us{done}, {seen}; expected no Command after the Abort")
            if len(aborts) > 1 or (not aborts and error is None):
                findings.append(f"{case['name']} ({case['kind']}): {len(aborts)} Aborts at "
                                f"{', '.join(f'{time:.2f}' for time in aborts) or 'none'} us, {seen}; expected one")
            terms = hosts.terms(case["conn"])
            if terms:
                findings.append(f"{case['name']} ({case['kind']}): {term_text(terms[0][1])} at {terms[0][0]:.2f} us "
                                f"for a well-formed capsule, Abort at "
                                f"{', '.join(f'{time:.2f}' for time in aborts) or 'none'} us, {seen}; expected the "
                                f"capsule discarded without a C2HTermReq")
    summary = (f"{sum(len(cases) for _, cases in rounds)} cases, {hits['Close']} Closes between the capsule's "
               f"arrival and its Command, {hits['PHY loss']} PHY losses after its acknowledgement and before its Command")
    if findings:
        raise AssertionError(f"{len(findings)} faults: {'; '.join(findings[:4])} ({summary})"
                             f"{f'; then: {error}' if error else ''}")
    if error is not None:
        raise error
    assert hits["Close"] and hits["PHY loss"], f"race not hit: {summary}"
    top.log.info(summary)
    await top.finish()


@cocotb.test(timeout_time=600, timeout_unit="ms")
async def test_old_pdus_not_sent_on_reuse(dut):
    """U10: a host with read data queued behind a loaded port resets, the array answers Abort done at once and a
    new host takes the same number at once. No byte of the old connection's PDUs may reach the new host."""
    top = Top(dut, latency_us=2.0)
    returns = ReturnLog(top)
    hosts = HostLog(top)
    await top.bring_up()
    port = 1
    per_port = 128 if top.variant == "B" else 32

    # busy hosts keep the port's transmitter loaded, so the dead connection waits for its turn
    old = await top.open(port, 0)
    number = top.model_connection(old).number
    busy = await open_all(top, port, range(1, 13))
    loads = [Load(top, conn, 4096, depth=2) for conn in busy]
    commands = [old.read(16384) for _ in range(4)]

    # every other number of the port is held, so the one released next is the old host's. The fillers take
    # ports of distinct lookup homes and open eight at a time, because 115 hosts of default ports share 11
    # homes and meet the collision rule, and their SYNs back to back outrun the event rate of conn_state on a
    # loaded port, so that the receive FIFO drops some of them
    fillers = range(13, 13 + per_port - len(busy) - 1)
    for first in range(fillers.start, fillers.stop, 8):
        group = range(first, min(first + 8, fillers.stop))
        filled = await gather(top.handshake(port, index, source_port=spread_port(index)) for index in group)
        refused = [conn.index for conn in filled if not conn.established.is_set()]
        assert not refused, f"SYN of fillers {refused} refused on port {port}"
    await all_acked(top, [old], "the old host's read capsules")
    await top.bench.wait_for(lambda: old.data_bytes > 4096, 2000, "read data of the old host")
    forwarded = sum(returns.forwarded(old, command) for command in commands)
    queued = sum(command.length for command in commands) - old.data_bytes
    start = now()
    old.send_reset()
    model = top.model_connection(old)
    await top.bench.wait_for(lambda: model.abort == "done", 400, "Abort done of the old host", check_every=0.05)
    done_at = now()

    # new hosts send their SYNs at once, and again after a refusal. A number that was free besides the old
    # host's is taken by one of them, and the old host's number by the next.
    async def connect(slot):
        for attempt in range(20):
            conn = top.hosts[port].connection(140 + slot, source_port=50000 + attempt)
            hosts.watch(conn)
            await conn.open()
            await top.bench.wait_for(lambda: conn.established.is_set() or conn.reset, 100,
                                     "SYN-ACK or RST for a new host", check_every=0.05)
            if conn.established.is_set():
                return conn, attempt + 1, now()
        return None

    # the port has no number left for the hosts beyond the free ones, so they stay refused
    fresh = [result for result in await gather(connect(slot) for slot in range(8)) if result]
    for conn, _, _ in fresh:
        conn.send_icreq()
    await top.bench.wait_for(lambda: all(hosts.record(conn)["pdus"] or conn.reset for conn, _, _ in fresh), 300,
                             "first PDU of each new host")
    await top.bench.wait(100)
    texts = []
    dirty = []
    for conn, syns, syn_ack_at in fresh:
        received = hosts.record(conn)["received"]
        pdus = hosts.record(conn)["pdus"]
        names = [nvme.PDU_NAMES.get(raw[0], f"{raw[0]:#04x}") for _, raw in pdus]
        if names == ["ICResp"] and received == len(pdus[0][1]):
            command = conn.connect()
            await top.bench.wait_for(lambda: command.done.is_set(), 400, "Connect completion of a new host")
        else:
            dirty.append(conn)
        reused = top.model_connection(conn).number
        texts.append(f"host {conn.index} on number {'unknown' if reused is None else hex(reused)} after {syns} SYNs, "
                     f"SYN-ACK at {syn_ack_at:.1f} us, PDUs {names}, {received} bytes before the Connect")
    summary = (f"old host on number {number:#05x}, {queued} read bytes unsent ({forwarded} of 4 reads at the array) "
               f"at its RST at {start:.1f} us, Abort done at {done_at:.1f} us; new {'; '.join(texts)}")
    top.log.info(summary)
    assert not dirty, f"bytes of the old connection on a new one: {summary}"
    reusing = [conn for conn, _, _ in fresh if top.model_connection(conn).number == number]
    assert reusing, f"race not hit, the number was not reused: {summary}"
    fresh = reusing[0]

    for load in loads:
        load.stopping = True
    await top.reads(fresh, [4096])
    for load in loads:
        await load.stop()
    await top.finish()
