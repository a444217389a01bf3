"""Drivers for the board and peer models of tb_top."""
import os
import sys
from pathlib import Path

import cocotb
from cocotb.triggers import Timer, ValueChange

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from nvmetcp_model import link  # noqa: E402

PHY_SLOTS = 32
PHY_SLOT_BYTES = 2048
LINK_SLOTS = 64
LINK_SLOT_WORDS = 260
RETURN_WORDS = 4096


def variant():
    return os.environ.get("TOP_VARIANT", "A")


def full_size():
    return os.environ.get("TOP_FULL", "0") == "1"


def value_int(handle):
    return int(handle.value)


class BenchError(AssertionError):
    pass


class Phy:
    """One RGMII PHY model: frames into the image, frames captured from it."""

    def __init__(self, bench, port):
        self.bench = bench
        self.port = port
        self.model = bench.dut[f"phy[{port}]"].model
        self.management = bench.dut[f"phy[{port}]"].management
        self.written = value_int(self.model.inject_written)
        self.read = value_int(self.model.capture_written)
        self.receivers = []
        self.captured = 0

    async def send(self, frame, gap=12, error_at=-1, preamble=7):
        if len(frame) > PHY_SLOT_BYTES:
            raise BenchError(f"port {self.port}: frame of {len(frame)} bytes does not fit a slot")
        while self.written - value_int(self.model.inject_done) >= PHY_SLOTS:
            await Timer(200, "ns")
        slot = self.written % PHY_SLOTS
        self.model.inject_data[slot].value = int.from_bytes(frame, "little")
        self.model.inject_length[slot].value = len(frame)
        self.model.inject_gap[slot].value = gap
        self.model.inject_error[slot].value = error_at
        self.model.inject_preamble[slot].value = preamble
        self.written += 1
        self.model.inject_written.value = self.written

    async def drained(self):
        while value_int(self.model.inject_done) < self.written:
            await Timer(200, "ns")

    def start(self):
        cocotb.start_soon(self._capture())

    async def _capture(self):
        while True:
            await ValueChange(self.model.capture_written)
            written = value_int(self.model.capture_written)
            while self.read < written:
                slot = self.read % PHY_SLOTS
                length = value_int(self.model.capture_length[slot])
                flags = value_int(self.model.capture_flags[slot])
                gap = value_int(self.model.capture_gap[slot])
                data = self.model.capture_data[slot].value.to_unsigned()
                frame = data.to_bytes(PHY_SLOT_BYTES, "little")[:length]
                self.read += 1
                self.model.capture_read.value = self.read
                self.captured += 1
                for receiver in list(self.receivers):
                    self.bench.guard(receiver, self.port, frame, flags, gap)

    def set_link(self, up):
        self.model.link.value = int(up)

    def set_status_link(self, up):
        # the MDIO status register alone, with RXC and the in-band status left running
        self.management.status_link_down.value = int(not up)

    def set_rxc(self, running):
        self.model.rxc_enable.value = int(running)

    def set_offset(self, ppb, drift_ppb_per_us=0):
        self.model.offset_ppb.value = ppb
        self.model.drift_ppb_per_us.value = drift_ppb_per_us

    def step_phase(self, picoseconds):
        self.model.phase_step_ps.value = picoseconds

    def check(self):
        problems = []
        if value_int(self.model.capture_overflows):
            problems.append(f"port {self.port}: {value_int(self.model.capture_overflows)} captured frames overwritten")
        if value_int(self.model.tx_idle_errors):
            problems.append(f"port {self.port}: {value_int(self.model.tx_idle_errors)} TX_ER outside a frame")
        return problems


class LinkEnd:
    """Array end of the storage link at word level."""

    def __init__(self, bench):
        self.bench = bench
        self.model = bench.dut.array
        self.written = value_int(self.model.items_written)
        self.read = value_int(self.model.return_written)
        self.receivers = []
        self.watched = set()
        self.idle = {}

    def set_mode(self, mode, locked=None):
        self.model.mode.value = {"training": 0, "run": 1, "silent": 2}[mode]
        if locked is not None:
            self.model.fill_locked.value = int(locked)

    def set_skew(self, lanes_ps=None, sides_ps=None):
        for lane, skew in enumerate(lanes_ps or []):
            self.model.lane_skew_ps[lane].value = skew
        for side, skew in enumerate(sides_ps or []):
            self.model.side_skew_ps[side].value = skew

    def set_clock(self, side, running):
        self.model.clock_enable[side].value = int(running)

    def drop_markers(self, count):
        self.model.drop_markers.value = count

    def backlog(self):
        return self.written - value_int(self.model.items_sent)

    def flush(self):
        # only in training, where the sender model does not touch its item count
        self.model.items_sent.value = self.written

    async def push(self, words):
        if len(words) > LINK_SLOT_WORDS:
            raise BenchError(f"link item of {len(words)} words does not fit a slot")
        while self.written - value_int(self.model.items_sent) >= LINK_SLOTS:
            await Timer(100, "ns")
        slot = self.written % LINK_SLOTS
        if self.written - LINK_SLOTS in self.watched:
            self.idle[self.written - LINK_SLOTS] = value_int(self.model.item_idle[slot])
        self.model.item_data[slot].value = int.from_bytes(link.words_to_bytes(words), "little")
        self.model.item_words[slot].value = len(words)
        self.written += 1
        self.model.items_written.value = self.written
        return self.written - 1

    def idle_ahead(self, index):
        """Idle words that the sender placed between a watched item and the one before it."""
        if index in self.idle:
            return self.idle[index]
        if index >= value_int(self.model.items_sent) or index < self.written - LINK_SLOTS:
            raise BenchError(f"link item {index} not sent or its record overwritten")
        return value_int(self.model.item_idle[index % LINK_SLOTS])

    async def sent(self):
        while value_int(self.model.items_sent) < self.written:
            await Timer(100, "ns")

    def start(self):
        cocotb.start_soon(self._return())

    async def _return(self):
        while True:
            await ValueChange(self.model.return_written)
            written = value_int(self.model.return_written)
            if written - self.read > RETURN_WORDS:
                self.bench.fail(f"return pair: {written - self.read} words behind, ring overrun")
            while self.read < written:
                word = value_int(self.model.return_ring[self.read % RETURN_WORDS])
                self.read += 1
                self.model.return_read.value = self.read
                for receiver in list(self.receivers):
                    self.bench.guard(receiver, word)

    def counters(self):
        names = ("return_locked", "return_relocks", "return_markers", "return_fill_unlocked",
                 "return_fill_locked", "return_idle", "return_marker_gap_max", "return_overflows",
                 "markers_sent", "markers_dropped", "items_sent")
        return {name: value_int(getattr(self.model, name)) for name in names}


class Qspi:
    """QSPI master: nibbles out, turnaround, nibbles in."""

    def __init__(self, bench):
        self.model = bench.dut.qspi
        self.requested = value_int(self.model.done)

    def set_frequency(self, hertz):
        if hertz > 15e6:
            raise BenchError("QSPI SCK above 15 MHz")
        self.model.half_period_ps.value = int(round(0.5e12 / hertz))

    async def transfer(self, nibbles_out, turnaround=0, nibbles_in=0):
        value = 0
        for index, nibble in enumerate(nibbles_out):
            value |= (nibble & 0xF) << (4 * index)
        self.model.tx_nibbles.value = value
        self.model.tx_count.value = len(nibbles_out)
        self.model.turnaround.value = turnaround
        self.model.rx_count.value = nibbles_in
        self.requested += 1
        self.model.requested.value = self.requested
        while value_int(self.model.done) < self.requested:
            await Timer(100, "ns")
        received = self.model.rx_nibbles.value.to_unsigned()
        return [(received >> (4 * index)) & 0xF for index in range(nibbles_in)]


class Bench:
    """Handles to every model of tb_top, plus the error collection of a test."""

    def __init__(self, dut):
        self.dut = dut
        self.phys = [Phy(self, port) for port in range(4)]
        self.link = LinkEnd(self)
        self.qspi = Qspi(self)
        self.errors = []
        self.log = dut._log
        self.cut_frames_allowed = False

    def fail(self, message):
        self.errors.append(message)
        self.log.error(message)

    def guard(self, function, *args):
        try:
            function(*args)
        except AssertionError as error:
            self.fail(str(error))
        except Exception as error:  # a crash in a callback fails the test like a mismatch
            self.fail(f"{type(error).__name__} in {getattr(function, '__qualname__', function)}: {error}")

    def raise_errors(self):
        if self.errors:
            raise BenchError(f"{len(self.errors)} errors, first: {self.errors[0]}")

    async def wait(self, microseconds, check_every=5.0):
        left = microseconds
        while left > 0:
            step = min(left, check_every)
            # whole picoseconds, because a float remainder cannot always be represented
            await Timer(max(1, round(step * 1e6)), "ps")
            left -= step
            self.raise_errors()

    async def wait_for(self, condition, timeout_us, what, check_every=1.0):
        waited = 0.0
        while not condition():
            if waited >= timeout_us:
                raise BenchError(f"{what} not seen within {timeout_us} us")
            await Timer(check_every, "us")
            waited += check_every
            self.raise_errors()
        return waited

    def start(self):
        for phy in self.phys:
            phy.start()
        self.link.start()

    async def power_on(self, hold_us=1.0):
        self.dut.reset_n.value = 0
        await Timer(hold_us, "us")
        self.dut.reset_n.value = 1

    def model_problems(self):
        problems = []
        for phy in self.phys:
            problems += phy.check()
        sdram = self.dut.sdram
        if value_int(sdram.errors):
            problems.append(f"sdram: {value_int(sdram.errors)} timing or protocol errors")
        counters = self.link.counters()
        if counters["return_overflows"]:
            problems.append(f"return pair: {counters['return_overflows']} words lost in the ring")
        for port in range(4):
            management = self.phys[port].management
            if value_int(management.short_preambles):
                problems.append(f"mdio {port}: {value_int(management.short_preambles)} short preambles")
        return problems

    def check_models(self):
        problems = self.model_problems()
        for problem in problems:
            self.fail(problem)
        self.raise_errors()


# register map of reg_bus, byte addresses of 32-bit registers
REGISTERS = {
    "IDENTITY": 0x0000, "VARIANT": 0x0004, "SCRATCH": 0x0008, "RESET": 0x0010, "RETRAIN": 0x0014,
    "IRQ_STATUS": 0x0018, "IRQ_ENABLE": 0x001C, "STATUS": 0x0020, "SLOTS": 0x0024, "OPEN": 0x0028,
    "TCP_LISTEN_PORT": 0x0040, "TCP_TICK_CYCLES": 0x0044, "TCP_RTO_INIT": 0x0048, "TCP_RTO_MIN": 0x004C,
    "TCP_RTO_MAX": 0x0050, "TCP_DELACK_TICKS": 0x0054, "TCP_RETRIES": 0x0058, "TCP_SYN_RETRIES": 0x005C,
    "TCP_RCV_WINDOW_INIT": 0x0060, "FORWARD_BUDGET": 0x0064, "COMMAND_CAP": 0x0068,
    "MDIO_COMMAND": 0x0080, "MDIO_RESULT": 0x0084,
}
RESET_BITS = {"core": 0, "tx": 1, "sdram": 2, "rx0": 3, "rx1": 4, "rx2": 5, "rx3": 6, "link_l": 7, "link_r": 8}
COMMAND_WRITE = 0x02
COMMAND_READ = 0x0B
READ_DUMMY_CLOCKS = 2


def port_register(port, name):
    return 0x0100 + 16 * port + {"PORT_MAC_LOW": 0, "PORT_MAC_HIGH": 4, "PORT_IP": 8, "PORT_ENABLE": 12}[name]


def nibbles_of(value, count):
    return [(value >> (4 * (count - 1 - index))) & 0xF for index in range(count)]


class Registers:
    """Register access over QSPI: command byte, 16-bit address, 32-bit data, most significant nibble first."""

    def __init__(self, qspi):
        self.qspi = qspi

    @staticmethod
    def address(name):
        return REGISTERS[name] if isinstance(name, str) else name

    async def write(self, name, value):
        await self.qspi.transfer(nibbles_of(COMMAND_WRITE, 2) + nibbles_of(self.address(name), 4)
                                 + nibbles_of(value & 0xFFFFFFFF, 8))

    async def read(self, name):
        nibbles = await self.qspi.transfer(nibbles_of(COMMAND_READ, 2) + nibbles_of(self.address(name), 4),
                                           turnaround=READ_DUMMY_CLOCKS, nibbles_in=8)
        value = 0
        for nibble in nibbles:
            value = (value << 4) | nibble
        return value

    async def configure_port(self, port, mac, ip, enable=True):
        await self.write(port_register(port, "PORT_MAC_LOW"), mac & 0xFFFFFFFF)
        await self.write(port_register(port, "PORT_MAC_HIGH"), mac >> 32)
        await self.write(port_register(port, "PORT_IP"), ip)
        await self.write(port_register(port, "PORT_ENABLE"), int(enable))

    async def reset_domain(self, *domains):
        await self.write("RESET", sum(1 << RESET_BITS[domain] for domain in domains))
