Out-of-context runs of the SDRAM controller and register bus
============================================================

``make shell2-ooc`` synthesizes each unit with yosys 0.69 (``read_slang``,
``synth_ecp5 -nowidelut``) and places and routes it with nextpnr-ecp5 0.11.1
(``--85k --package CABGA554 --speed 8 --placer static``, seed 1). It makes
three runs and records the exit status and figures of each, then fails if
any run failed or left no figures. The first two rounds ran seed 1 only, the third
seeds 1 and 2.

* ``sdram_ctrl`` out of context, with ``IO_CELLS`` = 0 inside
  ``tests/unit/sdram/sdram_ctrl_ooc.sv``, which keeps the DQ bus internal so
  that yosys can resolve its tristate driver. Paths from and to its ports
  are not timed.
* ``reg_bus`` out of context.
* ``sdram_ctrl`` on its own pins (``tests/unit/sdram/sdram_ctrl_pins.sv``),
  with ``constraints/plasencia.lpf``, the ECP5 I/O cells, ``clk_rst`` and its
  PLLs, not out of context. Its core-side ports are fed by a shift chain and
  folded into one output, so only the SDRAM side has real pins. The unit is
  not held to the floorplan regions in this run.

The targets are a third above the clocks: 177 MHz for ``clk_sdram`` and
120 MHz for ``clk_core``. The pinned run asks for the same figures through
its pre-pack script, which overrides the LPF frequencies.

Results
-------

Figures after routing. The earlier ``clk_sdram`` figure of 114.4 MHz was the
placer's estimate. Routing the same netlist again gave 112.9 MHz, which is the
figure compared here.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4 (budget)
     - FF
     - EBR (budget)
     - Fmax
   * - ``sdram_ctrl`` before
     - 2,961 (2,500)
     - 2,010
     - 8 (8)
     - ``clk_sdram`` 112.9 MHz, ``clk_core`` 146.8 MHz
   * - ``sdram_ctrl`` after
     - 2,920 (2,500)
     - 2,206
     - 8 (8)
     - ``clk_sdram`` 131.1 MHz, ``clk_core`` 164.6 MHz
   * - ``sdram_ctrl`` on its pins
     - 2,908
     - 2,825
     - 8 (8)
     - ``clk_sdram`` 129.4 MHz, ``clk_core`` 149.1 MHz
   * - ``reg_bus`` before
     - 1,911 (1,500)
     - 1,207
     - 1 (2)
     - 113.2 MHz
   * - ``reg_bus`` after
     - 1,345 (1,500)
     - 1,134
     - 1 (2)
     - 145.0 MHz

``reg_bus`` now meets its LUT budget and 120 MHz. ``sdram_ctrl`` is still
above its LUT budget by 420 and below 177 MHz on ``clk_sdram``, and it also
misses 133.3 MHz on its own pins. Only seed 1 was run.

Lines from the reports::

  sdram_ctrl: Info:     Total LUT4s:      2920/83640     3%
  sdram_ctrl: ERROR: Max frequency for clock 'clk_sdram': 131.11 MHz (FAIL at 177.02 MHz)
  sdram_ctrl: Info: Max frequency for clock  'clk_core': 164.55 MHz (PASS at 120.00 MHz)
  pins:       ERROR: Max frequency for clock '$glbnet$clk_sdram': 129.42 MHz (FAIL at 177.02 MHz)
  reg_bus:    Info:     Total LUT4s:      1345/83640     1%
  reg_bus:    Info: Max frequency for clock 'clk': 144.99 MHz (PASS at 120.00 MHz)

Register bus
------------

The worst path ran from the statistics EBR through the bypass multiplexer
and a 32-bit adder into the QSPI slave's capture register. The EBR output
alone takes 4.1 ns from the clock (``stats.memory.0.0.DOA0``), and the path
came to 8.8 ns. The RAM word is now registered before any adder, the sum
of a host read is registered once more, and the QSPI slave takes read data
four cycles after the request instead of two. The scan's read-modify-write
became three cycles, and a host read adds the count of a scan that has read
the word but not yet written it.

The waiting event counts went from 4 to 2 bits (up to 3 events a scan
round, against at most one at the fastest event rate). The nine soft reset
timers became one, and ``IRQ_STATUS`` holds only its 13 defined bits. yosys
counted 1,757 LUT4 before, 1,345 after the counts and the read path, and
1,239 after the timer and the status bits. A read multiplexer decoded on
address bits [8:2] alone was tried and gave 1,248, so it was dropped.

SDRAM controller
----------------

The engine's decisions were 11 LUT levels deep (counted on the yosys netlist
from flop to flop). Four changes took them to 9:

* the oldest read descriptor is held in flops. The realigner finds the last
  word of a read from the descriptor's offset and extra-word flag, so the
  10-bit output count and its subtract and compare are gone,
* the 16-bit wait counter has a registered zero flag,
* the read generator has registered flags for words left and for a row
  start, in place of a 10-bit and a 9-bit compare,
* the count of issued reads takes the issue as a clock enable rather than
  as an adder operand, which removed a carry chain after the decision
  (136.0 MHz in the run that followed).

The round-robin choice of the next write FIFO is now registered, because a
first pinned run (at the LPF's 133.3 MHz, before the last two changes, 133.2
MHz) had its worst path from the FIFO heads through the choice into the EBR
read enable (``unit.retention[2].fifo.memory.0.1.CEB``, 7.5 ns). This change
did not raise the out-of-context figure (131.1 MHz against 136.0 before it,
within the spread of placements). The pinned run at 177 MHz now has its
worst path from the write queue read pointer through the stream decision to
``issue_read`` and the read pipeline flags (7.7 ns, 5.9 ns of it routing),
with the engine placed around x 65 to 85, y 14 to 30 rather than at the top
edge.

The worst path now starts at the read pointer of the engine's two-word write
queue, reads the queue head from distributed RAM, and goes through the
stream decision and the command multiplexer (9 levels, 7.6 ns, 5.6 ns of it
routing). The next steps are to hold the queue head's bank and row-start
bits in flops, updated on push and pop, to register the per-bank timing
flags with one cycle of lookahead, and to split the stream decision so that
the command register is fed by at most five levels. LUTs go mainly to the
two 64-bit byte funnels, the four-way source multiplexer, the FIFO pointer
logic and the header multiplexers of the core side. None of that was changed
in these runs.

Command path to the bottom pins
-------------------------------

The command, bank and address pins are 95 rows from the engine, so the
command path now has two fabric registers before the ODDRX1F cells, and DQ,
DQM and the DQ enable wait as many cycles. ``READ_DELAY`` grew by two (9 with
the I/O cells, 7 with fabric pins). All four ``make sdram-test`` runs pass,
and the expected failure with a slow part still fails. Two changed copies of
the RTL were simulated by hand (fabric run, seed 1, four segments):
``READ_DELAY`` without the two stages gave wrong read data (``read zz,
expected e5``), and DQ one stage shorter than the command path made the
SDRAM model report undriven write data (``write data byte 0 unknown``). In
the pinned run the command stages were not on the critical path.

SDRAM controller, third round
-----------------------------

This round ran ``make shell2-ooc`` with seeds 1 and 2 side by side, each
with its own ``SHELL2_OOC`` directory. The figures before are those of the
second round's netlist (seed 1 as recorded above, seed 2 run again here).

.. list-table::
   :header-rows: 1

   * - Netlist
     - LUT4 (budget)
     - FF
     - ``clk_sdram`` out of context, seed 1 / 2
     - ``clk_sdram`` on the pins, seed 1 / 2
     - ``clk_core`` out of context, seed 1 / 2
   * - before
     - 2,920 (2,500)
     - 2,206
     - 131.1 / 134.2 MHz
     - 129.4 / 125.1 MHz
     - 164.6 / 161.5 MHz
   * - after
     - 2,611 (2,500)
     - 2,446
     - 170.9 / 175.4 MHz
     - 153.8 / 167.2 MHz
     - 168.8 / 165.0 MHz

On its pins the unit now passes 133.3 MHz on both seeds with a margin of
15 % and 25 %, but it still misses 177 MHz out of context and 2,500 LUT4.
The pinned run counts 2,635 LUT4 and 3,065 FF.

Lines from the reports (seed 1, then seed 2)::

  sdram_ctrl: Info:     Total LUT4s:      2611/83640     3%
  sdram_ctrl: ERROR: Max frequency for clock 'clk_sdram': 170.91 MHz (FAIL at 177.02 MHz)
  sdram_ctrl: Info: Max frequency for clock  'clk_core': 168.83 MHz (PASS at 120.00 MHz)
  pins:       ERROR: Max frequency for clock '$glbnet$clk_sdram': 153.80 MHz (FAIL at 177.02 MHz)
  sdram_ctrl: ERROR: Max frequency for clock 'clk_sdram': 175.44 MHz (FAIL at 177.02 MHz)
  sdram_ctrl: Info: Max frequency for clock  'clk_core': 164.99 MHz (PASS at 120.00 MHz)
  pins:       ERROR: Max frequency for clock '$glbnet$clk_sdram': 167.22 MHz (FAIL at 177.02 MHz)

The steps, each checked with ``make sdram-test`` and placed with both seeds
out of context, gave these ``clk_sdram`` figures (seed 1 / 2):

.. list-table::
   :header-rows: 1

   * - Step
     - LUT4
     - Out of context
   * - write queue in flops, one shared funnel, registered refresh and bank flags
     - 2,595
     - 136.3 / 126.7 MHz
   * - stage register after the FIFO heads, write priority from the held choice
     - 2,615
     - 152.9 / 145.7 MHz
   * - PRECHARGE and ACTIVATE from flops
     - 2,612
     - 155.4 / 148.2 MHz
   * - read acceptance from a flop, byte count decoded after the stage
     - 2,602
     - 152.4 / 148.7 MHz
   * - row compared in every bank before the bank select
     - 2,609
     - 150.5 / 149.4 MHz
   * - FIFO ready without the head's valid
     - 2,594
     - 170.3 / 160.1 MHz
   * - flush decided at the stage (final)
     - 2,611
     - 170.9 / 175.4 MHz

The first path of the round ran from the read pointer of the two-word write
queue through the distributed RAM, the stream decision and the command
multiplexer into the 16-bit wait counter, whose carry chain took the
decision as an operand (9 levels, 7.6 ns). The queue became a head and a
spare entry in flops, and the wait counter became a 4-bit counter for tRP,
tRFC, tRCD and tMRD beside a 16-bit counter for the power-up wait alone. The
owed-refresh test, the per-bank PRECHARGE and ACTIVATE rules and the
read-to-write turn are registered from the next ages. A column command now
depends on registered flags only, and the bank and address pins follow the
phase, not the decision. The column-command check on tRCD was dropped,
because every stream starts after the tRCD wait of its own ACTIVATE or on a
row that was opened earlier. The slow-part run still fails with ``tRCD on
bank 2``.

The two 64-bit byte funnels became one. A write shifts by the negated offset
and a read by its offset, and with no offset the word passes through. A write
job therefore waits until no read data is on its way back, and a read that
gave way to a write reads its last word again, because the write job has
overwritten the held word. The first simulation without that refetch read
wrong bytes in lanes 5 to 7 every 15 words of an unaligned read, once per
stall of the consumer. The engine's round-robin choice is now kept in the
job source register, so one multiplexer serves both the header and the
data, and an error word no longer clears its 64 data bits.

After these changes the worst path ran from the FIFO heads through the
source multiplexer and the funnel into the queue head (8 levels, 7.3 ns). A
stage register now holds the FIFO word before the funnel, which costs one
cycle per write job. The next paths were the bank select of the PRECHARGE
and ACTIVATE rules (8 levels), now issued from flops set one cycle earlier,
which costs one cycle on entering either phase, and the read acceptance,
now a flop. The row check compared the 4:1 selected row, and now compares
every bank's row and selects the result, after which it no longer appeared
among the worst paths. The FIFO
ready left out the head's valid, because the FIFO ignores its ready without
a head, which took 2 levels off the path into the EBR clock enable (170.3
and 160.1 MHz). The flush decision of a write's last word moved to the
stage register.

The worst paths left end in the engine's state register. Out of context
they run from the FIFO head's valid or from the queue head through the
job-source choice and the next-state logic (7 levels, 5.7 to 5.9 ns, about
4 ns of it routing). On the pins, seed 1 has the same kind of path (6.5 ns)
and seed 2 runs from the request FIFO head through the read span adder into
the read generator (6.0 ns). The next steps are to take the write job's
start from a flop set one cycle ahead, as the read acceptance already is,
to register the read span with the request FIFO head, and to keep the
job-source choice off the cycle that ends a job.

The engine's own LUT4 went from 1,401 to 1,328 (yosys, the engine alone),
and its distributed RAM from 28 to 3 cells (6 LUT4 each in the nextpnr count).
The rest of the excess is outside the paths changed here: the four retention
FIFOs (about 130 LUT4 each with their pointer chains), the core-side header
multiplexers (4 x 29 bits), the request multiplexer (44 bits, 4:1) and the
source multiplexer (69 bits, 4:1) remain.

The write job costs two cycles more than before (13 beyond its words on a
row miss), so ``sdram_fabric`` measured 90.6 % of cycles with a column
command against 91.5 % before.

The pinned run of seed 1 gave 164.6 MHz one step before the last and 153.8
MHz after it, although the last step did not touch the path it reports, so
a single seed says little about a small change. Three changed copies of the
engine were simulated by hand (fabric run, seed 1, 30 segments): a write job
that does not wait for read data made the new check report ``read data
arrived during a write job``, a stream flag left set on one exit made the
other new check report ``stream flag out of step with the phase``, and a
flush decision forced low read unknown bytes (``read xx, expected 2c``).

Not run
-------

Seeds 3 and 4, the floorplan regions for the command stages (the floorplan
script that constrains them is not written yet), and the units inside the
full design.

SDRAM controller, fourth round
------------------------------

The controller was run out of context with its own copy of the commands of
``make shell2-ooc`` (the ``sdram_ctrl`` part alone, same yosys and nextpnr
options, seeds side by side), so the register bus and the pinned run were
not repeated. Every step below was checked with ``make sdram-test`` (four
runs, the slow part still failing with ``tRCD on bank 2``) and placed with
seeds 1 and 2.

The first paths ran from the front word through the row compare and the
bank select into the row-check flag (seed 1, 5.85 ns), and from the FIFO
heads through the write take into the state register (seed 2). The row check
now has two stages, the compare of every bank and then the select, and is
used once the front has been valid for two cycles. The write take became a
flop like the read acceptance, with the round-robin choice frozen while it
is pending. The read generator got the request's span in words from the core
side, which removed the span adder behind the request FIFO.

The next paths ran from the stage register through the funnel into the write
queue (five to six levels). The data and byte enables of the queue now sit
in two slots filled and emptied in turn behind the head and spare entries,
which keep the word address and row-start bit only. The funnel's bypass for
an aligned word became one more step of the shift (a step of 7 passes the new
word through), so its lower multiplexer and byte 0 of the held word are
gone. The step of a read comes from its descriptor, which now holds its
offset less one, in place of a lookahead on the next descriptor. The byte
enables of the last word are decoded as it enters the stage register, and
the spill of the last word into one more SDRAM word is computed from them.

.. list-table::
   :header-rows: 1

   * - Step
     - LUT4 (yosys)
     - ``clk_sdram``, seed 1 / 2 (MHz)
   * - start of this round
     - 2,137
     - 170.91 / 175.44
   * - row check in two stages
     - 2,136
     - 170.74 / 173.97
   * - write take from a flop, span from the core side
     - 2,146
     - 175.01 / 175.69
   * - data slots behind the head and spare entries
     - 2,140
     - 165.67 / 176.27
   * - funnel step without the bypass multiplexer
     - 2,083
     - 181.29 / 165.04
   * - read step from the descriptor
     - 2,068
     - 183.28 / 172.53
   * - byte enables decoded at the stage
     - 2,072
     - 173.79 / 178.13
   * - spill from the byte enables
     - 2,065
     - 175.50 / 181.09
   * - flush mask after the stage
     - 2,067
     - 177.27 / 167.93
   * - data slots renamed (final)
     - 2,067
     - 183.55 / 179.66

The last step renamed the two data slots of the write queue and changed
nothing else, yet it moved seed 2 by 12 MHz, which shows how far a figure
near the floor depends on the order of the netlist. The final netlist was
also placed with seeds 3 and 4. Figures after routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - LUT4 / CCU2C / DPR16X4 (yosys)
     - 2,137 / 141 / 32
     - 2,067 / 141 / 32
   * - LUT4 + 2 CCU2C + 2 DPR16X4 (budget 2,500)
     - 2,483
     - 2,413
   * - nextpnr ``Total LUT4s`` (DPR16X4 as six)
     - 2,611
     - 2,541
   * - FF
     - 2,446
     - 2,453
   * - EBR (budget 8)
     - 8
     - 8
   * - ``clk_sdram`` seeds 1 / 2 / 3 / 4 (MHz, floor 177)
     - 170.91 / 175.44 / not run / not run
     - 183.55 / 179.66 / 180.86 / 163.72
   * - ``clk_core`` seeds 1 / 2 (MHz, floor 120)
     - 168.83 / 164.99
     - 167.48 / 162.65
   * - cycles with a column command, ``sdram_fabric``
     - 90.6 %
     - 89.7 %

Lines from the reports of the final netlist::

  seed 1: Info: Max frequency for clock 'clk_sdram': 183.55 MHz (PASS at 177.02 MHz)
  seed 2: Info: Max frequency for clock 'clk_sdram': 179.66 MHz (PASS at 177.02 MHz)
  seed 3: Info: Max frequency for clock 'clk_sdram': 180.86 MHz (PASS at 177.02 MHz)
  seed 4: ERROR: Max frequency for clock 'clk_sdram': 163.72 MHz (FAIL at 177.02 MHz)
  seed 1: Info:     Total LUT4s:      2541/83640     3%

The worst paths of the final netlist are: on seed 1 the write take through
the source multiplexer and the byte-enable decode into ``stage_keep``, which
yosys mapped onto the flops' set and reset inputs (five LUT4, 5.45 ns); on
seed 2 the command decision into the command register (six LUT4, 5.57 ns);
on seed 3 the EBR output of a write FIFO into its output register (5.53 ns,
4.10 ns of it the EBR clock to output), which no logic change can shorten;
and on seed 4 the Gray chain of ``cdc_fifo`` described below (eight LUT4).

Seeds 1 and 3 of several intermediate netlists failed on a path inside
``cdc_fifo``: the Gray-to-binary conversion of the synchronized write
pointer of a retention FIFO, which abc maps as a chain of eight LUT4 between
``wr_gray_sync`` and ``wr_seen`` (6.67 ns on seed 3 of the "byte enables
decoded" netlist, 150.72 MHz). ``cdc_fifo`` is shared with the other units and
was not changed. A copy of it in the build directory with each binary bit
written as its own reduction (``result[i] = ^(value >> i)``) was placed with
the "spill" netlist and gave 183.25 / 183.22 / 171.79 MHz on seeds 1 to 3,
against 175.50 / 181.09 / 167.81 MHz with the shared file. A copy that
compared the Gray codes directly, without the conversion, was slower
(165.95 / 161.58 / 166.42 MHz), because the read enable then carries the
binary-to-Gray step of the read pointer.

A further step loaded the stage register whenever it was free, so that its
load enable left out the FIFO heads. It passed ``make sdram-test`` but gave
168.83 / 174.79 MHz on seeds 1 and 2, so it was dropped. A step that decoded
the byte count of every FIFO head ahead of the source multiplexer gave
160.49 / 175.10 MHz, with the Gray chain of ``cdc_fifo`` on seed 1, and was
dropped too.

``make shell2-ooc`` (seed 1) was then run on the final tree and passed all
three runs. On its pins the controller now reaches 179.57 MHz, against
153.80 MHz on seed 1 of the third round::

  sdram: Info: Max frequency for clock 'clk_sdram': 183.55 MHz (PASS at 177.02 MHz)
  regbus: Info: Max frequency for clock 'clk': 144.99 MHz (PASS at 120.00 MHz)
  pins: Info: Max frequency for clock '$glbnet$clk_sdram': 179.57 MHz (PASS at 177.02 MHz)
  pins: Info: Max frequency for clock  '$glbnet$clk_core': 156.03 MHz (PASS at 120.00 MHz)
  pins: Info:     Total LUT4s:      2577/83640     3%

The write job costs two cycles more than before (15 beyond its words on a
row miss), so ``sdram_fabric`` measured 89.7 % of cycles with a column
command against 90.6 %. The chapter's efficiency figures were brought up
to this.

Not run or not met
------------------

* 177 MHz out of context is met on seeds 1 to 3 of the final netlist, not on
  seed 4 (163.72 MHz), where the Gray chain inside the shared ``cdc_fifo``
  is the worst path. The margins on seeds 2 and 3 are 1.5 % and 2.2 %, and
  the previous netlist, which differed only in names, missed on seed 2.
* The nextpnr count of 2,541 LUT4 is above 2,500, because it counts each of
  the 32 DPR16X4 cells (the request and return FIFOs and the read
  descriptors) as six LUT4. The count of the project (LUT4 + 2 CCU2C + 2
  DPR16X4) is 2,413.
* The pinned run used seed 1 only.
* No planted fault was run for these changes. The four ``make sdram-test``
  runs passed after every step.
