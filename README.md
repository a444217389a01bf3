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
| `make flow-pnr-A`, `make flow-pnr-B` | place and route of one variant on four seeds with the shell site lock, a summary that fails unless every clock is met, hold too, on the committed seed and one other, the clock-crossing check and ecppack of every seed (`SHELL_LOCKED=0` places the shell freely, as the release runs of `runs/pnr_third.rst` and `runs/pnr_fourth.rst` did) |
| `make handoff-check-A`, `make handoff-check-B` | the netlist trace of combinational paths through unit ports and of the longest chains across units |
| `make top-full`, `make top-rates`, `make top-icarus`, `make netlist-smoke-A`, `make coverage-A` | the full-size top-level suite, the rate runs, the four-state run and the smoke test on the synthesized netlist, line coverage (outside CI) |

`build/` holds every output, and a stage is redone when the content of its
inputs changes (`scripts/cached.py`). CI and release runs start with it
empty. `.ci/run` installs what it uses (make and rumur from the Debian
archive, cocotb, pytest and docutils from PyPI) and checks that the tools
that come with the machine are there: Yosys with read_slang, nextpnr-ecp5,
Verilator and Icarus.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design: `common/` (packages, CRC and checksum blocks, CDC library), `shell/` (MACs, link receiver, SDRAM controller, register bus, clocks and resets), `core/` (parser, connection state, capsule queue, frame router, window fork, PDU builder, scheduler), `top/` (the top level, `plasencia_shell` and `plasencia_core`) |
| `sim/ecp5/` | behavioural models of the ECP5 primitives and logic cells, for simulation only |
| `constraints/` | the pin table and the LPF generated from it (`scripts/pinplan.py`) |
| `flow/` | synthesis helpers and the out-of-context timing flow |
| `formal/murphi/` | the two Murphi models |
| `model/` | the bit-exact Python model of the image and its unit tests |
| `tests/` | unit benches (`unit/`), the top-level testbench (`top/`), test inputs written here (`cases/`) |
| `doc/` | the specification (`doc/spec/index.rst`) and the hand-off documents |
| `runs/` | run records with the tools' figures |

## Status

Figures are from the run records named with them, and each record names its
commit. The synthesis and place-and-route figures are from commit `e130b09`
(`runs/pnr_fourth.rst`), and its RTL is that of the final tree. The
top-level test figures are from the final tree (`runs/top_fifth.rst` and
the CI run below). The full-size suite figures are from commit `562bbf4`
(`runs/top_fourth.rst`), and the netlist, four-state and coverage figures
from commit `82fa1c5` with the cell models of `f228ddc`
(`runs/netlist_smoke.rst`, `runs/four_state.rst`, `runs/coverage.rst`);
none of those three has been run on the final tree.

### Met

- Specification, interface document, review table, pin and bank plan, clock
  and reset plan, floorplan and I/O budgets are written (`doc/`).
- `make model` passes both Murphi models: the storage-link protocol in four
  configurations, with both rules it replaced shown failing
  (`runs/model_link.rst`), and the sequential connection-state engine, with
  each weakened interlock shown losing an update (`runs/model_conn.rst`).
  Neither has been run since the defect fixes of `runs/top_fifth.rst`.
- The Python model passes 271 unit tests written from the specification and
  published check values, and the scoreboard enforces only rules that the
  specification states (`runs/top_third.rst`).
- The LPF passes its check against the Trellis package database, and 15
  planted bad LPFs are rejected, among them a pin whose tile has no IOLOGIC
  settings in the database. 176 of 259 pins are used.
- The bitstream packs: ecppack writes the routed seed of
  `runs/pnr_fourth.rst` and that of its check run, since `sdram_a[12]`
  moved from AD3 to AB3.
- Every unit exists at full size in RTL and passes its own unit bench, and
  each bench is seen to fail on planted inputs. CI also plants five faults
  drawn by `scripts/faults.py` (constraints, flow settings and three RTL
  units) and fails unless each is caught.
- Block RAM: 114 EBR in variant A and 138 in B, exactly the budgets.
- The shell takes no parameter and is synthesized once, and both variants
  hold the same shell cells under the same names (`flow-netlist-check` in
  CI).
- Every clock is on a global line, and both variants place and route with
  the real LPF and no allow-fail option. On the routed seed of
  `runs/pnr_fourth.rst` every clock but `clk_core` meets its target, hold
  shows no violation, and the crossing check finds all 1,345 crossing arcs
  listed, synchronized and within their bounds.
- The read path runs end to end on the real top level in both variants and
  is checked byte for byte against the Python model. The twenty defect
  cases U1 to U20 of the review table each have a top-level test that
  failed before its fix (`runs/top_fifth.rst`).
- `.ci/run` in a clean clone with an empty HOME ran the 31 stages of
  `make test`, all passing, in 18 min 31 s at commit `2567026`, the tree of
  these figures apart from documents. The top-level CI suites passed 57
  tests in A and 54 in B, with 1 and 4 listed misses
  (`tests/top/known_misses.txt`).
- Out of context, `rgmii_mac`, `rx_parser`, `conn_state`, `pdu_builder`,
  `frame_router`, `tx_scheduler`, `reg_bus` and `link_rx` met their clocks
  on two seeds or more before the defect fixes (unit run records), and the
  right SCLK side of `link_rx` reached 231 MHz (`runs/ooc_link_handoff.rst`).

### Open

- Timing and routing: `clk_core` reaches 83.24 MHz against 90 MHz on the
  only seed that routed (A seed 3), and the other seven seeds, among them
  the committed seed of both variants, did not finish routing within
  90 minutes (`runs/pnr_fourth.rst`). The release check therefore fails: it
  needs every clock met on the committed seed and one other.
- LUTs: 55,008 LUT equivalents in A and 56,364 in B against the 48,700
  estimate.
- The shell site lock does not route yet, so the release runs place the
  shell freely, the shell placements of the two variants differ and the
  shell comparison (`flow-shell-check`) fails.
- Storage link bursts beyond the image's queues (more than 32 Abort done
  items, or about 96 Closes, with data frames behind them) still make the
  link retrain (known issue 28, listed misses).
- Line coverage, the netlist smoke test and the four-state run have not
  been run on the final tree; at `82fa1c5` coverage was below 90% in
  `capsule_queue`, `pdu_builder` and `link_rx`.
- Long rate runs have not been run; short runs put 4 KiB and 1 KiB goodput
  below the rates chapter's figures.

## Known issues

Each item is open, with its reason. Figures name their run record.

Size and resources

1. Both variants are above the 48,700-LUT estimate: 55,008 LUT equivalents
   in variant A and 56,364 in variant B after synthesis at commit `e130b09`
   (`runs/pnr_fourth.rst`), up from 53,058 and 53,440 at `562bbf4`, mostly
   from the defect fixes (the life bit of every number, the MDIO poll, the
   credit manager's Ready slots and the queues for Abort done items). At
   `562bbf4` the units above their budgets were `capsule_queue` (5,756 LUT4,
   467 carry cells and 19 distributed RAM cells against 3,000, and 38 EBR
   against its own 32), `conn_state` (1,778 LUT equivalents a port in A and
   1,817 in B against 1,500), `tx_scheduler` (2,955 in A and 3,036 in B
   against about 2,000), `link_rx` (about 3,400 against 2,500, since then
   about 3,070 LUT4 for the credit manager's Ready slots) and `rx_parser`
   (1,841 against 1,800). The shell boundary costs about 100 LUT equivalents
   (`runs/pnr_shell_lock.rst`).
2. `capsule_queue` keeps its chunk links in a chain table of its own, not in
   the ninth bits of the pool words as the resources chapter describes. The
   flush walk is now bounded and a broken chain raises `pool_error`, but
   `pool_error` is not yet counted in the statistics, and a broken link met
   by the streamer or a forward walk is bounded but not detected.

Timing

3. `clk_core` is not met: 83.24 MHz on A seed 3 against 90 MHz
   (`runs/pnr_fourth.rst`), after 76.35 to 84.18 MHz at `562bbf4`. Every
   other clock is met on that seed, `clk_sdram` too since its
   outputs and ready flags come from flip-flops. The worst `clk_core` path
   stays in one port's PDU builder: the allocator's `spare_held` flip-flop
   is placed about 60 tiles from the rest of the allocator, and its net and
   the `take` net back to it carry 9 of the 12 ns. This was the second of
   the closure attempts; no RTL change for timing went into it.
4. Routing does not converge: seven of the eight seeds of
   `runs/pnr_fourth.rst`, among them the committed seed 1 of both variants,
   were stopped after 90 minutes of router1 with 18,944 to 259,868 arcs
   left, most of them no longer gaining. A preliminary run at `cb30363`
   stalled at about 250,000 arcs on A seed 1,
   and router2 on that placement reached 2,000 overused wires after 40
   iterations and then diverged. The committed seed must route for the
   release check to pass.
5. The shell site lock does not route (review case S6): with every shell
   cell bound, nextpnr's static placer left core flip-flops that must share
   a slice with a locked shell LUT unplaced, and the router stopped
   (`runs/pnr_shell_lock.rst`). The release runs place without the lock
   (`SHELL_LOCKED=0`), so `flow-shell-check` fails. The floorplan regions of
   the plan are not applied (floorplan).
6. Out of context, `capsule_queue` reaches 107.9 and 108.3 MHz against its
   120 MHz target (`runs/ooc_capsule_isolation.rst`); its remaining paths are
   the digest compare into the event register, the chain port address, the
   context table output into the segment load and the idle job choice.
   `rx_parser` keeps 12% of margin, not a third. `sdram_ctrl` met 177 MHz on
   three of four seeds at its last run (`runs/ooc_shell2.rst`).
7. A netlist trace of `562bbf4` (`make handoff-check-A`) still finds
   chains of 10 to 12 LUT levels from `sdram_ctrl`'s retention ready and
   return outputs into each port's scheduler and 11 levels from `link_rx`'s
   `link_up` into `capsule_queue`: those outputs come from logic behind
   registers, and the consumers use them deep in their own logic.
   `pdu_builder`, `conn_state`, `tx_scheduler`, `window_fork` and `reg_bus`
   report paths from `rst` to their outputs, which the check does not yet
   allow. The builder's chain read is combinational and the scheduler's
   `retain_valid` is decoded from registered state.
8. Hold is checked only as nextpnr sees it: global clocks get no insertion
   delay, unrelated clock pairs, paths from and to pins and a fast corner
   are not analysed, and clocks derived through logic are modelled wrongly
   (`runs/hold_check.rst`). The I/O timing budgets cover the pins.
9. The crossing check bounds each crossing of the plan in the routed
   delays, and on the routed seed of `runs/pnr_fourth.rst` it finds 1,345
   crossing arcs and no failure. The `clk_core` to pad clock copy reset
   request bound (3.33 ns) has not been checked on a routed design. Core PLL lock loss now
   reaches the domain resets through a synchronizer on `clk_core` itself,
   so it no longer asserts them asynchronously, and transmit and SDRAM PLL
   lock loss takes three core cycles.
Verification

11. The top-level CI suites at `2567026` pass 57 tests in variant A and 54
    in B. The listed misses are `test_close_burst` in both variants and
    `test_abort_done_burst_after_phy_loss[B]` (known issue 28), and
    `test_connect_beside_reads[B]` and `test_reuse_while_reset_queued[B]`
    (known issue 20). The full-size suite was last run at `562bbf4`, where it
    failed `test_reads_digests_on` and `test_reads_digests_off` at full size
    in both variants (read completions not seen within 4,000 us with six
    128 KiB and 4 KiB reads in flight a port; the cause, test time-out or
    image, is not analysed) and `test_ready_latency_full[B]` (listed). Of
    the full-size tests added since, `test_one_segment_after_timeout` and
    `test_idle_after_timeouts_stays_open` were run alone and pass in both
    variants, and `test_old_pdus_not_sent_on_reuse` passes in A without
    reaching its race and is a listed miss in B (its setup).
12. Line coverage of the CI suite of variant A at `82fa1c5` is 90% or more
    in 16 units, but `capsule_queue` has 81.5%, `pdu_builder` 88.8% and
    `link_rx` 89.98% (`runs/coverage.rst`). Causes are written for 65 of the
    660 uncovered lines. The full suite and variant B have not been run with
    coverage, and the figures predate the changes of this release.
13. The netlist smoke test and the four-state run are of `82fa1c5`, not of
    the present tree. The four-state run is a full-size target
    (`top-icarus`, about 13 minutes after synthesis), not a CI stage, and it
    runs on the netlist because Icarus 13 rejects constructs of the RTL. The
    cell check does not cover `WRITEMODE_B="NORMAL"` of two `capsule_queue`
    block RAMs. The cell models follow Yosys's mapping, so they are checked
    against Yosys, not against the device.
14. The ECP5 primitive models are zero-delay, so metastability is never
    exercised; the reset-handshake ordering of the dual-clock FIFO rests on
    stage counts. Under Verilator the DELAYF and DELAYG models lose edges
    once the delay exceeds half a bit time (about 33 taps on the link).
15. The read-during-write rules of the capsule queue's memories
    (`no_rw_check`) and of `tx_scheduler`'s records are argued, not checked
    by a simulation monitor, and netlist and RTL can differ there.
16. Link faults in the testbench wait until no item is in flight, so frames
    lost mid-wire are covered only by the corrupt-frame tests.
17. The one-cycle stages added to `capsule_queue` for timing (a retry push
    beside a reject, a staged drained report beside a completion, a share
    change beside a grant pass, a FIN pick beside a word entering the FIFO)
    are argued in the RTL and covered only by the existing tests. No test
    aims at a request moving to the back of its queue, a teardown owed
    behind a full register or a full reject list.
18. Rates: short runs with four ports at once (200 us windows,
    `runs/top_third.rst`) give 116 MB/s of goodput per port for 128 KiB
    reads in both variants and 97 to 105 MB/s for 1 KiB reads, below the
    rates chapter's 110.2 MB/s; variant B at 1 KiB does not fill the wire.
    For 4 KiB reads, two ports with four connections each and eight reads
    outstanding per connection, both digests and 2 us of array latency give
    110.8 to 111.7 MB/s in variant A and 105.8 to 107.2 MB/s in variant B in
    150 us windows, below the rates chapter's 113.8 MB/s. In B the TCP
    stream is 108 to 110 MB/s, so the wire is not full. The long runs have
    not been run.

Function

19. `conn_state` takes 18 to 75 cycles an event, so minimum-size frames in
    both directions at once are not sustained, and read traffic keeps the
    engine 14% (4 KiB reads) to 50% (512-byte reads) busy (conn_state
    chapter).
20. In variant B a Connect beside a busy connection of its port completes
    too slowly for its test (`test_connect_beside_reads[B]`,
    `test_reuse_while_reset_queued[B]`): each 76-byte piece of the Connect
    waits for an ACK behind the other connection's data.
21. PHY loss and port state: a port is up only while its RXC runs, its
    in-band status and its last BMSR read show link and it is enabled. After
    the link returns the port stays down until the next BMSR read (up to
    52 us, 78 us behind an MDIO command), and after any PHY loss it takes no
    frame until the sweep has visited every TCB (about 31 us in B, 48 us for
    the sweep of a reset), so SYNs and ARP requests in those windows are
    lost and hosts must retransmit. A sweep took about 19 core cycles a TCB
    in that run, against the 7 cycles that the conn_state chapter gives for
    an ended TCB. A PHY that sends no in-band status keeps its port down, a
    missing PHY or a stuck-high MDIO line reads link up, and after a reset
    the BMSR side counts as up until its first read. A SYN already in the
    parser when a port goes down can still get a SYN-ACK before the sweep
    frees its TCB without a segment. An asynchronous core reset shortens the
    MDC period in which it lands. `OPEN_CONNECTIONS` counts a TCB until it
    is free again, that is until its number's Abort done.
22. Remaining teardown weaknesses found by reading: a PDU still being built
    inside `pdu_builder` when a SYN-ACK reuses its number is not seen by the
    SYN-ACK's check and would be queued on the new connection (the life bit
    is not carried in `pdu_ready_t`), and while such a SYN-ACK waits every
    other control segment of its port waits too.
    `test_old_pdus_not_sent_on_reuse` does not reach that race on the top
    level. The life bit assumes exactly one reuse report for each Abort
    done, which is argued, not tested. Hosts that connect before their
    number's Abort done after a core reset get an RST (in B the boot Aborts
    take about 110 us). A segment whose retention copy is cut by a ring loss starts a full
    ring-loss sweep, which also resets healthy connections. The handshake
    rule behind an earlier `rx_parser` fault (a registered ready that is
    high in the cycle in which valid still shows the taken item) has not
    been checked at the other consumers of `conn_state`'s FIFOs.
23. Port isolation: a completion held at a port's response register blocks
    the link items behind it, and 64 unanswered rejects on one port stall
    the reassembly engine. The builder's five-block response reserve can be
    held by responses of closed-window connections with no time limit,
    which stops that port's responses only.
24. The two-frame credit rule rarely applies at line rate (27 of 32 TXB
    blocks in use), so a lone connection sees the 1,460/620 segment pattern
    (rates chapter).
25. 512-byte reads cannot hold line rate on four ports; the smallest
    line-rate read size is 1 KiB (rates chapter).
26. The receive parser's lookup hash is an XOR of the key, so a host can
    pick colliding ports and fill a run of 16 entries; its decide stage
    serves one frame at a time, and it decides no further frame while a FIN
    report waits.
27. The initial sequence number is a counter, not RFC 6528; challenge ACKs
    are not rate limited; in LAST-ACK a timeout resends one segment.
28. The link lanes have fixed DELAYF taps with no eye centring, lane skew is
    limited to 3 bytes and side skew to 6 words (80 ns), because the sides
    are paired on the first marker of a 16-word training block. The link
    frame buffer (8 KiB) leaves 3.4 us of slack beyond the router's normal
    pace, derived and not measured at the top level. The credit manager's
    two-bit Ready counts wrap, so an array that breaks the contract by four
    or more Ready items on one connection before the scan reaches it is not
    detected, and the scan adds up to about 130 cycles from Ready to Credit
    when many connections wait. Link CRC errors counts losses of lock caused
    by a bad CRC, not bad items. Abort done and Close items leave the frame
    buffer in link order: Abort done items wait in a 32-entry queue of
    `capsule_queue` (each then takes a 64-tag walk of about 260 cycles) and
    a Close takes about as long as sending its Abort, so a burst of more
    Abort done items than that queue holds (a PHY loss on a variant B port
    with more than 32 busy connections) or of about 96 Closes, with data
    frames behind it, overflows the frame buffer and the link retrains
    (`test_abort_done_burst_after_phy_loss`, `test_close_burst`). A design
    with a pending bit per number took every such burst but cost about
    6,000 LUT4 as flip-flop vectors and was taken out again; it is to be
    redone in distributed RAM.
29. The SDRAM controller gives retention writes strict priority, so
    retransmission reads get nothing while writes saturate the SDRAM, and a
    stalled read consumer holds up the other ports' reads.
30. A retransmitted segment that ends on a PDU boundary below `SND.MAX`
    carries no PSH. A go-back resend already taken by the scheduler can
    still leave after the host has acknowledged everything (the timer now
    stays stopped, so it is only extra traffic), and a timeout request taken
    after the go-back resend of the same segment has left sends it twice
    (not seen). The congestion window bound on grants lets one frame larger
    than `cwnd` through when nothing is outstanding, so a host that goes
    silent after it can hold up to 17 TXB blocks of its port until it is
    reset, and a lone connection's rate under that bound has been run only
    in the CI suites, not the rate runs.

Flow and CI

31. Each top-level CI test ends at a wall-clock limit of 300 s, so a heavily
    loaded machine can fail a test that would pass; the longest CI test
    took about 100 s with two jobs (`runs/top_third.rst`).
32. Assumed figures: array media latency 200 us and turnaround 2 us, the
    DELAYF step of 25 ps, and the ECP5 I/O timing figures marked in the I/O
    budgets.
33. `rtl/common/pdu_gearbox.sv` is no longer used by the design, only by its
    own datapath bench and out-of-context run.
34. A new generate loop in the shell must add its genvar to `SHELL_GENVARS`
    in `mk/flow.mk`, or the synthesis of the core stops with a Yosys error.
    The pool table of `scripts/rates.py` still gives the Connect capsules
    that fit the shared chunks before they were split by port.
