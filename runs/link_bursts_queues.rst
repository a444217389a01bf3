Abort done and Close queues in EBR
==================================

Bursts of Abort done or Close items with data frames behind them overflowed
the frame buffer of ``link_rx`` and the link retrained. ``capsule_queue``
kept 32 Abort done items and took a Close only as fast as it sent the
Abort, and the framer held an Abort done while the credit manager's queue
of 16 had fewer than three free entries. Both kinds now go into one queue
of 1,024 entries in EBR in ``capsule_queue``, served in link order, and the
credit manager's Abort done queue holds 1,024 entries in EBR (capsule_queue
chapter, Aborts; link_rx chapter, Credit manager). The change was made
against commit ``c32c06b``, whose figures are the "before" column.

The first version fed the engine's choice straight from the queue's EBR
output, which became the critical path of ``capsule_tb`` (4.26 ns clock to
output, 9.63 ns in all). The output is now registered once more. In
``link_credit`` the wider pointer compares reached the Ready scan's write
path, so the two flags that compare them are registered.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - LUT equivalents, variant A (``make flow-synth-A``)
     - 55,040
     - 55,090
   * - LUT equivalents, variant B
     - 56,403
     - 56,507
   * - FF, A / B
     - 43,634 / 44,090
     - 43,685 / 44,141
   * - EBR, A / B
     - 114 / 138
     - 116 / 140
   * - ``capsule_tb`` out of context, seeds 1 and 2 (``make capsule-ooc``)
     - 105.60 MHz, seed 2 did not converge in 36 min and was stopped
     - 104.06 MHz, 100.17 MHz
   * - ``link_credit`` out of context, seeds 1 and 2
     - 105.94 MHz, 102.76 MHz
     - 95.05 MHz, 97.22 MHz
   * - capsule unit bench ``close_and_abort_done_bursts``
     - fails, 65 Close items took 581 cycles
     - passes
   * - link unit bench, 101 Abort done items while a cancel is held
     - fails, 209 cycles held at the head of the buffer
     - passes, none held
   * - ``test_close_burst`` A / B
     - loss of lock / loss of lock
     - pass / pass
   * - ``test_abort_done_burst_after_phy_loss`` B
     - loss of lock
     - no loss of lock, fails later (below)

After the change no critical path of either unit runs through the queues.
The worst path of ``capsule_tb`` on seed 2 is in the reassembly engine and
that of ``link_credit`` on both seeds is the Ready scan (``op`` to the
``seen`` RAM write data), with 8.1 to 8.3 ns of routing. Neither unit meets
120 MHz before or after.

The CI suites of the top-level testbench passed 58 tests in A, and 55 in B
with 3 listed misses. The capsule queue and link unit benches pass with all
their planted inputs caught.

Not resolved
------------

In variant B, ``test_abort_done_burst_after_phy_loss`` takes its burst of
128 Abort done items without loss of lock, and every number of the port is
released (no open TCB). When the port's receive clock returns, ``rx_parser``
takes the reopening host's SYN (17 words in 120 us) but raises no segment,
so no SYN-ACK is sent. The same happens with the pending-bit version of
commit ``7d019f1`` on this tree and on the tree before ``c32c06b``, so it
does not come from the queues. It is listed as a known miss and was not
analysed further.
