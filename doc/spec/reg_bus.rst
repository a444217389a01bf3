reg_bus
=======

``reg_bus`` is the management controller's window into the image. A QSPI
slave (``qspi_slave``) turns each transfer into register accesses, a register
file holds the configuration and shows the status, statistics counters sit
in one EBR, and an interrupt line reports events. Everything runs on
``clk_core``. The protocol and the register map are part of the hand-off
interface and are given there (Hand-off interface, QSPI protocol and Register
map). This chapter covers the implementation.

QSPI slave
----------

SCK, CS_N and the four IO lines pass through two-flop synchronizers, and a
third flop on SCK finds its rising edges. At 15 MHz an SCK level lasts at
least 30 ns, more than two core cycles, so no edge is lost. The slave takes a
nibble on each detected rising edge and changes its IO outputs on the same
detected edge, which the I/O timing budget (QSPI) shows to be safe at
15 MHz. A read of the register file is issued when the address is complete
and its data is taken four core cycles later, long before the second dummy
edge (at least 12 core cycles away). A burst fetches the next word at the
start of each word.

The slave arms itself only after it has seen CS_N high, so a transfer that
was under way when a core reset ended is ignored to its end.

Register file
-------------

Configuration registers are flops with the reset values of the register
map, and their outputs leave as one packed ``config_t`` (``reg_bus_pkg``).
Soft resets are pulses of 16 core cycles (``soft_reset_t``), one bit per
domain, and a retrain request is a one-cycle pulse. One timer serves all the
soft reset bits, which is exact because two QSPI writes are at least 48 core
cycles apart. Status inputs are shown
as they are, except the PLL lock flags, which are synchronized here.

The unit takes no parameter of the variant, so that both variants share one
shell netlist. ``VARIANT`` shows the ``connections_per_port`` and
``ring_bits`` inputs, and the reset value of ``TCP_RCV_WINDOW_INIT`` is the
``window_default`` input. The core drives all three with constants (32, 20
and 144 in variant A, 128, 18 and 72 in variant B). Because a reset value
cannot come from an input, the window register holds the last written value
and a written flag, both cleared by reset, and reads and drives the default
while the flag is clear.

Interrupts
----------

``IRQ_STATUS`` collects events (a bit is set by its event and cleared by
writing 1 to it), and ``irq_n`` is low while any bit of ``IRQ_STATUS`` AND
``IRQ_ENABLE`` is set. It is registered, so it follows a change one cycle
later. An event in the cycle of a clear of its bit leaves the bit set.

Statistics
----------

Every counter is 32 bits, free-running and wrapping, and is never cleared
except by a core reset. Software takes differences. Events arrive as one-cycle
pulses (``stat_event_t``). Each counter has a 2-bit count of events that have
not yet reached the RAM, and a scan walks the 40 counter slots, one a cycle.
The scan takes a count and clears it in the cycle that reads the counter's
RAM word, registers the word in the next cycle, because the EBR output is
slow (4.1 ns clock to output), and writes the sum back in the third. A host
read takes the RAM port for one cycle, and the scan waits.

The value read is the RAM word plus the counter's waiting events, plus the
events of a scan that has read the word but not yet written it. When the
scan writes the word in the cycle of the host read, the written value is
used instead of the RAM word. The sum is registered, so a counter value
reaches the QSPI slave three cycles after the request. It contains every
event of the cycles before the read request and none of the request's own
cycle, which the next read shows. No event is lost as long as a counter gets
at most 3 events in one scan round (40 cycles plus one per host read, at
most 41, because QSPI words are at least 48 cycles apart). The fastest counter, frames at 64 bytes, gets one in 60 cycles.

After a reset the RAM is cleared in 512 cycles, which is shorter than the
command and address phase of one QSPI transfer. ``MDIO_STATUS`` bit 17 shows
that the clear has finished.

Room for the per-connection counters
------------------------------------

The later per-connection retransmission and digest-error counters take the
second EBR of the unit's budget: one 32-bit word a connection, 16 bits for
retransmitted segments and 16 for digest errors, both saturating, at
addresses 0x2000 + 4 x connection. They reuse the scan and read path, and
need a second event count per port and an event queue carrying the
connection number, about 120 LUTs, within a tenth of the unit's budget
(150 LUTs). The first EBR also has 472 free words.

MDIO
----

``MDIO_COMMAND`` starts one clause 22 operation on one of the two
``mdio_master`` units (bus 0 for ports 0 and 1, bus 1 for ports 2 and 3).
A write while ``MDIO_STATUS`` shows busy is ignored. The result and the done
event (``IRQ_STATUS`` bit 12) come with the master's response. Between
operations each master reads the BMSR of PHY addresses 0 and 1 in turn and
keeps the link bit of each (``phy_link_down``). A poll read gives no
response, so it never reaches ``MDIO_STATUS``, and a request waits for the
end of a poll read but is taken before the next. The register map (PHY
status) gives the timing and how the result reaches ``STATUS``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 20 42

   * - Port
     - Dir
     - Type
     - Meaning
   * - ``clk``, ``rst``
     - in
     -
     - ``clk_core`` and the core reset
   * - ``qspi_sck``, ``qspi_cs_n``, ``qspi_io_in``
     - in
     - 1, 1, 4 bits
     - QSPI pins, asynchronous
   * - ``qspi_io_out``, ``qspi_io_oe``
     - out
     - 4, 1 bits
     - IO drive and its enable
   * - ``irq_n``
     - out
     - 1 bit
     - interrupt, low active, for an open-drain pin
   * - ``connections_per_port``, ``ring_bits``, ``window_default``
     - in
     - 16, 8, 16 bits
     - constants of the variant, shown in ``VARIANT`` and as the window's
       reset value
   * - ``config_out``
     - out
     - ``config_t``
     - configuration registers
   * - ``soft_reset``
     - out
     - ``soft_reset_t``
     - reset requests to ``clk_rst``
   * - ``link_retrain``
     - out
     - pulse
     - retrain request to ``link_rx``
   * - ``status``
     - in
     - ``status_t``
     - link, port, SDRAM and connection status in ``clk_core``
   * - ``pll_lock``
     - in
     - 3 bits
     - LOCK of ``pll_tx``, ``pll_core``, ``pll_sdram``, asynchronous
   * - ``ring_lost``
     - in
     - pulse
     - from ``sdram_ctrl``
   * - ``stat_event``
     - in
     - ``stat_event_t``
     - counter events, one-cycle pulses
   * - ``mdio_request_valid`` [2], ``mdio_request_ready`` [2]
     - out, in
     - 1 bit each
     - request to MDIO master 0 or 1
   * - ``mdio_request_write``, ``mdio_request_phy``, ``mdio_request_register``,
       ``mdio_request_data``
     - out
     - 1, 5, 5, 16 bits
     - request fields shared by both masters
   * - ``mdio_response_valid`` [2], ``mdio_response_data`` [2]
     - in
     - 1, 16 bits
     - response of each master

Tests
-----

``make regbus-test`` runs ``tests/unit/regbus/tb_reg_bus.sv`` with a QSPI
master model at 15 MHz that changes IO up to 10 ns after SCK falls. It reads
every register's reset value, writes and reads back every writable register,
checks the configuration outputs, a burst read, soft reset pulses, retrain,
interrupts with an event in the cycle of its clear, MDIO on bus 1, and 35
counters against random events, one of them in the cycle of its own read. It
resets the core in the middle of a read (the master sees all ones) and starts
a transfer in the first cycle after a reset (refused whole). The second run
drives the constants of variant B and has a 45 % SCK duty cycle. A third run clocks SCK at 30 MHz and
must fail.
