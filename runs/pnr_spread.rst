Placement spread of the PDU allocator and of link_up
====================================================

The place and route of variant A at commit ``c32c06b`` (nextpnr-ecp5
``--placer static``, seeds 1 to 3) reached 92.34 MHz on ``clk_core`` on
seed 2 but 81.57 MHz on seed 1 and 86.40 MHz on seed 3, against 90 MHz. Each
of the two worse seeds was limited by one path whose delay was almost all
routing between units placed far apart.

Causes
------

On seed 1 (12.26 ns) the path started at the credit
manager's ``resend_count``, ran through three LUTs in ``link_rx`` that
decoded ``link_up`` (state Up and no kept Abort left to send), and then
through about eight LUT levels of ``capsule_queue`` into ``budget[0]``, with
2.19 ns of logic. The shell's share was a 10-bit compare and the state
decode.

On seed 3 (11.57 ns) the path ran from the allocator's spare flag of port 2,
placed at tile (120,9), through the builder engine at (33,24) into
``header_word``. The allocator (417 cells) was placed next to the port's
``tx_scheduler`` around (110,30), which fed the bitmap logic directly with
its releases and read the allocator's next-block table in the same cycle.
The single-cycle loop from the spare flag through the take back to the
spare then spanned the chip. The ``keep`` attribute on the allocator's copy
of the spare flag had no effect, because yosys 0.69 merges two equal
flip-flops when only the signal carries ``keep``. With ``keep`` on the
``always_ff`` block each copy stays, as the 19 core reset copies in the
netlist show.

Fixes
-----

* ``link_train`` keeps a flip-flop ``state_up`` beside its state register,
  and the credit manager loads a flip-flop ``resend_pending`` with every
  change of ``resend_count``. ``link_up`` is one LUT on these two
  flip-flops, so it still falls in the cycle in which ``link_retrain``
  rises. The shell netlist of ``make flow-synth-A`` shows ``link_up``
  driven by one LUT4 whose inputs are ``link.train.state_up`` and
  ``link.credit.resend_pending``.
* The allocator registers ``txb_free_valid`` and ``txb_free_block`` at its
  input, which is safe because a block is never given back within two
  cycles of its take (the builder chapter, Block allocation).
* The next-block table moved into the TXB module with registered write
  inputs, so that it can be placed beside the scheduler wherever the
  allocator is placed. The scheduler's pins are unchanged.
* The allocator's spare flag is held inverted (``spare_wanted``), so that
  synthesis keeps it apart from the engine's ``spare_valid``.

Checks
------

Simulation checks stop the run if ``resend_pending`` or ``state_up`` ever
differs from the decode that it replaces, and if a block is given back in
the cycle of its take or the one after. The link testbench also compares
``link_up`` in every cycle with the old decode from ``resend_count``. It
had no case with a kept Abort while the state was Up, so a case was added
(an Abort without its Abort done, then a retrain). ``link_up`` is then held
low for 2 cycles in the Up state and matches the old decode in each. A
planted copy of ``link_credit`` that leaves ``resend_pending`` low makes
``make link-sim`` fail. The top-level suites (``tests/top/run_top.py
--suite ci --jobs 2 --wall-limit 300``) ran on RTL that differs from the
final one only in the layout of one line of ``link_train``, with the
simulation checks built in.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make link-test`` (lint, testbench with both plants, CDC cases)
     - pass
   * - ``make builder-test`` (9 tests, 11 plants)
     - 9 pass, every plant caught
   * - ``make builder-ports``, ``make link-handoff``, ``make lint``
     - pass
   * - ``make scheduler-test`` (unchanged unit, its own chain table model)
     - 23 and 4 tests pass, every plant caught
   * - top-level CI suite, variant A
     - 57 pass, ``test_close_burst[A]`` fails as listed in the known misses
   * - top-level CI suite, variant B
     - 54 pass, ``test_reuse_while_reset_queued[B]``,
       ``test_connect_beside_reads[B]``,
       ``test_abort_done_burst_after_phy_loss[B]`` and ``test_close_burst[B]``
       fail as listed in the known misses

The plant ``mark_block`` (the delayed response mark taken from the wrong
block) now makes the scheduler stand-in of the builder testbench follow a
wrong chain, and the release check stops the run.

Results
-------

.. list-table:: ``pdu_builder`` alone in its port ring at 120 MHz (``run_ooc.sh``)
   :header-rows: 1

   * - Version
     - LUT4
     - FF
     - Fmax seed 1 / 2 / 3 / 4, MHz
   * - ``c32c06b``
     - 1,934
     - 1,258
     - 142.17 / 134.14 / 133.37 / 134.79
   * - after
     - 1,936
     - 1,265
     - 127.39 / 136.35 / 136.93 / 141.64

Seeds 1 and 2 are ``make builder-ooc``, seeds 3 and 4 the same script run
by hand. The worst path of each run of seeds 1 and 2 is the CRC update
(from ``word_index``, ``state`` or ``header_word`` through the input select
and the CRC trees into the CRC register, 1.26 ns of logic), which the change
does not touch. The fall on seed 1 is placement noise (6.18 ns of routing
against 5.39 ns), as seeds 3 and 4 show.

.. list-table:: ``link_credit`` alone (``make link-ooc``, seed 1, 120 MHz)
   :header-rows: 1

   * - Version
     - LUT4
     - FF
     - Fmax, MHz
   * - ``c32c06b``
     - 1,031
     - 612
     - 105.94
   * - after
     - 1,039
     - 613
     - 106.78

Both miss the 120 MHz of ``make link-ooc`` on a path from the engine state
through the share address and the ``arrived`` distributed RAM into the
``seen`` write data, which the change does not touch. ``link_train`` and
``link_framer`` pass.

Full design
-----------

``make -j2 build/flow/A/seed1/report.json build/flow/A/seed3/report.json
SHELL_LOCKED=0 PNR_LIMIT=75m`` placed and routed variant A on the two seeds
that had failed, with nextpnr-ecp5 0.11.1, ``--placer static``, router1 and
the project LPF, while top-level simulations shared the machine. Both seeds
routed (router1 894 s and 814 s). Hold has no violation on any clock.

.. list-table:: Variant A, Fmax in MHz
   :header-rows: 1

   * - Clock (target)
     - ``c32c06b`` seed 1
     - ``c32c06b`` seed 3
     - after, seed 1
     - after, seed 3
   * - ``clk_core`` (90)
     - 81.57
     - 86.40
     - 91.76
     - 90.74
   * - ``clk_sdram`` (133.33)
     - not recorded
     - not recorded
     - 121.11 FAIL
     - 131.51 FAIL
   * - right SCLK (150)
     - not recorded
     - not recorded
     - 160.41
     - 149.41 FAIL
   * - every other clock
     - not recorded
     - not recorded
     - met
     - met

Neither ``clk_core`` path of ``c32c06b`` is the worst any more. The worst
``clk_core`` path of both seeds is now inside the credit manager::

   seed 1: shell.link.credit.op -> share_address -> arrived (DPR16X4) -> seen_written -> seen.WD
           2.02 ns logic, 8.88 ns routing, 10.90 ns
   seed 3: shell.link.framer.ready_conn (20,86) -> arrived (DPR16X4) -> arrived_count -> arrived.WD
           1.84 ns logic, 9.19 ns routing, 11.02 ns

The ``clk_sdram`` misses are one net each across the die: an SDRAM command
stage flip-flop at (102,5) to a pad-side cell at (8,92) on seed 1 (7.86 ns),
and ``rst_sdram`` from (5,38) to (117,90) on seed 3 (6.92 ns). The right
SCLK miss of seed 3 is the return pair's read-side reset
(``sclk_right_rst``, 3.94 ns of routing). None of these cells changed, and
the shell was placed freely.

The allocator is still placed apart from its engine in most ports. Median
cell positions of port 2 on seed 1 are (34,65) for the engine, (98,71) for
the allocator, (102,37) for the next-block table and (110,28) for the
scheduler, and both spare flags (``spare_valid`` and ``spare_wanted``) sit
with the allocator in every port of both seeds. The allocator's medians are
23 to 64 tiles from the engine's. The paths from ``spare_valid`` into the
engine's work selection therefore still carry one long net, and they met
timing on these two seeds only because no second long net follows them in
the same cycle.

Not run
-------

* Seeds 2 and 4 of variant A and every seed of variant B were not placed
  and routed, and the ``make flow-pnr-A`` summary, ecppack and the crossing
  check were not run on these two seeds (``scripts/pnr_summary.py`` was, and
  reports them not met because of ``clk_sdram``).
* The ``clk_sdram`` and right SCLK figures of ``c32c06b`` were not at hand,
  so whether those misses are new is not known.
* ``make builder-ooc`` ran only its ``pdu_builder`` line. The router and
  window fork lines, which place units that did not change, were not run.
* ``make link-ooc`` stopped at ``link_credit``, which fails 120 MHz before
  and after, so the synthesis-only units after it were counted by hand
  (``link_rx`` flattened 3,058 LUT4 and 2,670 FF before, 3,063 and 2,672
  after).
