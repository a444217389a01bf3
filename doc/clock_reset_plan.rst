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

The training logic in ``clk_core`` asks the lanes of both sides to search
for a new byte boundary with one level, ``search``. Each side takes it
through a two-flop synchronizer on its SCLK. Outside reset, training holds
the level for at least 16 core cycles (178 ns, 26 SCLK cycles), so every
lane sees it, and nothing else crosses with it.

The start-up order of ECLKSYNCB STOP and CLKDIVF RST that the ECP5 High-Speed
I/O Interface technical note gives was not read. The link side holds
ECLKSYNCB stopped and CLKDIVF in reset while its forwarded clock is missing,
and releases them with the side's reset.

Clock crossings
---------------

Every signal that passes between two clocks uses one of four synchronizers:

* a dual-clock FIFO, whose write and read pointers cross in Gray code, each
  through a two-flop synchronizer,
* a two-flop synchronizer for a single level or toggle signal,
* a toggle handshake for a multi-bit value: the source holds the value, flips
  a request bit, the destination takes the value when the synchronized
  request changes and flips an acknowledge bit back,
* a reset synchronizer, asserted asynchronously and released on the
  destination's clock.

The buffered copy of each link pad clock, which clocks the link clock
monitor and the link reset synchronizer, runs at the edge clock's 300 MHz
and is named after it (``eclk_link_l``, ``eclk_link_r``) in the table.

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
   * - receive clock presence
     - ``rgmii_rxc[i]`` to ``clk_core``
     - two-flop synchronizer
     - 8.0 ns
   * - link clock presence
     - ``eclk_link_l`` and ``eclk_link_r`` to ``clk_core``
     - two-flop synchronizer
     - 3.33 ns
   * - side lock flags
     - ``clk_link_l`` and ``clk_link_r`` to ``clk_core``
     - two-flop synchronizer
     - 6.67 ns
   * - reset-done flags, SDRAM ready
     - ``clk_tx``, ``clk_sdram`` and ``rgmii_rxc[i]`` to ``clk_core``
     - two-flop synchronizer
     - 7.5 ns
   * - PLL lock flags
     - PLL LOCK (no clock) to ``clk_core``
     - two-flop synchronizer
     - no clocked path
   * - statistics counters
     - ``rgmii_rxc[i]`` and ``clk_tx`` to ``clk_core``
     - toggle handshake
     - 8.0 ns
   * - port configuration
     - ``clk_core`` to ``rgmii_rxc[i]`` and ``clk_tx``
     - toggle handshake
     - 8.0 ns
   * - SDRAM configuration
     - ``clk_core`` to ``clk_sdram``
     - toggle handshake
     - 7.5 ns
   * - link configuration
     - ``clk_core`` to ``clk_link_l`` and ``clk_link_r``
     - toggle handshake
     - 6.67 ns
   * - training search bit
     - ``clk_core`` to ``clk_link_l`` and ``clk_link_r``
     - two-flop synchronizer
     - 6.67 ns
   * - domain reset requests
     - ``clk_core`` to ``clk_tx``, ``clk_sdram`` and ``rgmii_rxc[i]``
     - asynchronous assert, release through the target's reset synchronizer
     - 7.5 ns
   * - link reset requests
     - ``clk_core`` to ``eclk_link_l`` and ``eclk_link_r``
     - asynchronous assert, release through the target's reset synchronizer
     - 3.33 ns
   * - left side reset into SCLK
     - ``eclk_link_l`` to ``clk_link_l``
     - reset synchronizer
     - 3.33 ns
   * - right side reset into SCLK
     - ``eclk_link_r`` to ``clk_link_r``
     - reset synchronizer
     - 3.33 ns
   * - QSPI, MDIO and ``reset_n`` pins
     - pin to ``clk_core``
     - two-flop synchronizer
     - no clocked path
   * - SDRAM forwarded clock
     - ``clk_sdram`` and ``clk_sdram_fwd``
     - none, no data path between them
     - no path allowed

A crossing path runs from a register in one domain to the first flop of a
synchronizer, or to the capture register of a handshake, with no logic
between them. The only exception is the input of a reset synchronizer, which
may pass an inverter (a LUT of one signal, which cannot glitch) but never a
gate of two or more signals, because a glitch there resets the domain. No
crossing may end on a block RAM or distributed RAM write port. A RAM is
written, addressed and enabled on its own clock, and only its read data may
leave into the other domain, inside a listed dual-clock FIFO.

The routed delay of a crossing path must not exceed one period of the faster
of its two clocks, which is the bound in the table (8.0 ns at 125 MHz,
7.5 ns at 133.333 MHz, 6.67 ns at 150 MHz, 3.33 ns at 300 MHz). Where a row
covers several clock pairs, it gives the smallest of their periods. The
bound keeps the skew between the bits of a Gray pointer or of a held
handshake value below one source period, so a synchronizer never samples
more than one changing pointer bit, and it keeps a handshake value settled
before the synchronized request reaches the capture register. A row whose
source has no clock (a pin or a PLL LOCK output) gives no bound, and a
crossing that matches only such a row fails the check.

``scripts/check_crossings.py`` checks every routed design in two steps:

1. In the netlist, every flop whose data, enable or reset comes from another
   domain is a synchronizer's first flop or a handshake capture register of
   a listed row, and its input is driven by a flop of the other domain with
   no logic between (reset synchronizers as above). Every block RAM data,
   address and enable pin is driven from the clock of its own port. The
   synchronizers are found by the source files of their cells.
2. In the report that ``nextpnr-ecp5 --report --detailed-timing-report``
   writes, every net that crosses between two clocks ends on a listed
   synchronizer, and its routed delay is within the row's bound. The worst
   path of each clock pair (clock to output, routing and setup) has exactly
   one routing step and is within the bound as well. A clock pair that is not
   in the table, a crossing whose rows give no bound and a crossing over its
   bound each fail the check.

nextpnr-ecp5 models global clock nets with no insertion delay, so the bound
covers the data path only, and the clock skew between two unrelated domains
has no meaning for a synchronizer anyway.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously through a two-flop reset synchronizer on the domain's own
clock. ``reset_n`` and a loss of lock of ``pll_core`` reset the whole
device, because the core holds the configuration and the sequencer for all
the others.

.. list-table:: Resets
   :header-rows: 1

   * - Domain
     - Asserted by
     - Released when
   * - ``clk_core``
     - ``reset_n`` low, ``pll_core`` LOCK low, software reset
     - ``reset_n`` is high and the synchronized LOCK is high
   * - ``clk_tx``
     - core reset, ``pll_tx`` LOCK low, software reset
     - the core is out of reset and the synchronized LOCK is high
   * - ``clk_sdram``
     - core reset, ``pll_sdram`` LOCK low, software reset
     - the core is out of reset and the synchronized LOCK is high
   * - ``rgmii_rxc[i]``
     - core reset, RXC *i* missing, software reset
     - the core sees RXC *i* present
   * - ``clk_link_l``, ``clk_link_r``
     - core reset, that side's forwarded clock missing, software reset
     - the core sees the forwarded clock present

The reset tree is built so that no asynchronous reset input is driven by a
gate of two or more changing signals, because a glitch of such a gate resets
the domain. ``reset_n`` enters through its own reset synchronizer in
``clk_core``, and the LOCK of ``pll_core`` through a two-flop synchronizer. A
flop in ``clk_core`` joins the two into the core's base reset, which clears
the clock monitors, the lock synchronizers and the software reset
stretchers. One more flop in ``clk_core`` for each domain, preset by the base
reset, holds that domain's reset request (its software reset, its lost clock
or its PLL's synchronized LOCK low), and each domain's reset synchronizer
takes its asynchronous input from that flop alone. The flop is set from the
next values of the stretcher and of the clock monitor, so it delays neither
a software reset nor a lost clock.

The core reset reaches about 10,600 flops. Its synchronizer's last stage is
built 19 times over, each copy set by the same stage before it, so every
copy switches on the same edge, and each copy drives one group of units
alone (the shell's own flops, the register bus, the MDIO masters, the link,
the SDRAM controller, each MAC, ``capsule_queue``, the rest of the core, and
the receive units and the transmit units of each port). Synthesis is told
to keep the copies, and no reset net then spans the device. In the same
way the SDRAM reset has a copy for the pin registers at the bottom edge, and
each link side's SCLK reset has a copy for each lane, one for the crossing
FIFO and one that the right side gives the return transmitter, whose pins
are on another edge than the side's receivers.

The MDIO masters take their copy of the core reset synchronously and only
between frames. A frame in progress runs to its end with its result
dropped, because a cut frame would shorten an MDC phase below the 160 ns of
IEEE 802.3 clause 22 and complete a write at the PHY with the ones of a
released MDIO.

.. list-table:: Reset request flops
   :header-rows: 1

   * - Request
     - Set by
     - Reset synchronizer clock
   * - ``domain_request[0]``
     - software reset of the core
     - ``clk_core``
   * - ``domain_request[1]``
     - software reset of the domain or of the core, ``pll_tx`` LOCK low
     - ``clk_tx``
   * - ``domain_request[2]``
     - software reset of the domain or of the core, ``pll_sdram`` LOCK low
     - ``clk_sdram``
   * - ``domain_request[6:3]``
     - software reset of the domain or of the core, RXC *i* missing
     - ``rgmii_rxc[i]``
   * - ``domain_request[7]``, ``domain_request[8]``
     - software reset of the side or of the core, link pad clock missing
     - buffered pad clock of the side

Every request flop is also preset by the base reset, so ``reset_n`` still
reaches every domain without a clock edge. The core's software reset bit
loads every stretcher, so a software reset of the core resets every domain
together, as ``reset_n`` does. A loss of ``pll_tx`` or
``pll_sdram`` lock reaches its domain three ``clk_core`` cycles after LOCK
falls, through its synchronizer and the request flop, and a loss of
``pll_core`` lock is seen on ``clk_core`` itself. No lock counter delays
the release, so a domain leaves reset as soon as its synchronized LOCK is
high.

Inside ``sdram_ctrl`` the command engine takes its reset from the
write-side busy flag of the read-return FIFO, a ``clk_sdram`` flop that is
set at once by ``rst_sdram`` and two ``clk_sdram`` edges after a core reset,
through the FIFO's own reset handshake. The engine therefore restarts, and
initializes the SDRAM again, after a reset of either side.

A link side has a second synchronizer. The side's reset is released on the
buffered pad clock, because SCLK stops while CLKDIVF is held in reset. That
reset drives CLKDIVF RST and, inside ``link_side``, a reset synchronizer on
the side's SCLK, which resets the lanes, the deskew and the side's end of
its FIFO (and, on the right side, the read end of the return-pair FIFO). The
two crossings are the link reset rows of the crossing table.

The domains are released in this order after ``reset_n`` rises:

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

Each monitored clock (the four RXCs and the buffered copies of the two
300 MHz link pad clocks) runs a free-running four-bit counter without reset,
so it restarts by itself when the clock returns. Bit 3 changes every eight
cycles, so each level lasts 64 ns for an RXC and 26.7 ns for a link pad
clock, more than two ``clk_core`` periods, and the two-flop synchronizer in
``clk_core`` sees every change. The link monitors take the pad clock rather
than SCLK, because a lost clock holds CLKDIVF in reset, and a monitor on
SCLK would then never see the clock return.

In ``clk_core`` the changes of the synchronized bit are counted over windows
of 256 cycles (2.84 us), and a window must hold the expected count within a
quarter of it.

.. list-table:: Clock monitor windows
   :header-rows: 1

   * - Clock
     - Expected changes
     - Accepted
   * - ``rgmii_rxc[i]``, 125 MHz
     - 44
     - 33 to 56
   * - link pad clock, 300 MHz
     - 106
     - 79 to 133

One window outside its range marks the clock missing, and two windows in a
row inside it mark it present again (5.7 us). Missing sets the domain's
reset request, and a link side that is held in reset loses its lock. The
same flags go to the statistics and the interrupt logic.

PLL LOCK goes through a two-flop synchronizer into ``clk_core`` for the
status registers and the reset requests.
