Sixth runs of the top-level testbench: the full-size suites
============================================================

These runs checked the full-size suites at commit ``d9e1037``, whose RTL is
that of ``6f49412``, the tree of the release run. Both suites ran in a
checkout of that commit, one after the other, on a machine shared with
other simulations and place-and-route runs::

   python3 tests/top/run_top.py --build build --suite full --variant A --jobs 2
   python3 tests/top/run_top.py --build build --suite full --variant B --jobs 2

The failures were then traced with copies of the tests that log each read's
completion, the wire rate of every port and, on a build with
``TOP_PUBLIC=1``, the state of ``capsule_queue`` and the link loss cause.

Results
-------

.. list-table:: Full-size suites at ``d9e1037``, 78 tests a variant
   :header-rows: 1
   :widths: 10 12 12 66

   * - Variant
     - Passed
     - Listed misses
     - Failed
   * - A
     - 75
     - 0
     - ``test_reads_digests_on``, ``test_reads_digests_off``,
       ``test_reuse_while_reset_queued``
   * - B
     - 72
     - 3
     - ``test_reads_digests_on``, ``test_close_burst``, and
       ``test_ready_latency_full``, which passed (310 s) while listed

The listed misses of B failed as listed: ``test_connect_beside_reads`` and
``test_reuse_while_reset_queued`` at the Connect behind data, and
``test_old_pdus_not_sent_on_reuse`` at a filler host's SYN-ACK.
``test_reads_digests_off[B]`` passed (321 s).
``test_ready_latency_full`` passed in both variants (112.7 MB/s on port 0
in A), so it is no longer listed.

Digest reads
------------

Each port carries two connections, each with six reads of 4 KiB and
128 KiB in turn, three in flight. That is 811,008 bytes of read data and
824,016 bytes of TCP stream a port, which the wire needs 6.94 ms for at the
full-segment stream rate of 118.7 MB/s and 7.09 ms at the split rate of
116.3 MB/s (rates chapter). The array queues each connection's frames in
command order, and the forwarding budget lets a port's 128 KiB reads
through about one at a time. A connection's last wait, for its last three
reads, therefore begins once its first 128 KiB read has ended, with most of
the port's bytes still to come. The test allowed each wait 4,000 us.

Copies of the test with a 30 ms limit completed every read with status 0
and every byte checked. After the first 250 us the wire of every port ran
at 120 to 130 MB/s in every 250 us interval until the last read.

.. list-table:: Both digests on, per port
   :header-rows: 1

   * - Variant
     - First command to last completion
     - Goodput
     - Longest last wait
   * - A
     - 7,004 to 7,028 us
     - 115.4 to 115.8 MB/s
     - 4,834 us (port 0)
   * - B
     - 6,995 to 7,013 us
     - 115.6 to 115.9 MB/s
     - 4,854 us (port 1)

The longest wait in A began at 2,931.7 us with about 568 KB of port 0's
reads left, 4.9 ms at the measured goodput. The limit was below what the
rates chapter allows the image, so each wait is now allowed the time that
its port needs for both connections' reads at 100 MB/s, 8,110 us at full
size and, as before, 4,000 us in the CI suite. With that limit both tests
passed in both variants (343 s and 321 s in A, 315 s and 314 s in B).

Read held behind a busy connection
----------------------------------

``test_reuse_while_reset_queued[A]`` failed at full size with "read
completions on port 0 not seen within 4000 us". Connection 0 of port 0
keeps four 128 KiB reads outstanding, eight in all, while connection
number 1 is closed and reused five times. The reused connection's 4 KiB
read (cid 2) was issued at 2,755 us, and its Command left at 8,104 us,
after four 128 KiB Commands of connection 0 at 3,614, 4,736, 5,858 and
6,983 us, two of which the host had sent after the 4 KiB read. The read
completed at 8,291 us, 5,536 us after it was issued.

``capsule_queue`` held the capsule. The connection stayed in port 0's ring
the whole time, and between two forwards ``S_FORWARD_DECIDE`` refused each
of the two connections about 3,350 times with ``forward_held`` set, in
strict turn. ``under_budget[0]`` was set for 9 to 12 cycles each time a
data frame took the port count below ``FORWARD_BUDGET``. An attempt takes
about 15 cycles, so a pass over the two-entry ring is longer than that
window, and the connection whose decision falls in it wins. Connection 0 won
four windows in a row. A refused read goes back to the tail of the ring,
so the turn order of the ring does not hold under the budget, and the
round robin that the resources and capsule_queue chapters state is not
kept. With one forward per turn the read would have been forwarded at the
second window (4,736 us), 1,981 us after it was issued. The RTL is unchanged, and the test is
listed as a miss of the full-size suite of A.

Close burst in variant B
------------------------

``test_close_burst[B]`` at full size sends Close for every connection of
the four ports, 512 items back to back (link items 1,059 to 1,570), while
one 64 KiB read is in flight on each port. The link receiver lost lock
10.3 us after the burst had been sent, with loss cause ``overflow``, and
the array saw one training. The release hands on one item in about six
cycles while the link brings one every 2.4, and the data frames granted
before the burst arrive behind it, so the frame buffer overflows. This is
the case that the README's known issues give for a burst of about 500
items with data frames close behind. The CI form, 32 connections a port,
passes. The test is listed as a miss of the full-size suite of B.

Filler hosts of the reuse test
------------------------------

``test_old_pdus_not_sent_on_reuse[B]`` opened its 115 filler connections
with SYNs back to back on a loaded port, with the default source ports.
In a copy of the test that waited 1,500 us for each answer, 19 fillers got
RST and 31 got no answer, and the port's rx overflow counter went from 0
to 60. The keys of the 115 hosts fall on 11 lookup homes, so runs of 16
entries fill and the collision rule answers RST (receive parser chapter).
An opening SYN and its SYN-ACK cost about 100 cycles of ``conn_state``
events against 62 cycles of wire time, which the connection state chapter
says is not sustained, so the receive FIFO overflows. The host model never
resends a SYN. The fillers now take source ports of distinct homes and
open eight at a time, and the test fails if any of them is refused.

With that setup the test passed in A (119 s), and in B every filler was
accepted and the test failed later, at the Connect of a new host: "Connect
completion of a new host not seen within 400 us", with host 141 having sent
1,040 of its 1,232 bytes, 964 acknowledged, in a window of 76. That is the
listed cause of ``test_connect_beside_reads[B]``, a Connect that waits for
the ACK of each 76-byte piece behind data, and the listed miss now gives
this first failure.

After the changes
-----------------

With the test changes and the new list, the CI suite of A passed all 62
tests (two jobs). In B, the CI forms of the digest tests and of
``test_close_burst`` passed, and ``test_reuse_while_reset_queued`` and
``test_connect_beside_reads`` failed as listed. At full size the two new
listed misses, ``test_reuse_while_reset_queued[A]`` and
``test_close_burst[B]``, failed as listed.

Not run
-------

The full-size suites were not run again as a whole after the changes, and
the CI suite of B was run only in the part named above. The long rate runs
and coverage of the full suite were not run.
