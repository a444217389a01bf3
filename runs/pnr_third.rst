Third place and route: registered hand-offs
===========================================

This was the first closure attempt for ``clk_core`` and the right link
side. Every unit's ready and valid at its ports was registered (window
fork, ``capsule_queue``, ``conn_state``, ``tx_scheduler``, ``pdu_builder``,
``rx_parser``, ``frame_router``, ``link_rx``), the right lanes got two more
register stages before their FIFO, and the shell became one netlist for
both variants. ``make -j10 flow-pnr-A flow-pnr-B SHELL_LOCKED=0`` ran in a
clean clone of commit ``562bbf4`` with an empty build folder, nextpnr-ecp5
0.11.1 with ``--placer static``, router1, the project LPF and no allow-fail
option. All eight seeds ran side by side, and other jobs shared the machine
(load 14 to 26 on 15 cores), so the run times below are long.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cd68d24`` A
     - ``562bbf4`` A
     - ``562bbf4`` B
   * - LUT4
     - 42,364
     - 44,652
     - 44,932
   * - CCU2C
     - 3,633
     - 3,663
     - 3,690
   * - TRELLIS_DPR16X4
     - 520
     - 540
     - 564
   * - LUT equivalents (target 48,700)
     - 50,670
     - 53,058
     - 53,440
   * - TRELLIS_FF
     - 39,510
     - 42,391
     - 42,511
   * - DP16KD
     - 114
     - 114
     - 138

The registered hand-offs and the port isolation of ``capsule_queue`` added
about 2,400 LUT equivalents and 2,900 flip-flops. Placed, A used 57,578 of
83,640 logic cells (68%) and B 58,060 (69%).

Results
-------

.. list-table:: Achieved frequency in MHz, routed
   :header-rows: 1

   * - Clock
     - Target
     - A best at ``cd68d24``
     - A seed 2
     - A seed 4
     - B seed 4
   * - ``clk_core``
     - 90
     - 61.8
     - 76.35
     - 84.18
     - 81.29
   * - ``clk_sdram``
     - 133.33
     - 142.6
     - 151.93
     - 131.37
     - 130.67
   * - ``clk_tx``
     - 125
     - 156.2
     - 134.88
     - 145.03
     - 132.66
   * - ``rgmii_rxc[0..3]``, lowest
     - 125
     - 156.5
     - 161.73
     - 141.16
     - 166.03
   * - left SCLK
     - 150
     - 219.4
     - 206.70
     - 225.28
     - 238.66
   * - right SCLK
     - 150
     - 141.7
     - 171.59
     - 166.06
     - 198.69
   * - link pad clock copies, lowest
     - 300
     - 596.7
     - 711.24
     - 611.25
     - 711.24

Router1 took 3,284 s (A seed 2), 3,751 s (A seed 4) and 3,733 s (B seed 4).
The right SCLK now meets 150 MHz on every routed seed. ``clk_core`` rose
from 61.8 to 84.2 MHz in A and from 72.0 to 81.3 MHz in B but still misses
90, and ``clk_sdram`` misses by 1.5% and 2% on seed 4 of each variant.

Seeds 1 and 3 of A and seeds 1, 2 and 3 of B had not finished routing when
the results were recorded, after about 3,600 s of routing: router1 had
122,910, 146,632, 20,544, 117,042 and 87,874 arcs left. Their placement
estimates of ``clk_core`` were 51.7 to 60.6 MHz, against 63.7 MHz for A
seed 4.

Limiting paths
--------------

On A seed 4 and B seed 4 the worst ``clk_core`` path starts at a
retention FIFO's write pointer in ``sdram_ctrl`` and runs through the
decoded ``retain_ready`` into the port's scheduler (gearbox advance, queue
pop, queue count), 11.9 ns with 9.1 ns of routing in A::

    Info:   clk-to-q  0.40  0.40 Source shell.sdram.retention[1].fifo.wr_pointer_TRELLIS_FF_Q_5.Q
    Info:    routing  2.34  7.27 Net retain_ready[1] (64,16) -> (17,14)
    Info:      setup  0.00 11.88 Source core.ports[1].scheduler.queue_count_TRELLIS_FF_Q_1.DI
    Info: 2.73 ns logic, 9.14 ns routing

The hand-off check on the same commit (``make handoff-check-A``) lists the
same chain as the deepest, 12 LUT levels from ``sdram_ctrl`` into a
scheduler, and 11 levels from ``link_rx``'s ``link_up`` into
``capsule_queue``. ``sdram_ctrl`` had been left out of the registered
hand-offs. Commit ``2843024`` registers its outputs; it has not been placed
yet.

On A seed 2 the worst path stays inside port 3's PDU builder, from the
allocator's spare flag to ``needs_block``, five LUT levels with 11.80 of
13.10 ns in routing: the placer put the builder's cells at x 109, 45 and
88. The ``clk_sdram`` paths of seed 4 run inside the SDRAM engine (7.65 ns
from ``take_next`` to a stage register's reset input).

Hold, crossings and bitstream
-----------------------------

``scripts/pnr_summary.py --hold`` read the analysis after routing of A seeds
2 and 4 and B seed 4 (38 path reports each) and found no hold violation on
any clock. ``scripts/check_crossings.py`` found 1,341 crossing arcs and no
failure on each of the three, with every crossing inside its bound (the
largest, the training search bit into the left SCLK, 3.84 ns).

ecppack did not pack any of them::

    terminate called after throwing an instance of 'std::runtime_error'
      what():  no word named 'IOLOGICA.DELAY.DEL_VALUE'

The only pin concerned is ``sdram_a[12]`` on AD3, whose IOLOGIC sits in an
SPICB0 tile. The Trellis database of the machine holds no IOLOGIC settings
for that tile type, neither the delay words nor the mode and reset options,
so the output register of that pin cannot be written. No other package pin
sits on such a tile. The fix is to move ``sdram_a[12]`` off AD3 (bank 8 has
only configuration pins left) or to drive it without IOLOGIC.

Not run or not checked
----------------------

Five seeds did not finish routing; the shell site lock was not applied
(``SHELL_LOCKED=0``), so the shell placements of the two variants differ;
no bitstream was packed; the fixes that followed (``sdram_ctrl`` outputs,
the FIN order, the lookup removal, the scheduler's control order) were not
placed. ``placement_A.png`` shows A seed 4 and ``placement_B.png`` B seed 4,
with the right link area of the lock placement outlined.
