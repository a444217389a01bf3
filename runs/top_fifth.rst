Fifth runs of the top-level testbench: defects at the top level
================================================================

These runs drove the image through its pins, the QSPI bus and the storage
link to check the defects of review cases U1 to U20. Each case got a
top-level test, written from the specification and run first on commit
``b417760``, the tree before the fixes, where every one of them failed in
the variant or variants given below. The fixed tree was then run with the
same tests. Each run was one command of the form::

   python3 tests/top/run_top.py --build build --variant A --tests TEST --jobs 3

and the CI suites ran inside ``.ci/run`` in a clean clone with an empty HOME
(figures under CI suites below).

Before and after
----------------

.. list-table:: Tests of the U cases, at ``b417760`` and on the fixed tree
   :header-rows: 1
   :widths: 8 34 32 26

   * - Case
     - Test
     - At ``b417760``
     - Fixed tree
   * - U1
     - ``test_reset_during_discard_job``
     - fails in A and B: port 1 sends no ARP reply within 100 us after a
       reset taken during its discard job
     - passes in A and B
   * - U2
     - ``test_core_reset_resets_every_domain``
     - fails in A and B: the lost ICResp is not resent within 1,500 us,
       0 SDRAM reads after the core reset
     - passes in A and B
   * - U3
     - ``test_receive_error_in_wrapped_release``
     - fails in A and B: no Retrain, the release engine stays in
       RELEASE_PAYLOAD with read pointer 0 and committed 0
     - passes in A and B
   * - U4
     - ``test_descriptor_of_dropped_response``
     - fails in A and B: at most 60 commands outstanding, 64 expected
     - passes in A and B
   * - U5
     - ``test_phy_link_down_ends_port_connections``
     - fails in A and B: no Abort within 1,000 us of an 800 us link-down,
       no MDIO read of the PHY
     - passes in A and B
   * - U6
     - ``test_silent_host_leaves_txb_to_others``
     - fails in A and B: 0 bytes of the second host's 8 KiB read in 200 us
     - passes in A and B
   * - U7
     - ``test_ready_burst_over_many_connections``
     - fails in A and B: loss of lock (overflow) after 36 Ready items,
       0 of 18 reads answered
     - passes in A and B
   * - U8
     - ``test_connect_before_boot_abort_done``
     - fails in A (9 of 13 connections hang without ICResp) and B (ICResp
       before the number's Abort done)
     - passes in A and B
   * - U9
     - ``test_close_beside_host_reset``
     - fails in A and B: a second Abort 4 to 9 us after the Abort done
     - passes in A and B
   * - U10
     - ``test_capsule_beside_close_or_phy_loss``
     - fails in A and B: a second Abort after a Close that met a capsule
     - passes in A and B
   * - U11
     - ``test_crc_counter_counts_one_error``
     - fails in A and B: the counter reads 3, expected 1
     - passes in A and B
   * - U12
     - ``test_digest_error_counters``
     - fails in A and B: both digest counters read 0
     - passes in A and B
   * - U13
     - ``test_open_connections_register``
     - fails in A and B: ``OPEN_CONNECTIONS`` reads 0
     - passes in A and B
   * - U14
     - ``test_status_link_state``
     - fails in A and B: ``STATUS`` [11:9] reads 0 in every state
     - passes in A and B
   * - U15
     - ``test_resend_counted_when_sent``
     - fails in A and B: the counter reads 1 for a resend that never left
     - passes in A and B
   * - U16
     - ``test_one_segment_after_timeout`` (full-size suite)
     - fails in B: three second segments within 15 us of a timeout
       resend; passes in A, where the sweep does not hit the race
     - passes in A and B
   * - U17
     - ``test_disabled_port_answers_nothing``
     - fails in A and B: a never-enabled port answers ARP and SYN
     - passes in A and B
   * - U18
     - ``test_abort_done_burst_after_phy_loss``, ``test_close_burst``,
       ``test_abort_done_burst_after_core_reset``
     - the first two fail in A and B with a loss of lock after the burst,
       the third passes
     - the first passes in A and fails in B, the second fails in both
       (listed misses), the third passes
   * - U19
     - ``test_phy_loss_sweep_beside_traffic``
     - fails in A and B (listed misses of the earlier tree)
     - passes in A and B
   * - U20
     - ``test_idle_after_timeouts_stays_open`` (full-size suite)
     - fails in A and B: Abort and RST of an idle, fully acknowledged
       connection about 1.5 ms after its last resend
     - passes in A and B

``test_old_pdus_not_sent_on_reuse`` (full-size suite, U10 transmit side)
passed in A on both trees, so it does not reach its race, and in B its
setup fails because a filler host gets no SYN-ACK within 100 us while about
115 SYNs go out at once (listed miss). The transmit side of U10 is shown by
the scheduler bench case ``old_pdus_dropped_at_reuse`` instead.

A pending-bit design for U18 passed every burst test in both variants, but
synthesis put variant A at 60,667 LUT equivalents against 54,608 without
it, so it was taken out before the release run (``e130b09``).

Findings along the way
----------------------

The U8 fix showed that the reset marking of ``capsule_queue`` compared
against 128 in seven bits, so in variant B no context started dead after a
reset. The U5 poll showed that the first MDIO frame after a reset needs
released clocks first. The U10 test first waited for sixteen 4 KiB reads to
be forwarded, which the forwarding budget of 32 KiB does not allow; it now
raises the budget. Its B run then found a second PHY-loss sweep queued by a
50 ns drop of the port's down state, which freed a connection opened after
the port came back (fixed, ``phy_sweep``). The bench's waits stopped the
simulator on a float remainder once a wait was no multiple of its step.

CI suites
---------

Figures of the final tree are in the README, with the commit they come from.
