Out-of-context runs of capsule_queue: port isolation
====================================================

These runs follow run 10i of the run record Out-of-context runs of
capsule_queue. They were made on the working tree after commit ``82fa1c5``,
through the same ``capsule_tb`` wrapper, variant A. Runs 11a to 11f used
``flow/ooc/run_ooc.sh -f 120 -s "1 2"`` (the options of ``make
capsule-ooc``) on a copy of the sources of each step, and runs 11g to 11i
used ``make capsule-ooc``. Runs 12a to 12g, on the timing of the isolated
unit, are described in Timing after run 11i below. Each run took about three
minutes.

Causes and fixes
----------------

Findings T2 and T4 of the design review and the stall by a port's builder
had one cause: the shared queue engine waited in a job until a port's
output register was free, and the reassembly engine waited inside a segment
until the queue engine took its event. A full ``space`` register (T2) or a
``pdu_builder`` that held its response input then stopped every port. The
engine no longer waits for a port register. An output that cannot be given
is noted in the connection entry and given later by a retry job, which
starts only when every register of its port is free. The answers of
reassembly events always go that way, rejected capsules wait in a reject
list per port in the free upper half of the outstanding command table, and
completions and retrain answers are taken only while their port's response
register is free.

The 256 shared chunks were one pool in strict request order (T4). They are
now four port shares of 64 chunks, each with its own request queue, and a
request that cannot be served goes to the back of its queue.

The flush walk followed the queue's chain until it met the tail, with no
bound. It now first follows the chain without freeing, for
at most the chunks that the connection holds. A broken chain frees nothing,
pulses the new output ``pool_error`` and charges the lost chunks to the
port's share.

``rx_ready`` was the take path of the reassembly engine (the ``clk_core``
worst path of variant A seed 2 in the run record of the second place and
route, 16.7 ns from ``capsules.reassembly.remaining`` to port 3's parser).
The chosen port's words now pass a small FIFO, so ``rx_ready`` is a
flip-flop, and ``window`` events wait in a one-entry register per port, so
``window_ready`` is a flip-flop as well. ``ready`` is registered.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - LUT4
     - CCU2C
     - DPR16X4
     - FF (unit)
     - DP16KD
     - Fmax seed 1, MHz
     - Fmax seed 2, MHz
   * - 10i (before)
     - 4,930
     - 464
     - 0
     - 3,641
     - 38
     - 100.44
     - 104.23
   * - 11a, owed outputs, port shares, skid buffer per port
     - 5,935
     - 489
     - 0
     - 4,598
     - 38
     - 92.34
     - 95.55
   * - 11b, one input buffer behind the port choice, one adder per port count
     - 5,716
     - 470
     - 0
     - 4,100
     - 38
     - 92.82
     - 88.88
   * - 11c, event answers always owed, pass ends at a stored tail
     - 5,710
     - 462
     - 0
     - 4,242
     - 38
     - 90.56
     - 82.66
   * - 11d, port operands registered a cycle ahead
     - 5,731
     - 461
     - 0
     - 4,251
     - 38
     - 97.56
     - 94.66
   * - 11e, job entry patched field by field
     - 5,721
     - 461
     - 0
     - 4,251
     - 38
     - 98.17
     - 94.64
   * - 11f, input buffer as a two-entry FIFO
     - 5,675
     - 461
     - 19
     - 4,112
     - 38
     - 101.36
     - 103.84
   * - 11g, event share operand registered
     - 5,674
     - 461
     - 19
     - 4,120
     - 38
     - 102.90
     - 100.01
   * - 11h, four-entry FIFO with a ready that ignores the take, retry tail
       registered
     - 5,634
     - 462
     - 19
     - 4,131
     - 38
     - 102.88
     - 96.03
   * - 11i, byte counts cut to the 25 bits of the entry (tree of Tests)
     - 5,720
     - 462
     - 19
     - 4,131
     - 38
     - 103.59
     - 99.83
   * - 12a, ring, retry and share changes applied a cycle after the
       decision, take test as bit tests
     - 5,686
     - 466
     - 19
     - 4,135
     - 38
     - 100.08
     - 109.36
   * - 12b, chunk link read with the fetch of its last word
     - 5,729
     - 467
     - 19
     - 4,145
     - 38
     - 102.55
     - 105.01
   * - 12c, report and port picks a cycle ahead, chunk end registered
     - 5,721
     - 466
     - 19
     - 4,158
     - 38
     - 108.66
     - 104.54
   * - 12d, no block RAM output drives an address, drained report staged
     - 5,742
     - 467
     - 19
     - 4,159
     - 38
     - 112.89
     - 107.46
   * - 12e, sweep decides from the registered tag entry, word bytes added
       first
     - 5,727
     - 466
     - 19
     - 4,159
     - 38
     - 109.10
     - 109.84
   * - 12f, fin pick not checked again at the take
     - 5,726
     - 466
     - 19
     - 4,159
     - 38
     - 110.69
     - 104.74
   * - 12g, held start negated bit by bit
     - 5,756
     - 467
     - 19
     - 4,159
     - 38
     - 107.92
     - 108.33

Run 11a ended in the per-port skid buffers, whose 83-bit loads hung from
the take path, and in the request counters, which each job's port indexed::

  11a seed 2
  clk-to-q   0.40 unit.queue.reassembly.section_TRELLIS_FF_Q_2.Q
  ...
  setup      unit.queue.skid_valid_TRELLIS_FF_Q_1.LSR

Run 11b put one buffer behind the port choice inside the reassembly engine
and gave each per-port count one adder, fed by a change chosen in the job.
Runs 11c and 11d moved the share test and the incremented queue tail into
registers loaded a cycle before their use, after 11c ended in the request
tail through the share compare (``job_port`` to ``request_tail[3]``, 10.18
ns). In 11d and 11e the buffer's word registers, loaded on ``accept``, were
on top again. In 11f ``accept`` moves only the buffer's read side, and yosys
maps the two words to 19 LUT RAM cells. Both seeds then end where run 10i
ended, in the reassembly engine's event register and in the event operand of
the port share::

  11f seed 1
  clk-to-q   0.40 unit.queue.reassembly.remaining_TRELLIS_FF_Q_9.Q
  ...
  setup      unit.queue.reassembly.event_out_TRELLIS_FF_Q_17.CE
  Info: 2.75 ns logic, 7.11 ns routing

  11f seed 2
  clk-to-q   0.40 unit.queue.reassembly.event_out_TRELLIS_FF_Q_77.Q
  ...
  setup      unit.queue.shared_free[2]_TRELLIS_FF_Q.M
  Info: 3.24 ns logic, 6.39 ns routing

Run 11g ended in the retry push, from the connection entry into the retry
list's tail, and in the FIFO's ready, which still counted the word taken in
the same cycle::

  11g seed 2
  clk-to-q   0.40 unit.queue.reassembly.remaining_TRELLIS_FF_Q_9.Q
  ...
  setup      unit.queue.reassembly.in_ready_TRELLIS_FF_Q_3.DI
  Info: 2.93 ns logic, 7.07 ns routing

In 11h the ready assumes that no word is taken, so the FIFO has four entries
and holds up to three words to keep one word a cycle, and the retry list's
next tail is registered like the request queue's. Both seeds end as 11f
did, on seed 1 in the share compare of a header event and on seed 2 in the
event register::

  11h seed 1
  clk-to-q   0.40 unit.queue.reassembly.event_out_TRELLIS_FF_Q_47.Q
  ...
  setup      unit.queue.shared_free[1]_TRELLIS_FF_Q_6.M
  Info: 3.02 ns logic, 6.70 ns routing

  11h seed 2
  clk-to-q   0.40 unit.queue.reassembly.remaining_TRELLIS_FF_Q_4.Q
  ...
  setup      unit.queue.reassembly.event_out_TRELLIS_FF_Q_88.CE
  Info: 2.70 ns logic, 7.72 ns routing

Run 11i only narrows the byte count adders to the 25 bits that the
connection entry keeps, which the lint stage asked for (three WIDTHTRUNC
faults). Both of its seeds end in the retry push, from the job's connection
entry into a retry list's tail::

  11i seed 2
  clk-to-q   0.40 unit.queue.job_entry_TRELLIS_FF_Q_98.Q
  ...
  setup      unit.queue.retry_tail[1]_TRELLIS_FF_Q.M
  Info: 3.10 ns logic, 6.92 ns routing

From 11f on the seeds move by up to 7 MHz, and the LUT4 count by 90,
without a change of the paths on top. The next steps are the ones that run 7 of the earlier record names for
the event register, a share compare made from the connection entry a
cycle earlier, and a retry push written a cycle after its decision.

A synthesis of variant B of the 11h sources gave 5,648 LUT4, 459 CCU2C, 19
DPR16X4, 4,131 FF and 38 DP16KD.
A synthesis of variant B of the 12g sources (``synth_ecp5 -nowidelut`` of
``capsule_tb`` with ``CONNECTIONS_PER_PORT=128``, not placed) gave 5,726
LUT4, 468 CCU2C, 19 DPR16X4, 4,159 FF and 38 DP16KD.

A kept-hierarchy synthesis of ``capsule_queue`` alone at run 11b gave 3,575
LUT4 for the queue engine (2,926 at 10i) and 1,721 for the reassembly
engine without its CRC step (1,556), which shows where the LUT4 went:
the per-port counters and list pointers of the shares, retry lists and
reject lists, the retry and reject jobs, and the input buffer.

Timing after run 11i
--------------------

Runs 12a, 12d, 12f and 12g used ``make capsule-ooc``. Runs 12b and 12c ran
the same commands with ``--write`` added to nextpnr, so that the routed
netlists could be examined beyond the one path that nextpnr prints, and run
12e ran ``run_ooc.sh`` once for each seed. Every step kept the port list of
``capsule_queue``.

The retry push of 11i ran from the job's connection entry through the
forward's ``forwarded + 1`` and its compare with ``command_cap``, which chose
between a ring push and a retry push and so enabled the retry tails. A ring
or retry push is now registered with its port and connection and written a
cycle later. No ring is read within two cycles of a decision, because a
forward or a retry is chosen only after two idle cycles in a row, and a
retry push still in flight counts as waiting, so that a reject never passes
the ICResp that it owes. A change of a port share, a request tail or a pass
end is applied a cycle after its decision in the same way (12a). In the
reassembly engine, the compare of the bytes in the window with the piece
size is written as bit tests, because the piece size is never above 8.

Seed 1 of 12a then ended in the chain table's other port, whose address
waited for ``command_ready`` through the streamer's push::

  12a seed 1
  clk-to-q   0.40 unit.queue.stream_left_TRELLIS_FF_Q_5.Q
  ...
  setup      unit.queue.chain.0.0.ADA0
  Info: 2.40 ns logic, 7.59 ns routing

The streamer now reads the link of a chunk with the fetch of the chunk's last
word and keeps it until the chain step (12b), and the chunk end is a
register (12c). The other paths of 12b were the round-robin picks of the
idle state (fin reports through the input FIFO's busy flag) and of the
reassembly engine (the port pick into the context table's address). These
picks are now registered a cycle ahead and taken only while their valid is
still high (12c). The take path's tests that follow the piece size, a window
left empty and a position that crosses into ``high``, became bit tests as
well.

From 12c on, paths began at block RAM outputs, whose clock-to-output time is
4.1 ns::

  12c seed 2
  clk-to-q   4.10 unit.queue.lists.0.0.DOA2
  ...
  setup      unit.queue.last_dword.0.0.ADB7
  Info: 4.81 ns logic, 4.75 ns routing

The forward, retry and grant jobs no longer address the connection table
with the ring or request entry just read. They take the connection number
into ``job_conn`` and wait two cycles for its entry, which costs one cycle a
job (12d). The retrain sweep tests a tag's valid bit from the registered
entry in a state of its own, one more cycle a tag (12e). In 12d a drained
report is also staged a cycle after its decision, with the staged report
counted as held, and the chain port's address is an AND-OR of its users, of
which at most one is active in a cycle. In the reassembly engine the word's bytes are added to
the window count before the piece size is taken off (12e), and the held
bytes' start position is negated bit by bit (12g), to keep carry chains off
the context table's output.

Because rx_parser reports a FIN only after the last byte of its connection
has been taken, the fin pick is no longer checked against the FIFO again at
the take (12f). The Closing section of the specification states the rule
that results.

The final tree (12g) reaches 107.92 and 108.33 MHz against 120 MHz, up from
103.59 and 99.83 at 11i, for 36 LUT4, 5 CCU2C and 28 FF more. Step 12d had
the best single seed (112.89 MHz). The seeds of each step differ by up to
6 MHz, and from 12c on no single path stays on top. The last runs end in
four places, none of which could be fixed in the time of this work:

* the digest compare, a 32-bit compare of ``check_received`` with
  ``check_crc`` into the enable of the event register (12f seed 1). A
  compare registered a cycle later costs one cycle per checked digest.
* the chain port address from the state through the walk step (12f seed 2
  and 12g seed 1).
  The last LUTs of that path carry the names of the reassembly engine's link
  write, which suggests that yosys put those writes and the other port's
  reads on one block RAM port.
* the context table's output into the load of the window (12e seed 2), which
  a registered output would fix at one cycle per segment.
* the idle job choice, a priority chain over sixteen request kinds, into
  the enable of the state register (12g seed 2).

Tests
-----

Four tests were added to ``test_capsule.py`` and one to ``test_pool.py``,
each run on a copy of the sources of commit ``82fa1c5`` (with
``pool_error`` tied low in the testbench) and on the final tree.
``shared_by_port`` replaces the pool test of strict request order, and
``ended_mid_capsule_frees_chunks`` now expects four whole Connects in one
port's share instead of fifteen.

.. list-table::
   :header-rows: 1

   * - Test
     - Commit 82fa1c5
     - Final tree
   * - ``stalled_space_port_alone``
     - fails, port 1: 0 of 12 forwarded
     - passes
   * - ``stalled_response_port_alone``
     - fails, port 1: 0 of 10 forwarded while port 0 held its responses
     - passes
   * - ``connect_beside_hogging_port``
     - fails, the Connect got 144 of 1224 bytes in beside the hogs of port 0
     - passes
   * - ``broken_chain_flush``
     - fails, the closed report is not taken within 50 us
     - passes
   * - ``shared_by_port`` (both variants)
     - fails, conn 0x95: 144 of 1224 bytes admitted beside the hogs of port 0
     - passes

Each new test of ``test_capsule.py`` has a planted input in
``run_capsule.py --plants`` (the held register never released, the Connect
sent on the hogs' port, no link broken), and ``shared_by_port`` keeps the
``order`` plant of the test that it replaces, now a Connect sent on the
hogs' port. All 19 planted inputs of ``run_capsule.py`` and all 14 of
``test_pool.py --plants`` were caught, and ``make capsule-test`` now runs the
latter as well.

No test was added for runs 12a to 12g. On the sources of 12g, ``make
capsule-test`` passed in about 11 minutes: the 18 tests of
``test_capsule.py`` in variant A, ``icreq_through_small_window`` in variant
B and the 7 tests of ``test_pool.py`` in each variant, with all 19 planted
inputs of ``run_capsule.py`` and all 14 of ``test_pool.py --plants`` caught.

Not checked
-----------

No seed reaches 120 MHz. The final tree (12g) reaches 107.92 and 108.33 MHz,
and the unit has grown by 826 LUT4 and 19 LUT RAM cells since 10i against a
budget that it already missed. Variant B was synthesized only at 11h. The
timing steps of 12a to 12g add one-cycle stages whose hazards (a retry push
in flight beside a reject, a staged drained report beside a completion, a
share change beside a grant pass, a fin pick beside a word entering the
FIFO) are argued in the comments of the RTL and covered only by the
existing tests, none of which aims at those cycles. The top-level tests were not run
on these sources. No test isolates the requeueing of a request that cannot
be served, a C2HTermReq owed behind a full teardown register, or a full
reject list of 64 entries. The broken chain is made by a testbench write
into the chain table, so only a loop at the head capsule is covered.

FIN order and commands without read bytes
-----------------------------------------

These changes were made on the working tree after commit ``562bbf4``.

Finding T3 of the design review had its cause in the queue engine, which
took FIN reports from ``rx_parser`` directly and served reassembly events
and FIN reports as separate requests. ``rx_parser`` raises a FIN once the
last payload word has been taken into the reassembly engine's input FIFO,
but the capsule that the word completes reaches the queue engine 2 to 9
cycles later. The old guard, which waited until the FIFO held no word of
the port, did not cover those cycles. The FIN report now goes to the
reassembly engine, which raises it as an event of its own from its idle
phase, after the space return of the segment and with no event held. The
queue engine handles it in the event job, so it follows every event of the
payload before it. The ports of ``capsule_queue`` are unchanged.

``test_connect_beside_reads`` had two causes, neither of them the Connect's
reservation, the retry job or the reject list. A trace of both variants with
``$display`` monitors showed that the capsule queue returned the Connect's
receive window after every segment, and that ``conn_state`` pushed the ACK
of that window into its control FIFO, but ``tx_scheduler`` never popped it:

.. code-block:: text

  A  33097  ports[0].connections  space event conn 1, ACK pushed
     36000 .. 68000               control_valid 1, control_ready 0
  B  33224  ports[0].connections  space event conn 1, ACK pushed, never taken

The scheduler's front end takes a ready data slot ahead of a control
request in every start, so a port that streams data to one connection sends
no ACK to another. That is outside this unit. With a trial change in a copy
of ``tx_scheduler`` that gives a control request the front end after at
most one data start, the Connect of variant A arrived in full, and the
second cause showed. The Connect waited in the port's ring while the other
connection's four 16 KiB reads held the port's count above the default
budget of 32,768 bytes, so it was forwarded only at the next dip of the
count, after the test's limit. A command without read bytes is now
forwarded whatever the count (capsule_queue chapter, Forwarding).

Timing
~~~~~~

``make capsule-ooc`` on the new tree (run 13a) gives these figures against
run 12g. The FIN pick moved from the queue engine to the reassembly engine,
and the budget test from the port choice to the decide state.

.. list-table::
   :header-rows: 1

   * - Run
     - LUT4
     - CCU2C
     - DPR16X4
     - FF (unit)
     - DP16KD
     - Fmax seed 1, MHz
     - Fmax seed 2, MHz
   * - 12g (before)
     - 5,756
     - 467
     - 19
     - 4,159
     - 38
     - 107.92
     - 108.33
   * - 13a, FIN through the reassembly engine, budget at the decision
     - 5,702
     - 467
     - 19
     - 4,159
     - 38
     - 109.11
     - 110.86

Both worst paths end in a port's forwarding count, seed 1 from
``job_port`` through the port choice and seed 2 from ``read_length``:

.. code-block:: text

  13a seed 1
  clk-to-q   0.40 unit.queue.job_port
  ...
  setup      unit.queue.budget[2]
  Info: 2.19 ns logic, 6.97 ns routing

Tests of the FIN order and the forwarding budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both tests were run on the sources of commit ``562bbf4`` and on the new
tree, variant A.

.. list-table::
   :header-rows: 1

   * - Test
     - Commit 562bbf4
     - New tree
     - Planted input
   * - ``fin_behind_last_capsule``
     - fails, connection 0x001 drained with its last command outstanding
     - passes
     - FIN before the capsule (``fin_order``), caught
   * - ``connect_over_budget``
     - fails, a command without read bytes held by the port budget
     - passes
     - a 512-byte read in place of the Connect (``zero_read``), caught

Both ``run_capsule.py`` sets passed in ``make capsule-test`` (20 tests of
``test_capsule.py`` in variant A, 21 planted inputs caught, and the pool
tests with their 14 plants), on the tree before the last change, which only
moved declarations ahead of their use for ``read_slang``.

The CI suite of the top-level testbench (``tests/top/run_top.py --suite ci
--jobs 2``) ran on the working tree of the same time, which also held the
new control-request order of ``tx_scheduler``.

.. list-table::
   :header-rows: 1

   * - Variant
     - Passed
     - Listed misses that failed
     - Listed misses that passed
     - Failed
   * - A
     - 34
     - 3
     - ``test_fin_with_last_command``, ``test_connect_beside_reads``
     - none
   * - B
     - 34
     - 3, among them ``test_connect_beside_reads``
     - ``test_fin_with_last_command``
     - ``test_phy_loss_sweep_beside_traffic``

In variant B the Connect still misses its 400 us, because it comes in
76-byte pieces and each piece waits for an ACK (964 of 1,232 bytes sent and
888 acknowledged). ``test_phy_loss_sweep_beside_traffic[B]`` fails with a
CapsuleResp of a retrain where the model expects C2HData (port 3,
connection 0x180, stream offset 161,380). It fails in the same way with the
three ``capsule_queue`` files of commit ``562bbf4`` (``--rtl-from-head``),
so it does not come from these changes. ``make conn-test`` was not run,
because ``rx_parser.sv`` is unchanged.
