Tenth place and route: release run after the mends under load
=============================================================

This run placed and routed commit ``b068a49``, which adds to the RTL of
``runs/pnr_ninth.rst`` the park flags of ``capsule_queue``'s port budget and
the read-ahead release of ``link_framer`` (``runs/top_seventh.rst``). The
link framer is part of the shell, so the shell lock was written again. In a
clean clone with an empty build folder, ``make -k -j8 flow-pnr-A
PNR_LIMIT=120m SEEDS="1 2 3 4 5 6 7 8"`` placed variant A freely, each link
side held at its edge. nextpnr-ecp5 0.11.1 ran with ``--placer static`` and
router1, beside the CI run of ``48ee998``, the netlist smoke tests and the
four-state run (load 8 to 20 on 15 cores). Every seed of A placed, which
seed 8 did not do in the ninth run.

Synthesis
---------

53,202 LUT equivalents in A and 53,570 in B (LUT4 44,592 and 44,876, FF
46,157 and 46,237), 116 and 140 EBR, 87 and 177 LUT equivalents more than
at ``6f49412``. The shell lock holds 27,476 shell cells (27,457 before).

Variant A
---------

.. list-table:: Achieved frequency in MHz after routing, variant A
   :header-rows: 1

   * - Run
     - ``clk_core`` (90)
     - ``clk_tx`` (125)
     - ``clk_sdram`` (133.33)
     - left SCLK (150)
     - right SCLK (150)
     - slowest RXC (125)
     - Every clock and hold
   * - A 1
     - 90.7
     - 149.4
     - 145.8
     - 235.5
     - 217.9
     - 157.1
     - yes
   * - A 2 (committed)
     - 92.3
     - 137.9
     - 147.4
     - 255.4
     - 221.5
     - 164.3
     - yes
   * - A 3
     - 85.3
     - 143.4
     - 155.8
     - 214.4
     - 216.9
     - 160.5
     - no
   * - A 4
     - 94.1
     - 130.4
     - 141.4
     - 216.2
     - 208.2
     - 150.5
     - yes
   * - A 5
     - 84.8
     - 134.6
     - 148.8
     - 221.7
     - 223.7
     - 168.0
     - no
   * - A 6
     - 91.2
     - 141.0
     - 159.6
     - 218.0
     - 216.6
     - 158.2
     - yes
   * - A 7
     - 91.8
     - 135.6
     - 165.6
     - 229.5
     - 205.5
     - 155.8
     - yes
   * - A 8
     - 93.9
     - 133.2
     - 149.6
     - 214.6
     - 203.2
     - 163.2
     - yes

Six of eight seeds meet every clock and hold. Seed 4 reached the highest
``clk_core`` and was taken first as the committed seed.

Variant B, first run
--------------------

``make -k -j8 flow-pnr-B COMMITTED_SEED_A=4 PNR_LIMIT=120m SEEDS="1 2 3 4 5
6 7 8"`` wrote the shell lock from seed 4 of A and placed every seed of B
with it.

.. list-table:: Achieved frequency in MHz after routing, variant B bound to the shell of A 4
   :header-rows: 1

   * - Run
     - ``clk_core`` (90)
     - ``clk_tx`` (125)
     - ``clk_sdram`` (133.33)
     - left SCLK (150)
     - right SCLK (150)
     - slowest RXC (125)
     - Every clock and hold
   * - B 1, A 4 shell
     - 79.8
     - 127.3
     - 145.2
     - 222.6
     - 215.6
     - 152.1
     - no
   * - B 2, A 4 shell
     - 89.7
     - 126.9
     - 144.7
     - 214.7
     - 208.7
     - 158.2
     - no
   * - B 3, A 4 shell
     - 78.9
     - 129.6
     - 144.3
     - 222.6
     - 208.2
     - 153.5
     - no
   * - B 4, A 4 shell
     - 75.1
     - 124.4
     - 140.5
     - 216.3
     - 209.3
     - 150.3
     - no
   * - B 5, A 4 shell
     - 86.7
     - 123.3
     - 140.9
     - 222.6
     - 207.8
     - 150.1
     - no
   * - B 6, A 4 shell
     - 85.7
     - 124.7
     - 136.7
     - 214.1
     - 209.3
     - 151.2
     - no
   * - B 7, A 4 shell
     - 91.8
     - 122.4
     - 139.4
     - 210.2
     - 208.7
     - 154.0
     - no
   * - B 8, A 4 shell
     - 88.6
     - 121.7
     - 135.2
     - 217.7
     - 209.3
     - 154.9
     - no

No seed meets. Seed 7 met ``clk_core`` (91.8 MHz) but missed ``clk_tx``, as
did five other seeds (121.7 to 124.7 MHz). A 4 has the least ``clk_tx``
margin of the seeds of A that meet (130.4 MHz), and in its shell the
transmitter of port 0 spreads from column 52 to column 3::

  clk-to-q  0.40  0.40 Source shell.ports[0].mac.transmitter.tx_en_..._TRELLIS_FF_Q.Q
   routing  2.04  2.44 Net ...(52,26) ->
   routing  1.97  5.22 Net ...(42,14) ->
   routing  0.47  5.87 Net ...(6,9) ->
     setup  0.00  8.17 Source ...TRELLIS_FF_Q.DI
  1.65 ns logic, 6.52 ns routing

With the core of B routed around them, the same sites need more wire than
in A. Seed 2 of A has more margin on the shell clocks (``clk_tx`` 137.9,
``clk_sdram`` 147.4 MHz) and 2.5 % on ``clk_core``, and became the committed
seed of A.

Variant B, second run
---------------------

The build folder of the run was copied without B's seeds, and ``make -k
-j8 flow-pnr-B COMMITTED_SEED_A=2 PNR_LIMIT=120m SEEDS="1 2 3 4 5 6 7 8"``
wrote the shell lock from seed 2 of A and placed every seed of B with it.
Seeds 9 to 12, started beside them, were stopped during placement once four
seeds had met.

.. list-table:: Achieved frequency in MHz after routing, variant B bound to the shell of A 2
   :header-rows: 1

   * - Run
     - ``clk_core`` (90)
     - ``clk_tx`` (125)
     - ``clk_sdram`` (133.33)
     - left SCLK (150)
     - right SCLK (150)
     - slowest RXC (125)
     - Every clock and hold
   * - B 1, A 2 shell
     - 72.1
     - 140.7
     - 147.0
     - 253.7
     - 221.4
     - 160.5
     - no
   * - B 2, A 2 shell
     - 92.4
     - 144.2
     - 147.4
     - 253.7
     - 221.8
     - 165.7
     - yes
   * - B 3, A 2 shell (committed)
     - 93.2
     - 143.4
     - 147.0
     - 266.7
     - 222.1
     - 164.8
     - yes
   * - B 4, A 2 shell
     - 79.7
     - 145.9
     - 146.8
     - 253.7
     - 222.1
     - 166.0
     - no
   * - B 5, A 2 shell
     - 87.5
     - 143.0
     - 147.0
     - 266.7
     - 222.1
     - 162.7
     - no
   * - B 6, A 2 shell
     - 74.8
     - 144.1
     - 147.4
     - 264.8
     - 229.8
     - 165.8
     - no
   * - B 7, A 2 shell
     - 90.9
     - 141.5
     - 144.5
     - 257.0
     - 222.1
     - 163.5
     - yes
   * - B 8, A 2 shell
     - 91.4
     - 141.1
     - 147.0
     - 264.8
     - 222.1
     - 163.0
     - yes

Seeds 3 (committed), 2, 7 and 8 meet every clock and hold. On every seed
``clk_tx`` keeps at least 12 % of margin and ``clk_sdram`` at least 8 %. ``pnr_summary.py``
reports::

  variant A: timing met on seed2 and seed1, seed4, seed6, seed7, seed8
  variant B: timing met on seed3 and seed2, seed7, seed8

Release checks
--------------

- Shell comparison of A 2 and B 3 (``scripts/shell_lock.py compare``)::

    shell_lock: 27476 and 27476 shell cells, 27476 on the same site, 0 differences

- The crossing check finds 1,371 crossing arcs, 0 failures, on every routed
  seed of A and of both runs of B, and ecppack writes a bitstream for each.
- ``make netlist-smoke-A netlist-smoke-B`` on the synthesized netlists:
  ``test_smoke`` passes in both (370 s and 485 s after 17 minutes of
  Verilator build), and every cell setting of A's netlist is in the cell
  check. The cell check of B stopped with Yosys failing and no line in its
  log, while the nextpnr runs and A's check shared the machine; run again
  alone on the same netlist it passed (``2 passed, 0 failed``). The cause is
  not known.
- ``make top-icarus``: ``test_no_unknown_after_reset`` passes in variant A
  (459 s).
- ``make handoff-check-A handoff-check-B`` fails as before on the ``rst``
  gates of the units' readies and valids, ``txb_chain_block`` to
  ``txb_chain_next`` and ``window_default`` to ``config_out``. The longest
  chains across units are now 11 LUT levels from the scheduler's retention
  request into the SDRAM controller's FIFO and 10 from ``conn_state`` into
  the scheduler.

Worst paths
-----------

The ``clk_core`` paths of the failing seeds are routing across a stretched
placement, as in the ninth run (logic and routing in ns):

.. list-table::
   :header-rows: 1

   * - Run
     - From
     - To
     - Logic
     - Routing
   * - A 3
     - scheduler ``front_conn``
     - scheduler ``front_context``
     - 1.94
     - 9.78
   * - A 5
     - scheduler ``retain_owed``
     - SDRAM retention FIFO
     - 1.60
     - 10.18
   * - B 1
     - scheduler ``retain_owed``
     - SDRAM retention FIFO
     - 1.78
     - 12.08
   * - B 4
     - ``conn_state`` ``scaled``
     - ``conn_state`` ``held``
     - 1.40
     - 11.15
   * - B 5
     - ``conn_state`` ``held``
     - ``conn_state`` ``temps``
     - 2.53
     - 8.90
   * - B 6
     - parser ``deliver_primed``
     - parser ``deliver_primed``
     - 1.40
     - 11.97

None of them passes through ``capsule_queue`` or ``link_framer``.
Not run: the full-size suites as a whole, coverage, the long rate runs and
the four-state run of B.
