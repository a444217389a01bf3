Second place and route: global clock lines, first routed design
================================================================

Two rounds of trial runs were made on netlists of the working tree while the
units were being cut down, both with nextpnr-ecp5 0.11.1, ``--placer
static``, seed 1 and the project LPF, without floorplan regions. Both trees
were commit ``fe249cc`` with uncommitted unit edits: round 1 before the
shell buffers below, round 2 with them and with the new ``conn_state``,
``tx_scheduler`` and ``link_rx`` of commits ``6990a43`` and ``fbd7053``, and a
``capsule_queue`` still being reworked. Neither tree is a commit of its own,
so these figures describe the method and the causes. The release figures
come from the run of a committed tree further down.

Round 1: clocks on general wires
--------------------------------

Synthesis gave 49,994 LUT equivalents in A and 50,092 in B, 65% of the logic
cells after packing, far below the 92% of ``pnr_first.rst``. Routing still
did not converge. Router1 had 211,489 of 248,041 arcs left after 1,103 s and
kept ripping up as much as it routed. Router2's overuse fell to 1,013 wires
at iteration 54 and then grew to 5,852 at iteration 68 (A), and grew from
9,646 to 11,995 within 17 iterations in B.

The log showed the cause. nextpnr promoted twelve clocks, but the global
router reported only nine of them::

    Info:     routing clock net $glbnet$link.sclk_right using global 8

``clk_core`` (37,189 sinks), ``clk_sdram`` and ``clk_tx`` never got a line
and were routed on general wires. nextpnr's global router lets a clock that
feeds anything but a flip-flop clock, a distributed RAM write clock or an I/O
register clock (block RAM clocks count as fabric here) use only lines 0 to
7, takes the lowest free line for every other clock, and walks its buffers
in the reverse of their creation order, which is ascending sink count. The
pad clocks of the link (which also fed the clock monitors and reset
synchronizers), ``clk_sdram_fwd`` and both SCLKs took lines 0 to 8 before
the three largest clocks came up, and a clock that finds no line left is
skipped without a message.

The shell now instantiates its own DCCA for both SCLKs, for
``clk_sdram_fwd`` and for the monitor and reset copies of both link pad
clocks (clock and reset plan, PLL placement). nextpnr meets buffers of the
netlist after its own, so the seven clocks that feed block RAM get lines 0
to 6 and the rest 7 to 11.

Round 2: routed
---------------

All twelve clocks reached a global line::

    Info:     routing clock net $glbnet$clk_core using global 6
    Info:     routing clock net clocks.link_l_global using global 11

Variant A placed in about 14 minutes and router1 finished in 1,185 s
(``Routing complete``). Router2 was stopped at iteration 30 with its overuse
rising again (3,058 to 4,098 wires over the last three iterations), so the
make rules keep router1.

.. list-table:: Variant A, round 2, seed 1, routed
   :header-rows: 1

   * - Clock
     - Target, MHz
     - Achieved, MHz
   * - ``clk_core``
     - 90
     - 67.91 (fail)
   * - ``clk_sdram``
     - 133.33
     - 146.69
   * - ``clk_tx``
     - 125
     - 148.65
   * - ``rgmii_rxc[0..3]``
     - 125
     - 166.47 to 172.38
   * - left SCLK
     - 150
     - 232.45
   * - right SCLK
     - 150
     - 130.41 (fail)
   * - link pad clock copies
     - 300
     - 646.83 and 754.15

The design used 55,072 of 83,640 logic cells (65%), 39,355 flip-flops, 119
DP16KD, 517 distributed RAM cells and 12 DCCA.

The ``clk_core`` path runs from the link framer through the training and
credit logic, the capsule queue and ``conn_state``'s window event output into
the PDU builder, ten LUT levels with 12.17 ns of its 14.73 ns in routing::

    Info:   clk-to-q  0.40  0.40 Source link.framer.releasing_TRELLIS_FF_Q_4.Q
    Info:    routing  4.10 10.25 Net ports[2].connections.window_fifo... (72,69) -> (26,30)
    Info:      setup  0.00 14.73 Source ports[1].builder.pdu_TRELLIS_FF_Q_21.CE
    Info: 2.56 ns logic, 12.17 ns routing

Each unit meets 120 MHz alone with registered ports, but several of them
pass a ready or valid through logic to the next unit, and the chain crosses
the device. A structural trace of the netlist finds chains of 12 and 13 LUT
levels across ``capsule_queue``, ``conn_state``, ``tx_scheduler``, the link
credit manager and ``pdu_builder``. The window event fork of the top level,
which joins the two readies of the credit manager and the capsule queue and
feeds the builder's wake input, is one link of the worst chain.

The right SCLK path starts at a lane's history register on the right edge
(x 109) and ends at logic that the placer put at x 43, y 91, with 4.51 ns
on one net. Without regions the static placer spread part of the right
lanes across the bottom of the device.

The crossing check on this design found 1,331 crossing arcs and 34 that the
clock and reset plan does not cover: the training search bit into both
SCLK domains (a two-flop synchronizer), the link reset synchronizers between
the pad clock copies and the SCLKs, and the domain resets whose
synchronizers take their input through a LUT.

Variant B placed the same way, but router1 slowed down with about 33,000
arcs left after 2,118 s and the run was stopped.

Release run at ``cd68d24``
--------------------------

``make flow-pnr-A flow-pnr-B`` ran in a clean checkout of commit ``cd68d24``
with an empty build folder (synthesis about 14 minutes a variant, then all
seeds side by side). Seeds 3 and 4 were stopped during placement to leave
the machine to CI, so only seeds 1 and 2 are reported, and the summary
(``scripts/pnr_summary.py``) fails on the missing seeds as well as on
timing. nextpnr-ecp5 0.11.1 prints no hold analysis, so hold is unchecked,
and the summary says so instead of counting zero violations.

.. list-table:: Synthesis at ``cd68d24``
   :header-rows: 1

   * - Figure
     - Variant A
     - Variant B
     - Target
   * - LUT4
     - 42,364
     - 42,558
     -
   * - CCU2C
     - 3,633
     - 3,644
     -
   * - TRELLIS_DPR16X4
     - 520
     - 544
     -
   * - LUT equivalents (LUT4 + 2 CCU2C + 2 DPR16X4)
     - 50,670
     - 50,934
     - 48,700
   * - TRELLIS_FF
     - 39,510
     - 39,590
     -
   * - DP16KD
     - 114
     - 138
     - 114 (A), 138 (B)

.. list-table:: Achieved frequency in MHz, routed, release run
   :header-rows: 1

   * - Clock
     - Target
     - A seed 1
     - A seed 2
     - B seed 1
     - B seed 2
   * - ``clk_core``
     - 90
     - 61.8
     - 59.9
     - 72.0
     - not routed
   * - ``clk_sdram``
     - 133.33
     - 139.1
     - 142.6
     - 146.0
     - not routed
   * - ``clk_tx``
     - 125
     - 156.2
     - 137.1
     - 131.5
     - not routed
   * - ``rgmii_rxc[0..3]``, lowest
     - 125
     - 146.1
     - 156.5
     - 151.0
     - not routed
   * - left SCLK
     - 150
     - 182.7
     - 219.4
     - 193.7
     - not routed
   * - right SCLK
     - 150
     - 133.3
     - 141.7
     - 161.2
     - not routed
   * - link pad clock copies, lowest
     - 300
     - 703.2
     - 596.7
     - 541.7
     - not routed

Variant A used 55,082 of 83,640 logic cells (65%) and 39,510 flip-flops,
and router1 took 2,032 s (seed 1) and 1,326 s (seed 2). Variant B used
55,438 logic cells (66%) and 39,590 flip-flops, router1 took 2,522 s on seed
1, and seed 2 was stopped after 2,530 s of routing with 89,863 arcs left, to
free the machine for CI. In B seed 1 every clock but ``clk_core`` is met.

The worst ``clk_core`` path of A seed 2 starts in the capsule queue's
reassembly engine and ends in port 3's parser, through the queue's receive
ready (16.69 ns, 12.99 ns of it routing)::

    Info:   clk-to-q  0.40  0.40 Source capsules.reassembly.remaining_TRELLIS_FF_Q_11.Q
    Info:      setup  0.29 16.69 Source ports[3].parser.out_word_TRELLIS_FF_Q_72.LSR
    Info: 3.70 ns logic, 12.99 ns routing

The worst path of B seed 1 (13.89 ns, 11.15 ns routing) runs from the link
credit manager's Abort done queue through the window event fork into port
1's PDU builder, the chain of round 2 again.

The worst path of A seed 1 stays inside port 0's PDU builder block
allocator but has 14.34 ns of its 16.18 ns in routing, one net alone 6.5 ns.
The right SCLK again fails on a lane history net that the placer stretched
across the device (4.63 ns from x 124, y 30 to x 80, y 87).

``placement_A.png`` shows A seed 1 and ``placement_B.png`` shows B seed 1.

Not run or not checked: seeds 3 and 4, hold, the floorplan regions and the
shell site lock.
