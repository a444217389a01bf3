Fourth place and route: after the defect fixes
===============================================

This run placed and routed the tree with the defect fixes of review cases U1
to U20 (``runs/top_fifth.rst``) and with ``sdram_a[12]`` moved from pin AD3
to AB3. ``make -k -j10 flow-pnr-A flow-pnr-B SHELL_LOCKED=0 PNR_LIMIT=90m``
ran in a clean clone of commit ``e130b09`` with an empty build folder,
nextpnr-ecp5 0.11.1 with ``--placer static``, router1, the project LPF and
no allow-fail option. All eight seeds ran side by side, with the CI run of
the same tree and top-level simulations sharing the machine (load 11 to 17
on 15 cores). Each nextpnr run was stopped after 90 minutes.

Packing
-------

ecppack stopped on ``IOLOGICA.DELAY.DEL_VALUE`` of the SPICB0 tile of AD3
in the release run of ``runs/pnr_third.rst``. The Trellis database has no
IOLOGIC bits for that tile type, so ``sdram_a[12]`` moved to DOUT/CSON
(AB3), and the pin check now finds each used pin's PIC tile as the
bitstream writer does and rejects a pin whose tile type has no IOLOGIC bits
for its PIO letter (planted case ``iologic_undescribed``). A check run of
variant A seed 2 at ``216e4d9``, before the defect fixes, routed in 39
minutes and ecppack wrote its bitstream. Its figures: ``clk_core``
82.71 MHz, ``clk_sdram`` 137.23 MHz, the right SCLK 172.27 MHz, every other
clock met.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``562bbf4`` A
     - ``e130b09`` A
     - ``e130b09`` B
   * - LUT4
     - 44,652
     - 46,396
     - 47,696
   * - CCU2C
     - 3,663
     - 3,718
     - 3,722
   * - TRELLIS_DPR16X4
     - 540
     - 588
     - 612
   * - LUT equivalents (target 48,700)
     - 53,058
     - 55,008
     - 56,364
   * - TRELLIS_FF
     - 42,391
     - 43,613
     - 44,069
   * - DP16KD
     - 114
     - 114
     - 138

A pending-bit design for bursts of Abort done and Close items (U18) was
synthesized first in commit ``7d019f1``: 52,101 LUT4 and 60,667 LUT
equivalents in A, 53,344 and 62,000 in B, because its three 512-bit vectors
were flip-flops with decoded writes and a 512-to-1 lookup. That run was
stopped during placement, the design was taken out in ``e130b09``, and this
run was started again.

Results
-------

Only seed 3 of variant A finished routing within the 90 minutes. The
other seven were stopped by the limit with arcs left to route, so their
figures below are the placer's estimates and not routed results.

.. list-table:: Achieved frequency in MHz (A seed 3 routed, the rest
   unrouted estimates), arcs left at the limit
   :header-rows: 1

   * - Seed
     - ``clk_core`` (90)
     - ``clk_sdram`` (133.33)
     - right SCLK (150)
     - ``clk_tx`` (125)
     - Arcs left
   * - A 1 (committed)
     - 65.5
     - 90.6
     - 111.3
     - 107.5
     - 18,944
   * - A 2
     - 60.4
     - 93.2
     - 115.3
     - 94.9
     - 99,229
   * - A 3
     - 83.24
     - 135.17
     - 154.63
     - 139.28
     - routed
   * - A 4
     - 49.3
     - 88.1
     - 97.2
     - 94.9
     - 136,564
   * - B 1 (committed)
     - 64.2
     - 88.4
     - 122.3
     - 89.1
     - 63,976
   * - B 2
     - 47.4
     - 98.3
     - 116.1
     - 90.1
     - 259,868
   * - B 3
     - 58.9
     - 94.9
     - 106.8
     - 92.2
     - 48,909
   * - B 4
     - 54.0
     - 78.2
     - 108.5
     - 85.4
     - 36,803

The unrouted figures are the estimates of nextpnr's timing analysis
before routing, which put every unrouted seed below every target but the
RXCs, the left SCLK and the pad clocks. On A seed 3 the left SCLK reaches 241.55 MHz, the RXCs 158.20 to
165.23 MHz and the link pad clocks 692.52 and 737.46 MHz, all met. Router1
took 1,552 s there. Placed, A used 59,780 of 83,640 logic cells (71%),
43,613 flip-flops, 588 distributed RAM cells and 114 of 208 EBR.


Worst ``clk_core`` path
-----------------------

The worst path of A seed 3 stays in one port's PDU builder, as in seed 2 of
the check run::

   clk-to-q  0.40  0.40 Source core.ports[0].builder.alloc.spare_held_TRELLIS_FF_Q.Q
   routing   4.54  4.93 Net core.ports[0].builder.context_first_LUT4_D_Z_LUT4_D_Z[0] (97,11) -> (34,49)
   ...
   logic     0.18  6.85 Source core.ports[0].builder.alloc.take_LUT4_Z.F
   routing   4.69 11.54 Net core.ports[0].builder.take (33,49) -> (97,11)
   setup     0.00 12.01 Source core.ports[0].builder.alloc.spare_held_TRELLIS_FF_Q.CE
   1.29 ns logic, 10.72 ns routing

The allocator's ``spare_held`` flip-flop is placed about 60 tiles from the
rest of the allocator, so two nets carry 9.2 of the 12 ns. Registering
``take`` or keeping the allocator's state next to its logic is the next
step; no RTL change for timing went into this run.

Routing
-------

Seven of the eight seeds did not route within 90 minutes, among them the
committed seed 1 of both variants, so the release check cannot pass on this
netlist whatever its timing. Most of them stopped gaining: A seed 2 stayed
near 99,000 arcs and A seed 4 near 135,000 for the last 40 minutes, and B
seed 2 near 260,000 for the whole run. The design is now at 71% of the
logic cells with 55,000 to 56,000 LUT equivalents, and the unlocked shell
and the spread port pipelines leave router1 congested regions that it does
not clear. Fewer LUTs, the floorplan regions of the plan and the shell lock
are the means left.

A preliminary run of the tree at ``cb30363`` (A and B seed 1, two runs
side by side) had already shown this. A seed 1 stalled at about 250,000
arcs after 25 minutes of router1 and was stopped. Router2 on the same
placement reached 2,000 overused wires after 40 iterations and then rose
again to 6,700 at iteration 52, where it was stopped; no further router
setting was tried.

Checks
------

On the routed A seed 3, hold showed no violation on any clock, the
crossing check found 1,345 crossing arcs and no failure (worst arc
clk_core to clk_link_l, 2.98 ns, the link search bit), and ecppack wrote
the bitstream. ``pnr_summary.py`` failed both variants, because their
committed seeds did not route, and ecppack and the crossing check failed on
every unrouted seed for want of a routed design.

``placement_A.png`` shows the routed A seed 3, and ``placement_B.png`` the
placement of B seed 4 from a placement-only run of the same netlist and
seed (``--no-route``), because no B seed routed.

Not run: the shell lock (``SHELL_LOCKED=1``) and so the shell comparison
``flow-shell-check``, which fails on unlocked placements; the out-of-context
unit runs after the defect fixes; ``make handoff-check-A``.
