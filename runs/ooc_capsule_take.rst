Reassembly take decision planned a cycle ahead
==============================================

``capsule_tb`` (``capsule_queue`` and the frame router with the registered
port ring) was placed and routed out of context with ``make capsule-ooc``
(``flow/ooc/run_ooc.sh -f 120``, seeds 1 and 2 side by side) at ``8c4e8a0``
and after the change. The target is 120 MHz, a third above ``clk_core``.
``make capsule-ooc`` now also places variant B, from a copy of the wrapper
whose ``CONNECTIONS_PER_PORT`` default is 128.

Cause
-----

At ``8c4e8a0`` variant A reached 117.98 and 112.60 MHz. Seed 1 failed in
the take decision. ``remaining_big`` fed the piece size, the window compare
(``enough``) and the stall terms into ``emit``, which selected ``accept``,
which in turn enabled the window registers. That is 10 LUT levels with
most of the delay in routing, because ``emit`` and ``accept`` each fan out
to the whole engine::

  clk-to-q 0.40 reassembly.remaining_big_TRELLIS_FF_Q.Q
  ...
  routing  0.37 (68,61) -> (68,61)  net reassembly.accept
  routing  1.03 (55,62) -> (59,59)  ... -> reassembly.high_TRELLIS_FF_Q.CE
  2.02 ns logic, 6.46 ns routing

Seed 2 failed from ``high`` through the byte funnel and the ICReq parameter
test into the section enable (2.02 ns logic, 6.87 ns routing). Variant B
failed the same way on both seeds, from ``phase`` into the enables of
``high`` (8.55 and 8.86 ns).

Fix
---

``emit`` is now a register (``plan``) gated only by the pool stall. The
plan for the next cycle is formed for each of the four outcomes of the
current ``emit`` and ``accept`` from registered values, and the two live
signals only select among them. A piece that ends a section and every ICReq
piece are followed by a cycle without a take, so the plan never follows a
section change. The ICReq parameters are tested on the registered copy of
the first piece (``crc_piece``) in the cycle after it is taken, which takes
the funnel off the section enables. A simulation check stops the bench when
a planned take fails any test that the old decision made in its own cycle.
With the section-end cycle removed from the plan, the check stopped
``reassembly_across_splits`` and ``icreq_parameters_and_oversize``.

Results
-------

.. list-table:: ``capsule_tb`` out of context, unit synthesis and Fmax in MHz
   :header-rows: 1

   * - Tree
     - LUT4
     - FF
     - A seed 1
     - A seed 2
     - B seed 1
     - B seed 2
   * - ``8c4e8a0``
     - 5,486 (B 5,527)
     - 4,189
     - 117.98
     - 112.60
     - 117.03
     - 112.92
   * - planned take
     - 5,505 (B 5,523)
     - 4,191
     - 127.08
     - 122.16
     - 126.42
     - 124.18

Seeds 3 and 4 of A, run with the same script, reached 127.08 and
125.42 MHz. The worst paths now start at block RAM outputs of the queue
engine, which have no output register, and not in the reassembly engine::

  clk-to-q 4.26 queue.pool.0.9.DOB6          (A seed 2)
  setup    0.00 queue.command_word_TRELLIS_FF_Q_15.DI
  4.80 ns logic, 3.38 ns routing

  clk-to-q 4.26 queue.lists.0.0.DOB8         (B seed 1)
  setup    0.00 queue.job_conn_TRELLIS_FF_Q.DI
  4.98 ns logic, 2.93 ns routing

Cost in cycles
--------------

A section end costs a cycle only where no digest check or event wait
already stops the engine, so a read capsule costs one cycle more, or two
with a header digest. A probe bench outside the tree sent an ICReq and 60
back-to-back 4 KiB read capsules on each port (one connection a port, each
digest setting once, segments of 1,460 bytes) and counted the cycles in
which the engine was not idle:

.. list-table::
   :header-rows: 1

   * - Tree
     - Busy cycles
     - Pieces taken
     - Busy cycles per capsule
   * - ``8c4e8a0``
     - 6,623
     - 2,344
     - 27.6
   * - planned take
     - 6,821
     - 2,344
     - 28.4

A 4 KiB read brings one capsule per 4 KiB of read data on its port, about
28,000 capsules a second on each of four ports at line rate, which leaves
the engine more than 800 cycles a capsule at 90 MHz. The engine therefore
keeps up with back-to-back capsules of 4 KiB reads, using about 28 of
those cycles.

Checks
------

``make capsule-test`` passed: 25 tests of A and 1 of B in ``test_capsule``,
7 of each variant in ``test_pool``, and each of the 24 planted inputs of
``test_capsule`` and the 14 of ``test_pool`` was caught.

The top-level CI suites were run with the commands of ``make top-test-A``
and ``make top-test-B`` at two jobs. A passed 58 of 58 tests. B passed 55,
with the 2 listed misses, and failed
``test_abort_done_burst_after_phy_loss[B]``. Run alone, it passed with the
reassembly engine of ``8c4e8a0`` and failed with the new one. It waits 100 us for the
SYN-ACK of a new connection once the RXC of port 1 returns, and the SYN is
dropped by the second PHY-loss sweep that the returning in-band status
queues in ``conn_state`` (README known issue 11). Signals printed from
``conn_state`` in both runs::

  8c4e8a0        sweep 3657.824 to 3681.836 us, first segment at 3683.313 us
  planned take   sweep 3581.036 to 3605.047 us, no segment before the
                 time-out at 3693.5 us

In the same failing run, checks printed from the reassembly engine found no
stretch of 3,000 cycles in the run phase without a piece or word taken, no
planned take missed for 3 cycles in a row and no control request waiting
5,000 cycles. The test is listed as a miss of B.

Not run: seeds 3 and 4 of B, the whole design
(``make flow-synth``, place and route), line coverage of the new take logic,
and a test aimed at the lost cycles.
