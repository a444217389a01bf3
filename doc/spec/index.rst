plasencia-nvmetcp specification
===============================

The image terminates NVMe/TCP read traffic on the four 1 Gb/s Ethernet ports
of a storage NIC and moves read data from the storage array's LVDS link onto
the hosts' TCP connections. Command capsules arrive over TCP, queue in block
RAM under their connection, and are forwarded to the array over the link's
return pair. The array streams the data back on eight LVDS lanes, and the
image builds C2HData PDUs with header and data digests, interleaves the PDUs
of different commands on each connection while keeping each command's data
in offset order, and segments and checksums them. Unacknowledged stream bytes
are kept in SDRAM for retransmission, and first transmissions always leave
from on-chip buffers. Read pacing comes from each connection's TCP window
and the link's credits. The image carries no write path and never sends R2T.

Both variants are built from one SystemVerilog source for the
LFE5U-85F-8BG554C (83,640 LUT4, 208 EBR) and selected by the top-level
parameter ``CONNECTIONS_PER_PORT``. Variant A serves 32 connections per port
(128 NVMe queues) with a 1 MiB retention ring per connection, and variant B
serves 128 per port (512 queues) with 256 KiB rings and smaller receive
windows. Every NVMe queue is carried by exactly one TCP connection, and a
connection is named everywhere in the shell and on the link by a 9-bit
number, the port in bits 8:7 and the local index in bits 6:0. Variant A uses
local indices 0 to 31.

The MACs, the link receiver, the SDRAM controller, the register bus and the
clock and reset unit form the shell, which has the same RTL, pins, I/O cells,
clocking resources and placement in both variants. Its interface to the core
is sized for 512 connections in both, and the shell takes no parameter. The
few figures of the variant that the shell needs (the ring size of the SDRAM
controller, the identification register and the window default of the
register bus) come from the core as constant inputs, so the shell is
synthesized once and both variants hold the same shell netlist. The core
holds the protocol logic, and only the core differs between the variants. A
change to the shell must close both variants again.

The board's 25 MHz reference feeds PLLs for the 125 MHz transmit clock, the
90 MHz core clock and the 133.33 MHz SDRAM clock. The four PHYs supply their
own 125 MHz receive clocks, and each side of the link forwards a 300 MHz
clock that is divided to the 150 MHz link clock. A management controller
configures the image over a QSPI register bus, which the core clock
oversamples.

Units
-----

The LUT and EBR figures are the budgets of the requirements, for all
instances of a unit together.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 13 40 8 12

   * - Unit
     - Count
     - Part
     - Clocks
     - Function
     - LUTs
     - EBR A / B
   * - ``rgmii_mac``
     - 4
     - shell
     - ``rx[i]``, ``tx``, ``core``
     - RGMII I/O, preamble and FCS, dual-clock RX and TX FIFOs, frame
       counters, RXC and link monitor, MDIO master
     - 8,000
     - 8 / 8
   * - ``rx_parser``
     - 4
     - core
     - ``core``
     - Ethernet, ARP, IPv4 and TCP checks and checksums, connection lookup,
       sequence check, ACK and window extraction
     - 7,200
     - 8 / 8
   * - ``conn_state``
     - 4
     - core
     - ``core``
     - TCBs, windows, congestion state, RTO, persist and delayed-ACK timers,
       open and close
     - 6,000
     - 16 / 40
   * - ``capsule_queue``
     - 1
     - core
     - ``core``
     - NVMe/TCP PDU reassembly and digest checks, capsule pool, per-connection
       queues, forwarding with port shares, outstanding command table
     - 3,000
     - 32 / 32
   * - frame router
     - 1
     - core
     - ``core``
     - tag lookup and offset check of each data frame, frame context to the
       builders
     - in ``capsule_queue``
     - 0 / 0
   * - ``link_rx``
     - 1
     - shell
     - ``link_l``, ``link_r``, ``core``
     - lane capture and gearing, training and deskew, framing and CRC, frame
       buffer, credit manager, return-pair transmitter, retrain
     - 2,500
     - 8 / 8
   * - ``pdu_builder``
     - 4
     - core
     - ``core``
     - C2HData, CapsuleResp, ICResp and C2HTermReq with both digests, TXB
     - 10,000
     - 16 / 16
   * - ``tx_scheduler``
     - 4
     - core
     - ``core``
     - per-connection PDU queues, ordering arbiter, TCP segmenter and
       checksum, control segments, retransmission from SDRAM
     - 8,000
     - 16 / 16
   * - ``sdram_ctrl``
     - 1
     - shell
     - ``sdram``, ``core``
     - 64-bit PC133 SDR controller, retention write FIFOs, retransmission
       read queue, refresh
     - 2,500
     - 8 / 8
   * - ``reg_bus``
     - 1
     - shell
     - ``core``
     - QSPI slave, register file, statistics counters, interrupt
     - 1,500
     - 2 / 2
   * - ``clk_rst``
     - 1
     - shell
     - all
     - PLLs, clock-loss detectors, per-domain reset sequencing
     - no budget of its own
     - 0 / 0
   * - total
     -
     -
     -
     -
     - 48,700
     - 114 / 138

Chapters
--------

.. toctree::
   :maxdepth: 1

   overview
   link
   tcp
   nvme
   resources
   resets
   rates
   rx_parser
   conn_state
   capsule_queue
   frame_router
   link_rx
   pdu_builder
   tx_scheduler
   sdram_ctrl
   reg_bus
