Fifth place and route: core reset copies
========================================

The fourth run (``runs/pnr_fourth.rst``) routed one seed of eight in
90 minutes. Router1 spent 30 to 100 s on each batch of 1,000 arcs there,
and the netlist showed why: ``rst_core`` was one net of about 10,600 sinks
(6,855 in the core, 3,753 in the shell), and each rip-up of a wire on its
trunk put thousands of its arcs back in the queue. No global line was free
for it, because nextpnr gives the fabric only eight of the sixteen and the
eight clocks that feed block RAM or fabric inputs take them all.

Commit ``c32c06b`` builds the last stage of the core reset synchronizer 19
times, each copy set from the same stage before it and driving one group of
units (clock and reset plan, Resets). ``make -k -j10 flow-pnr-A flow-pnr-B
SHELL_LOCKED=0 PNR_LIMIT=100m`` ran in a clean clone of that commit with an
empty build folder, nextpnr-ecp5 0.11.1, ``--placer static``, router1, the
project LPF and no allow-fail option, with simulations of other work sharing
the machine (load 15 to 30 on 15 cores).

Synthesis gave 55,040 LUT equivalents in A and 56,403 in B (46,430 and
47,737 LUT4), the same as before within the 19 flip-flops.

Results
-------

Every seed of both variants routed, against one of eight before. At about
600 s of router1, seed 1 of A had 27,007 arcs left, where the fourth run
had 225,000, and batches took about 2 s.

.. list-table:: Achieved frequency in MHz, router1 time
   :header-rows: 1

   * - Seed
     - ``clk_core`` (90)
     - ``clk_sdram`` (133.33)
     - right SCLK (150)
     - ``clk_tx`` (125)
     - ``link_l_global`` (300)
     - Router1
   * - A 1 (committed)
     - 81.57
     - 146.69
     - 152.30
     - 142.45
     - 522.47
     - 941 s
   * - A 2
     - 92.34
     - 144.65
     - 200.88
     - 127.08
     - 702.25
     - 1,229 s
   * - A 3
     - 86.40
     - 145.24
     - 150.40
     - 132.68
     - 287.19
     - 900 s
   * - A 4
     - 72.51
     - 125.06
     - 147.95
     - 134.59
     - 754.15
     - 4,022 s
   * - B 1 (committed)
     - 80.45
     - 122.50
     - 145.14
     - 145.92
     - 741.84
     - 2,763 s
   * - B 2
     - 85.22
     - 126.98
     - 158.50
     - 140.47
     - 705.72
     - 3,361 s
   * - B 3
     - 86.53
     - 139.47
     - 149.68
     - 140.67
     - 766.28
     - 1,908 s
   * - B 4
     - 82.60
     - 138.54
     - 150.42
     - 96.75
     - 703.23
     - 2,389 s

A seed 2 met every clock. The RXCs (145 to 180 MHz), the left SCLK and the
right pad clock were met on every seed. Hold showed no violation on any
seed, the crossing check found 1,345 crossing arcs and no failure on each of
the eight, and ecppack packed every seed. ``pnr_summary.py`` failed both
variants, because neither met every clock on its committed seed and one
other.

Worst paths
-----------

Almost all of each failing path is routing between parts of the design
that the placer put far apart. Each group below came back on several seeds::

   A 1 clk_core   resend_count -> link_up (shell) -> capsule_queue budget   2.19 ns logic, 10.06 ns routing
   B 4 clk_core   resend_count -> link_up (shell) -> capsule_queue           2.19 ns logic,  9.91 ns routing
   A 3 clk_core   builder.alloc.spare_held (120,9) -> builder (33,24)       1.65 ns logic,  9.92 ns routing
   B 1 clk_core   scheduler free_entries -> txb_free_block -> builder.alloc 2.02 ns logic, 10.41 ns routing
   B 2 clk_sdram  command_stage (96,6) -> command_stage (5,92)              0.40 ns logic,  7.48 ns routing
   B 1 clk_sdram  rst_sdram (5,31) -> io command stage LSR (114,91)         0.68 ns logic,  7.48 ns routing
   B 1 right SCLK sclk_right_rst (106,30) -> link.right (68,93)             1.22 ns logic,  5.67 ns routing
   B 4 clk_tx     tx_fifo rd_data (34,17) -> transmitter (112,9)            0.94 ns logic,  9.40 ns routing
   A 3 link_l     link_l_sync chain[0] (3,23) -> chain[1] (11,78)           0.40 ns logic,  3.09 ns routing

In port 2 of A seed 3 the PDU builder's allocator (417 cells) sat next to
that port's scheduler around (110,30), while the rest of the builder sat at
(38,20), so the one-cycle loop between the builder's engine and its
allocator crossed the device. The SDRAM command path runs from the engine
near the DQ pins on the top edge to the command pins on the bottom edge,
and ``sdram_a[12]`` on AB3 adds the device's width to it.

What followed
-------------

Commit ``e46d0b6`` puts a register between each MAC's transmit FIFO and its
transmitter, gives the SDRAM pin registers and the return transmitter
their own reset copies, and raises the SDRAM command stages from two to
three. The ``link_up`` path and the builder's allocator boundary are changed
in the units themselves, and the next run is recorded separately. The
``link_l_global`` miss of A seed 3 is a reset synchronizer whose two stages
were placed 55 rows apart; it came on one seed of eight and was not
changed.
