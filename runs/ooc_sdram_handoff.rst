SDRAM controller hand-offs to the core
======================================

A netlist trace of the release candidate (``scripts/check_handoffs.py
--chains`` on a hierarchical synthesis of variant A at commit ``562bbf4``)
found the deepest remaining ``clk_core`` chains running from ``sdram_ctrl``
into each port's ``tx_scheduler``, 10 to 14 LUT levels. One family started
at the write pointers of the retention FIFOs and reached the scheduler's
``queue_count`` and ``in_send`` through ``retain_ready``. The other started
at the return path's error and FIFO read logic and reached the schedulers'
``return_ready`` through ``return_valid``, ``return_word`` and
``sdram_ready``. The unit had no input-to-output path, but these outputs were
decoded from state by several LUT levels.

Cause and fix
-------------

``write_ready`` was the FIFO's ready gated by the segment state,
``request_ready`` was decoded from the round-robin pointer, the outstanding
flags and the request FIFO's ready, ``sdram_ready`` was the AND of two
synchronizer flops, and every return output was taken from the return FIFO's
head through the error and port selection.

Every output to the core is now the Q of a flip-flop:

* ``write_ready`` is set from the next state of each port. A word taken in a
  cycle in which the FIFO refuses it goes into a 72-bit skid register, which
  is written to the FIFO before anything else.
* ``request_ready`` is a one-hot register set for the port that the
  round-robin pointer will stand on. The request FIFO grew from 4 to 8
  entries, and ``request_ready`` no longer looks at its ready because the
  FIFO holds one request per port at most. A simulation check reports a
  request taken while the FIFO is full.
* The return bus has one output register, loaded when it is empty or taken.
  A request stays outstanding (``request_ready`` low) until its last word is
  taken, and a separate flag ends when that word is loaded, so an SDRAM
  reset answers with an error word only the requests whose end has not been
  loaded.
* ``sdram_ready`` is the flop that follows the synchronizer. It falls one
  cycle later than before, in the cycle in which ``ring_lost`` pulses.

The sdram_ctrl chapter of the specification gives the new latencies.

Checks
------

``make sdram-test`` now starts with ``sdram-outputs``, which synthesizes
``sdram_ctrl_ooc`` and runs ``tests/unit/sdram/check_outputs.py`` on the
flattened netlist. Every bit of ``write_ready``, ``request_ready``,
``return_valid``, ``return_word``, ``return_error``, ``return_id``,
``sdram_ready`` and ``ring_lost`` must be the Q pin of a ``TRELLIS_FF``.
A copy with ``sdram_ready`` decoded from two flops must fail. On the netlist
of ``562bbf4`` the same check fails::

  sdram_ctrl_ooc: return_error[0] comes from LUT4.Z (return_error_LUT4_Z)
  sdram_ctrl_ooc: sdram_ready[0] comes from LUT4.Z (sdram_ready_LUT4_Z)
  sdram_ctrl_ooc: 97 output bits checked, 32 not straight from a flip-flop

and on the new RTL it passes with 97 bits checked and none failing. The four
runs of the testbench pass as before, the tRCD plant fails as it must, and
the saturated window of the fabric run gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - SDRAM cycles with a column command
     - 7,972 of 8,889 (89.7 %)
     - 7,929 of 8,889 (89.2 %)
   * - retention writes
     - 963.6 MB/s
     - 963.6 MB/s

The write figure counts whole segments, so it moves in steps of 24 MB/s and
hides the difference.

The request FIFO check was seen to fire with the FIFO cut to 2 entries, in
a fabric run of the testbench at 9.06 us. That run was stopped by hand,
because a lost request leaves its port waiting until the testbench's 20 ms
time-out.

Timing and size
---------------

Both columns were made with the commands of ``make shell2-ooc`` for
``sdram_ctrl`` alone (yosys 0.69, ``synth_ecp5 -nowidelut``, nextpnr-ecp5
0.11.1 ``--out-of-context --placer static``, ``clk_sdram`` at 177 MHz and
``clk_core`` at 120 MHz). "Before" is the RTL of ``562bbf4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - LUT4 (budget 2,500)
     - 2,546
     - 2,851
   * - FF
     - 2,457
     - 2,861
   * - ``clk_sdram``, seed 1 / 2 / 3
     - 181.3 / 167.8 / 160.9 MHz
     - 154.1 / 168.2 / 169.5 MHz
   * - ``clk_core``, seed 1 / 2 / 3
     - 165.4 / 161.7 / 161.9 MHz
     - 168.6 / 159.4 / 159.7 MHz

Seed 3 was placed after the first two, to tell the change from placement
noise. Lines from the reports (after, seed 1, then seed 2)::

  Info:     Total LUT4s:      2851/83640     3%
  ERROR: Max frequency for clock 'clk_sdram': 154.13 MHz (FAIL at 177.02 MHz)
  Info: Max frequency for clock  'clk_core': 168.61 MHz (PASS at 120.00 MHz)
  ERROR: Max frequency for clock 'clk_sdram': 168.15 MHz (FAIL at 177.02 MHz)
  Info: Max frequency for clock  'clk_core': 159.44 MHz (PASS at 120.00 MHz)

``clk_core`` keeps more than a third of margin on every seed. The
``clk_sdram`` logic was not changed, and its critical path on seeds 1 and 2
lies in the engine before and after (the byte funnel's keep and the command
state into the stage registers, up to six LUT levels with 70 to 73 % of the
delay in routing). The fall on seed 1 is placement noise, as seed 3 moves the other
way. ``clk_sdram`` meets 177 MHz on one of the six runs.

Top level
---------

``tests/top/run_top.py --suite ci --variant A --jobs 2 --wall-limit 600``
on the working tree with this change passed 34 tests, with 3 listed misses
(``test_phy_loss_sweep_beside_traffic``, ``test_reuse_while_reset_queued``,
``test_abort_during_read``). ``test_fin_with_last_command`` and
``test_connect_beside_reads`` passed although they are listed as misses, so
the run reports two failures. That tree also held unfinished changes of
``tx_scheduler`` and ``capsule_queue``. Every data segment of the suite is
written to its ring, ``test_segment_loss_short`` drops segments so that they
are read back for retransmission, and ``test_sdram_reset_mid_traffic`` and
``test_control_during_sdram_init`` reset the SDRAM domain under traffic.

Not checked
-----------

The hierarchical trace of the whole image was not run again, so the depth of
the scheduler's own logic behind the new flops is not measured. Variant B's
top-level suite and the pinned run of ``make shell2-ooc`` were not run. The
claim that the request FIFO never fills rests on the one-request-per-port
rule and on the simulation check, not on a proof.
