Clock and reset plan
====================

The image has thirteen clock nets. Three PLLs make the transmit, core and
SDRAM clocks from the 25 MHz board reference, the four PHYs supply their
receive clocks, and the array forwards one link clock to each side. Every
clock reaches the fabric through a global buffer (DCCA) except the reference,
which feeds only the PLLs, and the two 300 MHz edge clocks, which stay on the
edge clock networks of banks 6 and 3.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Net
     - Frequency
     - Source
     - Site
     - Drives
   * - ``clk_ref``
     - 25 MHz
     - board oscillator, pin W2 (LLC_GPLL0T_IN)
     - pad
     - the three PLLs only
   * - ``clk_tx``
     - 125 MHz
     - ``pll_tx`` CLKOP
     - X2/Y94/EHXPLL_LL
     - four RGMII transmitters, TXC through ODDRX1F, TX FIFO read sides
   * - ``clk_core``
     - 90 MHz
     - ``pll_core`` CLKOP
     - X124/Y94/EHXPLL_LR
     - core units, ``reg_bus``, QSPI and MDIO oversampling, clock-loss
       detectors, reset sequencer
   * - ``clk_sdram``
     - 133.333 MHz
     - ``pll_sdram`` CLKOP
     - X1/Y4/EHXPLL_UL
     - ``sdram_ctrl`` and every SDRAM I/O register
   * - ``clk_sdram_fwd``
     - 133.333 MHz, 144 degrees (3.0 ns) after ``clk_sdram``
     - ``pll_sdram`` CLKOS
     - X1/Y4/EHXPLL_UL
     - the ODDRX1F of ``sdram_clk`` only
   * - ``rgmii_rxc[i]``
     - 125 MHz, 100 ppm
     - PHY *i*, PCLKT pin
     - K4, N6, K23, N21
     - receiver *i*, RX FIFO write side
   * - ``eclk_link_l``
     - 300 MHz
     - ``link_l_clk`` (H3) through ECLKSYNCB
     - X0/Y47/ECLKSYNC0_BK6, bank 6 ECLK0
     - left lanes (IDDRX2F), CLKDIVF
   * - ``clk_link_l``
     - 150 MHz
     - CLKDIVF, DIV "2.0"
     - X0/Y46/CLKDIV0
     - left lane logic, left FIFO write side
   * - ``eclk_link_r``
     - 300 MHz
     - ``link_r_clk`` (H24) through ECLKSYNCB
     - X126/Y47/ECLKSYNC0_BK3, bank 3 ECLK0
     - right lanes (IDDRX2F), return pair (ODDRX2F), CLKDIVF
   * - ``clk_link_r``
     - 150 MHz
     - CLKDIVF, DIV "2.0"
     - X126/Y46/CLKDIV0
     - right lane logic, right FIFO write side, return-pair FIFO read side

The upper-right PLL (X125/Y4/EHXPLL_UR) is spare. QSPI SCK (15 MHz at most)
and MDC (2.5 MHz, ``clk_core`` divided by 36) are not clocks inside the image.
The net names in the first column are the names that the LPF constrains, so
the top level must keep them.

PLLs
----

The settings come from ecppll (``runs/ecppll.rst``), which also emits the
analog attributes ICP_CURRENT "12", LPF_RESISTOR "8",
MFG_ENABLE_FILTEROPAMP "1" and MFG_GMCREF_SEL "2" for all three. Each PLL
feeds back from CLKOP (FEEDBK_PATH "CLKOP").

.. list-table:: EHXPLLL settings
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - CLKOP_DIV
     - CLKOP_CPHASE
     - CLKOP_FPHASE
     - CLKOS
     - VCO
     - Outputs
   * - ``pll_tx``
     - 1
     - 5
     - 5
     - 2
     - 0
     - off
     - 625 MHz
     - 125.000 MHz
   * - ``pll_core``
     - 5
     - 18
     - 7
     - 3
     - 0
     - off
     - 630 MHz
     - 90.000 MHz
   * - ``pll_sdram``
     - 3
     - 16
     - 5
     - 2
     - 0
     - CLKOS_DIV 5, CLKOS_CPHASE 4, CLKOS_FPHASE 0
     - 666.667 MHz
     - 133.333 MHz, and 133.333 MHz at 144 degrees

The SDRAM phase is set by the I/O timing budget. An ECP5 IOLOGIC has a single
clock, so a DQ pin cannot launch on ``clk_sdram`` and capture on a shifted
clock (nextpnr rejected it, ``runs/pins_smoke_pnr.rst``). Every SDRAM I/O
register therefore runs on ``clk_sdram``, and the shifted output moves the
clock that the SDRAM sees instead, so that read data returns centred on a
``clk_sdram`` edge. One CLKOS phase step is 9 degrees (0.1875 ns).

``clk_ref`` enters on the dedicated input of the lower-left PLL, so
``pll_tx`` sits there and gets the reference with 0.25 ns of routing in the
smoke run. The transmit clock leaves the device on every TXC, so its jitter
goes straight to the PHYs, and it gets the cleanest reference path.
``pll_sdram`` and ``pll_core`` receive ``clk_ref`` through general routing
(4.73 ns and 5.13 ns in the smoke run). Their output phase is not related to
any pin, so the routing delay only adds jitter at their input. ``pll_sdram``
sits at the upper left, next to the SDRAM data pins.

The shell instantiates the PLLs, ECLKSYNCB, CLKDIVF and its DCCA buffers with
BEL attributes at the sites of the clock table, so that both variants use the
same clock resources. nextpnr honoured BEL attributes on all four kinds of
cell in the smoke run. The DCCA sites are to be taken from a full run of the
shell and then fixed in the RTL.

nextpnr-ecp5 0.11.1 hands out the 16 global lines in one pass over its DCCA
cells, and a clock that feeds any pin other than a flip-flop clock, a
distributed RAM write clock or an I/O register clock (a block RAM clock, for
example) may use only lines 0 to 7. A clock that finds none of those left is
routed on general wires without a message. The pass meets the buffers that
nextpnr adds itself before the ones in the netlist. The seven clocks that
feed block RAM (``clk_core``, ``clk_sdram``, ``clk_tx`` and the four RXCs)
are therefore left to nextpnr, and the shell instantiates the buffers of the
others: both SCLKs, ``clk_sdram_fwd``, and the two link pad clocks, whose
buffered copies clock only the clock monitors and the link reset
synchronizers. The first full runs, without these buffers, gave
``clk_core``, ``clk_sdram`` and ``clk_tx`` no global line, and neither
router could route them (``runs/pnr_second.rst``).

Link clocking
-------------

Each side of the link is a source-synchronous receiver with a forwarded
clock. The forwarded clock pair enters on the PCLK pair of its bank and
drives ECLKSYNCB, whose output is the bank's ECLK0 at 300 MHz. CLKDIVF with
DIV "2.0" divides it to the 150 MHz SCLK, which goes to a global buffer. Each
lane passes through DELAYF, whose delay the training logic moves with LOADN,
MOVE and DIRECTION, into IDDRX2F, which takes the ECLK and the SCLK and
delivers four bits per SCLK cycle. The lane logic finds each lane's byte
boundary in these 4-bit words on the alignment marker, so word alignment
needs no bit slip in the gearing cell.

The return pair is driven by ODDRX2F on V23 from ``eclk_link_r`` and
``clk_link_r``. It therefore runs at the frequency of the array's right-side
clock, and its phase at the array is the round trip through the board. The
return-pair FIFO crosses from ``clk_core`` into ``clk_link_r``.

The start-up order of ECLKSYNCB STOP and CLKDIVF RST that the ECP5 High-Speed
I/O Interface technical note gives was not read. The link side holds
ECLKSYNCB stopped and CLKDIVF in reset while its forwarded clock is missing,
and releases them with the side's reset.

Clock crossings
---------------

Every signal that passes between two clocks uses one of three synchronizers:

* a dual-clock FIFO in EBR, whose write and read pointers cross in Gray code,
  each through a two-flop synchronizer,
* a two-flop synchronizer for a single level or toggle signal,
* a toggle handshake for a multi-bit value: the source holds the value, flips
  a request bit, the destination takes the value when the synchronized
  request changes and flips an acknowledge bit back.

.. list-table:: Clock crossings
   :header-rows: 1

   * - Crossing
     - Clocks
     - Synchronizer
     - Bound on routed delay
   * - RX FIFO, one per port
     - ``rgmii_rxc[i]`` to ``clk_core``
     - dual-clock FIFO, 2 KiB
     - 8.0 ns
   * - TX FIFO, one per port
     - ``clk_core`` to ``clk_tx``
     - dual-clock FIFO, 2 KiB
     - 8.0 ns
   * - link side FIFO, one per side
     - ``clk_link_l`` and ``clk_link_r`` to ``clk_core``
     - dual-clock FIFO
     - 6.67 ns
   * - return-pair FIFO
     - ``clk_core`` to ``clk_link_r``
     - dual-clock FIFO
     - 6.67 ns
   * - retention write FIFOs, one per port
     - ``clk_core`` to ``clk_sdram``
     - dual-clock FIFO, 4 KiB
     - 7.5 ns
   * - retransmission command FIFO
     - ``clk_core`` to ``clk_sdram``
     - dual-clock FIFO
     - 7.5 ns
   * - read-return FIFO
     - ``clk_sdram`` to ``clk_core``
     - dual-clock FIFO
     - 7.5 ns
   * - clock presence toggles
     - ``rgmii_rxc[i]``, ``clk_link_l``, ``clk_link_r`` to ``clk_core``
     - two-flop synchronizer
     - 8.0 ns, 6.67 ns
   * - PLL lock flags
     - PLL LOCK (no clock) to ``clk_core``
     - two-flop synchronizer
     - 11.1 ns
   * - reset-done flags, SDRAM ready
     - every domain to ``clk_core``
     - two-flop synchronizer
     - one period of the faster clock
   * - statistics counters
     - ``rgmii_rxc[i]`` and ``clk_tx`` to ``clk_core``
     - toggle handshake
     - 8.0 ns
   * - configuration
     - ``clk_core`` to ``rgmii_rxc[i]``, ``clk_tx``, ``clk_link_l``,
       ``clk_link_r``, ``clk_sdram``
     - toggle handshake
     - 8.0 ns, 6.67 ns, 7.5 ns
   * - reset requests from the clock-loss detectors
     - ``clk_core`` to ``rgmii_rxc[i]``, ``clk_link_l``, ``clk_link_r``
     - asynchronous assert, release through the target's reset synchronizer
     - 8.0 ns, 6.67 ns
   * - QSPI, MDIO and ``reset_n`` pins
     - pin to ``clk_core``
     - two-flop synchronizer
     - not bounded
   * - SDRAM forwarded clock
     - ``clk_sdram`` and ``clk_sdram_fwd``
     - none, no data path between them
     - no path allowed

A crossing path runs from a register in one domain to the first flop of a
synchronizer, or to the capture register of a handshake, with no logic
between them. Its routed delay must not exceed one period of the faster of
the two clocks. The bound keeps the skew between the bits of a Gray pointer
or of a held handshake value below one source period, so a synchronizer never
samples more than one changing pointer bit, and it keeps a handshake value
settled before the synchronized request reaches the capture register. The
bounds in the table are that period (8.0 ns at 125 MHz, 6.67 ns at 150 MHz,
7.5 ns at 133.333 MHz, 11.1 ns at 90 MHz).

The bound is checked after routing in two steps:

1. In the synthesized netlist, every flop whose data comes from another
   domain is a synchronizer's first flop or a handshake capture register,
   and its data input is driven by a flop of the other domain with no logic
   between. The synchronizers are found by their instance names.
2. In the report that ``nextpnr-ecp5 --report`` writes, every critical path
   whose start and end clocks differ is a listed crossing, its delay (clock to
   output, routing and setup) is within the bound of the table, and it
   contains exactly one routing segment. nextpnr lists the worst path of each
   clock pair, which is the path that the bound concerns. A clock pair that is
   not in the table fails the check.

In the smoke run nextpnr listed these paths under "Max delay" without judging
them, and the report held each one with its segments, so both steps can be
read from the tools' own output. nextpnr-ecp5 models global clock nets with
no insertion delay, so the bound covers the data path only, and the clock
skew between two unrelated domains has no meaning for a synchronizer anyway.
The checker itself is not written yet.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously through a three-flop synchronizer on the domain's own clock.
``reset_n`` and a loss of lock of ``pll_core`` reset the whole device,
because the core holds the configuration and the sequencer for all the
others.

.. list-table:: Resets
   :header-rows: 1

   * - Domain
     - Asserted by
     - Released when
   * - ``clk_core``
     - ``reset_n`` low, ``pll_core`` LOCK low
     - LOCK has been high for 1,024 cycles of ``clk_core``
   * - ``clk_tx``
     - core reset, ``pll_tx`` LOCK low
     - the core is out of reset and LOCK has been high for 1,024 cycles of
       ``clk_tx``
   * - ``clk_sdram``
     - core reset, ``pll_sdram`` LOCK low
     - the core is out of reset and LOCK has been high for 1,024 cycles of
       ``clk_sdram``
   * - ``rgmii_rxc[i]``
     - core reset, RXC *i* missing
     - the core sees RXC *i* present
   * - ``clk_link_l``, ``clk_link_r``
     - core reset, that side's forwarded clock missing, a retrain request
       that resets the side
     - the core sees the forwarded clock present

Each lock counter runs on the PLL's own output and restarts whenever the
synchronized LOCK is low. The domains are released in this order after
``reset_n`` rises:

1. ``clk_core``, because it runs the clock-loss detectors and the sequencer.
2. ``clk_tx`` and ``clk_sdram``, each as soon as its PLL has locked. The
   SDRAM controller then runs the device initialization and raises SDRAM
   ready.
3. Each ``rgmii_rxc[i]`` and each link side, when its clock is seen.

No domain waits for another beyond this. Every dual-clock FIFO holds both
sides empty while either side is in reset, and the core keeps the interface
to a domain idle until that domain's reset-done flag reaches it through its
synchronizer. What a reset of each domain alone does to traffic is stated in
the specification.

Clock-loss detection
--------------------

Each monitored clock (the four RXCs and the two 300 MHz link pad clocks)
runs a free-running counter whose bit 3 changes every eight cycles, so each
level lasts 64 ns for an RXC and 26.7 ns for a link pad clock, more than two
``clk_core`` periods, and the two-flop synchronizer in ``clk_core`` sees
every edge. The link monitors take the pad clock rather than SCLK, because
a lost clock holds CLKDIVF in reset, and a monitor on SCLK would then never
see the clock return. The counter is reset by
the device reset only, so it restarts by itself when the clock returns.

In ``clk_core`` a watchdog reloads on every edge of the synchronized bit. The
clock is missing when 32 core cycles (356 ns) pass without an edge, about
ten times the nominal edge spacing, and it is present again after 256
consecutive edges without a timeout (8.2 us for RXC). Missing asserts the
domain's reset and, for a link side, loss of lock. The same flags go to the
statistics and the interrupt logic.

PLL LOCK goes through a two-flop synchronizer into ``clk_core`` for the
status registers, beside the lock counters of the reset table.
