"""Drivers and monitors around conn_state."""
import os

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import ReadOnly, RisingEdge, Timer

from structs import CONTROL, STATE, pack, unpack

# a timer scan visits every tcb, about ten cycles for an idle one and forty
# for a live one, so the tick must be several scans long or ticks are lost
# while a scan runs
TCBS = int(os.environ.get("CONN_TCBS", "32"))
TICK_CYCLES = 32 * TCBS
SWEEP_CYCLES = 40 * TCBS + 16
CONFIG = dict(tick_cycles=TICK_CYCLES, rto_init=6, rto_min=3, rto_max=48, delack_ticks=2,
              retries=3, syn_retries=2, rcv_window_init=144)

HOST_MAC = 0x02_00_00_00_00_10
HOST_IP = 0x0A_00_00_10

INPUTS = {
    "segment": ("segment_valid", "segment", "segment_ready", "segment_event_t"),
    "tx": ("tx_valid", "tx", "tx_ready", "tx_event_t"),
    "query": ("query_valid", "query_conn", "query_ready", None),
    "grant": ("grant_valid", "grant", "grant_ready", "grant_request_t"),
    "cancel": ("cancel_valid", "cancel", "cancel_ready", "grant_request_t"),
    "space": ("space_valid", "space", "space_ready", "receive_space_t"),
    "teardown": ("teardown_valid", "teardown_conn", "teardown_ready", None),
    "drained": ("drained_valid", "drained_conn", "drained_ready", None),
    "reuse": ("reuse_valid", "reuse_conn", "reuse_ready", None),
}

OUTPUTS = {
    "verdict": ("verdict_valid", "verdict", None, "segment_verdict_t"),
    "answer": ("answer_valid", "answer", None, "grant_answer_t"),
    "context": ("context_valid", "context_out", None, "tx_context_t"),
    "control": ("control_valid", "control", "control_ready", "control_request_t"),
    "window": ("window_valid", "window", "window_ready", "window_event_t"),
    "closed": ("closed_valid", "closed_conn", "closed_ready", None),
    "remove": ("remove_valid", "remove", "remove_ready", "lookup_remove_t"),
}


class Harness:
    def __init__(self, dut):
        self.dut = dut
        self.cycle = 0
        self.seen = {name: [] for name in OUTPUTS}
        self.overflows = []

    async def start(self, release=True):
        """Reset, then release every tcb as capsule_queue does at the Abort done of each
        number after a reset, unless release is False."""
        dut = self.dut
        cocotb.start_soon(Clock(dut.clk, 10, unit="ns").start())
        dut.config_in.value = pack("tcp_config_t", **CONFIG)
        dut.link_down.value = 0
        dut.ring_lost.value = 0
        dut.teardown_reset.value = 0
        for valid, data, _, _ in INPUTS.values():
            getattr(dut, valid).value = 0
            getattr(dut, data).value = 0
        for _, _, ready, _ in OUTPUTS.values():
            if ready:
                getattr(dut, ready).value = 1
        dut.rst.value = 1
        for _ in range(4):
            await RisingEdge(dut.clk)
        dut.rst.value = 0
        cocotb.start_soon(self._monitor())
        for _ in range(40 * TCBS + 1000):
            await RisingEdge(dut.clk)
            if int(dut.busy.value) == 0:
                break
        else:
            raise AssertionError("conn_state never left its init sweep")
        if release:
            for conn in range(TCBS):
                await self.send("reuse", conn=conn)
            await self.clocks(40)

    async def _monitor(self):
        dut = self.dut
        while True:
            await RisingEdge(dut.clk)
            await ReadOnly()
            self.cycle += 1
            for fifo in ("control", "window", "closed", "remove"):
                if int(getattr(dut, f"{fifo}_push").value) and int(getattr(dut, f"{fifo}_full").value):
                    self.overflows.append((fifo, self.cycle))
            for name, (valid, data, ready, layout) in OUTPUTS.items():
                if int(getattr(dut, valid).value) and (ready is None or int(getattr(dut, ready).value)):
                    raw = int(getattr(dut, data).value)
                    item = unpack(layout, raw) if layout else {"conn": raw}
                    item["cycle"] = self.cycle
                    if name == "control":
                        item["kind"] = CONTROL[item["kind"]]
                    if name == "context":
                        item["state"] = STATE[item["state"]]
                    if name == "closed":
                        item["life"] = int(dut.closed_life.value)
                    self.seen[name].append(item)

    async def clocks(self, count):
        for _ in range(count):
            await RisingEdge(self.dut.clk)

    async def even_phase(self, quiet=48):
        """Return just after an edge with the engine idle and the timer scan idle
        for at least the given number of cycles."""
        while True:
            await RisingEdge(self.dut.clk)
            await ReadOnly()
            scan_idle = int(self.dut.walk_active.value) == 0 and int(self.dut.pending_timer.value) == 0
            room = int(self.dut.tick_count.value) + quiet < TICK_CYCLES
            if int(self.dut.active.value) == 0 and scan_idle and room:
                await Timer(1, unit="ns")
                return

    async def send(self, name, **fields):
        """Offer one input and wait until it is taken."""
        dut = self.dut
        valid, data, ready, layout = INPUTS[name]
        getattr(dut, data).value = pack(layout, **fields) if layout else fields["conn"]
        getattr(dut, valid).value = 1
        while True:
            await ReadOnly()
            taken = int(getattr(dut, ready).value)
            await RisingEdge(dut.clk)
            await Timer(1, unit="ns")
            if taken:
                break
        getattr(dut, valid).value = 0

    def offer(self, name, **fields):
        """Set an input without waiting, for cycle-exact replays."""
        valid, data, _, layout = INPUTS[name]
        getattr(self.dut, data).value = pack(layout, **fields) if layout else fields["conn"]
        getattr(self.dut, valid).value = 1

    def withdraw(self, name):
        getattr(self.dut, INPUTS[name][0]).value = 0

    async def wait_for(self, name, count=1, limit=2000):
        """Consume the oldest outputs of one kind, waiting for them if needed."""
        for _ in range(limit):
            if len(self.seen[name]) >= count:
                items = self.seen[name][:count]
                self.seen[name] = self.seen[name][count:]
                return items
            await RisingEdge(self.dut.clk)
        raise AssertionError(f"no {name} output within {limit} cycles")

    def take(self, name):
        items = self.seen[name]
        self.seen[name] = []
        return items

    async def query(self, conn):
        before = len(self.seen["context"])
        await self.send("query", conn=conn)
        for _ in range(400):
            if len(self.seen["context"]) > before:
                return self.seen["context"][-1]
            await RisingEdge(self.dut.clk)
        raise AssertionError("no answer to a query")

    async def segment(self, **fields):
        before = len(self.seen["verdict"])
        await self.send("segment", **fields)
        for _ in range(400):
            if len(self.seen["verdict"]) > before:
                return self.seen["verdict"][-1]
            await RisingEdge(self.dut.clk)
        raise AssertionError("no verdict for a segment")

    async def open(self, remote_port=40000, host_seq=1000, window=65535, wscale=None, mss=1460):
        """Passive open; returns (conn, iss)."""
        verdict = await self.segment(
            lookup_hit=0, seq=host_seq, window=window, syn=1, mss_present=1, mss=mss,
            wscale_present=wscale is not None, wscale=wscale or 0,
            remote_mac=HOST_MAC, remote_ip=HOST_IP, remote_port=remote_port, local_port=4420)
        assert verdict["deliver"] == 1, f"syn refused: {verdict}"
        conn = verdict["conn"]
        synack = (await self.wait_for("control"))[0]
        assert synack["kind"] == "SYN_ACK" and synack["conn"] == conn, synack
        iss = synack["seq"]
        await self.segment(conn=conn, lookup_hit=1, seq=host_seq + 1, ack=iss + 1, ack_flag=1,
                           window=window)
        self.take("control")
        return conn, iss
