Fourth runs of the top-level testbench
======================================

These runs checked the tree with every unit's hand-offs registered, the
shell and core split, the port isolation of ``capsule_queue`` and the
teardown rules of ``conn_state`` and ``tx_scheduler``. The CI suites ran
inside ``.ci/run`` in a clean clone of commit ``562bbf4`` with an empty
HOME, and the full-size suites in the same clone::

   python3 tests/top/run_top.py --build build --suite full --variant A --jobs 2
   python3 tests/top/run_top.py --build build --suite full --variant B --jobs 2

Eight place-and-route runs shared the machine, so the run times are long.

CI suites
---------

All 30 stages of ``make test`` passed. ``top-test-A`` passed 34 tests in
541 s and ``top-test-B`` 35 tests in 608 s, with the listed misses below.
Six tests that had been listed as misses passed: ``test_close_first_cycle[B]``,
``test_connect_beside_stalled_port[A]``, ``test_reset_after_term_request``,
``test_term_request_abort_done_first``, ``test_control_during_sdram_init``
and ``test_phy_loss_sweep_beside_traffic[B]``.

.. list-table:: Listed misses at ``562bbf4``
   :header-rows: 1
   :widths: 34 66

   * - Test
     - First failure
   * - ``test_phy_loss_sweep_beside_traffic[A]``
     - return pair Abort of connection 0x086 with no ended connection on
       the port to abort
   * - ``test_fin_with_last_command``
     - FIN before every command of the connection has ended (T3)
   * - ``test_reuse_while_reset_queued``
     - RST without a cause on connection 0x000
   * - ``test_abort_during_read``
     - RST without a cause on connection 0x000
   * - ``test_connect_beside_reads``
     - Connect completion (A) or ICResp (B) on port 0 not seen

The RST without a cause came from ``rx_parser``, which removed a second
lookup entry after a Close, and the Connect from a scheduler that served
control requests only in cycles without a data winner and a forwarding
budget that held commands without read bytes. Both were fixed after this
run (commits ``954c27c`` and ``68dd4f0``, unit tests ``remove_taken_once``,
``control_ahead_of_data``, ``fin_behind_last_capsule`` and
``connect_over_budget``). On the fixed tree, runs of the two unit owners
passed ``test_abort_during_read`` in both variants and
``test_fin_with_last_command`` and ``test_connect_beside_reads[A]``;
``test_connect_beside_reads[B]`` still waits for the ACK of each 76-byte
piece of the Connect behind data.

Full-size suites
----------------

Variant A passed 45 of its 52 tests and variant B 45. Both failed
``test_reads_digests_on`` and ``test_reads_digests_off`` at full size
(eight connections with six alternating 4 KiB and 128 KiB reads, three in
flight each): "read completions on port 2 not seen within 4000 us" in A.
The cause, the test's per-read time-out against six reads sharing a port
or the image, has not been analysed. ``test_ready_latency_full[B]`` failed
with a read completion not seen within 20,000 us.
``test_port_isolation_large_reads_full`` passed in both variants (218 s in
A), as did ``test_stalled_port_rates_full``, and the twelve full-size tests
of variant B that had not been run before all passed.

Not run
-------

The full-size suites on the tree after the fixes, the long rate runs, and
coverage of the full suite.
