Second runs of the top-level testbench
======================================

These runs took the read path of the real top level from the first read to
every test of the CI suite in variant A. Each failure was looked at inside
the design with a ``--public-flat-rw`` build (``TOP_PUBLIC=1``) and signal
probes from a diagnosis test that is not part of the repository, and each
fix is a commit of its own. The commands were:

.. code-block:: sh

   python3 tests/top/run_top.py --variant A --tests test_smoke
   python3 tests/top/run_top.py --variant A --suite ci --jobs 3 --wall-limit 300
   python3 tests/top/run_top.py --variant B --suite ci --jobs 2 --wall-limit 300
   python3 tests/top/run_top.py --variant A --suite full --jobs 2 --wall-limit 700 --tests ...
   python3 tests/top/run_top.py --variant A --suite plants

Results
-------

.. list-table:: CI suite, variant A
   :header-rows: 1

   * - Tree
     - Pass
     - First failures
   * - ``fe249cc`` (start)
     - 0 of 27
     - no read completion within 4,000 us
   * - ``1314cc6`` with the Close fix uncommitted
     - 14 of 27
     - no RST after Close, Abort of an open connection replaced by scoreboard
       mismatches after link losses, retrain loop after a corrupted frame,
       no SYN-ACK after a port lost a connection
   * - ``0cbe7d4``
     - 27 of 27
     - none
   * - ``8f55fb4``
     - 27 of 27
     - none

At ``8f55fb4`` the 27 tests ran in 8 min 27 s with three simulators at once,
after a build of 102 s. The longest took 100 s of wall time
(``test_port_isolation_large_reads``), well inside the CI limit of 300 s. The
smoke test takes 29 s and reaches 685 us of simulated time. In the same tree
variant B's CI run ends with 26 listed misses and one pass
(``test_reads_digests_off``), and the three planted faults of ``top-plants``
are each caught in variant A (at ``fdcc532``).

Causes and fixes
----------------

No read completed because the credit manager never granted a frame.
``link_credit`` saw Abort done only as the one-cycle handshake in which
``capsule_queue`` took it, and only while its engine was idle. During the
128 Aborts of the reset the engine was busy sending Aborts, so most Abort
done items were missed and those connections stayed marked aborting for
good. The array announced the first read's frames and waited for a Credit
that never came. The same stale marks made every retrain send Abort again for
connections that were open, which is the "Abort of an open connection" of
the first run record. Abort done now waits in a queue like Ready and
delivered events (``1314cc6``).

The credit manager also counted all 32 TXB blocks of a port, where the
pdu_builder chapter requires 27, because 5 are held for responses
(``7a30c56``). The link unit testbench relied on 32 blocks, since its
scheduler stand-in never returned any. It now returns a frame's blocks after
its last word.

A Close from the array gave no RST. ``capsule_queue`` asked ``conn_state`` for
a teardown, which ``conn_state`` handled as the reset after a C2HTermReq and
so waited for a segment to be sent and acknowledged. An idle connection sends
none. The teardown now says whether to reset at once, and the operand that
carries it was also dropped by ``conn_state``'s event multiplexer, which took
most operands from the segment register whatever the source (``4797534``).

After a corrupted data frame the image retrained every 30 us. A Ready item
that followed the bad frame completed three cycles after the credit manager
had found its queues empty and begun its walk, stayed in the queue, and was
granted in the new epoch, which the array rejected. A Ready that arrives
during the flush is now dropped (``0914f42``). The probe read::

   596060 ns  link.credit.flush = 1
   596090 ns  link.credit.ready_tail = 0x14
   624590 ns  link.credit.flush = 0
   624660 ns  link.credit.table_memory[256] = 0x10000001800000   (one frame announced)

A port on which a connection had been aborted in mid-traffic never sent
another segment, so the reads that follow a PHY loss, a receive reset, an
SDRAM reset or a Close found no SYN-ACK. The scheduler discards the PDUs of a
dead connection with a read pass whose sink flag stayed set afterwards, and a
control job that came next, with no data job between, never passed its
header words to the gearbox (``9d55bda``)::

   ports[3].scheduler.read_sink = 1     (from the discard)
   ports[3].scheduler.exec_state = 5    (EXEC_SEND, for ever)
   ports[3].scheduler.queue_count = 4

Two more link faults showed in the full-size tests and in variant B.
After a corrupted completion or a Receive error the image retrained twice.
The router's delivered report of the last frame waited on ``capsule_queue``,
which was busy answering the retrain's commands, and was taken after the
credit manager had begun its flush. Its walk gave the frame's blocks back,
and the late report found no granted frame, a credit loss
(``loss_cause`` went from 0x002 to 0x012 40 ns after Wait for Slots began).
The flush now waits until no delivered report is pending (``2a1b3c7``).
After a core reset in variant B the right link side never deskewed. Its
lanes searched while the array was still sending items, one took a false
byte boundary from item data, and nothing asked for a new search during
training. Train now asks for one after 64 us without lock (``8f55fb4``).

The rest were faults of the testbench and the model:

* A timer of the array's ready spread could not be represented at 1 ps
  (``ae79dbe``).
* A frame cut by a transmit or core reset failed the test when it was short or
  ended with TX_ER (``a09604c``).
* Items queued on the link when the image lost lock went out after Slots with
  the old epoch, and the model scored every item as it was queued, not as the
  image took it. Stale items are now dropped, link faults first wait until no
  item is in flight, and the marker-loss step no longer waits on a queue that
  its own hold keeps full (``2384568``).
* A read task that ended with a retrain's error completion failed the test
  before the test awaited it, and reads of a lost port were awaited for 20 ms
  (``3dbaf98``).
* The refusal RST of a host segment that crossed the image's RST, and data
  sent after a cut frame, were taken as errors (``6f59509``).
* A host took any RST as the end of its connection, so the refusal of an old
  segment of the same 4-tuple tore down a new connection (``0cbe7d4``).
* The planted data-digest fault was never applied, because it only changed
  a PDU that fits one segment, so ``top-plants`` passed the smoke test with
  it (``fdcc532``). All three plants are now caught.
* A host did not answer the image's window probe, so the persist tests never
  saw the window reopen (``5799121``).
* A transmit reset empties the transmit FIFOs, so a segment can vanish with
  no cut frame, and the scoreboard saw a gap (``e9ef2c2``).
* The SDRAM device model kept 2^16 words, which the full-size reads
  overflow (``810b4ed``).

Variant B
---------

Every CI test of variant B but one still stops at the Fabrics Connect. A
stored SQE leaves an 8-byte receive window, the Connect's data with both
digests takes 136 segments, and its completion is not seen within 400 us.
Without digests the Connect completes in time, and ``test_reads_digests_off``
passes.

To look for faults of variant B alone, the CI tests were run with the window
cap left out of the model (``TOP_RELAX=window_cap``) and the Connect given
3,000 us, from a diagnosis module that is not part of the repository. At
``8f55fb4`` or the commits just before it, 26 of the 27 passed, among them
every reset, retrain, Close and PHY loss test. The core reset in mid-traffic
failed before ``8f55fb4`` (the right link side did not deskew, above) and
passed after it. ``test_sdram_reset_first_cycle`` failed before and after
``8f55fb4``: the reads of port 0 were not seen to complete within 20,000 us.
With port 0 reading alone after the same SDRAM reset, its reads completed, so
the fault needs the other ports' traffic and was not found.

Not run or not checked
----------------------

In variant A every full-size test passes except
``test_port_isolation_large_reads_full``. That test checks ports 1 to 3 at
108.1 MB/s beside port 0's 128 KiB reads, above its 90 MB/s floor, but it
then waits for port 0's 4 MiB and was stopped by the 900 s wall-clock limit.
At ``8f55fb4`` the other 11 full-size tests pass, two at a time in 9 min.
``test_ready_latency_full`` reports 106.4 MB/s on port 0 after the first
200 us of array latency (504 s of wall time), ``test_port_isolation_silent_host``
105.7 MB/s on each of ports 1 to 3, and ``test_closed_window_port`` 102.7 MB/s
on port 0 beside a stalled connection. The Icarus four-state run was not run.

The SDRAM reset test passes, but its first failure showed a fault that the
passing run does not rule out. A data job decided before a connection's
abort is still sent after it, and while the executor waits on a retention
write during the SDRAM's initialization (about 200 us), the RST and every
other control segment wait behind it. In the failing run Abort done freed the
TCB before the scheduler took the queued RST, whose query then found a free
TCB, so no RST was sent at all.

The link-train fix was seen to matter once, in variant B. The passing run
after it does not show that the lock timeout fired, because no probe was
taken in that run.

After the unit rework
---------------------

The reworks of ``conn_state``, ``tx_scheduler`` and ``capsule_queue`` left
five CI tests of variant A and eight of variant B failing at ``e24cc64``.
Each was looked at with ``$display`` probes of the scheduler's control
requests, context answers, decisions, transmit events and retransmission
reads, added to a working copy for the diagnosis only and removed before
the runs below. The runs were made with

.. code-block:: sh

   python3 tests/top/run_top.py --suite ci --variant A --jobs 5 --wall-limit 300 \
       --rtl-from-head rtl/core/conn_state.sv,rtl/core/conn_state_pkg.sv
   python3 tests/top/run_top.py --suite ci --variant B --jobs 5 --wall-limit 300 \
       --rtl-from-head rtl/core/conn_state.sv,rtl/core/conn_state_pkg.sv

where ``--rtl-from-head`` keeps ``conn_state`` at its committed state, so the
tree under test is ``e24cc64`` with the three fixes below and nothing else.

The empty segments beyond the data sent were ACKs with a wrong sequence
number. The new ``conn_state`` fills the sequence field of an ACK request
with ``SND.NXT`` of its own time, where the old unit left it zero, and the
scheduler formed the sequence number as the OR of every holder on the
assumption that all but one are zero. In ``test_tx_reset_mid_traffic`` the
request carried 20,159 and the context 21,619, and the ACK left with 24,319
(20,159 OR 21,619). The request's field is now used only when the context's
``SND.NXT`` is not, so an ACK always carries the context's ``SND.NXT``. The
fault was not specific to resets. It needed only an ACK request that waited
behind a data segment, which is why ports that were not reset showed it.

The RST behind ``SND.MAX`` after a Close was the race that the earlier runs
had described. ``conn_state`` forms the RST request when it aborts, while a
data segment chosen before the abort is still in the executor. That
segment's report already moves ``SND.MAX`` of the ended connection, and the
RST's context query waits for it. The RST now takes its sequence number
from that context (``SND.MAX``) instead of from the request.

The retransmission that differed after an SDRAM reset was of a segment
whose ring copy had been cut. On port 0 the first data segment (stream
offset 156) entered the checksum pass at 531.9 us and stalled on the
retention write when the ring was lost. ``sdram_ctrl`` drops the rest of a
segment that was being written at the loss, but the segment was still sent
and reported at 737.7 us. The ring-loss sweep had run while nothing of the
connection was unacknowledged, so the connection was kept, and the host's
loss of that segment made the scheduler resend it from the ring at 903.3 us
with other bytes and no read error. The scheduler now has a ``ring_open``
input (``sdram_ready``). A segment that sees the ring closed after its first
retention word pulses ``ring_error`` once its transmit pass has ended and
its report has left, and the ring-loss sweep that the pulse starts resets
the connection. The unit test ``ring_lost_mid_retention`` covers it.

.. list-table:: CI suites after the unit rework
   :header-rows: 1

   * - Tree
     - Variant A
     - Variant B
   * - ``e24cc64``
     - 22 of 27
     - 19 of 27
   * - with the ACK and RST fixes
     - 26 of 27
     - 26 of 27
   * - with the ring-cut fix as well
     - 27 of 27
     - 27 of 27

In both variants the middle row failed only ``test_sdram_reset_mid_traffic``
(stream offset 156, retransmitted bytes differ). The variant A run of the
middle row still had the probes in, which only print. In the last row
each variant ran its 27 tests in about 5 min with five simulators at once,
after a build of 80 s (A) and 75 s (B). The full-size suites, the Icarus run and the planted
faults of the top level were not run after these fixes.

The last row is commit ``be02e9f``, where a clean CI run passed all 24
stages in 11 min 39 s. The output FIFO fix of ``conn_state`` that followed
(review finding T1) passed ``make top-test-A`` with 27 of 27 and ``make
top-test-B`` with 26 of 27. ``test_close_first_cycle[B]`` fails on every run
with a second Abort for connection 0x080: the Close teardown's closed report
from ``conn_state`` now reaches ``capsule_queue`` after the array's Abort
done has cleared the connection's entry, so the queue engine starts a new
abort. It is a listed miss.
