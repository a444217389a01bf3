Sixth place and route: release run after the unit changes
=========================================================

This run placed and routed commit ``fc5dfb2``, which adds to the reset copies
of ``runs/pnr_fifth.rst`` the shell changes of ``e46d0b6`` and
``42ec153`` (a register behind each MAC's transmit FIFO, reset copies for
the SDRAM pins and the return transmitter, three SDRAM command stages), the
LUT cuts and timing changes of ``runs/units_size_timing.rst``, ``link_up``
from two flip-flops and the registered builder boundary
(``runs/pnr_spread.rst``), the builder's own spare slots, and the Abort done
and Close queues in block RAM (``runs/link_bursts_queues.rst``).
``make -k -j12 flow-pnr-A flow-pnr-B SHELL_LOCKED=0 PNR_LIMIT=110m SEEDS="1 2
3 4 5"`` ran in a clean clone with an empty build folder, nextpnr-ecp5
0.11.1 with ``--placer static`` and router1, with simulations of other work
on the machine for its first 40 minutes (load up to 39 on 15 cores).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``c32c06b`` A
     - ``fc5dfb2`` A
     - ``c32c06b`` B
     - ``fc5dfb2`` B
   * - LUT4
     - 46,430
     - 44,779
     - 47,737
     - 44,950
   * - LUT equivalents (target 48,700)
     - 55,040
     - 53,371
     - 56,403
     - 53,646
   * - TRELLIS_FF
     - 43,634
     - 45,953
     - 44,090
     - 46,033
   * - DP16KD (114 / 138)
     - 114
     - 116
     - 138
     - 140

Results
-------

Nine of the ten seeds routed. B seed 2 was stopped by the limit with arcs
left. Router1 took 1,092 to 2,880 s on the others.

.. list-table:: Achieved frequency in MHz
   :header-rows: 1

   * - Seed
     - ``clk_core`` (90)
     - ``clk_sdram`` (133.33)
     - right SCLK (150)
     - ``clk_tx`` (125)
     - ``link_r_global`` (300)
   * - A 1 (committed)
     - 98.38
     - 158.55
     - 159.92
     - 147.34
     - 733.68
   * - A 2
     - 90.07
     - 153.59
     - 136.39
     - 144.63
     - 711.24
   * - A 3
     - 79.82
     - 140.08
     - 139.88
     - 149.23
     - 742.39
   * - A 4
     - 90.64
     - 167.00
     - 139.33
     - 132.71
     - 592.42
   * - A 5
     - 85.31
     - 146.67
     - 154.37
     - 143.35
     - 684.46
   * - B 1 (committed)
     - 89.81
     - 158.60
     - 158.98
     - 139.84
     - 754.15
   * - B 3
     - 87.22
     - 144.74
     - 161.66
     - 137.46
     - 650.20
   * - B 4
     - 89.66
     - 173.82
     - 139.30
     - 141.72
     - 766.28
   * - B 5
     - 95.35
     - 146.84
     - 148.06
     - 143.12
     - 287.27

A seed 1, the committed seed, met every clock, the RXCs (163 to 180 MHz),
the left SCLK and both pad clocks too, with no hold violation, and ecppack
packed it. No other seed of A met every clock: seeds 2 and 4 met
``clk_core`` and missed only the right SCLK. In B no seed met every clock.
Seeds 1 and 4 missed ``clk_core`` by 0.2 and 0.3 MHz, and seed 5 met it
and missed the right SCLK and the right pad clock. ``clk_sdram`` and
``clk_tx`` were met on every routed seed, against four misses in the fifth
run. ``pnr_summary.py`` failed both variants, since each needs the committed
seed and one other.

Hold showed no violation on any routed seed. The crossing check passed A
seeds 1 to 5 and B seeds 1 and 3 (1,351 crossing arcs, no failure). On B
seeds 4 and 5 the arc from the right pad clock's reset synchronizer into the
right side's SCLK reset synchronizer was 3.48 to 3.87 ns against its bound
of 3.33 ns (2 and 4 failures), and B seed 2 had no routed design to check.

Worst paths
-----------

::

   B 1 clk_core   ports[2].parser.data_offset -> ...                       2.48 ns logic, 8.65 ns routing
   A 2 clk_core   ports[0].connections.s -> ...                            2.02 ns logic, 9.09 ns routing
   B 5 clk_core   ports[1].builder.alloc.returned_block -> ...             1.84 ns logic, 8.65 ns routing
   B 1 right SCLK link.right.crossing.wr_reset.rst -> link.right           0.86 ns logic, 5.43 ns routing
   B 5 link_r     link_r_sync chain[0] -> chain[1]                          0.40 ns logic, 3.09 ns routing

The ``clk_core`` misses now lie in several units at once and are mostly
routing across a spread placement, no longer one path that returns on
every seed. The right SCLK is limited by the right side's own reset, whose
flops spread over the side's receivers, and the pad clock misses are the
two stages of a reset synchronizer placed apart, as on one seed of the
fifth run.

``placement_A.png`` shows A seed 1 and ``placement_B.png`` B seed 5.

Not run: the shell lock and ``flow-shell-check``, the out-of-context runs
of the merged tree (except ``capsule_tb`` in ``runs/units_size_timing.rst``),
``make handoff-check-A``.
