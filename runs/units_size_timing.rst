Unit size and timing after the reset copies
===========================================

These runs cut LUTs from the units furthest over their budgets and brought
the slowest units to their out-of-context targets, on branches from commit
``c32c06b`` that were merged one by one. Each unit was measured with its own
out-of-context target (two seeds, 120 MHz, a third above ``clk_core``) and
the whole design with ``make flow-synth-A flow-synth-B``. Every branch ran
its unit bench with its planted faults and the top-level CI suites of both
variants, and matched ``tests/top/known_misses.txt``.

Out of context
--------------

.. list-table:: LUT equivalents (LUT4 + 2 per CCU2C + 2 per DPR16X4) and Fmax in MHz, seeds 1 / 2
   :header-rows: 1

   * - Unit
     - Before
     - After
     - Fmax before
     - Fmax after
   * - ``tx_scheduler`` A
     - 3,137
     - 2,958
     - 131.44 / 129.17
     - 121.17 / 124.94
   * - ``tx_scheduler`` B
     - 3,206
     - 3,053
     - 126.36 / 129.92
     - 124.92 / 127.49
   * - ``conn_state`` A
     - 1,905
     - 1,530
     - 132.12 / 124.70
     - 137.02 / 132.98
   * - ``conn_state`` B
     - 2,225
     - 1,587
     - 127.45 / 127.21
     - 128.50 / 126.42
   * - ``capsule_tb`` A
     - 6,772
     - 6,502
     - 105.60 / no result
     - 121.82 / 120.06
   * - ``link_credit``
     - LUT4 1,084, FF 649
     - LUT4 1,137, FF 709
     - 100.85 / 100.90
     - 135.21 / 130.46

``tx_scheduler`` lost 179 LUT equivalents a port in A and 153 in B: the
gearbox rotates in three steps with each residue lane held by its enable,
the checksum has no start select, one register holds a request and one
index walks both sweeps. The goal of 2,200 was not reached, because most of
what is left has one LUT per bit for each of two or three sources (job
decision, header select, gearbox). ``conn_state`` moved its life bits into
distributed RAM and gave each held Y operand a register of its own, cleared
unless it is selected, so that the Y input is an OR. That costs about 500
flip-flops a port. ``capsule_queue`` holds its port counts in LUT RAM with
one adder and registers the budget, slot and section decisions a cycle
ahead. The credit manager reads its count RAM through registered addresses,
with a bypass for a Ready or a write in flight, and has a bench of its own
in which each bypass is planted out and caught.

On the merged tree at ``42ec153``, with the Abort done and Close queue in
block RAM beside it, ``capsule_tb`` reached 112.60 and 117.98 MHz, below its
target, with its worst path in the reassembly engine's take decision (10 LUT
levels, 2.02 ns logic and 6.46 ns routing).

Whole design
------------

.. list-table:: ``make flow-synth``, LUT equivalents
   :header-rows: 1

   * - Change
     - A
     - B
   * - ``c32c06b``
     - 55,040
     - 56,403
   * - ``tx_scheduler`` alone
     - 54,367
     - 55,727
   * - ``conn_state`` alone
     - 53,766
     - 53,998
   * - ``capsule_queue`` alone
     - 54,747
     - 56,088
   * - Abort done and Close queues alone
     - 55,090
     - 56,507

Not run: the other seeds of each unit, ``capsule_tb`` in variant B on the
merged tree, and the remaining ``link-ooc`` units against the base.
