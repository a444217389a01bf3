Third runs of the top-level testbench
=====================================

These runs brought in the top-level tests of the open review findings (T2
to T5), of the connection ends listed under Function in the README, of
segment loss in CI and of the rates chapter. The RTL is that of commit
``82fa1c5``, exported with ``git archive`` so that work in progress on the
units did not enter the runs, with the testbench and the Python model of
this change on top. The commands were:

.. code-block:: sh

   python3 tests/top/run_top.py --variant A --suite ci --jobs 2 --wall-limit 300 --tests <new tests>
   python3 tests/top/run_top.py --variant B --suite ci --jobs 2 --wall-limit 300 --tests <new tests>
   TOP_RATE_WINDOW_US=200 python3 tests/top/run_top.py --variant A --suite full --tests test_rate_128k,...
   python3 tests/top/run_top.py --variant A --suite full --wall-limit 900 \
       --tests test_port_isolation_large_reads_full,test_stalled_port_rates_full

The later runs of single tests used the same builds and the same
environment as ``run_top.py``.

New CI tests
------------

.. list-table:: First failure at ``82fa1c5``
   :header-rows: 1
   :widths: 30 8 8 54

   * - Test
     - A
     - B
     - First failure
   * - ``test_segment_loss_short``
     - pass
     - pass
     -
   * - ``test_stalled_port_rates``
     - pass
     - pass
     -
   * - ``test_phy_loss_sweep_beside_traffic``
     - fail
     - fail
     - A: the image loses lock and cuts a return-pair message with a
       training block. B: port 0's stream no longer matches any expected PDU
       at offset 186,508.
   * - ``test_connect_beside_stalled_port``
     - fail
     - pass
     - Connect on port 2 not completed in 400 us, its receive window closed
       at 280 of 1,232 bytes (T4)
   * - ``test_connect_beside_reads``
     - fail
     - fail
     - Connect on port 0 not completed in 400 us. In A it is received and
       acknowledged in full but gets no completion, in B its window stops at
       964 bytes.
   * - ``test_fin_with_last_command``
     - fail
     - fail
     - FIN before every command of the connection has ended (T3)
   * - ``test_fin_with_last_of_several_commands``
     - pass
     - pass
     -
   * - ``test_reset_after_term_request``
     - fail
     - fail
     - a second Abort for the connection, then the RST before the host has
       acknowledged the C2HTermReq (T5)
   * - ``test_term_request_abort_done_first``
     - fail
     - fail
     - a second Abort for the connection after its Abort done
   * - ``test_reuse_while_reset_queued``
     - fail
     - fail
     - RST without a cause on the port's busy connection 0x000
   * - ``test_abort_during_read``
     - fail
     - fail
     - RST without a cause on the port's busy connection 0x000
   * - ``test_control_during_sdram_init``
     - fail
     - fail
     - neither the ACK of a capsule nor the RST of the connection with
       unacknowledged data leaves before the SDRAM is ready again (205 us)

Two of these failures were not aimed at. A Close of one connection resets
another connection of the same port that is sending data, which is the
first failure of both tests that close a connection beside a busy one. The
RST carries the busy connection's 4-tuple. In ``test_close_mid_traffic``
the closed connection is alone on its port, which is why that test passes.
A Connect also never completes while another connection of its port keeps
reads outstanding. ``test_connect_beside_reads`` was written for it after
three tests met it while opening their connections. Those tests now open
every connection before their reads start.

``test_stalled_port_rates`` reads 16 KiB on one connection each of ports 0,
2 and 3, measures them over 150 us, lets the two connections of port 1 close
their windows with reads outstanding, and measures again. It passes in both
variants with every port between 115.9 and 116.2 MB/s in both windows, and
it failed when a copy of the test also closed the window of port 0's reader
(0.0 MB/s against 116.0). The first figures of this test and of the rate
tests came from a meter that took the rate from the first to the last
read-data event of the window. It read up to 122 MB/s for 16 KiB reads,
above the 116.6 MB/s that the wire allows, and it could not see a port that
stops inside the window. The meter now records the read data received at
every frame, interpolates between frames and divides by the whole window,
and every figure below is from it.

Rates, short form
-----------------

Four ports read at once, two connections a port, over a window of 200 us
after 100 us of warm-up. Every byte sent was checked against the model, and
the hosts then reset their connections instead of draining the reads.

.. list-table:: Goodput per port (wire rate), MB/s
   :header-rows: 1

   * - Read
     - Specification
     - Variant A
     - Variant B
   * - 128 KiB
     - 114.5
     - 116.3 to 116.7 (125.0)
     - 116.4 to 116.7 (125.0)
   * - 4 KiB
     - 113.8
     - 112.3 to 113.1 (125.0)
     - 110.1 to 113.1 (125.0)
   * - 1 KiB
     - 110.2
     - 104.1 to 105.1 (125.0)
     - 97.2 to 101.3 (120.1 to 124.0)

The figure is the split goodput of the rates chapter. The wire is full in
every row but variant B's 1 KiB row. At 4 KiB and 1 KiB in variant A the
goodput sits at the chapter's column that charges one pure ACK per read
(113.9 and 104.4 MB/s), so the window update for each command capsule costs
what the chapter allows for it, and the split figure leaves that ACK out.
``test_rate_4k`` and ``test_rate_1k`` fail in both variants,
``test_rate_128k`` passes in both. The long form (2 ms windows) has not been
run.

``test_port_isolation_large_reads_full`` now measures ports 1 to 3 over
600 us beside port 0's 128 KiB reads and then has port 0's hosts reset
their connections. It passed in variant A in 106 s of wall time, against
the 900 s limit that it could not meet before, with ports 1 to 3 at
113.7 MB/s and port 0 at 116.8 MB/s.

Model
-----

The four faults kept as strict expected failures are fixed: marker loss is
reported at the 4,096th word without a marker, a data frame that runs past
the command's read length loses lock, a completion whose CID is not the
command's loses lock and keeps the tag for the retrain, and a stray Abort
done is ignored. Each of the four tests failed before the fix. Two more
faults were found by these runs and fixed, each with a unit test that fails
on the old model. An RST that answered a host segment crossing the image's
RST has the same bytes as that RST, so the model took the connection's own
RST as the answer and then reported no RST after Close. A PDU cut off by the
end of its connection (a host RST) was reported as sent only in part.

The rules that no chapter stated are now in the TCP chapter: the SYN-ACK
option bytes, the IPv4 header fields, and PSH. The scoreboard enforces PSH
as written there, exactly at PDU ends for first transmissions and never
inside a PDU, and no longer asks for it on a resent segment.

Planted faults
--------------

``test_segment_loss_short`` with ``TOP_PLANT=flip_segment_byte`` fails with
"stream offset 0: no expected PDU matches the next bytes". The tests that
pass check connection ends and ordering through the same scoreboard rules
that fail in the tests listed above.

Not run
-------

The CI suites as a whole were not run on this export. The earlier CI tests
ran with the new model only in variant A, on a working tree with changed
units, where all 27 passed. ``test_stalled_port_rates_full`` was stopped
before its end. The rest of the full-size suite, the long rate runs and the
planted-fault suite ``top-plants`` were not run.
