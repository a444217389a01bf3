# plasencia-nvmetcp

NVMe/TCP read-data image for a four-port 1 Gb/s storage NIC on the Lattice
ECP5-85F (LFE5U-85F-8BG554C). Host reads arrive as command capsules over TCP,
are forwarded to the storage array over the return pair of an eight-lane LVDS
link, and the array's data comes back as C2HData PDUs with header and data
digests, interleaved per connection, segmented and checksummed in hardware.
Unacknowledged stream bytes are kept in SDRAM for retransmission. Two variants
are built from one SystemVerilog source:

| Variant | Connections per port | Queues | `CONNECTIONS_PER_PORT` |
|---|---|---|---|
| A | 32 | 128 | 32 |
| B | 128 | 512 | 128 |

## Commands

| Command | What it runs |
|---|---|
| `make test` | the CI suite, six stages at a time (this is what `.ci/run` calls) |
| `make model` | the Murphi models of the storage-link protocol and of the connection-state pipeline (outside CI, about 7 minutes) |
| `make full` | full-size runs: place and route of both variants on four seeds, out-of-context unit timing, planted-fault runs of the unit benches, long top-level runs (outside CI) |
| `make flow-pnr-A`, `make flow-pnr-B` | place and route of one variant on four seeds, with a summary that fails unless every clock is met on the committed seed and one other, and the clock-crossing check of every seed (`FLOORPLAN=1` adds the floorplan regions and the shell lock) |

`build/` holds every output, and a stage is redone when the content of its
inputs changes (`scripts/cached.py`). CI and release runs start with it
empty. `.ci/run` installs what it uses (make and rumur from the Debian
archive, cocotb, pytest and docutils from PyPI) and checks that the tools
that come with the machine are there: Yosys with read_slang, nextpnr-ecp5,
Verilator and Icarus.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design: `common/` (packages, CRC and checksum blocks, CDC library), `shell/` (MACs, link receiver, SDRAM controller, register bus, clocks and resets), `core/` (parser, connection state, capsule queue, frame router, PDU builder, scheduler), `top/` |
| `sim/ecp5/` | behavioural models of the ECP5 clock and I/O primitives, for simulation only |
| `constraints/` | the pin table and the LPF generated from it (`scripts/pinplan.py`) |
| `flow/` | synthesis helpers and the out-of-context timing flow |
| `formal/murphi/` | the two Murphi models |
| `model/` | the bit-exact Python model of the image and its unit tests |
| `tests/` | unit benches (`unit/`), the top-level testbench (`top/`), test inputs written here (`cases/`) |
| `doc/` | the specification (`doc/spec/index.rst`) and the hand-off documents |
| `runs/` | run records with the tools' figures |

## Status

Figures are from the run records named with them; each record names its
commit. The synthesis and place-and-route figures are from commit `cd68d24`
(`runs/pnr_second.rst`), the CI figures from commit `80b7e3b`.

### Met

- Specification, interface document, review table, pin and bank plan, clock
  and reset plan, floorplan and I/O budgets are written (`doc/`).
- `make model` passes both Murphi models: the storage-link protocol in four
  configurations, with both rules it replaced shown failing
  (`runs/model_link.rst`), and the sequential connection-state engine, with
  each weakened interlock shown losing an update (`runs/model_conn.rst`).
- The Python model passes 263 unit tests written from the specification and
  published check values, with 4 model faults kept as strict expected
  failures.
- The LPF passes its check against the Trellis package database, and 14
  planted bad LPFs are rejected. 176 of 259 pins are used.
- Every unit exists at full size in RTL and passes its own unit bench, and
  each bench is seen to fail on planted inputs. CI also plants five faults
  drawn by `scripts/faults.py` (constraints, flow settings and three RTL
  units) and fails unless each is caught.
- Block RAM: 114 EBR in variant A and 138 in B, exactly the budgets.
- Both variants place and route on the device with the real LPF and no
  allow-fail option, with every clock on a global line. `clk_sdram`,
  `clk_tx`, the four RXCs and the left link SCLK meet their clocks in both
  variants (`runs/pnr_second.rst`).
- The read path runs end to end on the real top level in both variants:
  ARP, passive open, ICReq, Fabrics Connect, interleaved 4 KiB and 128 KiB
  reads with digests on and off, Close, retrains, link, core, transmit and
  receive resets, checked byte for byte against the Python model. The CI
  suites of the top-level testbench pass 27 of 27 in A and 26 of 27 in B,
  with the one miss listed (`runs/top_second.rst`).
- Out of context, `rgmii_mac`, `rx_parser`, `conn_state`, `pdu_builder`,
  `tx_scheduler`, `reg_bus` and `link_rx` meet their clocks with a third of
  margin on two seeds or more, and `sdram_ctrl` on three of four (unit run
  records).
- `.ci/run` in a clean clone with an empty HOME ran the 24 stages of
  `make test`, all passing, in 11 minutes on this machine at commit
  `80b7e3b`.

### Open

- LUTs: 50,670 LUT equivalents in A and 50,934 in B against the 48,700
  target.
- Timing: `clk_core` reaches 61.8 MHz in A and 72.0 MHz in B against
  90 MHz, and the right link SCLK 141.7 MHz in A against 150 MHz. Hold is
  not reported by nextpnr-ecp5 0.11.1 and is unchecked.
- The full-size top-level suite has not been run since the unit rework, and
  the tests that are written but not run are listed in
  `tests/top/known_misses.txt`.
- Four findings of the review of the reworked units (T2 to T5 of the review
  table) are open, three of them serious.
- The place-and-route figures are of commit `cd68d24`. The later fixes of
  `tx_scheduler` and `conn_state` have been synthesized and placed only out
  of context.
- Release items not run: seeds 3 and 4, the shell site lock, coverage, the
  netlist smoke test, the four-state run and the long rate runs.

## Known issues

Each item is open, with its reason. Figures name their run record.

Size and resources

1. Both variants are above the 48,700-LUT target: 50,670 LUT equivalents in
   variant A and 50,934 in variant B after synthesis at commit `cd68d24`
   (`runs/pnr_second.rst`). The units above their budgets are
   `capsule_queue` (4,930 LUT4 and 464 carry cells against 3,000, and 38 EBR
   against its own 32), `conn_state` (1,763 LUT equivalents a port in A and
   1,746 in B against 1,500, after the FIFO fix that followed the synthesis
   figures), `tx_scheduler` (2,877 in A and 2,951 in B a port against about
   2,000) and `link_rx` (3,360 LUT equivalents against 2,500). The design
   totals meet the block RAM figures exactly: 114 EBR in A and 138 in B.
2. `capsule_queue` keeps its chunk links in a chain table of its own, not in
   the ninth bits of the pool words as the resources chapter describes,
   because a ninth bit can be written only with its data byte (departures of
   the capsule_queue chapter). The flush walk relies on an unbroken chain
   from head to tail, and nothing bounds it.

Timing

3. `clk_core` is not met: 61.8 and 59.9 MHz in variant A (seeds 1 and 2)
   and 72.0 MHz in B (seed 1) against 90 MHz. The right link SCLK reaches
   133.3 and 141.7 MHz in A against 150 MHz, and 161.2 MHz in B. Every other
   clock is met in both variants (`runs/pnr_second.rst`). The `clk_core`
   paths are chains of ready and valid logic through several units (link
   credit manager, `capsule_queue`, `conn_state`'s window events,
   `pdu_builder`, `tx_scheduler`, `rx_parser`) with most of their delay in
   routing across the device. Each unit meets 120 MHz alone with registered
   ports, so the fix is to register the hand-offs between units, starting
   with the window event fork of the top level and the capsule queue's
   receive ready. The right SCLK misses because the static placer spreads
   part of the right lanes across the device. Hold is not reported by
   nextpnr-ecp5 0.11.1 and is unchecked.
4. The floorplan regions cannot be applied: with regions, even for the shell
   alone at 65% fill, the static placer's legalizer did not finish in 12 to
   64 minutes, and the heap placer failed on carry chains
   (`runs/pnr_floorplan.rst`, `runs/pnr_second.rst`). The release runs place
   without regions (`FLOORPLAN=1` applies them).
5. Out of context, `capsule_queue` reaches 100.4 and 104.2 MHz against its
   120 MHz target (`runs/ooc_capsule.rst`). `sdram_ctrl` meets 177 MHz on
   three of four seeds, but seed 4 reaches 163.7 MHz on a path inside the
   dual-clock FIFO, and seeds 2 and 3 pass by 1.5 and 2.2%
   (`runs/ooc_shell2.rst`).
6. The crossing check (`scripts/check_crossings.py`) runs on every routed
   seed and finds 34 crossings that the clock and reset plan does not list
   (the training search bit into both SCLK domains, the link reset
   synchronizers between the pad clock copies and the SCLKs, and domain
   resets whose synchronizer input passes a LUT), so `flow-pnr-A` and
   `flow-pnr-B` fail on it as well as on timing. It traces crossings into
   flip-flops only, not into block RAM write ports.
7. Seeds 3 and 4 of both variants were stopped during placement, and seed 2
   of variant B during routing (89,863 arcs left after 2,530 s), to free the
   machine for CI, so A is reported on two seeds and B on one.
8. The shell is not locked to the same sites in both variants (review case
   S6): the lock cannot bind a placement that regions cannot make, and only
   about 60% of the shell's cell names are the same in both netlists,
   because Yosys flattens the design and `sdram_ctrl` and `reg_bus` take
   `CONNECTIONS_PER_PORT`.

Verification

9. The top-level CI suites pass 27 of 27 in variant A and 26 of 27 in B.
   `test_close_first_cycle[B]` is a listed miss since the output FIFO fix
   of `conn_state`: the closed report of a Close teardown now reaches
   `capsule_queue` after the array's Abort done has cleared the entry, so
   the queue engine aborts the connection a second time. Before that fix
   both suites passed 27 of 27 (`runs/top_second.rst`), but the
   full-size suite has not been run since the rework of `conn_state`,
   `tx_scheduler` and `capsule_queue`: in variant A 11 of its 12 tests
   passed before the rework, and in variant B it has not been run.
10. `test_port_isolation_large_reads_full` cannot finish within its 900 s
    wall-clock limit.
11. Line coverage, the smoke test on the synthesized netlist and the long
    Verilator rate runs have not been run. The Icarus four-state run of the
    top level does not build, because Icarus 13 rejects the named struct
    assignment patterns in several units and the unpacked array parameters
    of the link receiver.
12. The Python model has four faults against the specification, kept as
    strict expected failures in its unit tests: marker loss reported one word
    early, no read-length check, no CID check on completions, and a retrain
    on a stray Abort done. Its scoreboard also enforces three rules that no
    chapter states (SYN-ACK option order, IPv4 identification 0 with TTL 64
    and DF, PSH exactly at PDU ends), and it accepts gaps after a cut frame
    or a transmit reset as long as they are filled by the end.
13. The ECP5 primitive models are zero-delay, so metastability is never
    exercised; the reset-handshake ordering of the dual-clock FIFO rests on
    stage counts, not on a test. Under Verilator the DELAYF and DELAYG
    models lose edges once the delay exceeds half a bit time (about 33 taps
    on the link), because Verilator drops a pending delayed assignment.
14. The read-during-write rules of the capsule queue's memories
    (`no_rw_check`) and of `tx_scheduler`'s records are argued, not checked
    by a simulation monitor.
15. The link training lock time-out (re-search after 64 us without lock)
    let the variant B core reset test pass, but no run showed that the
    time-out fired. Link faults in the testbench wait until no item is in
    flight, so frames lost mid-wire are covered only by the corrupt-frame
    tests.
16. The planted faults of the capsule pool tests (`test_pool.py --plants`)
    are run by hand, not in CI.

Function

17. `conn_state` takes 18 to 75 cycles an event, so minimum-size frames in
    both directions at once (about 110 cycles of work per 60.5-cycle frame)
    are not sustained: `segment_ready` falls and the receive side backs up.
    Read traffic keeps the engine 14% (4 KiB reads) to 50% (512-byte reads)
    busy (conn_state chapter).
18. A data job decided before an abort can still leave after it, control
    segments wait behind a data job that is stalled on a retention write
    while the SDRAM initializes, and a TCB can be reused while its RST is
    still queued in the scheduler, so an RST can be lost. A C2HTermReq
    teardown can leak a TCB when the Abort done arrives before the
    acknowledgement (found by reading). These need an interface rule
    between `conn_state` and `tx_scheduler` (reuse a TCB only after its RST
    has left). A segment whose retention copy is cut by a ring loss starts a
    full ring-loss sweep, which also resets healthy connections with bytes
    written after the ring came back.
19. Open findings of the review of the reworked units (review table): T2, a
    stalled port's space register stops `capsule_queue`'s shared engine and
    so every port; T3, a FIN in the segment of a connection's last command
    can be reported before that capsule, so the connection is reported
    drained too early and the read is aborted; T4, the 256 shared chunks are
    not split by port, so stalled connections on one port can starve a
    Connect on every port; T5, a reset after a C2HTermReq can come before
    the C2HTermReq is sent. T1 (a deadlock of `conn_state`'s output FIFOs)
    is fixed and covered by unit tests only. A sent or grant event that
    meets a full FIFO leaves its FIN, reset or window event to a later
    event, and no test covers that path.
20. If a port's PDU builder holds its response input, the capsule queue's
    reassembly stalls on every port. The builder's five-block response
    reserve can fill with responses for connections whose windows are
    closed, which would reach this case. Strict request order of the shared
    chunks lets one waiting connection hold up those behind it.
21. The two-frame credit rule rarely applies at line rate (27 of 32 TXB
    blocks in use), so a lone connection sees the 1,460/620 segment pattern
    (rates chapter).
22. 512-byte reads cannot hold line rate on four ports; the smallest
    line-rate read size is 1 KiB (rates chapter).
23. The receive parser's lookup hash is an XOR of the key, so a host can
    pick colliding ports and fill a run of 16 entries; its decide stage
    serves one frame at a time, and it decides no further frame while a FIN
    report waits.
24. The initial sequence number is a counter, not RFC 6528; challenge ACKs
    are not rate limited; in LAST-ACK a timeout resends one segment.
25. The link lanes have fixed DELAYF taps with no eye centring, lane skew is
    limited to 3 bytes and side skew to about 12 words, and more than 16
    Ready items in a burst force a retrain. The link frame buffer (8 KiB)
    leaves 3.4 us of slack beyond the router's normal pace, derived and not
    measured at the top level.
26. The SDRAM controller gives retention writes strict priority, so
    retransmission reads get nothing while writes saturate the SDRAM, and a
    stalled read consumer holds up the other ports' reads. A core reset
    during a write job takes the emptied FIFO's next words as data.
27. A retransmitted segment that ends on a PDU boundary below `SND.MAX`
    carries no PSH.

Flow and CI

28. Each top-level CI test ends at a wall-clock limit of 300 s, so a heavily
    loaded machine can fail a test that would pass; the longest took 100 s
    with three simulators at once (`runs/top_second.rst`).
29. Assumed figures: array media latency 200 us and turnaround 2 us, the
    DELAYF step of 25 ps, and the ECP5 I/O timing figures marked in the I/O
    budgets.
30. `rtl/common/pdu_gearbox.sv` is no longer used by the design, only by its
    own datapath bench and out-of-context run.
