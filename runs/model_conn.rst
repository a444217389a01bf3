Model check of the conn_state pipeline
======================================

The unit became a sequential engine (conn_state chapter), so the model
formal/murphi/conn_pipeline.m was rewritten for it before the engine's
ordering rules were fixed in the RTL. ``make model-conn`` generated the verifier with rumur (2 threads,
``--deadlock-detection stuck``), compiled it with ``cc -O2 -mcx16`` and ran
it under a 300 s limit, once for the design and once for each weakened
interlock. The whole target took 265 s of wall time. The target passes only if the design finds no
error and every weakened variant ends in a ``lost update`` error (the
assertion, or the invariant of that name), not a time-out or a crash.

.. list-table::
   :header-rows: 1

   * - INTERLOCK
     - Meaning
     - Result
     - States
     - Rules fired
     - Time
   * - 2
     - pick only an idle engine, operand read three steps after a write
       (the design)
     - no error found
     - 7,049,450
     - 15,234,066
     - 155 s
   * - 0
     - pick whenever an event waits
     - lost update
     - 576,653
     - 1,889,450
     - 14 s
   * - 1
     - pick once the running event reaches its epilogue
     - lost update (invariant)
     - 2,853,752
     - 6,075,978
     - 59 s
   * - 3
     - operand read two steps after the write of the same field
     - lost update
     - 1,004,591
     - 2,179,207
     - 20 s

The weakened variants run on two threads, so the state count at which each
one stops changes from run to run. Deadlock detection is ``stuck`` because
the clock rule is always enabled and an idle engine with no arrivals left
repeats its state, which the default check reports as a deadlock (the first
run of the design did, after 3,903,793 states).

Two more runs of the design with the same commands checked the wait bound.
With ``WAIT_LIMIT`` 13 (the value in the file) it passes, with 12 it ends in
``event starved`` after 1,787 states. Every event of the model runs 13
steps, so the oldest waiting event waits at most the length of the event
that runs and is picked at the first edge after it ends. The RTL adds one
cycle for its arrival FIFO, hence the two cycles of the conn_state chapter.

The pick interlock is replayed on the RTL by the ``interlock_replay`` unit
test. Its cases in tests/cases/conn are the two counterexamples of the
earlier pipelined model, which still apply (a sent segment and a second
event on the same TCB a few cycles apart must both be applied), and
lost_update_epilogue_pick.json, the shape of variant 1 here: a pure ACK
offered while the sent event runs its epilogue, after which the sent
event's retransmission timer must still fire. The planted faults
``interlock_busy`` (pick whenever an event waits, variant 0) and
``interlock_epilogue`` (pick during the epilogue, variant 1) of ``conn-test``
both make the test fail, though early, because with either one the init
sweep or the first passive open already goes wrong before the replay
compares anything.

The read-distance rule is checked on the RTL's program table, on every
path, by tests/unit/conn/check_program.py.
It passes on rtl/core/conn_state.sv (270 instructions that do something,
no problem) and failed, as it must, on three edited copies: an operand at
the query entry, a read of ``SND.NXT`` one instruction after the sent
event writes it, and a held operand (the MSS) as the first instruction of a
branch target. On a file without a program table it fails with ``no program
table found``.

What the model checks
---------------------

Two TCBs, each of five RAM words (``SND.UNA``, ``SND.NXT`` in a sequence
space of 4, ``cwnd`` of 1 or 2, a timer of 0 to 2, and a copy of ``SND.NXT``
that the epilogue writes, one field per word), one read and one write port
whose read returns the old word when both meet at one edge, an operand
register two edges behind the read, the age-ordered arbiter over three
input registers (RX ACK, TX sent, timer), and one engine that runs a
13-step program per event: operands at steps 3 to 6, the update, writes at
steps 7 to 10, the epilogue's read of ``SND.NXT`` at step 11 and its write
at step 13. Every cycle each empty input register may take any event. It
checks, at every edge:

* each event's result equals that of a reference that applies the same
  update rule in arrival order (lost update);
* the picked event is the oldest waiting one, so events of one TCB run in
  arrival order;
* ``SND.NXT`` - ``SND.UNA`` never exceeds the flight limit, in the array and
  in the reference;
* the array equals the reference whenever the engine is idle;
* the oldest waiting event is picked within the wait bound (starvation).

What it leaves out
------------------

Each run is limited to five events in all. A read that meets a write of
the same word returns the old word in the model, while the RTL maps its RAM
without read-during-write logic and leaves that data undefined. The design
never uses such a read, so this only shapes the counterexample of variant
3. The update rule is a small
stand-in for the RTL's (ACK acceptance, slow start, go-back on timeout,
timer restart), which is enough because the engine's order of reads and
writes does not depend on TCB data, and every event runs the same 13-step
program, where the RTL's programs take 7 to 73 cycles and branch. The
branch delay slot, the operand selected a cycle ahead, the registered
decisions, grants, queries, receive space, the capsule queue requests, the
free list, the output FIFOs and their room check are not in the model. The
first two are covered by check_program.py, the rest by the unit tests.
