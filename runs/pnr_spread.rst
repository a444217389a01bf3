Placement spread of the PDU allocator and of link_up
====================================================

The place and route of variant A at commit ``c32c06b`` (nextpnr-ecp5
``--placer static``, seeds 1 to 3) reached 92.34 MHz on ``clk_core`` on
seed 2 but 81.57 MHz on seed 1 and 86.40 MHz on seed 3, against 90 MHz. Each
of the two worse seeds was limited by one path whose delay was almost all
routing between units placed far apart.

Causes
------

On seed 1 (12.26 ns, 2.19 ns of logic) the path started at the credit
manager's ``resend_count``, ran through three LUTs in ``link_rx`` that
decoded ``link_up`` (state Up and no kept Abort left to send), and then
through about eight LUT levels of ``capsule_queue`` into ``budget[0]``. The
shell's share was a 10-bit compare and the state decode, each placed where
the placer found room between the credit manager and ``capsule_queue``.

On seed 3 (11.57 ns) the path ran from the allocator's spare flag of port 2,
placed at tile (120,9), through the builder engine at (33,24) into
``header_word``. The allocator (417 cells) was placed next to the port's
``tx_scheduler`` around (110,30), because the scheduler's release inputs
fed the bitmap logic directly and the scheduler's chain read ran through
the allocator's next-block table in the same cycle. The single-cycle loop
from the spare flag through the take back to the spare then spanned the
chip. The ``keep`` attribute on the allocator's copy of the spare flag had
no effect: yosys 0.69 merges two equal flip-flops even when the signal or
the ``always_ff`` block carries ``keep``, which a four-line module shows
(one TRELLIS_FF in every variant).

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
  inputs, so that it can be placed beside the scheduler while the allocator
  stays with the engine. The scheduler's pins are unchanged.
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
``make link-sim`` fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make link-test`` (lint, testbench with both plants, CDC cases)
     - pass
   * - ``make builder-test`` (9 tests, 11 plants)
     - 9 pass, every plant caught
   * - ``make builder-ports``
     - pass
   * - top-level CI suite, variant A
     - PENDING
   * - top-level CI suite, variant B
     - PENDING

The plant ``mark_block`` (the delayed response mark taken from the wrong
block) now makes the scheduler stand-in of the builder testbench follow a
wrong chain, and the release check stops the run.

Results
-------

.. list-table:: ``pdu_builder`` alone in its port ring at 120 MHz (``run_ooc.sh``, seeds 1 and 2)
   :header-rows: 1

   * - Version
     - LUT4
     - FF
     - Fmax seed 1 / 2, MHz
   * - ``c32c06b``
     - 1,934
     - 1,258
     - 142.17 / 134.14
   * - after
     - 1,936
     - 1,265
     - 127.39 / 136.35

The worst path of every one of the four runs is the CRC update (from
``word_index``, ``state`` or ``header_word`` through the input select and
the CRC trees into the CRC register, 1.26 ns of logic), which the change
does not touch. The fall on seed 1 is placement noise (6.18 ns of routing
against 5.39 ns).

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

PENDING

Not run
-------

PENDING
