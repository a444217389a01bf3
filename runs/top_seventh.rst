Forwarding under the port budget and Close bursts behind frames
================================================================

Two defects seen at full size in ``top_sixth.rst`` were reproduced in the CI
suites of the top-level testbench, mended at ``b068a49`` and run again. The
tests came first, at ``f5c1cbd``, and were merged at ``050aa4e``.

Forwarding under the port budget
--------------------------------

``test_budget_round_robin`` sets ``FORWARD_BUDGET`` to 4,096 and
``COMMAND_CAP`` to 8 with 2 us from Command to the array's first Ready. Host
0 keeps eight 8 KiB reads queued on port 0, and host 1 on the same port
sends sixteen single 1 KiB reads, the first after 60 us and each of the
others 5 to 40 us after the one before completed. From 4 us after the last
byte of a small capsule, at most one Command of host 0 may reach the array
before the small read's own.

A read refused by the budget went back to the tail of the port's ring and
was tried again and again. The budget result of a port is cleared at every
count change, so after a frame brought the count under the budget it stayed
open for 9 to 12 cycles, less than one attempt, and whichever connection
reached its decision in those cycles won. Now the first connection refused
since the port's last forward is marked. When the mark comes back to the
head with no other connection joined, the port is parked with the mark at
the head until its count is under the budget, and the head leaves the ring
only at the decision.

.. list-table:: Commands of host 0 ahead of each 1 KiB read of host 1
   :header-rows: 1

   * - Tree
     - A
     - B
   * - ``f5c1cbd``
     - 0, 2, 3, 0, 0, 6, 0, 0, 0, 0, 4, 1, 0, 2, 1, 2 (six fail, up to 502 us)
     - 0, 0, 0, 3, 0, 0, 0, 3, 0, 0, 0, 1, 0, 1, 1, 3 (three fail, up to 263 us)
   * - ``b068a49``
     - 0 for the first read, 1 for each other (pass, 82 to 144 us)
     - 0 for the first read, 1 for each other (pass, 76 to 144 us)

The wait of about 130 us is the time that the port takes to deliver one 8 KiB
read of host 0 until its count is under the budget again, which the budget
sets and the order does not change.

Close burst behind frames
-------------------------

``test_close_burst_behind_reads`` opens 64 hosts on each port (32 in A),
starts two 64 KiB reads on one host of each port, and once every read has
delivered its first frame sends a Close for each of the other hosts back to
back (252 in B, 124 in A). The array model holds its granted frames so that
they go right ahead of the burst, and the frames granted during the burst
follow it with no idle word between.

The release went back to idle after each Abort done or Close and only there
started the read of the next header, about six cycles an item, while the
link brings one every 2.4 cycles. Now words are read ahead of the release,
and an Abort done or Close leaves from an output register with a spare
behind it while the release goes on. ``capsule_queue`` takes one every two
cycles.

.. list-table:: ``test_close_burst_behind_reads`` and the full-size ``test_close_burst``
   :header-rows: 1

   * - Tree
     - A
     - B
     - B, full size (512 Close items)
   * - ``f5c1cbd``
     - pass
     - overflow loss 10.2 us after the burst, the second read of each port
       without a completion
     - overflow loss 10.3 us after the burst (``top_sixth.rst``)
   * - ``b068a49``
     - pass
     - pass, no link loss
     - pass

The full-size ``test_reuse_while_reset_queued[A]``, which failed at
``d9e1037`` with a 4 KiB read held 5.3 ms under the budget, passes at
``b068a49``. Both full-size misses were taken off the list.

Full-size suites
----------------

Both full-size suites then ran at ``5a7c52d`` (RTL of ``b068a49``) in a clean
clone, beside the CI run of the same commit, 80 tests a variant::

   python3 tests/top/run_top.py --build build --suite full --variant A --jobs 3
   python3 tests/top/run_top.py --build build --suite full --variant B --jobs 3

Variant A passed 80 tests in 36 minutes. Variant B passed 77 in 39 minutes,
and its three listed misses failed as listed, at the Connect behind data
(``test_connect_beside_reads``, ``test_reuse_while_reset_queued``,
``test_old_pdus_not_sent_on_reuse``).

Out of context
--------------

.. list-table:: 120 MHz target, Fmax in MHz, seeds 1 and 2
   :header-rows: 1

   * - Unit
     - Before
     - ``b068a49``
   * - ``capsule_tb`` A
     - 121.82, 120.06 (``385eb89``)
     - 119.49, 119.73
   * - ``capsule_tb`` B
     - 121.18, 118.37 (``385eb89``)
     - 118.09, 116.01
   * - ``link_framer``
     - not recorded
     - 140.63, 140.43

The worst paths of ``capsule_tb`` run from the reassembly engine's section
flags into its context table and header checks, from the engine's idle
dispatch into the Abort request, and from the connection entry into its
write data. None of them passes through the new flags. A first
version of the mend set the park flags from the engine's push decision in the
same cycle, and reached 112.64 MHz in B on seed 1, through the eligibility
compare of the connection entry into the flag. The flags are now set a
cycle after the decision. ``link_framer`` is 1,094 LUT4, 61 CCU2C and 723
flip-flops (1,093, 66 and 702 before).

The first CI run of the mend stopped two tests in B on the assertion that a
parked port has its mark at the head: a marked connection that left the ring
because its window closed left the port parked. Leaving the ring now clears
the park flag with the mark. ``test_receive_error_in_wrapped_release`` read
the framer's removed word count and now derives it from ``head`` and
``payload_left``.
