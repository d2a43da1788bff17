.. ============================================================================
.. design_review.rst  Review findings, fixes and covering tests
.. ============================================================================

======================
Design review record
======================

1 Review of the plan
====================

The plan was reviewed against the project's requirements before design work
began, and each finding was shown with a failing case. The findings, the fix
now in the design or the reason for none, and the test or run that covers
each finding are listed below. Bench runs are named by their +test argument
(workload, registers, resets, reset_lengths, suspend, overflow, ports). Flow
runs are named by the stage they reach (placement, global route, sign-off).
Sections cited are those of the Concentrator design specification unless the
interface specification is named.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Leaf queues of two entries are too shallow for the SRAM read loop. A
       word read at E0 reaches the queue at E3 and dout1 cannot be held, so a
       port gives at most two words in three to five cycles. A 64-hit event
       with all hits on port 0 takes 96 to 128 cycles, and runs of eight hits
       from one port give 104 cycles per event.
     - high
     - Eight-entry hit_queue after each time_offset, with reads started
       against eight credits that cover the SRAM, wrapper and offset stages
       (section 3.1).
     - workload, FIGURE event_cycles
   * - R2
     - A throughput figure rounded to whole cycles passes a design that loses
       up to half a cycle per event. Uniform hits with the first queues lose
       0.2 to 0.4 cycles.
     - medium
     - The figure is given with two decimals over 64 events of mixed hit
       patterns. The goal allows only the resolution of the measurement, two
       clk_tx periods over 64 events, and is at most 66.03 (section 3.4).
     - workload, and the goal bench_event_cycles in sign-off (66.01 in the
       bench check of run 09's sign-off run)
   * - R3
     - busy does not see the trigger buffer. With small events and tx_suspend
       high for 20 us, or 64-hit events every 624 ns, the 16-entry trigger
       buffer fills while the input buffers are far below threshold. The next
       accept is lost and the later headers carry the wrong IDs.
     - high
     - busy also rises when the trigger buffer holds TRIGGER_THRESHOLD
       entries. A lost accept is counted in TRIGGER_LOST and flagged in the
       next trailer (interface specification, sections 4.2 and 8).
     - suspend, with empty and small events under a long tx_suspend, and
       overflow, which fills the trigger buffer
   * - R4
     - The shadowed values are not held during a link burst. Eight offsets
       written on consecutive clk_bc cycles change them three or four times
       within one 115 ns handshake, so an offset can load torn (0x0FFFFF to
       0x100000 as 0x1FFFFF) or the last writes do not reach clk_core.
     - medium
     - config_shadow loads held_snapshot when a transfer starts, and a write
       during a transfer starts the next one (section 6).
     - registers, with a burst of all offsets across the 2^20 boundary and
       events whose order depends on the final offsets
   * - R5
     - Two writers on one register have no defined outcome. A link burst
       writes registers 4 to 11 while a port write to register 6 arrives in
       the third burst cycle.
     - low
     - One write path. The link write takes its cycle and the port write
       follows in the next free cycle, so its value stands. A read returns
       the value after that cycle's write (interface specification, section
       7.3).
     - registers, with the port access at each cycle offset within a burst
   * - R6
     - rst_bc_n resets only the write side of the output FIFO. With both
       pointers at 13, the read side sees 19 words and sends stale entries
       with tx_valid high.
     - high
     - Each side of a crossing takes all pins that reset either side. Both
       sides of the output FIFO take rst_bc_n, rst_core_n and rst_tx_n
       (section 7.1).
     - resets, with rst_bc_n alone and rst_core_n alone while words wait
       under tx_suspend
   * - R7
     - Events line up only by counting end-of-event words. After rst_core_n
       in mid-event, an end-of-event word dropped at a full FIFO, or a port
       enabled in mid-event, one port stays an event behind and each later
       packet mixes two events under a correct length and CRC. A silent
       enabled port hangs the root.
     - high
     - An event tag in each end-of-event word, pairing of stored events with
       trigger records by tag at each leaf, a timeout for each port, and
       enables and offsets applied by configuration epochs (section 2). The
       tag check at the merge nodes of the plan is replaced by this alignment
       (S4).
     - resets, overflow and ports
   * - R8
     - rst_core_n alone returns the clk_core copies to their reset values
       while the registers keep theirs. Offsets are lost, and a port disabled
       for a dead TDC comes back enabled.
     - medium
     - transfer_pending resets to 1, so a transfer of the current values
       follows each reset of either side, and busy stays high until it is
       taken (section 7.3).
     - resets, with rst_core_n alone, non-default offsets, a disabled port
       and a link write during the reset
   * - R9
     - Case analysis does not separate the modes. sdfxtp and sdfrtp check
       setup and hold on D and SCD with no condition on SCE. In func the
       hops from a lockup latch to the SCD of another domain are unbounded
       crossings, and in shift the functional crossings draw hold repair.
     - medium
     - In func, chain hops between domains are bounded like crossings. In
       shift, the functional crossings keep their exceptions by pin, with
       the reason that SCE selects SCD (section 8.2).
     - sign-off timing in both modes, and the hold-repair split by cause.
       Run 09: both modes timed at three corners; hold repair 468 buffers,
       none at crossings or SRAM pins, 140 on scan chains
   * - R10
     - Clock insertion exceeds 3.5 ns at ss. With a trunk to the centroid of
       the sinks, the path from the pin to the gated framer near
       (2960, 1410) costs 2.39 + 0.45 + 0.83 = 3.67 ns, and clk_bc to the
       lower-east registers about 3.9 ns.
     - high
     - Branched met4 trunks from the pins, each clocked sink within 4.1 mm
       of its pin, banks, framer and transmitter in the south-east, the
       north-east corner free of clocked cells, and a trunk-delay check
       before routing (sections 5.4 and 9.4).
     - placement with the trunk-delay check, and sign-off with the insertion
       and skew check at each corner. Run 09 misses it: clk_core 6.37 ns and
       clk_bc 5.24 ns at ss, clk_core 3.57 ns at tt, met at ff (runs/09)
   * - R11
     - The specification's limit of 66,000 cells gives a size bar of 99,000
       logic cells, three times the planned 33,000.
     - high
     - None. The limit is a ceiling at twice the planned size, because
       synthesis settings alone move the count by about half. The planned
       size stays 33,000 cells and the measured count is reported against it
       (section 1.3).
     - first synthesis count in the run table
   * - R12
     - Choosing PORT_FIFO_DEPTH by cell count always picks 32, which adds
       4,096 clk_bc flops and raises the utilization of the trial core to
       about 47%.
     - medium
     - Partly taken. The depth is 16, as the interface specification
       states, and stays one of the three values the requirements accept.
       The count compared is logic_cells. The outline is derived again at
       RTL freeze, which keeps utilization at 45%. The port FIFO stores
       bursts and is not padding.
     - first synthesis count, and the utilization check at RTL freeze
   * - R13
     - SRAM pins lie on all four faces (read address on the east face and the
       east ends of the north and south faces, write controls on the west
       face). Flush placement buries pins, and the write ports of the banks
       faced away from the channel.
     - medium
     - No macro flush with the core edge, 14 um plus a routing channel on
       each face, faces and orientations taken from the LEF, and the banks
       side by side in the south-east in MX (section 9.2).
     - placement, global route with no overflow, and the floorplan check in
       CI. Run 09: global route without overflow once the channels were
       widened to 100 um (run 08 overflowed along row B)
   * - R14
     - report_design_area counts decap, so its utilization rises with the
       decap while the utilisation_pct of sign-off leaves it out.
     - low
     - Utilization is defined with fill and decap left out (section 9.1).
     - utilization check (check_utilization.tcl): 48.9% on run 09 with
       fill and decap left out

2 Second review
===============

A second review worked cases through the event timeout, the offsets, the
resets and the restart after reset. Its cases and the fixes now in the
design are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Test or run
   * - S1
     - The event timeout did not start when a TDC was dead, because the
       merge waited on an empty queue while no port had closed the event.
       It also closed healthy ports during tx_suspend.
     - high
     - A timer for each port, which counts only while that port has no
       complete event stored, another port has started the same record and
       the event buffer is not stalling the merge (section 2.3).
     - ports, with a dead port, and suspend, with the timeout running
   * - S2
     - An offset change could land inside an event, because the hit queue
       already held offset words of the next event. The hits then left
       unsorted with no flag.
     - medium
     - Configuration epochs. A new set applies from the first record that no
       port has begun, each leaf takes it just before it begins that record,
       and the offset travels with each read (section 2.4).
     - registers and ports, with offsets and enables changed under traffic
   * - S3
     - Asynchronous assertion of another domain's reset could corrupt logic
       that keeps running. The cases are the framer under rst_tx_n, the
       clk_bc side of the register handshake under rst_cfg_n, and the output
       FIFO read side under rst_bc_n or rst_core_n while the transmitter
       runs on.
     - high
     - In each domain that keeps running, foreign resets are asserted and
       released through two registers of that domain's clock. The framer
       abandons the packet when output_ready falls (sections 7.1 and 7.2).
     - resets and reset_lengths, with each reset in each cycle of a
       crossing transfer
   * - S4
     - One end-of-event word lost at a full FIFO put the hits of the seven
       healthy ports under the wrong event.
     - high
     - End-of-event words are not dropped at capture but held and written
       when space frees, and each port aligns itself against the tag of the
       trigger record at its leaf, so only that port is affected (section
       2.1).
     - overflow
   * - S5
     - The restart after a reset discarded a complete event and could leave
       ports an event apart.
     - high
     - A port's event is decided only once it is completely stored, and it is
       paired by tag with the records accepted since the reset. A complete
       event after the reset is kept, and partial ones are discarded as
       unmatched (section 7.3).
     - resets and reset_lengths, with each reset in mid-event
   * - S6
     - Hits that arrived after a timeout were merged into the next event.
     - high
     - Events are stored whole, and their tag is known before any hit is
       read. The late event is older than the next record and is discarded
       as unmatched (section 2.1).
     - ports, with a port slower than EVENT_TIMEOUT

3 Review of the changed architecture
====================================

The leaf alignment, the event_sequencer and the configuration epochs change
the architecture, so they were reviewed again in the same way, from the
requirements and the changed plan alone. The cases found and the earlier open
cases T1 to T7 are listed below with the fix now in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C1
     - A further end-of-event word that replaced a held one put the hits of
       one event into the next event's packet, marked only by the lost-hits
       flag.
     - high
     - A further end-of-event word that arrives while one is held is dropped,
       so the port closes that record as missing (interface specification,
       section 3.2).
     - overflow, crossing buffer full with an end-of-event word arriving
   * - C2
     - Stored data without a record (left by a reset, or of a lost accept)
       held busy high for ever, since only a record discards it and busy held
       the accepts. The same case was raised as T2.
     - high
     - The input-buffer term of busy counts only while a record waits
       (interface specification, section 8).
     - overflow and suspend, busy checks
   * - C3
     - The timeout never started when every other port had closed the record
       as missing, so a dead port hung the tree.
     - medium
     - A record has started when an enabled port has decided on it, by its
       data or by closing it as missing (interface specification, section
       5.2).
     - ports, silent port and timer start
   * - C4
     - EVENT_TIMEOUT and BUFFER_THRESHOLD waited behind a set that a dead
       port never took, so a new timeout could not release it. The same case
       was raised as T3.
     - medium
     - Both are taken when a transfer arrives. Enables and offsets are parked
       in clk_core, and STATUS bit 1 stays high while a set is parked
       (interface specification, section 5.4).
     - ports, a set parked behind a port
   * - C5
     - A trigger threshold of 12 left too few entries for the busy latency
       and the reaction of the trigger system.
     - medium
     - busy rises within 2 clk_bc cycles of the accept, and TRIGGER_THRESHOLD
       resets to 11 (interface specification, section 8).
     - overflow, R3 checks
   * - C6
     - Accepts and TDC words in the first clk_bc cycles of rst_core_n were
       taken and then cleared without a count.
     - medium
     - No fix, because the clk_bc side sees the reset only through its
       synchronizer (S3). The window is stated in the interface
       specification, section 4.2.
     - resets, accesses around each reset
   * - C7
     - rst_tx_n lost more packets than the specification said.
     - medium
     - The specification now says that every packet with a word in the output
       buffer or the framer is lost, and that the packet at the output can
       end without its trailer (section 9.1).
     - resets, rst_tx_n alone
   * - C8
     - The output FIFO read side could move stale words while the write side
       was cleared first and its own reset had not arrived.
     - medium
     - The read side registers the synchronized write pointer once more, so
       that it is in reset before a cleared pointer reaches its logic.
     - resets, R6 checks
   * - C9
     - The rate of 66 cycles per 64-hit event depended on when a bank is
       released and on idle cycles at the leaves.
     - medium
     - A bank is released at the framer's last read of it, and a leaf decides
       on its next event without an extra register stage.
     - workload, event_cycles 66.01
   * - C10
     - The interface specification said that rst_core_n keeps the registers,
       but the clk_core counters are cleared by it.
     - medium
     - Sections 7.1 and 9.1 say which reset clears which counter.
     - resets
   * - C11
     - The buffer-threshold derivation left out words of the busy path and
       the capture registers.
     - low
     - Derivation corrected in the interface specification, section 8.
     - none needed
   * - C12
     - The lost-hits flag was given by two different rules.
     - low
     - One rule: a hit dropped after the previous end-of-event word arrived,
       whether that word was stored or dropped (section 3.2).
     - overflow and resets, drop checks
   * - C13
     - The port behaviour under a foreign reset starts later than the pin.
     - low
     - The assertion latency of 3 edges is stated (section 9.1).
     - reset_lengths
   * - C14
     - The bunch counter was cleared asynchronously on timed paths into
       clk_tx, and a waiting orbit word could leave under rst_bc_n.
     - low
     - The bunch counter reset is asserted synchronously, and section 6.5
       states that a waiting orbit word can still leave.
     - resets, suspend (orbit words)
   * - C15
     - An orbit word inside the measurement window moves the throughput
       figure by up to 0.015 cycles.
     - low
     - The workload measures over a window with no orbit word (section 6.3).
     - workload
   * - T1
     - A stored event whose tag lies 128 from the record's tag had no
       outcome.
     - low
     - A distance of 128 counts as older (section 5.1).
     - ports
   * - T4
     - Up to 20 records can wait for a port while its event list holds 16
       events.
     - medium
     - The event list holds 20 entries, one for each record that can wait
       for a port (16 in the trigger buffer and four ahead of the port in
       the record table), so no end-of-event word stalls in the crossing
       buffer while busy is obeyed.
     - overflow, event list full, busy_event_lists
   * - T5
     - The timer can expire in the cycle in which the port's own end-of-event
       word is stored.
     - medium
     - The timeout is registered and the leaf takes one outcome, either the
       data or the timeout. The late data is then older than the next record
       and is discarded.
     - ports, port slower than EVENT_TIMEOUT
   * - T6
     - A new set can arrive in the cycle in which a leaf begins the record
       that looked unbegun.
     - medium
     - The sequencer holds the leaves for one cycle at an epoch switch, so
       the apply record is chosen from a settled state.
     - ports, configuration changes under traffic
   * - T7
     - A record for which no enabled port ever stores an event waits, and no
       empty packet is sent.
     - low
     - No fix. Without data at any port there is no reference for a timeout.
       Section 5.2 states that such a record waits. With every port disabled
       each record gives an empty packet.
     - ports, disabled ports

4 Review of the clock distribution and the frozen outline
==========================================================

The planned clock distribution of sections 5.4 and 5.5 and the floorplan of
the frozen outline (section 9) change the architecture. They were reviewed
independently of their design, from the requirements, the specification,
the flow scripts and the placed database of run 11 with its tree
(estimated parasitics). The cases found are listed below with the fix now in
the design or the reason for none.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - K1
     - 185 tree pins exceed the 0.22 ns clock-path limit at ss (worst
       0.359 ns). A rib with a single node skips the reach rule and drives
       up to 1,469 um, and nodes whose channels form a chain share one
       channel driver that feeds 27 branch drivers (0.29 pF).
     - high
     - Fixed. A lone node's rib is repeated in segments within the reach
       (9d4d62b), a passage driver feeds at most eight branches (db05543),
       ribs that cross a row take lanes in turn and distribution guides are
       kept on met3 and met4 (dafc93e). Run 14 left 21 tree pins over at
       ss and run 15 15 (runs/15-rib-lanes.rst). After the last ECO round
       run 20 left none at ss in either mode (worst 0.207 ns, sign-off
       extraction, runs/20-final-eco.rst, section 5), and signoff/pending
       holds no row for it.
     - make check-clocks, sign-off electrical
   * - K2
     - Padding clk_tx to the latest of clk_bc made clk_tx miss 3.5 ns at ss
       (4.15 ns) and cut the hold margin of the paths from the bunch
       counter and the orbit marker.
     - high
     - Fixed. clk_tx is no longer padded to clk_bc (section 5.5).
     - make check-clocks, sign-off slack
   * - K3
     - In shift mode scan_out[0] comes from a clk_cfg register whose clock
       arrives 1.73 ns before the mean of clk_scan (limit 1.5 ns), because
       the clk_cfg tree is small.
     - high
     - Fixed. The trees of clk_tx and clk_cfg are padded to within 1.0 ns
       of the latest clock (section 5.5).
     - sign-off clocks, shift port skew
   * - K4
     - The tree of run 11 takes about 129,000 um2 against 39,077 um2 in run
       09, from which the outline was derived, and the placed block already
       fills 46.3%. check_floorplan accepts 45% +/- 3.
     - medium
     - No change to the outline, which is locked. The figure on the final
       database is reported by make check-utilization against 45% +/- 3 and
       given in the README.
     - make check-utilization
   * - K5
     - The enable of each input-buffer clock gate includes the top bit of the
       clk_bc FIFO word under the read pointer, which can change while the
       FIFO is empty, so a hazard in its logic could reach a gate latch near
       a clk_core edge.
     - medium
     - Fixed. The FIFO term of the request is now the synchronized empty
       flag alone, which the read strobe implies, so the enable stays
       conservative and no crossing data bit reaches a gate latch (design
       specification, section 5.3).
     - bench, clock-gate bench, coverage and mutants on the changed RTL
   * - K6
     - The branches of the chained channel, each with twice the minimum
       spacing, share the 110 um channel at x = 1,194 um with the port 5 and
       6 buses.
     - medium
     - Measured at global route of run 11 (overflow at the row A write pins,
       none in the channel). Detailed routing judged it.
     - run 11 global and detailed route
   * - K7
     - The TDC pins of port 7 and the east end of port 3 lie beyond the
       clock-reach line, so their capture registers sit up to 250 um from
       the pins.
     - low
     - No fix. Setup has 9 ns of slack there and hold is met at ff. The
       reach line keeps the registers, not the pins, and the insertion miss
       at ss is listed on its own.
     - sign-off slack
   * - K8
     - check_floorplan passes any channel width and does not check which
       column each input buffer takes.
     - low
     - Open for the next release of the check.
     - make check-floorplan
   * - K9
     - check_clocks would report an inverted tree as a normal latency.
     - low
     - Fixed. make check-clocks judges every register, SRAM, lockup latch
       and clock gate clock pin on both transitions and fails where either
       comes from the other edge of its source clock. Release 1.0's tree
       passes (0 of 27,092 transitions, clock tree stage, ss). With one gate
       copy put behind an extra inverter the check fails on 66 transitions
       (run 24).
     - make check-clocks; run 24
   * - K10
     - Comments in clock_trunks.tcl and config.mk and section 10 of this
       specification disagree with the scripts (gate copies of two leaves,
       who handles the SRAM clock pins, when decap goes in).
     - low
     - Fixed in the scripts and section 10, after run 11 (the comments
       only, so run 11's layout stands for them).
     - reading

5 Review of the fourth attempt at clock insertion
=================================================

Release 1.0 misses the insertion limit at ss in clk_core and clk_bc. A
fourth attempt was planned with four levers: single clkinv_16 stages over
distance (A), a clock-path slew limit graded by level (B), one fan-out level
fewer on the farthest bands or no channel driver where the spine can carry
the branch drivers (C), and the TDC pins packed toward the west (D). The
plan was reviewed against the kit's ss tables before any build. The
findings are listed below with their handling. The plan allows a tree to be
built only when its budget closes. Run 24's budget closes with the wire
capacitance of release 1.0's routed tree, and run 25 built the tree and
judged it at the clock tree stage.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - The pin driver cannot be a single clkinv_16, since the SDC's buf_4
       into its 0.038 pF input and 10 fF of wire gives 0.227 ns at ss. A
       net that carries up to eight branch drivers needs a small inverter
       ahead of each.
     - high
     - In the budget. Its pin driver is a clkinv_8 ahead of the first
       clkinv_16 stage, and every branch, passage or rib driver that hangs
       on a shared net starts with a clkinv_4 (flow/clock_budget.py).
     - run 24 (make clock-budget)
   * - P2
     - Single inverters leave about half the passages and ribs inverted. A
       correcting inverter at a leaf or under a gate breaks the slew limit,
       and a gate on an inverted clock latches its enable on the wrong edge
       with half a cycle of setup, which a check of register pins alone
       would pass.
     - high
     - In the budget, the polarity of each rib is set at its rib and node
       drivers (a single clkinv_16 or a clkinv_4 pair, or one more stage on
       a rib to one node), never below a node, and each choice is costed.
       make check-clocks now fails on any register, SRAM, lockup latch or
       clock gate pin that takes either transition from the other source
       edge (finding K9).
     - run 24; make check-clocks
   * - P3
     - set_max_transition -clock_path binds a whole clock, not a level of
       its tree, and check_clocks holds every tree pin to 150 ps at tt,
       which would fail every trunk pin of lever B.
     - medium
     - Fixed. The SDCs' clock-path limit is the 0.65 ns trunk figure, with
       its reason, and make check-clocks holds node, tap, gate-copy, pad and
       leaf nets to 0.22 ns, register and SRAM clock pins also to 150 ps at
       tt, and every other tree pin to the SDC's limit. With one leaf moved
       1,500 um away the check fails on 16 pins under the trunk limit
       (run 25). The integration notes change with the views of this tree.
     - run 24; run 25; make check-clocks
   * - P4
     - Lever D reaches clk_bc alone, changes the pin table of release 1.0,
       was never routed and sends 132 bus bits into channels where the
       branches have no slew margin.
     - medium
     - Not used. clk_bc meets the budget without it (3.27 ns nominal),
       and it gives clk_core nothing. The pin table is unchanged.
     - run 24
   * - P5
     - Single clkinv_16 stages scale from ss to ff by 2.03 and the old
       pairs by 2.23, so a far register would arrive about 0.045 ns later
       at ff for each nanosecond of trunk over the port's reference
       registers, the size of the +0.044 ns func hold margin at ff.
     - medium
     - Partly handled. The placed tree was judged at ss, tt and ff in both
       modes before routing (run 25): skew at most 0.274 ns, and the clock
       tree stage's hold repair inserted 303 buffers against release 1.0's
       325. Port hold on extracted parasitics and hold repair by cause
       follow the route.
     - run 25


6 Review of the single-stage distribution as built
==================================================

The builder, its checks, the budget and the clock constraints of the fourth
attempt (flow/clock_trunks.tcl, flow/check_clocks.tcl, flow/clock_points.tcl,
flow/clock_budget.py and the SDCs) were reviewed after run 25 by reading and
by scratch runs of the budget's Liberty model, the builder's geometry
procedures and check_clocks on a small database. Routing, the clock layer
script and the ECO scripts other than the last round's slew split were not
reviewed. No polarity error was found in either mode. The findings are
listed below with their handling.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Every stage but the last is filled to 0.55 pF with wire costed at
       0.178 fF/um, and the builder times nothing. By the budget's own ss
       model a wire-only stage reaches 0.647 ns at its far end with a
       0.3 ns input and 0.668 ns with 0.6 ns, and more on a crowded met4
       channel. Run 25 read 0.669 ns on 8 trunk pins before the ECO.
     - high
     - Open. The stage rule is unchanged. The final database is judged by
       make check-clocks on the sign-off extraction: in run 27 the worst
       trunk pin read 0.628 ns against 0.65 ns at ss, 0 of 23,510 tree
       pins over. A lower stage load adds stages and needs a new budget.
       The builder's comment no longer claims the limit.
     - run 27 (make check-clocks)
   * - R2
     - make check-clocks read a SPEF without confirming that the clock nets
       were in it. A tree whose clock nets were missing from the SPEF passed
       with its insertion read at 0.842 ns instead of 2.025 ns.
     - high
     - Fixed. The check stops (exit 2) when any clock net is unannotated or
       partly annotated.
     - run 26
   * - R3
     - The budget models a tree that is not built. It drops a fan-out level
       (lever C) and splits runs evenly, while the builder keeps every level
       and fills stages in turn. Its rib drivers on a shared net start with a
       clkinv_4 (P1), the builder's are single clkinv_16. make clock-budget
       also stops with an error on a database whose passages exist only in
       clk_core's central channel.
     - medium
     - The design specification (section 5.4) now says that the builder
       keeps every level and that the built tree is judged on its own
       figures. The budget script is not changed.
     - none
   * - R4
     - The last ECO round splits loads for slew against 0.9 of the 0.75 ns
       design limit, so a clock pin between 0.65 and 0.675 ns is left alone,
       and one above gets a buf_8 inside the tree without the clock nets'
       spacing rule or layers.
     - medium
     - Open. The final database is read for trunk pins over 0.65 ns: none
       in run 27 (worst 0.628 ns at ss).
     - run 27 (make check-clocks)
   * - R5
     - The builder does not clamp channel columns to the core, so drivers
       of the west-margin channel and of one channel east of bank 1 are
       planned at x below 0 or above 3,110 um before legalization, and the
       spine lane is not checked against a macro near the core edge.
     - medium
     - Open; not met in run 27 (section 7). The clamp is still missing.
     - run 27 (section 7)
   * - R6
     - A rib that needs a clkinv_4 and clkinv_16 pair at its node, after a
       full 0.55 pF stage of 2,300 um or more, can put 0.21 to 0.24 ns on
       the pair's inner net, which check-clocks holds to 0.22 ns.
     - low
     - Open. Not seen in run 25, nor in run 27, where make check-clocks
       found no tree pin over its limit at any corner.
     - make check-clocks
   * - R7
     - Channel slots are counted per branch with a fixed phase per clock,
       so two node groups snapped to one channel, or clk_tx and clk_cfg,
       can share one column, and two channels of more than eight branches
       would create one passage name twice.
     - low
     - Open. Only clk_core's central channel has more than eight branches.
       In run 27 no passage name repeats and clk_tx and clk_cfg share no
       column, but the central channel's branches run side by side
       (section 7, D1).
     - run 27 (section 7)

7 Measurement of the distribution of run 27
===========================================

Findings R5 and R7 were measured on the final database of run 27 and its
DEF. The planned driver positions were recovered by running the clock tree
stage's builder (flow/clock_trunks.tcl) again on run 27's placed database
up to legalization; its channels, node counts and 2,844 buffers equal
those in the log of run 27's clock tree stage. The wires were read as
centrelines from the DEF, vias left out, for the 213 distribution nets
(pin, spine, passage, branch and rib nets). The measuring scripts are not
part of the repository. The core spans x 10.12 to 3,109.60 um.

R5: the two channels at the core's edges each hold one branch. The west
channel (clk_bc) spans -4.88 to 60.12 um and the east channel (clk_core)
3,054.6 to 3,144.6 um, but their columns lie at 43.87 and 3,077.10 um, so
no driver of the 2,844 was planned outside the core. Legalization moved
the edge drivers by at most 5.5 um. No other distribution net runs within
2 um of either edge branch, and every spine and pin wire clears the
macros' 10 um halos by 101 um or more.

R7: the passages of the central channel are clk_core_passage_1194 and
its copies _2 to _4, with no name repeated, and clk_tx and clk_cfg share
no channel. The findings below are new.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - D1
     - The central channel holds 30 clk_core and 7 clk_bc branches. Their
       columns are 3.00 um and 12.86 um apart, seven clk_bc columns lie
       within 2 um of a clk_core column, and legalization stacks the
       branch drivers in rows at y 29.9 to 49.0 um. The routed branch nets
       run on neighbouring met4 tracks (0.92 or 1.84 um apart; their rule
       of double spacing still allows the next track): 29 pairs side by
       side over more than 100 um, the longest clk_bc_branch_1194_8_0_out
       beside clk_core_branch_1194_30_0_out over 1,911 um, with 0.126 pF of
       coupling against 0.390 pF in all. clk_core and clk_bc are
       asynchronous. The flow runs no crosstalk analysis, and sign-off
       lists no crosstalk check.
     - medium
     - Open. Insertion, skew and tree-pin slew meet their limits on the
       extracted layout (make check-clocks). Bounds were taken with make
       check-clocks's script and an STA session of the same setup on
       sign-off's extraction, in func mode. With every coupling
       capacitance doubled (each neighbour switching against the net) or
       removed (switching with it), clk_core and clk_bc insertion at ss
       reads 3.594 and 3.575 ns doubled, over the 3.5 ns limit, and 2.996
       and 3.097 ns removed; that bound lets every neighbour switch at
       once, including branches of the same clock, which switch together.
       With only the 758 coupling capacitances between nets of different
       clocks doubled (1.48 pF at ss), insertion at ss reads 3.319 ns
       (clk_core) and 3.413 ns (clk_bc) and skew 0.365 and 0.445 ns, within
       the limits. At ff those capacitances, doubled or removed, shift each
       clk_bc pin's arrival by 0.012 to 0.076 ns. Every hold path at ff
       with under 0.25 ns of slack (10,761) was taken with its capture pin
       made late and its launch pin early by that bound; the 55 that came
       under +0.02 ns were traced to the last tree pin that launch and
       capture share, whose own shift (the smaller of its two transitions)
       was taken off both. None went below zero: the worst is +0.004 ns,
       u_port_fifo_4.held_memory[7][25] to [1][25], whose common pin is
       clk_bc's trunk pin. Coupling between clock nets and data nets, and
       crosstalk on the data paths, are outside these bounds, which are
       not a crosstalk analysis; their scripts are not in the repository.
       Wider spacing or shields between the branch nets of different
       clocks, or a channel of their own for each clock, would reduce the
       coupling; that needs a new layout.
     - run 27 (measurement)
   * - D2
     - The builder planned rib driver clk_bc_rib_2339_32 at (2,370.6,
       1,951.8) um, inside a hard placement blockage, and legalization moved
       it 206.7 um west to (2,179.0, 1,936.6) um. Branch nets of the central
       channel run 417.5 um on met4 inside the halos of input buffers 2 and
       6, and three clk_core rib drivers sit in the soft blockage between
       input buffers 5 and 6.
     - low
     - Open. The builder does not check its points against placement
       blockages. make check-clocks passes on the moved driver.
     - run 27 (measurement)

