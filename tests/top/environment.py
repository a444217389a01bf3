"""The whole testbench of one test: models, array, hosts and the scoreboard."""
import os
import sys
import threading
from bisect import bisect_right

import cocotb
from cocotb.triggers import ValueChange

from storage_array import Array
from bench import Bench, Registers, full_size, variant
from host import PortHosts, image_ip, image_mac
from nvmetcp_model.image import Config, PortConfig, Scoreboard


# A wall-clock limit for CI: the simulator is ended, the test leaves no result
# and the runner counts it as failed, never as passed.
def _stop_simulation():
    sys.stderr.write(f"environment: wall-clock limit of {WALL_LIMIT} s reached, simulation stopped\n")
    sys.stderr.flush()
    os._exit(3)


WALL_LIMIT = int(os.environ.get("TOP_WALL_LIMIT", "0"))
if WALL_LIMIT:
    _watchdog = threading.Timer(WALL_LIMIT, _stop_simulation)
    _watchdog.daemon = True
    _watchdog.start()

STATUS_SDRAM_READY = 1 << 12
STATUS_LINK_UP = 1 << 8


def relaxed(rule):
    # TOP_RELAX="reset_aborts,window_cap" leaves rules out of the model, for diagnosis runs past a known
    # failure only; CI never sets it
    return rule in os.environ.get("TOP_RELAX", "").split(",")


def new_board():
    ports = [PortConfig(mac=image_mac(port), ip=image_ip(port)) for port in range(4)]
    options = {"ports": ports, "stop_on_first": True, "reset_aborts": not relaxed("reset_aborts")}
    if relaxed("window_cap"):
        options["receive_window_cap"] = None
    return Scoreboard(Config.variant(variant(), **options))


class Top:
    def __init__(self, dut, latency_us=5.0, spread_us=0.0, slots=64, lanes_ps=None, sides_ps=None):
        self.dut = dut
        self.bench = Bench(dut)
        self.plant = os.environ.get("TOP_PLANT", "")
        self.board = new_board()
        self.registers = Registers(self.bench.qspi)
        self.array = Array(self.bench, self.board, slots=slots, latency_us=latency_us, spread_us=spread_us)
        self.array.plant_message_bit = self.plant == "flip_message_bit"
        self.hosts = [PortHosts(self.bench, self.board, port, self.plant) for port in range(4)]
        self.bench.link.set_skew(lanes_ps or [0, 150, 900, 2400, 300, 1200, 40, 3300], sides_ps or [0, 2700])
        self.variant = variant()
        self.full = full_size()
        self.log = dut._log

    def rebase(self):
        """A core reset: the image has forgotten everything, so a fresh model takes over."""
        self.board = new_board()
        self.array.board = self.board
        for hosts in self.hosts:
            hosts.board = self.board
            for conn in hosts.connections.values():
                conn.stopped = True
                conn.wake.set()
            hosts.connections.clear()

    async def bring_up(self, ports=range(4), link=True):
        self.bench.start()
        self.array.start()
        await self.bench.power_on()
        self.bench.qspi.set_frequency(15e6)
        await self.bench.wait(20)
        identity = await self.registers.read("IDENTITY")
        if identity != 0x4E544350:
            raise AssertionError(f"IDENTITY register reads {identity:#010x}")
        await self.configure(ports)
        await self.timers()
        if link:
            await self.link_up()
        await self.sdram_ready()
        self.deposit()
        if os.environ.get("TOP_PUBLIC") == "1":
            cocotb.start_soon(self._loss_causes())

    async def _loss_causes(self):
        # diagnosis aid of a public build: the link receiver's reason for each loss of lock
        names = ["marker", "crc", "header", "reject", "credit", "rx_error", "training", "clock", "request",
                 "overflow", "slots"]
        try:
            signal = self.dut.dut.shell.link.loss_cause
        except AttributeError:
            self.log.warning("link loss cause not visible in this build")
            return
        while True:
            await ValueChange(signal)
            value = int(signal.value)
            if value:
                self.log.warning(f"link loss cause {[name for bit, name in enumerate(names) if value >> bit & 1]}")

    def deposit(self):
        # TOP_DEPOSITS="path=value,..." writes DUT state once after bring-up; a diagnosis aid for a build with
        # --public-flat-rw (TOP_PUBLIC=1) that steps past a known fault to find the next, never used in CI
        for item in filter(None, os.environ.get("TOP_DEPOSITS", "").split(",")):
            path, _, value = item.partition("=")
            handle = self.dut.dut
            for part in path.split("."):
                handle = handle[part]
            handle.value = int(value, 0)
            self.log.warning(f"deposited {path} = {value}")

    async def configure(self, ports=range(4)):
        for port in ports:
            await self.registers.configure_port(port, image_mac(port), image_ip(port))

    async def timers(self):
        # a 100 us tick keeps retransmission timers inside a simulation
        await self.registers.write("TCP_TICK_CYCLES", 9000)
        await self.registers.write("TCP_RTO_INIT", 4)
        await self.registers.write("TCP_RTO_MIN", 2)

    async def link_up(self, timeout_us=1500):
        await self.bench.wait_for(lambda: self.array.up and self.board.link_state == "up", timeout_us,
                                  "storage link up (Retrain and Slots)", check_every=5)
        if relaxed("reset_aborts"):
            return
        try:
            await self.bench.wait_for(lambda: not self.board.number_abort, 400,
                                      "Abort done for every connection number of the reset", check_every=5)
        except AssertionError as error:
            raise AssertionError(f"{error}: {self.link_summary()}") from None

    def conn_summary(self, conn):
        return (f"host sent {conn.sent} of {len(conn.send_buffer)} acked {conn.acked} window {conn.image_window}, "
                f"{conn.segments_in} segments from the image, "
                f"received {len(conn.received)} bytes, array commands {self.array.commands_seen} completions "
                f"{self.array.completions} frames {self.array.frames}, {self.link_summary()}")

    def link_summary(self):
        kinds = {}
        for message in self.array.messages:
            kinds[type(message).__name__] = kinds.get(type(message).__name__, 0) + 1
        pending = sum(1 for state in self.board.number_abort.values() if state)
        return (f"array {self.array.state} epoch {self.array.epoch}, messages {kinds}, "
                f"{pending} reset Aborts pending, return pair {self.bench.link.counters()}")

    async def status(self):
        return await self.registers.read("STATUS")

    async def sdram_ready(self, timeout_us=400):
        waited = 0
        while not (await self.status()) & STATUS_SDRAM_READY:
            if waited > timeout_us:
                raise AssertionError("SDRAM ready not seen in STATUS")
            await self.bench.wait(10)
            waited += 10

    async def open(self, port, index, header_digest=True, data_digest=True, timeout_us=400, **options):
        conn = self.hosts[port].connection(index, header_digest=header_digest, data_digest=data_digest, **options)
        await conn.open()
        command = None
        try:
            await self.bench.wait_for(lambda: conn.established.is_set(), 100, f"SYN-ACK on port {port}")
            conn.send_icreq()
            await self.bench.wait_for(lambda: conn.icresp.is_set(), 300, f"ICResp on port {port}")
            command = conn.connect()
            await self.bench.wait_for(lambda: command.done.is_set(), timeout_us, f"Connect completion on port {port}")
        except AssertionError as error:
            raise AssertionError(f"{error}: {self.conn_summary(conn)}") from None
        assert command.status == 0, f"Connect on port {port} ended with status {command.status:#06x}"
        return conn

    async def reads(self, conn, sizes, depth=4, timeout_us=4000):
        pending = []
        done = []
        # a connection reset by the image ends its reads without completions
        for size in sizes:
            while len(pending) >= depth:
                await self.bench.wait_for(lambda: conn.reset or any(c.done.is_set() for c in pending), timeout_us,
                                          f"read completion on port {conn.port}", check_every=2)
                assert not conn.reset, f"port {conn.port} host {conn.index}: connection reset by the image"
                done += [c for c in pending if c.done.is_set()]
                pending = [c for c in pending if not c.done.is_set()]
            pending.append(conn.read(size))
        await self.bench.wait_for(lambda: conn.reset or all(c.done.is_set() for c in pending), timeout_us,
                                  f"read completions on port {conn.port}", check_every=2)
        assert not conn.reset, f"port {conn.port} host {conn.index}: connection reset by the image"
        done += pending
        for command in done:
            assert command.status == 0, f"read cid {command.cid:#x} status {command.status:#06x}"
            assert command.received == command.length, f"read cid {command.cid:#x} got {command.received}"
        return done

    async def handshake(self, port, index, timeout_us=100, **options):
        # TCP only: the connection holds a TCB but never sends an ICReq
        conn = self.hosts[port].connection(index, **options)
        await conn.open()
        await self.bench.wait_for(lambda: conn.established.is_set() or conn.reset, timeout_us,
                                  f"SYN-ACK for host {index} on port {port}")
        return conn

    def model_connection(self, conn):
        return self.board.connection(conn.port, conn.ip, conn.source_port)

    async def quiesce(self, microseconds=60):
        await self.bench.wait(microseconds)

    async def finish(self):
        await self.quiesce()
        self.array.check()
        self.bench.check_models()
        self.bench.raise_errors()
        statistics = self.board.finish()
        self.log.info(f"scoreboard: {statistics}")
        return statistics


def run_parallel(coroutines):
    return [cocotb.start_soon(coroutine) for coroutine in coroutines]


async def caught(coroutine):
    # a task that fails while nothing waits on it ends the test, so a failure that may be expected is returned
    try:
        return await coroutine
    except AssertionError as error:
        return error


async def join(tasks):
    results = []
    for task in tasks:
        results.append(await task)
    return results



class Load:
    """Reads of one size kept outstanding on a connection until stopped, each checked when it completes."""

    def __init__(self, top, conn, size, depth=4, timeout_us=20000):
        self.top = top
        self.conn = conn
        self.size = size
        self.depth = depth
        self.timeout_us = timeout_us
        self.stopping = False
        self.completed = []
        self.task = cocotb.start_soon(self._run())

    async def _run(self):
        conn = self.conn
        pending = []
        while True:
            for command in [c for c in pending if c.done.is_set()]:
                assert command.status == 0, f"read cid {command.cid:#x} status {command.status:#06x}"
                assert command.received == command.length, f"read cid {command.cid:#x} got {command.received}"
                self.completed.append(command)
            pending = [c for c in pending if not c.done.is_set()]
            if self.stopping and not pending:
                return self.completed
            while not self.stopping and len(pending) < self.depth:
                pending.append(conn.read(self.size))
            await self.top.bench.wait_for(lambda: conn.reset or any(c.done.is_set() for c in pending),
                                          self.timeout_us, f"read completion on port {conn.port}", check_every=2)
            assert not conn.reset, f"port {conn.port} host {conn.index}: connection reset by the image"

    async def stop(self):
        self.stopping = True
        return await self.task


def level(log, time):
    # a total between two events is interpolated, so that a segment counts in proportion to the time
    # that it overlaps the window
    index = bisect_right(log, (time, float("inf")))
    if index == len(log):
        return log[-1][1] if log else 0
    before = log[index - 1] if index else (0.0, 0)
    after = log[index]
    if after[0] == before[0]:
        return after[1]
    return before[1] + (after[1] - before[1]) * (time - before[0]) / (after[0] - before[0])


def log_rate(log, start_ns, end_ns):
    return (level(log, end_ns) - level(log, start_ns)) / ((end_ns - start_ns) * 1e-9) / 1e6


def span_rate(log, start_ns, end_ns):
    # from the first to the last entry inside the window, so that no part of a segment is counted
    inside = [entry for entry in log if start_ns <= entry[0] <= end_ns]
    if len(inside) < 2 or inside[-1][0] == inside[0][0]:
        return 0.0
    (first_ns, first_total), (last_ns, last_total) = inside[0], inside[-1]
    return (last_total - first_total) / ((last_ns - first_ns) * 1e-9) / 1e6


class Meter:
    """Goodput and wire rate of each port over a window, from what its hosts received."""

    def __init__(self, top, ports):
        self.top = top
        self.ports = list(ports)
        self.start_ns = cocotb.utils.get_sim_time("ns")

    async def measure(self, window_us, settle_us=30):
        # the totals at the window's end are read once the segment in flight at that time has arrived
        await self.top.bench.wait(window_us)
        end_ns = cocotb.utils.get_sim_time("ns")
        await self.top.bench.wait(settle_us)
        return {port: (log_rate(self.top.hosts[port].read_log, self.start_ns, end_ns),
                       log_rate(self.top.hosts[port].wire_log, self.start_ns, end_ns))
                for port in self.ports}

    async def spans(self, window_us):
        # TCP stream and wire rates between the ends of the first and last segments and frames of the window
        await self.top.bench.wait(window_us)
        end_ns = cocotb.utils.get_sim_time("ns")
        return {port: (span_rate(self.top.hosts[port].stream_log, self.start_ns, end_ns),
                       span_rate(self.top.hosts[port].wire_log, self.start_ns, end_ns))
                for port in self.ports}
