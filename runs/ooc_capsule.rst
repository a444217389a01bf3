Out-of-context runs of capsule_queue
====================================

``capsule_queue`` and ``frame_router`` were placed and routed together out of
context, through the flat testbench wrapper ``capsule_tb``, with
``flow/ooc/run_ooc.sh`` (yosys ``synth_ecp5 -nowidelut``, nextpnr-ecp5
``--85k --package CABGA554 --speed 8 --out-of-context --placer static --freq
120``) by ``make capsule-ooc``. Runs 1 and 2 used seed 1 only, and runs 3 to 7
used seeds 1 and 2 side by side. The wrapper is used because the port ring
that the script generates cannot connect the unpacked array ports of
``capsule_queue`` (slang reports "no implicit conversion from
'logic[295:0]' to 'word_t$[4]'"). The wrapper adds no logic beyond wiring.
Every run misses the 120 MHz target and the 3,000 LUT4 budget.

.. list-table::
   :header-rows: 1

   * - Run
     - LUT4 (unit synthesis)
     - CCU2C
     - FF (unit)
     - DP16KD
     - Fmax seed 1, MHz
     - Fmax seed 2, MHz
   * - 1, header decode in the buffer loop
     - 6,222
     - 573
     - 3,517
     - 32
     - 41.20
     - not run
   * - 2, header decode and budget compare registered
     - 6,184
     - 576
     - 3,587
     - 32
     - 41.35
     - not run
   * - 3, new reassembly engine
     - 5,629
     - 524
     - 3,734
     - 31
     - 73.30
     - 62.07
   * - 4, queue engine outputs shared, dword 2 table
     - 5,008
     - 399
     - 3,802
     - 32
     - 71.81
     - 73.61
   * - 5, entries used one cycle after their read, event register
     - 4,679
     - 386
     - 3,822
     - 32
     - 79.13
     - 82.84
   * - 6, take path sums formed in parallel
     - 4,718
     - 383
     - 3,822
     - 32
     - 85.14
     - 93.91
   * - 7a, tables without collision bypass, staged responses, router end
       registered
     - 4,149
     - 383
     - 3,058
     - 32
     - 94.91
     - 90.11
   * - 7b, one adder for undelivered bytes, remaining bytes registered
     - 4,157
     - 364
     - 3,081
     - 32
     - 92.37
     - 79.51
   * - 7c, cell count in one sum and a stage later, reservation counted late
     - 4,150
     - 344
     - 3,088
     - 32
     - 96.46
     - 87.36
   * - 7d, router table write from registers, forwarding decode registered
     - 4,137
     - 344
     - 3,163
     - 32
     - 85.57
     - 92.35
   * - 7e, CRC fold a cycle after the take
     - 4,248
     - 344
     - 3,165
     - 32
     - 97.18
     - 97.60
   * - 7f, CRC reset deferred likewise
     - 4,146
     - 344
     - 3,166
     - 32
     - 97.10
     - 96.76
   * - 7g, count operand chosen by registered flags
     - 4,148
     - 344
     - 3,169
     - 32
     - 92.06
     - 97.23
   * - 7, descriptor counts a cycle late (final tree)
     - 4,121
     - 344
     - 3,177
     - 32
     - 83.87
     - 87.66

The FF column is the unit synthesis. The placed counts also hold the port
ring (run 6: 5,754 TRELLIS_COMB and 6,171 TRELLIS_FF, nextpnr "Total LUT4s"
5,484 of which 766 are carry LUTs. Run 7: 5,055 TRELLIS_COMB, 5,526
TRELLIS_FF, "Total LUT4s" 4,809).

Runs 1 and 2
------------

The first run had the common-header decode of the reassembly engine, with its
32-bit length arithmetic, inside the feedback path of the realignment buffer.
The header decode was then registered one cycle before the header chunk is
taken, and the per-port budget compare one cycle behind the count. Fmax did
not move, because the path that remained was as long: from the section
counters through ``pdu_end``, ``stall`` and ``emit`` into the CRC step, whose
byte-count variants were written as a bit-serial loop that synthesis left
deep (29 LUTs in series, 5.26 ns of logic and 18.93 ns of routing). A
synthesis with the hierarchy kept (``read_slang --keep-hierarchy``,
``synth_ecp5 -noflatten``) of the run 2 sources gave 804 LUT4 for the CRC
step, 2,172 for the rest of the reassembly engine, 3,305 for the queue engine
and 126 for the frame router.

Run 3: reassembly engine
------------------------

The 16-byte buffer, which shifted by every take and placed each input word
at any byte, was replaced by a window of two words with one byte funnel. The
bytes held over at a segment end are saved ending at byte 7 of a word, so
that the next segment of the connection follows them without a shift. The
CRC step became a flat XOR over a constant matrix, with an eight-byte and a
one-byte form only, and the last data bytes under a data digest are taken
one a cycle. Each digest compare moved to the cycle after the digest is
taken, and the header decode to three cycles ahead of the take. The
context lost its PDU length field (the data part of every capsule is now
returned at its header) and fits in 5 EBR instead of 6.

The CRC step fell to 389 LUT4. The worst path moved to the queue engine::

  clk-to-q   4.26 unit.queue.tag_table.0.1.DOB17
  logic      5.34 unit.queue.tag_read_data_LUT4_Z_71.F
  ...
  setup     16.11 unit.queue.budget[0]_TRELLIS_FF_Q_29.M
  Info: 6.42 ns logic, 9.69 ns routing

A DP16KD without its output register has 4.26 ns from clock to data, so a
path from a block RAM output has about 4 ns left at 120 MHz.

Run 4: queue engine outputs
---------------------------

The four copies of each output register (CapsuleResp request, receive space,
teardown, reuse) were loaded from one value built once, so that they cost
flip-flops and clock enables and no logic. The budget and slot counts use one
adder for the job's port, ring and tag counts became head and tail pointers
with a wrap bit, and slots are capped at 64 per port. The same run added the
CQE dword 2 table (1 EBR, freed by the smaller context) and the Aborts after
reset. The path from the tag table into the budget adder stayed.

Run 5: block RAM outputs
------------------------

Connection table entries are now used from a second register one cycle after
their read, tag entries of the Abort done walk and of completions likewise,
and the frame router checks a registered copy of its tag entry. The event
register of the reassembly engine is loaded in one place (a word-level
synthesis had shown 13 muxes of its 119 bits), and the context write no
longer zeroes the fields of a fresh or dead entry. The worst path moved back
into the reassembly engine::

  clk-to-q   0.40 unit.queue.reassembly.remaining_TRELLIS_FF_Q_2.Q
  ...
  setup     12.64 unit.queue.reassembly.available_TRELLIS_FF_Q_2.DI
  Info: 4.76 ns logic, 7.88 ns routing

It runs from the section counter through the compare with the bytes in the
window, ``emit``, the take, ``accept`` and the byte count, with four carry
chains in series.

Run 6: take path
----------------

The constant compares on the section counter were written as bit tests, and
the sums of the take path (position plus take, bytes left, window end, bytes
left plus the input word) are formed from registers for both outcomes of
``emit``, which then only selects. The two worst paths are now::

  clk-to-q   0.40 unit.queue.descriptors[2]_TRELLIS_FF_Q_3.Q
  ...
  setup     11.74 unit.queue.response_TRELLIS_FF_Q_692.CE
  Info: 2.38 ns logic, 9.37 ns routing

  clk-to-q   0.40 $auto$ff.cc:337:slice$2425.Q
  logic      2.29 unit.router.frame_end_CCU2C_S1_4$CCU2_COMB0.F
  ...
  setup     10.65 unit.queue.tag_table.0.0_DIA15_TRELLIS_FF_Q.LSR
  Info: 2.97 ns logic, 7.68 ns routing

The first is the port choice of the idle dispatcher (descriptor, slot and
ring tests of every port) feeding the clock enable of the 748 response
flip-flops, mostly routing. The second is the router's offset and length
check feeding the table write. The next steps are to register the port
choice and the respond decision one cycle ahead of the load, and to form the
router's end compare a cycle earlier from the frame header. A kept-hierarchy
synthesis of the run 5 sources gave 389 LUT4 for the CRC step, 1,654 for the
rest of the reassembly engine, 2,627 for the queue engine and 133 for the
frame router.

Run 7: table bypasses, staged loads, registered operands
--------------------------------------------------------

Run 7 was made in steps. Steps 7a to 7f were placed with
``flow/ooc/run_ooc.sh`` on the options of ``make capsule-ooc`` from a copy of
the sources at each step, and step 7g and the final tree with ``make
capsule-ooc``. Every
step passed ``make capsule-test`` with all eleven planted inputs caught.

A look at the run 6 netlist, with every LUT charged to the flip-flops that it
feeds, found about 340 LUT4 of the queue engine behind registers that yosys
adds to the tables. A table that is read and written in the same cycle on
its two ports is kept read-old by a delayed write and a bypass mux
(``emulate_read_first`` and ``emulate_transparency`` in the synthesis log).
No read whose data is used meets a write of its own address, so every table
is now declared ``no_rw_check``. The outstanding command table needed two
guards for this: the engine holds its buffered write while the router reads
the same tag, and it reads the table only when the router neither reads nor
writes it and its own buffer is empty. A synthesis of the run 6 sources
with the attribute gave 2,279 LUT4 for the queue engine instead of 2,640 and
1,910 for the reassembly engine with its CRC step instead of 2,106. The
rule and its reasons are in the capsule_queue chapter. The simulation model
returns the old data, so the testbench cannot see a break of the rule.

The response and receive-space outputs are now loaded one cycle after the
decision from a single staging register, enabled by one flip-flop per port,
so the clock enables of the 748 response flip-flops no longer hang from the
port choice and the respond decision. A LUT RAM or EBR for the response
fields was not used. The four ports present their requests at the same time,
so a RAM would need four read ports, and LUT RAM costs LUTs, which the
device lacks, whereas the first full synthesis used 50,268 of its 83,640
flip-flops. The router sums the frame end while the entry is read (7a), and
after 7b showed its check reaching the engine through ``update_valid``, it
writes the table from registers one cycle after the check (7d)::

  7b seed 2
  clk-to-q   0.40 unit.router.entry_TRELLIS_FF_Q_44.Q
  ...
  logic      0.18 unit.queue.update_valid_LUT4_Z.F
  ...
  setup     12.58 unit.queue.tag_tail[0]_TRELLIS_FF_Q_1.CE
  Info: 2.52 ns logic, 10.06 ns routing

Each step moved the worst path, and the fixes that followed were these.
The connection's undelivered bytes had three adders of 30 bits, and now
have one, whose operand is shared with the port budget and chosen by flags
registered in the state before (7b, 7g). The remaining bytes of a tag entry
are registered a cycle after the entry, which adds one cycle per tag to the
Abort done walk. The budget compare uses the low 24 bits and a zero test of
the rest. The cell count of a capsule is one sum, (length + 191) / 128, made
a stage after the data length instead of after two subtractions and the
1,024-byte compare, and the share counter takes a reservation a cycle late
(7c). The read length and SGL check of a forwarded command are registered in
the cycle before the decision (7d). The CRC step folds a chunk, or resets
the running value, in the cycle after the take from a registered copy, so
the byte funnel and the XOR matrix are in separate cycles (7e, 7f). The
descriptor counts change a cycle after the decision (7). The extra cycles
change no port behaviour that the tests check.

The queue engine and the router no longer hold the worst path on either
seed. Both seeds of the final tree end in the reassembly engine, from the
section counter through ``emit`` and ``raise`` into the clock enable of its
119-bit event register::

  clk-to-q   0.40 unit.queue.reassembly.remaining_TRELLIS_FF_Q_13.Q
  ...
  setup     11.92 unit.queue.reassembly.event_out_TRELLIS_FF_Q_105.CE
  Info: 3.29 ns logic, 8.63 ns routing

Steps 7e and 7f reached between 96.76 and 97.60 MHz on both seeds with the
take path of the reassembly engine on top. Step 7g reached 92.06 and 97.23
MHz, with the descriptor counters of the queue engine on top of seed 2,
which the last change removed. The final tree reached 83.87 and 87.66 MHz
with the take path on top of both seeds. The reassembly engine is the same
from 7f onwards, so the spread on that path comes from its placement. The
next steps are to stage the event register as the responses are staged, and
to take the clock enables of the window and cell registers off ``emit``.

A kept-hierarchy synthesis of the final sources (``read_slang
--keep-hierarchy``, ``synth_ecp5 -nowidelut -noflatten``) gives 389 LUT4 for
the CRC step, 1,476 for the rest of the reassembly engine, 2,217 for the
queue engine, and 124 for the frame router alone. The largest remaining
groups of the queue engine are the connection table write data (about 370
LUT4 with the entry arithmetic), the port budgets and their compare (about
360), and the response staging value (about 125).

Seeds 3 and 4 were placed once on the final tree with ``run_ooc.sh -s "3
4"`` and reached 96.23 and 87.04 MHz, with the same take path on top (into
the window register ``high`` and the event register).

Run 8: receive space returned as bytes are taken
------------------------------------------------

The top-level smoke test (run record First top-level simulation) found two
faults in the space that the unit returns to ``conn_state``. In variant B the
72-byte window closed after the first 72 bytes of the 128-byte ICReq, because
the ICReq's space was returned only once it had been read whole, so no ICResp
was ever sent. In variant A the ACK of the ICReq offered 1,028 bytes, because
the data part of the Fabrics Connect was returned at its common header,
ahead of the bytes. Both came from returning space per PDU and not per byte
taken.

The reassembly engine now counts every byte that it takes and does not keep
(everything but the SQE of a stored capsule) and returns the sum after each
segment through a one-entry register and a space event. The SQE's 64 bytes
are returned when the capsule leaves the pool. The space event at the common
header and the return of the ICReq are gone, and a capsule rejected after
being stored returns its 64 bytes. The capsule_queue chapter gives the rule.

Two tests were added, each run on the old sources (``git archive HEAD``
copy) and on the new ones. ``icreq_through_small_window`` sends an ICReq, a
Connect with 1,024 bytes of data and both digests (1,104 bytes) and a read
capsule with the header digest (76 bytes) through a 72-byte window.
``connect_under_window_cap`` sends the same ICReq and Connect and three read
capsules through a 144-byte window. The testbench records the widest window
offered, taken as the right edge less the bytes delivered::

  old  icreq_through_small_window  FAIL  AssertionError: 0 ICResp requests
  old  connect_under_window_cap    FAIL  AssertionError: window of 1156 bytes offered
  new  icreq_through_small_window  widest window 72 bytes, 1308 bytes returned in 136 returns
  new  connect_under_window_cap    widest window 144 bytes, 1460 bytes returned in 23 returns

``make capsule-test`` passed 13 of 13 tests and caught all 13 planted
inputs, two of them new. ``small_window`` cuts the ICReq to 127 bytes and
``cap`` lets the testbench assume a SYN-ACK window of 160 bytes, which the
152-byte check must refuse.

.. list-table::
   :header-rows: 1

   * - Run
     - LUT4 (unit synthesis)
     - CCU2C
     - FF (unit)
     - DP16KD
     - Fmax seed 1, MHz
     - Fmax seed 2, MHz
   * - 7, final tree
     - 4,121
     - 344
     - 3,177
     - 32
     - 83.87
     - 87.66
   * - 8, space per segment
     - 4,170
     - 351
     - 3,206
     - 32
     - 92.70
     - 91.48

The unit was placed with ``make capsule-ooc`` (``BUILD`` set to a scratch
folder). Both seeds end on the take path of the reassembly engine, as in
run 7, into the clock enable of the window register ``high``::

  clk-to-q   0.40 unit.queue.reassembly.remaining_TRELLIS_FF_Q_10.Q
  ...
  setup     10.79 unit.queue.reassembly.high_TRELLIS_FF_Q_32.CE
  Info: 2.56 ns logic, 8.23 ns routing

The change adds 49 LUT4 and 7 CCU2C. The path is the one that ended run 7,
so the higher Fmax is placement spread and not a gain, and the timing target
is still missed.

In variant B a stored SQE leaves 8 bytes of window, so the data of a Connect
arrives 8 bytes a segment (the 136 returns above). The testbench host sends
into any window, but a host that avoids the silly window syndrome waits for
its override or persist timer at every step. The reservation of the shared
resources chapter would reopen the window over the data instead.

Run 9: chunk pool, reservations and the drained report
-------------------------------------------------------

Run 8 left the window at the SYN-ACK window, because space came back only
for bytes read and the SQE of every stored capsule held 64 bytes of it. In
variant B a stored SQE left 8 bytes, so the 1,024 bytes of a Fabrics Connect
came 8 bytes a segment (136 returns), and a closing connection was never
reported drained, so the image never sent its FIN.

The pool now follows the resources chapter. It has 768 chunks of 64 bytes, a
reservation of 4 (A) or 1 (B) chunks per connection number and a shared part
of 256 chunks, with at most 32 shared chunks per connection and the shared
chunks given in request order through a queue of waiting connections. The
queue engine counts the chunks of every connection in the connection table
and moves the window after every segment to what the chunks back, up to the
cap (144 or 152 bytes in A, 72 or 76 in B). The reassembly engine reports a
capsule's chunk count at its common header and, after every segment, the
bytes received and the bytes still to come of the current PDU. A FIN report
input and a drained report output were added. The capsule_queue chapter
gives the rules, and its departures section lists the memories, which take
43 EBR against the budget of 32.

Three faults were found by the tests on the way and fixed. The request queue
was written at the tail after the tail had moved, a free of 32 shared chunks
was read through a 5-bit operand as 0, and a connection whose older capsules
had been given back to its reservation could never pass the shared limit of
32 while a capsule waited, which stalled ``reassembly_across_splits`` with 2
capsules unforwarded. The grant now tests the chunks held in all against the
reservation plus 32.

``run_capsule.py`` builds the testbench for both variants (the testbench has
gained ``CONNECTIONS_PER_PORT``, the FIN and drained ports and a count of the
free chunks). The count is an 11-bit sum in ``capsule_tb``, which is also the
top of the out-of-context runs, so it adds a few LUT4 to the figures below. ``icreq_through_small_window`` runs on variant B and now
checks that the Connect needs few returns, ``connect_under_window_cap`` runs
on variant A, and the tests that summed the space returned expect the stream
plus the cap less the SYN-ACK window. ``ended_mid_capsule_frees_chunks``
replaces the port-share test and ``drained_after_last_answer`` is new. The
``cap`` plant of run 8 (a host that assumes a SYN-ACK window of 160 bytes) is
no longer caught, because the unit now moves the edge from the bytes it
received and so absorbs a host that overruns it. The plant was replaced by a
cap of 144 bytes in the check, which the 152-byte window with the header
digest must break::

  test_capsule on variant A: 13 passed, 0 failed
  test_capsule on variant B: 1 passed, 0 failed
  test_pool on variant A: 7 passed, 0 failed
  test_pool on variant B: 7 passed, 0 failed
  icreq_through_small_window  widest window 76 bytes, 1312 bytes returned in 18 returns
  connect_under_window_cap    widest window 152 bytes, 1468 bytes returned in 10 returns
  plant cap          connect_under_window_cap       caught

All 14 planted inputs were caught. The specification tests in
``test_pool.py`` were written from the chapters by another area at the same
time, and they pass on both variants.

.. list-table::
   :header-rows: 1

   * - Run
     - LUT4 (unit synthesis)
     - CCU2C
     - FF (unit)
     - DP16KD
     - Fmax seed 1, MHz
     - Fmax seed 2, MHz
   * - 8, space per segment
     - 4,170
     - 351
     - 3,206
     - 32
     - 92.70
     - 91.48
   * - 9a, chunk pool and accounting
     - 4,909
     - 489
     - 3,456
     - 43
     - 75.78
     - 75.34
   * - 9b, one window step after every count change
     - 4,827
     - 465
     - 3,457
     - 43
     - 94.57
     - 89.61
   * - 9c, chunks given back in two steps
     - 4,852
     - 465
     - 3,466
     - 43
     - 94.80
     - 80.59
   * - 9d, rest of the PDU summed over two phases
     - 4,836
     - 470
     - 3,481
     - 43
     - 87.47
     - 95.43
   * - 9e, window target registered a state ahead of its use
     - 4,849
     - 470
     - 3,489
     - 43
     - 89.33
     - 97.30
   * - 9f, grant compare registered a state ahead of its use
     - 4,848
     - 475
     - 3,490
     - 43
     - 93.86
     - 99.47
   * - 9g, section sum registered before the park phase
     - 4,845
     - 475
     - 3,504
     - 43
     - 96.05
     - 90.21

Run 9a ended on both seeds in the new count arithmetic, from the chunks given
back through the split between reservation and shared part, the window
target and the space value::

  clk-to-q   0.40 unit.queue.job_free_chunks_TRELLIS_FF_Q_1.Q
  ...
  Info: ... unit.queue.space_next_TRELLIS_FF_Q_1_DI ...

In 9b the window target is made in one state from a registered entry,
after every change of the counts, and 9c splits the give-back into a state
that forms the split and one that applies it. Seed 1 of 9c then ended in the
sum of the PDU's remaining bytes at the park phase, which 9d spreads over the
park and save phases. Seed 2 of 9d ended in the window target, which 9e
registers a state ahead of the space value. In 9e seed 1 ends in the take
path of the reassembly engine, as in runs 7 and 8, and seed 2 in the
request grant, from the connection entry through the shared-part compare::

  9e seed 1
  clk-to-q   0.40 unit.queue.reassembly.remaining_TRELLIS_FF_Q_6.Q
  ...
  setup      unit.queue.pool.0.5.WEA
  Info: 2.52 ns logic, 8.67 ns routing

  9e seed 2
  clk-to-q   0.40 unit.queue.conn_held_TRELLIS_FF_Q_28.Q
  ...
  setup      unit.queue.job_entry
  Info: 3.22 ns logic, 7.05 ns routing

9f moves the grant compare into a state of its own. Its seed 1 ended in the
digest compare of the reassembly engine and its seed 2 in the sum of the
sections still to come, now from ``data_length`` through the park phase,
which 9g takes from a register loaded in the cycle before the park phase
(nothing is taken in that cycle, so the sections are current). In 9g seed 1
ends in the take path again and seed 2 in the port choice of the idle
dispatcher, mostly routing::

  9g seed 1
  clk-to-q   0.40 unit.queue.reassembly.remaining_TRELLIS_FF_Q_12.Q
  ...
  setup      unit.queue.pool.0.12.WEA
  Info: 2.32 ns logic, 8.09 ns routing

  9g seed 2
  clk-to-q   0.40 unit.queue.slots[0]_TRELLIS_FF_Q.Q
  ...
  setup      unit.queue.job_port
  Info: 2.56 ns logic, 8.53 ns routing

Each step of 9b to 9g passed ``run_capsule.py`` on both variants, and 9e and
9g passed the planted-input run. nextpnr reports 5,795 LUT4 for the placed
9g ring, of which the carry LUTs and the port ring make the difference to
the unit synthesis.

The unit synthesis shows where the LUT4 went: about 680 more than run 8
for the counts, the window target and the request queue, and 11 more EBR
for the larger pool (8), the wider connection table (1), the wider metadata
(1) and the request queue (1).

Run 10: block RAM sharing, free stack and a stalled abort
---------------------------------------------------------

Run 9 used 43 EBR, 5 more than the 38 that the device's 114 (A) and 138 (B)
EBR leave for this unit beside the others. The tables were folded together
in steps:

* The port rings and the shared request queue became the two halves of one
  1,024 x 9 memory with two ports (10a), and the free tags were added to
  its other port as a third part, which made it 2,048 x 9 (10c). Each port
  reads only in cycles in which it does not write.
* The capsule metadata lost its data length and digest flags to the ninth
  bits of pool words 0 and 4, which the reassembly engine writes with the
  SQE and the forwarding states read anyway. The table keeps the chunk
  count and the next capsule in 15 bits and fits one EBR (10b).
* The free list became a stack linked through the chain table, which got a
  second port (10d). The reassembly engine writes links through one port,
  and the other reads links for the streamer and the walk, refills the top
  of the stack and writes the chunks given back a cycle or more later.

A synthesis of 10a to 10c alone gave::

  10a  LUT4 4,857  CCU2C 475  FF 3,515  DP16KD 42
  10b  LUT4 4,909  CCU2C 469  FF 3,512  DP16KD 41
  10c  LUT4 4,925  CCU2C 469  FF 3,512  DP16KD 40

Placed, 10d ran at 91.37 and 93.55 MHz. Seed 1 ended in the port choice of
the idle dispatcher, as in 9g, and seed 2 in the reassembly take path, which
now also set the address of the chain table's first port through the refill
read::

  clk-to-q   0.40 unit.queue.reassembly.remaining_TRELLIS_FF_Q_10.Q
  ...
  setup      unit.queue.chain.0.0.ADA0
  Info: 3.32 ns logic, 7.37 ns routing

In 10e the refill reads through the second port, so the first port's
address is the current chunk register alone, and the dispatcher takes a
port choice registered in the idle cycle before (a job's counts have settled
by then). Both seeds of 10e then ended in the second port of the chain
table, from the router's tag table access through the init step, which
gated the filling of the stack::

  clk-to-q   0.40 unit.router.delivered_valid_TRELLIS_FF_Q.Q
  ...
  setup      unit.queue.chain.0.0.ADA1
  Info: 2.40 ns logic, 7.78 ns routing

10f fills the stack from a count of its own that never stops. Its seed 1
ended in the take path at the write enable of the chain table's first port,
and its seed 2 in the split of chunks given back between the reservation
and the shared part, three carry chains in series::

  10f seed 1
  clk-to-q   0.40 unit.queue.reassembly.section_TRELLIS_FF_Q_1.Q
  ...
  setup      unit.queue.chain.0.0.WEA
  Info: 2.60 ns logic, 7.04 ns routing

  10f seed 2
  clk-to-q   0.40 unit.queue.job_free_chunks_TRELLIS_FF_Q.Q
  ...
  setup      unit.queue.free_shared_TRELLIS_FF_Q.DI
  Info: 3.76 ns logic, 6.03 ns routing

10g registers the reassembly engine's pool and chain writes once (107
flip-flops), so the take path ends in flip-flops. Its seeds ended inside the
take path (at the clock enable of the window register ``high``) and in the
select of the staged response (``response_next``), whose 128-bit CQE mux is
driven by the engine's decision with 8.04 ns of routing. 10h splits the
give-back into the reservation part with the raw shared part, and a state
that clips the shared part to what the connection holds. Its seeds ended in
the ring push of the forwarding decision and in the take path::

  10h seed 1
  clk-to-q   0.40 unit.queue.job_entry_TRELLIS_FF_Q_73.Q
  ...
  setup      unit.queue.ring_tail[2]_TRELLIS_FF_Q_7.M
  Info: 3.08 ns logic, 7.16 ns routing

  10h seed 2
  clk-to-q   0.40 unit.queue.reassembly.remaining_TRELLIS_FF_Q_6.Q
  ...
  setup      unit.queue.reassembly.position_TRELLIS_FF_Q_1.DI
  Info: 2.75 ns logic, 7.31 ns routing

The two seeds move by up to 5 MHz from step to step without a change of the
path that limits them, so 10g and 10h are within the placer's spread.

10i drops the capsule metadata table, which brings the unit to 38 EBR. The
chain entry of a capsule's last chunk, which the capsule's own chain does
not use, now names the next capsule of the queue, so the connection entry
keeps the last chunk of its tail capsule and the capsule event carries it.
The link is written through the chain table's second port after the pushes.
A forward follows the capsule's chain to find the next capsule (two cycles
a chunk), the chunk count comes from the data length in the ninth bits, and
a flush walks the whole queue from its head to the tail's last chunk. The
first run of 10i failed four tests (``budget_with_closed_window``,
``completion_follows_data``, ``retrain_error_completion`` and
``abort_and_reuse``), because the flag that selects the read length for the
count adders was registered from ``S_FORWARD_WORD5``, which no longer comes
just before the decision, so the port budget took the wrong operand::

  IndexError: list index out of range     (the second command never left)

The flag is now set while the forward walks. Placed, 10i ended in the
select of the staged response (seed 1) and in the take path at the clock
enable of the window register ``high`` (seed 2)::

  10i seed 1
  clk-to-q   0.40 unit.queue.job_port_TRELLIS_FF_Q.Q
  ...
  setup      unit.queue.response_next_TRELLIS_FF_Q_90.LSR
  Info: 2.12 ns logic, 7.83 ns routing

  10i seed 2
  clk-to-q   0.40 unit.queue.reassembly.remaining_TRELLIS_FF_Q_8.Q
  ...
  setup      unit.queue.reassembly.high_TRELLIS_FF_Q_31.CE
  Info: 2.70 ns logic, 6.90 ns routing

The tests of the top-level work found that every teardown asked for a reset
at once. The ``reset`` bit of ``teardown`` is now clear for a C2HTermReq
(reset once it is acknowledged) and set for a Close item and an H2CTermReq.
The new test ``teardown_reset_at_once`` sends all three on one port. Its
first run hung, because the queue engine waited in ``S_ABORT_CONTROL`` for
the reassembly engine to take the dead mark, while the reassembly engine,
inside a segment of another connection, waited for the queue engine to take
its ICReq event. Jobs that send a control request now start only when none
is pending, an event is answered before its abort waits, and the reuse
report of an Abort done waits for its fresh mark outside the engine. With
the reset bit forced to 1 the test fails::

  AssertionError: [(4, 1), (2, 1), (3, 1)]

and the planted input ``teardown`` (a bad header digest in place of the
H2CTermReq) is caught. Each of 10a, 10d and 10e passed ``run_capsule.py`` on
both variants, 10d and 10e passed the planted-input run, and 10b and 10c were
tested together with 10d. 10f, 10g, 10h and 10i each passed
``run_capsule.py`` on both variants, and the final tree passed
``make capsule-test`` (both variants and the planted-input run).

.. list-table::
   :header-rows: 1

   * - Run
     - LUT4 (unit synthesis)
     - CCU2C
     - FF (unit)
     - DP16KD
     - Fmax seed 1, MHz
     - Fmax seed 2, MHz
   * - 9g (run 9)
     - 4,845
     - 475
     - 3,504
     - 43
     - 96.05
     - 90.21
   * - 10d, free stack through the chain table
     - 4,930
     - 463
     - 3,533
     - 39
     - 91.37
     - 93.55
   * - 10e, refill on the second port, port choice registered
     - 4,968
     - 463
     - 3,536
     - 39
     - 103.31
     - 98.24
   * - 10f, stack filled by its own count
     - 4,972
     - 469
     - 3,547
     - 39
     - 103.80
     - 102.20
   * - 10g, pool and chain writes registered
     - 4,895
     - 469
     - 3,654
     - 39
     - 101.24
     - 100.15
   * - 10h, give-back split over two states
     - 4,908
     - 464
     - 3,654
     - 39
     - 97.64
     - 99.37
   * - 10i, metadata table dropped (final tree)
     - 4,930
     - 464
     - 3,641
     - 38
     - 100.44
     - 104.23

A synthesis of the 10d sources with the hierarchy kept gives 2,958 LUT4 for
the queue engine, 1,571 for the reassembly engine and 389 for its CRC step.
About 670 of the queue engine's LUT4 carry names of the connection table's
write data, which is built from a different entry in each of about fifteen
states.

Not checked
-----------

The LUT count is 1.6 times the budget and the EBR count 38 against 32 (the
38 that the device leaves for this unit are met), no seed reaches 120 MHz, the collision rule is not checked in simulation (for the two-port
tables neither), and no run placed the unit inside the full design. Only
variant A was placed. A synthesis of variant B (``CONNECTIONS_PER_PORT``
128) of the final tree gave 4,903 LUT4, 462 CCU2C, 3,641 FF and 38 DP16KD.
The top-level tests were not run on the run 9 and run 10 sources.
